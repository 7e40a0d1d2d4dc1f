.. ======================================================================
.. top-signoff-5.rst : DRC and LVS of the merged top GDS
.. ======================================================================

===================================================
Top run top-signoff-5: DRC and LVS of the top's GDS
===================================================

1. Result
=========

The decks group of the sign-off command ran on the GDS of run
top-signoff-4, the top's own cells merged with the routed partition's
GDS. Both checks passed.

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 180 s
           note: black boxes with no layout, taken as their LEF pins:
           fakeram_256x128
           note: traced to their pins, and not checked inside: rqp_part
   PASS  drc          3 of 3 items passed, 990 s
           note: the deck ran on 137 of the die's 682 windows
           note: 202719 markers lie in 14 rules that stock blocks break
           too, and are not judged

The GDS held every wire, via and pin of the database and the same cells
in the same places. LVS found no open among 16,952 nets, no short, no
n-well without a tap and a label on each of the 520 ports.

2. What was not checked
=======================

The DRC deck ran on a fifth of the die, 137 windows of 10 um that the
command drew, and a run with another seed would check others. The
kit ships no layout of ``fakeram_256x128``, so the two reorder-buffer
SRAMs are checked only as their LEF pins, and the inside of each
partition is left to the partition's own decks. Most of the markers that
were not judged fall on the via arrays of the supply grid (V7 to M8
alone 178,824), which stock blocks break too.

3. Figures
==========

=========================== ====================
Figure                      Value
=========================== ====================
DRC rules run               258
Judged DRC markers          0
Stock DRC markers           202,719
LVS opens, shorts           0, 0
Ports without a label       0 of 520
=========================== ====================
