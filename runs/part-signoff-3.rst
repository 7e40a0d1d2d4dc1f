.. ======================================================================
.. part-signoff-3.rst : whole sign-off run of the rebuilt partition
.. ======================================================================

==============================================================
Partition run part-signoff-3: rebuilt layout, open on two rows
==============================================================

1. Result
=========

The partition was rebuilt from its placement with the router's own steps
behind the hook file, the GDS streamed by the flow's KLayout script and
the SPEF written at the end of the flow. The whole sign-off run passed
25 checks, DRC and LVS on the new GDS among them, and was open on the
two rows of ``signoff/pending``. Its figures replaced those of
part-signoff-2 in ``runs/signoff.csv``.

.. code-block:: text

   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  clocks       10 of 10 items passed
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   OPEN  structure    6 of 7 items passed
   OPEN  gatesim      0 of 22 items passed
   SIGNOFF OPEN rqp_part (not signed off): 25 passed; open: gatesim, structure

2. Remarks
==========

The new layout has 12 ps less setup slack than part-signoff-2 and the
same hold slack within 0.2 ps. The clock-tree stage reported the same
tree and slacks as before. It no longer stores the setting that kept
the port buffers through later repairs, nor repairs the nets of constant
ports, both of which only the present router offers, so the repairs of
the routing stage started from different terms. Every switching port
still has its buffer.

A rebuild from synthesis in a separate build folder gave the same DEF at
placement, after the clock tree and at the end, so the flow repeats
exactly. The GDS then lost its time stamps, so that the same layout
always streams to the same file, and a repeat of the whole run on it
gave the same verdict and figures (workload power 40.15 mW in place of
40.19 mW), which stand in ``runs/signoff.csv``.

3. Figures
==========

Sign-off's figures are over both modes and all corners, the flow's are
its own at SS (setup) and FF (hold) on extracted wires.

==================== ============== ==============
Figure               part-signoff-2 part-signoff-3
==================== ============== ==============
Setup WNS            +36.6 ps       +24.5 ps
Hold WNS             +14.0 ps       +14.1 ps
Setup WNS, flow      +32.1 ps       +19.6 ps
Hold WNS, flow       +15.1 ps       +15.1 ps
Global overflow      0              0
Routing violations   0              0
Cell area            4,103.7 um2    4,099.5 um2
Wire length          156,345 um     156,387 um
Power (workload)     40.2 mW        40.2 mW
==================== ============== ==============

The gate-level simulation and the unread ``config_enable`` stay open.
