.. ======================================================================
.. top-signoff-1.rst : first partial sign-off of the routed top
.. ======================================================================

=======================================================
Top run top-signoff-1: timing, layout and logic checks
=======================================================

1. Result
=========

The timing, layout and logic groups of the sign-off command ran on the
layout of run top-route-1, with the partition as a hardened block timed
by its own views. Sixteen checks passed, among them equivalence with the
synthesized netlist and with the RTL, crossings, clocks, electrical
limits, placement, routing, the grid and power. Three failed.

The failing items read as follows.

.. code-block:: text

   FAIL  structure    6 of 7 items passed
           fail unread_input: 23 unread inputs not listed under [[allow]]
           what = "unread_input": pprot[0], pprot[1], pprot[2], pstrb[2],
           pstrb[3] and 18 more
   FAIL  slack        33 of 36 items passed
           fail hold/shift/SS: -0.042465 ns (at least 0), rst_n to
           u_core_reset.stage$_DFF_P_/D
           fail hold/shift/TT: -0.03357 ns
           fail hold/shift/FF: -0.02912 ns
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 3.8039 % (at most 1.8), 26.6 mV at u_part3
           fail drop/VSS: 11.658 % (at most 1.8), 81.6 mV at u_part2

2. Diagnosis and fixes
======================

The 23 unread inputs are ``pprot``, byte strobes 2 and 3, and write data
bits 14 to 31. The register map ignores ``pprot`` and has no field above
bit 13, so the RTL reads none of them. They are now listed under
``[[allow]]`` with that reason.

The hold miss on ``rst_n`` is the one of run top-route-1, whose cause
lies in the constraints. It stays in ``signoff/pending``.

The drop was fed at one point of 1.6 x 1.6 um a bump on its M9 strap.
The current file of the analysis shows each VSS bump's 21 mA running
along about 10 um of M9 before it reached an M8 strap, for about 52 mV,
and the average VSS pin sat 66.5 mV above ground. A bump lands on its strap over the length of its pad, so
the feed points now cover 16 um of the strap, 2 um apart. The analysis
also showed that each partition brings VDD out on 24 M6 straps and VSS on
12, so the top's M7 straps reach VSS over 700 V6 arrays against 1,252
for VDD.

3. Figures
==========

The figures are those of the sign-off report.

=========================== ====================
Figure                      Value
=========================== ====================
Setup slack                 +6.2 ps
Hold slack                  -42.5 ps (rst_n, shift)
Static drop, VDD, VSS       3.80%, 11.66%
Power at full load          178.25 mW
Cell area                   2,033.4 um2
Wire length                 198,680 um
=========================== ====================

The groups function, decks, levels and project were not run.
