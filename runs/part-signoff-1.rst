.. ======================================================================
.. part-signoff-1.rst : first whole sign-off run of the partition
.. ======================================================================

======================================================
Partition run part-signoff-1: first whole sign-off run
======================================================

1. Result
=========

The layout of the fourth route (M2 to M5 derated by 20 %, M6 not
derated, fillers of all thresholds) reached GDS with no global overflow
and no routing violation, and the whole sign-off run failed four checks.
Timing, electrical limits, placement, grid, routing, DRC, LVS, IR drop
and equivalence passed.

.. code-block:: text

   FAIL  structure    4 of 6 items passed
           fail constant_output: ... max_data[15]
           fail unread_input: ... config_enable
   FAIL  gatesim      0 of 22 items passed
   FAIL  clocks       8 of 10 items passed
           fail slew/func/TT: 126.71 ps (at most 60), u_ctrl.token_sel$_SDFFE_PP0P_/CLK; 11 of 4943 pins over
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for rqp_part

2. Cause and fix
================

The clock pins of the four SRAMs had been hung straight on the nearest
leaf nets of the free-running tree, and ``u_tok0`` and ``u_tok1`` shared
one of them. Each pin loads its net with 25 fF, many times a register's
clock pin, so the registers on those three leaf nets saw edges of up to
127 ps at TT, against the limit of 60 ps. Each SRAM now gets a BUFx8 of
its own beside its clock pin, driven by the parent of the nearest leaf
net, so that it stays at the depth of the leaves and no register shares
its net.

Of the structure items, ``max_data[15]`` is the sign of an absolute
value and is 0 by the interface's definition, so it is listed under
``[[allow]]``. ``config_enable`` is declared by the partition's RTL and
read by no logic, which is an RTL matter and stands in
``signoff/pending``. The gate-level runs stop on an assertion of the top
RTL (``rqp_scale.sv`` line 251) on the synthesized netlist as well as on
the final one, so they are not a layout fault, and they stand in
``signoff/pending`` too. The record check needs a run with ``--record``,
which the next whole run made.

3. Figures
==========

The second column is the layout with the SRAM clock buffers, judged by a
sign-off run of the timing and structure checks alone. Setup and hold
are sign-off's, over both modes and all corners.

======================== ============== ==============
Figure                   part-signoff-1 part-cts-2
======================== ============== ==============
Setup WNS                +28.9 ps       +36.6 ps
Hold WNS                 +14.2 ps       +14.0 ps
Worst clock slew at TT   126.7 ps       31.4 ps
Port register skew (SS)  31.5 ps        13.3 ps
Global overflow          0              0
Routing violations       0              0
Cell area (sign-off)     4,145.8 um2    not judged
======================== ============== ==============

The gate-level simulation and the unread ``config_enable`` stay open.
