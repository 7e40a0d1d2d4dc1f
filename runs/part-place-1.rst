.. ============================================================================
.. part-place-1.rst
.. First placement of the partition
.. ============================================================================

==================================
part-place-1: Partition Placement
==================================

The first full-size partition (16 lanes, 19,084 cells after synthesis) was
taken through floorplan, grid, scan swap, global placement, chain stitching,
repair and detailed placement. The floorplan was sized from the synthesized
area with every flop counted at its scan flop's area, at 52% utilization of
the core free of macros and halos.

The table below gives the figures of the run.

=====================================  ==========================================
Figure                                 Value
=====================================  ==========================================
Die                                    126.144 x 103.680 um
Band of rows under the SRAMs           18.18 um
Placed cells                           20,141, plus 2,208 taps and 4 SRAMs
Utilization (core free of macros)      54.3%
Threshold mix                          LVT 29.8%, RVT 63.8%, SLVT 6.4%
Clock-gated flops (synthesis)          4,882 of 4,943 (98.8%)
Scan chains                            8, of 617 and 618 flops
Setup WNS / TNS at SS                  +29.6 ps / 0
=====================================  ==========================================

The worst paths are the 12 x 8 multiply of each MAC lane, from the replicated
coefficient register into the product register (about 792 ps of logic over 23
cells), and the quantizer's 8 x 16 multiply, with +34 to +42 ps. Both will
lose margin to clock-gate insertion delay and routed wires.

Utilization is 2.3 points over the 52% target because repair and the scan swap
add area after the core is sized. Clock tree, routing and hold were not run.
