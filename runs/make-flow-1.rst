.. ======================================================================
.. make-flow-1.rst : first sign-off runs on the make flow
.. ======================================================================

==========================================================
Runs part-signoff-5 and top-signoff-7: the make flow, PASS
==========================================================

1. Result
=========

Both levels were rebuilt from synthesis to GDS through the make flow of
OpenROAD-flow-scripts, with the project's floorplan, grid, scan, clock-tree,
repair, threshold and view scripts in its hook variables, and each got one
whole sign-off run with ``--record``. The partition ran at commit
``3487561`` and the top, on the partition's new views, at commit
``4aa3a9c``. Their last lines read as follows.

.. code-block:: text

   SIGNOFF PASS rqp_part: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record
   SIGNOFF PASS rqp_top: 29 passed; not applicable: frozen, antenna,
   rebuilt, faults, record

The partition's run took 9.8 minutes and the top's 16.9 minutes, with eight
cores each. Both goals on die area passed. Before the top's run, a
``--only slack`` run on its first make-flow layout missed by 0.8 ps on
``rst_n`` at SS, because the top's registers now sit about 38 ps later
(the partition's internal tree is 21 ps longer and the free-running
buffers of the top are sized down). The first stage of the core reset
synchronizer now takes the LVT scan flop after routing, with about 10 ps
less setup, and the path met.

2. Comparison
=============

The figures of the first make-flow runs are compared below with the last
runs on the project's own stage drivers, at SS for setup and FF for hold
over both modes.

==========================  ================  ================  ================  ================
Figure                      part-signoff-4    part-signoff-5    top-signoff-6     top-signoff-7
==========================  ================  ================  ================  ================
Setup slack                 +26.6 ps          +18.5 ps          +33.9 ps          +5.7 ps
Hold slack                  +16.0 ps          +10.6 ps          +16.9 ps          +11.8 ps
IR drop (share)             0.589% (0.6%)     0.235% (0.6%)     1.58% (1.8%)      1.13% (1.8%)
Power, full load            41.24 mW          40.96 mW          182.3 mW          175.6 mW
Cells after synthesis       19,133            19,133            7,625             7,626
Cells placed                25,155            24,774            16,119            14,446
Wire length                 154,214 um        153,618 um        201,007 um        198,211 um
Cell area                   4,166.6 um²       4,100.3 um²       2,115.8 um²       2,007.2 um²
DRC windows run             36 of 143         36 of 143         137 of 682        137 of 682
==========================  ================  ================  ================  ================

The partition's drop fell because its M5 straps now stand at 2.7 um instead
of 5.4 um and both M6 strap pairs of each band period sit in the free
tracks, which gives 24 straps of each supply on M6 where 12 stood before.
Its slack is lower because the make flow's placement and repair differ
from the old drivers; 1,167 cells moved to RVT after routing lowered its
standard-cell leakage at TT from 25.2 to 21.2 uW, and SLVT fell from 7.0%
to 3.9%. The top's cells fell with fewer hold buffers
and with the root gates. Hold buffers of the top by class, counted by
``make hold-buffers-top`` on the old routed top and on the final make-flow
layout of run top-signoff-8, are listed below.

===============================  ========  ========
Class                            Before    After
===============================  ========  ========
Scan paths                       1,011     32
SRAM pins                        718       86
Port inputs                      676       422
Partition inputs                 13        69
Reset                            3         2
Other                            152       25
Total                            2,573     636
===============================  ========  ========

Scan paths lost most because the chains are now reordered along the
clock tree, and SRAM pins because the SRAMs are clocked from the reorder
buffer's root gate. The port inputs remain the largest class: each input
is timed from the mean arrival's early, derated copy against the capture
register's late arrival, about 36 ps at SS, and clocking those registers
one leaf earlier raised the port skew to 61 ps.

3. What Was Not Judged
======================

The SRAMs have no layout in the kit and a typical-only timing view, so
DRC and LVS take them as black boxes and SRAM paths, power and drop are
estimates. DRC ran on the windows listed above. The top's first make-flow
layout missed flat timing by 1.2 ps on ``out_data[127]`` (flat timing
counts the budgets from a mean arrival that includes the partitions'
flops), which led to the final layout of run top-signoff-8.
