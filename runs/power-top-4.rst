.. ======================================================================
.. power-top-4.rst : top power with one gate for each stage's enable
.. ======================================================================

===========================================================
Top run power-top-4: power of the final top, third attempt
===========================================================

1. Cause
========

After run power-top-3, the quarter-rate power of the top's own cells was
0.725 mW, 40.7% of full load. Most of it came from the distributor's
branch. Synthesis had split every enable into clock gates of six or seven
flops, so the branch gate ``u_gate_act`` fed 66 gates of 15 enables
through a tree of 22 buffers (0.182 mW at full load, 0.114 mW at quarter
rate). That tree toggles whenever the branch gate is open, which is 62% of
the cycles at quarter rate, because a beat stays in the port register, the
west buffers or the partition inputs for several cycles. Each stage's own
load enable is active in far fewer cycles.

2. Fix
======

Synthesis now lets one gate take up to 80 bits of an enable, so each
66-bit stage of the west channel stands behind one gate and the tree
builder draws the wire to its registers behind that gate. The top has 61
inferred gates in place of 314, for 1,982 gated bits in place of 1,996.
The RTL is unchanged, and the share of gated flops stays 97.2%.

3. Result
=========

The figures below come from ``make power-top`` in the release run
(release-1, commit ``7fc02d8``), against run power-top-3.

============  =================  =================  =====
Workload      power-top-3        power-top-4        Limit
============  =================  =================  =====
Full load     1.784 mW           1.558 mW
Quarter rate  0.725 mW (40.7%)   0.603 mW (38.7%)   40%
Idle          0.256 mW (14.4%)   0.242 mW (15.6%)   15%
============  =================  =================  =====

Power fell in every workload. Quarter rate now meets its limit, but full
load fell by more than idle (0.226 mW against 0.014 mW), so the idle ratio
rose above its limit by 0.6 points, about 9 uW. The clock tree's share at
full load fell from 0.587 to 0.440 mW and that of the clock gates from
0.117 to 0.037 mW.

4. What Limits It
=================

Idle is the floor that runs in every workload: the free-running part of
the tree (0.169 mW), which delays the top's registers by the partitions'
insertion delay, and 38 ungated flops (about 0.05 mW). The flops are the
reset distribution and the core-side copies of the configuration
registers, whose enables cross from the APB domain, so synthesis keeps
their multiplexers. A trial that moved the 30 flops of the configuration
copies onto one leaf by location saved only 2 uW (idle 15.4%) and was not
kept. Attempt 2 (run power-top-3) met idle at 14.4% with quarter rate at
40.7%, so no layout of the three attempts meets both ratios, and the row
``power_ratios_top`` stays in ``signoff/pending``. The whole block meets
both limits.
