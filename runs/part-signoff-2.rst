.. ======================================================================
.. part-signoff-2.rst : whole sign-off run with the SRAM clock buffers
.. ======================================================================

=========================================================
Partition run part-signoff-2: whole run, open on two rows
=========================================================

1. Result
=========

The layout of part-cts-2, with an own clock buffer for each SRAM, passed
every layout, timing, deck and logic check of the whole sign-off run.
The verdict was open, on the two rows of ``signoff/pending``, and the
run wrote the first figures of the partition to ``runs/signoff.csv``.

.. code-block:: text

   PASS  clocks       10 of 10 items passed
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
           note: 13202 markers lie in 12 rules that stock blocks break too, and are not judged
   OPEN  structure    6 of 7 items passed
   OPEN  gatesim      0 of 22 items passed
   SIGNOFF OPEN rqp_part (not signed off): 25 passed; open: gatesim, structure

2. Follow-up
============

The layout scripts still held three steps that only the present router
offers (the bound on the tree's skew, the repair rounds on extracted
wires and its wiring check), and the GDS was written by the router. The
three steps moved to the router's hook file under ``tools/``, the GDS is
now streamed from the final DEF by a KLayout script of the flow, and the
extracted parasitics are written as SPEF, which the timing views read.
part-signoff-3 judges the layout rebuilt that way.

3. Figures
==========

The figures are sign-off's own, over both modes and all corners.

==================== ==============
Figure               part-signoff-2
==================== ==============
Setup WNS            +36.6 ps
Hold WNS             +14.0 ps
Cell area            4,103.7 um2
Wire length          156,345 um
Power (workload)     40.2 mW
==================== ==============

The gate-level simulation and the unread ``config_enable`` stay open.
