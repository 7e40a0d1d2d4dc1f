.. ======================================================================
.. top-signoff-3.rst : drop on the new partition, VSS over its share
.. ======================================================================

==========================================================
Top run top-signoff-3: the drop with the partition's power
==========================================================

1. Result
=========

The top was laid out again on the partition of 129.168 x 103.68 um, with
the M8 and M9 mesh and the bump pads of run top-signoff-2. The timing,
layout and logic groups ran twice on that layout. In the first run the
partition's own sign-off run did not match its new layout yet, so the
partition counted with no power, the total was 17.48 mW and the drop
read 0.97%, a figure that says nothing of full load. The second run came
after the partition's own run and counted each partition at its 40.48 mW.

Every check but two passed in the second run. The failing items read as
follows.

.. code-block:: text

   FAIL  slack        33 of 36 items passed
           fail hold/shift/SS: -0.043815 ns (at least 0), rst_n to
           u_core_reset.stage$_DFF_P_/D
   FAIL  ir           1 of 2 items passed
           fail drop/VSS: 2.2507 % (at most 1.8), 15.8 mV at u_part1
           (244.296, 162.784)
           (drop/VDD: 1.5176 %, 10.6 mV at u_part0 (64.584, 165.328))

2. Cause and fix
================

Against run top-signoff-1, VDD fell from 3.80% to 1.52% and VSS from
11.66% to 2.25%. The worst points now lie in the middle of the north
partitions, where the partitions' supply pins take their current from the
top's M7 straps. Each partition brings VSS out on 12 M6 straps and VDD on
24, so VSS met the M7 straps over 725 V6 arrays against 1,301 for VDD,
with twice the current on each. The M7 pitch went from 10.8 to 5.4 um,
which doubles the crossings of both nets and halves the run along each
M6 pin between them. M7 carries 3% of the top's signal wiring, and the
north edge keeps 530 pin slots for its 222 pins.

The hold miss on ``rst_n`` is the one of run top-route-1.

3. Figures
==========

The figures are those of the second sign-off report.

=========================== ====================
Figure                      Value
=========================== ====================
Setup slack                 +7.3 ps
Hold slack                  -43.8 ps (rst_n, shift)
Static drop, VDD, VSS       1.52%, 2.25%
Power at full load          179.39 mW
Cell area                   2,107.9 um2
Wire length                 199,610 um
=========================== ====================

The groups function, decks, levels and project were not run.
