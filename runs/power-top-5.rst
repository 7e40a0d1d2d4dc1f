.. ======================================================================
.. power-top-5.rst : top power with the free-running sinks moved
.. ======================================================================

=============================================================
Top run power-top-5: power of the final top, fourth attempt
=============================================================

1. Cause
========

Run power-top-4 left the top's own cells at 15.6% of full load in idle.
The clock tree of its layout, rebuilt from commit ``ef552aa`` and counted
by branch with ``make clock-tree-top``, shows where the idle power goes.

=====================================  =====  ==========  ============  ==========
Branch (layout of power-top-4)         Cells  Full (uW)   Quarter (uW)  Idle (uW)
=====================================  =====  ==========  ============  ==========
Trunk buffer                           1      24.2        24.2          24.2
Free-running, to the partition pins    4      25.6        25.6          25.6
Free-running, to the root gates        6      41.1        41.1          41.1
Free-running, to ungated sinks         10     70.2        70.2          70.2
Clock gates on the free-running clock  5      8.8         7.0           4.0
Behind the four root gates             307    273.4       101.6         1.3
Clock gates behind a gate              64     27.6        15.0          0.4
=====================================  =====  ==========  ============  ==========

The root gates are clocked at 226 to 278 ps at SS, behind five buffers.
That delay cannot move behind them, because their enables come from the
ports (``act_valid``, ``coef_valid``) with budgets from the mean arrival,
and their setup slack was only 15 to 73 ps. The ungated sinks, however,
were clocked at about 385 ps, the gated registers' latency, through ten
more buffers that toggle in every cycle. They were 38 flops and
``u_gate_mbist``. Of the flops, 20 (the configuration copies
``enable``, ``hidden`` and ``config_seen``, and ``config_ack``,
``bist_ack``, ``bist_result`` and ``special_toggle``) load only while a
handshake is in progress, in a reset or on a special-input event.

2. Fix
======

Commit ``d8ee224`` puts those 20 flops behind their own gate,
``u_gate_handshake``, enabled exactly in the cycles in which one of them can
load (specification, section 12). Commit ``0e2857f`` moves every sink
outside the root gates (the 18 flops left, ``u_gate_mbist`` and
``u_gate_handshake``) after the tree onto two leaves of their own, two
levels above ``u_root_act``, and removes the 24 buffers left without loads.
The moved sinks are clocked about 100 ps earlier at SS, and hold repair
inserts 438 more buffers than in power-top-4 (1,132 against 694). All
hold buffers together take 27.3 uW at full load and 0.2 uW in idle. The free-running
buffers that lead to a root gate keep the builder's size, since the
downsizing of power-top-3 had made the root gates late enough to take the
margin of the ``rst_n`` port path.

3. Result
=========

The figures come from the power runs of the three workloads on the layout
of commit ``0e2857f`` (``make power-top``, ``make power-part`` and ``make
power-block``), against power-top-4.

============  ================  ================  =====
Workload      power-top-4       power-top-5       Limit
============  ================  ================  =====
Full load     1.558 mW          1.489 mW
Quarter rate  0.603 mW (38.7%)  0.535 mW (35.9%)  40%
Idle          0.242 mW (15.6%)  0.182 mW (12.2%)  15%
============  ================  ================  =====

The partition is unchanged (10.259, 3.189 and 0.558 mW, 31.1% and 5.4%),
and the whole block takes 42.525, 13.292 and 2.413 mW (31.3% and 5.7%).
Every workload is lower than in power-top-4. Per branch, the tree now
counts as below.

=====================================  =====  ==========  ============  ==========
Branch (layout of power-top-5)         Cells  Full (uW)   Quarter (uW)  Idle (uW)
=====================================  =====  ==========  ============  ==========
Trunk buffer                           1      27.0        27.0          27.0
Free-running, to the partition pins    4      25.6        25.6          25.6
Free-running, to the root gates        5      43.2        43.2          43.2
Free-running, to ungated sinks         2      28.0        28.0          28.0
Clock gates on the free-running clock  6      8.8         7.0           4.2
Behind the four root gates             327    267.2       97.1          1.2
Behind ``u_gate_mbist`` and            7      0.0         0.0           0.0
``u_gate_handshake``
Clock gates behind a gate              64     26.3        13.9          0.4
=====================================  =====  ==========  ============  ==========

The flops of the top take 32 uW in idle against 60 uW before. Both ratios
of the top's own cells now meet their limits, so the row
``power_ratios_top`` is removed from ``signoff/pending``.

The clock latency (``make latency-top``) moves as below, at SS, in ps.

========================================  ============  ============
Item                                      power-top-4   power-top-5
========================================  ============  ============
Partition pins (mid)                      131.6-140.4   127.6-135.6
Port registers, mean                      401.0         405.5
Port registers, farthest from the mean    13.6          12.9
Partition flops against the port mean     -19.8         -28.6
========================================  ============  ============

The partitions' flops now run 29 ps ahead of the top's port registers at
SS and 10 ps at FF, against 20 and 8 ps before. Flat timing on this layout
passes in both modes at both corners, with +18.4 ps of setup at SS and
+7.8 ps of hold at FF (+5.3 ps before). The signed-off figures of the same
layout are in run release-2.

4. What Failed or Went Unchecked
================================

A first version tapped the moved sinks from the root gates' own net. Its
extra load delayed ``u_root_act`` by 25 ps and the ``rst_n`` path then
missed by 2.2 ps, so the tap moved one level up. A checker that held the
handshake gate closed while the testbench sees the block and its registers
idle failed on the configuration that the core takes again after a reset,
which the testbench's idle window does not cover, so it was not kept. The
gate's loads are covered by the bench instead: a copy whose enable drops
the held acknowledge fails all eleven runs. Glitch power is not counted.
