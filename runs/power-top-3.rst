.. ======================================================================
.. power-top-3.rst : top power after the clock buffer sizing
.. ======================================================================

===========================================================
Top run power-top-3: power of the final top, second attempt
===========================================================

1. Result
=========

This is the second attempt at the power ratios of the top's own cells.
After run power-top-2, the buffers of the free-running part of the top's
clock tree (between the clock port and the root gates, the partitions'
pins and the ungated registers) were found sized for the whole tree below
them: a BUFx12 drove one clock gate of 3.4 fF, and nine BUFx4 of the delay
chain to the 35 free-running flops drove a few fF each. The clock-tree hook
now takes each of them down to the smallest buffer that drives its own
load. ``make power-top`` and ``make power-block`` on the final layout of
run top-signoff-8 give the figures below.

============  ===============  ===============  ==================  =====
Workload      Top's own mW     Top's own ratio  Whole block ratio   Limit
============  ===============  ===============  ==================  =====
Full load     1.784            reference        reference
Quarter rate  0.725            40.7%            31.5%               40%
Idle          0.256            14.4%            5.8%                15%
============  ===============  ===============  ==================  =====

The idle ratio of the top's own cells now meets its limit, and quarter rate
misses by 0.7 points (about 12 uW). Against power-top-2, idle fell by
0.035 mW, quarter rate by 0.050 mW and full load by 0.055 mW. The
partition's own ratios are 5.4% and 31.1% (run power-part-2, same
partition layout as part-signoff-5).

2. What Limits It
=================

The free-running part of the tree still carries the delay that matches
the top's registers (about 400 ps at SS) with the partitions' internal
trees, and the two leaves of the partitions' clock pins (about 16 uW each
at 23 fF). At quarter rate the distributor's root gate is open in about 62%
of the cycles, because each beat stays in the port register, the west
buffers and the partition inputs for several cycles. A third attempt, not
built, would shorten the free-running delay chain and the partition-pin
leaves, or place the reset flops beside their tap.
