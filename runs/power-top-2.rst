.. ======================================================================
.. power-top-2.rst : top power after the root clock gates
.. ======================================================================

==================================================
Top run power-top-2: power with root clock gates
==================================================

1. Result
=========

The sign-off command's power check ran once for each workload on the
top's routed layout of commit b5606e2, the first on the make flow, whose
RTL gates the distributor, loader, scale path and reorder buffer at their
root (specification, section 9.1). The partitions count at the 41.24 mW of
part-signoff-4, whose views the layout used. ``make power-top`` gives the
ratios of the top's own cells below.

============  ===============  ===============  =====
Workload      Std. cell mW     Ratio            Limit
============  ===============  ===============  =====
Full load     1.839            reference
Quarter rate  0.775            42.2%            40%
Idle          0.291            15.8%            15%
============  ===============  ===============  =====

Against run power-top, idle fell from 0.516 to 0.291 mW and quarter rate
from 0.948 to 0.775 mW, and full load from 2.012 to 1.839 mW, so both ratios
improved and both still miss. This is the first of the attempts at the
ratios of the top's own cells.

2. What Remains
===============

The per-instance table splits the idle figure as follows (mW). In idle 50
clock buffers toggle.

=============================================  ======  ========
Class                                          Idle    Quarter
=============================================  ======  ========
Clock-tree leaves                              0.126   0.281
Clock-tree trunk                               0.092   0.122
Flops of the register block                    0.048   0.044
Clock gates                                    0.005   0.055
Other flops, buffers and logic                 0.020   0.273
=============================================  ======  ========

The idle leaves feed the four partitions' clock pins (two BUFx12 leaves
of 18 uW each), the root gates (34 uW), the memory-test gate (9 uW) and
about 35 free-running flops of the registers' core side and the reset
pipeline. The trunk carries the delay that balances the top's registers
(about 360 ps at SS) with the partitions' pins (about 150 ps), and it
runs in every workload. At quarter rate the distributor's root is open
in about 62% of the cycles (RTL simulation), because each beat stays in
the port register, the west buffers and the partition inputs for several
cycles.
