.. ======================================================================
.. top-route-1.rst : first routed top, rst_n hold in shift mode
.. ======================================================================

=======================================================
Top run top-route-1: routed top and the rst_n hold miss
=======================================================

1. Result
=========

The top went from the scan-stitched placement through the clock trees,
global route, repair, detailed route, fill and the GDS merge with the
routed partition's views and GDS. Global routing closed with no overflow
on any layer, detailed routing ended with no violation, and no antenna
rule was broken. Functional timing closed at SS and FF. One path failed
hold in shift mode at both corners.

The failing path read as follows in shift mode at SS, and the same path
in functional mode at SS.

.. code-block:: text

   Startpoint: rst_n (input port clocked by clk)
   Endpoint: u_core_reset.stage$_DFF_P_
   Mode: shift, corner ss_shift, min
      0.0  320.0 v input external delay
           387.4   data arrival time
           422.8   data required time
           -35.4   slack (VIOLATED)

   Mode: func, corner ss, max
    400.0  784.3 ^ input external delay
           846.4   data arrival time
    888.8  888.8   max_delay
           856.4   data required time
            10.0   slack (MET)

2. Cause
========

The functional constraints give ``rst_n`` an input delay of 400 ps from
the mean clock arrival (384 ps at SS on the late side) and bound it to
one core period with a maximum delay that ignores clock latency. The
latency of the reference register therefore counts against the bound,
and the path behind the port may take at most about 72 ps. In shift mode
the port keeps a hold check from the early arrival at the mean (316 ps),
while the first synchronizer stage is clocked with the top's registers,
balanced against the partitions at about 405 ps on the late side. Hold
needs about 103 ps of path, which the functional bound forbids, and the
hold repair left the path as it was because each buffer it tried broke
the functional bound.

No delay of the port path closes both checks. Run top-signoff-4 closes
them by clocking the synchronizer earlier. The constraints remain the
better place for the fix: the input delay of ``rst_n`` under its maximum
delay can count from the clock edge rather than from the mean arrival,
which leaves the path about 450 ps and room for any hold buffer.

3. Figures
==========

The figures are the router's own, on extracted parasitics after the
final stage. Cell area counts standard cells and taps without fill, the
partitions and the SRAMs.

=========================== ====================
Figure                      Value
=========================== ====================
Setup WNS, func, SS, FF     +16.6 ps, +224.6 ps
Hold WNS, func, SS, FF      +36.8 ps, +9.4 ps
Setup WNS, shift, SS, FF    +291.1 ps, +600.6 ps
Hold WNS, shift, SS, FF     -39.6 ps, -29.4 ps
Setup TNS                   0 ps
Global route overflow       0
Routing violations          0
Antenna violations          0
Cells, cell area            17,927, 2,125 um2
Hold buffers                1,659
SLVT share                  5.1%
=========================== ====================

The run records top-signoff-1 and top-signoff-2 give the sign-off checks
of this layout and of its successor.
