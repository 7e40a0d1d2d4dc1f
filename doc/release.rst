.. ============================================================================
.. release.rst
.. Release 1.0 of Obernai-RQP
.. ============================================================================

=======================
Obernai-RQP Release 1.0
=======================

1. Release
==========

Release 1.0 is tagged ``v1.0``. Its layouts were built from a clean clone of
commit ``7fc02d8`` by one command, ``make signoff SIGNOFF_FLAGS=--record
THREADS=5 TOP_THREADS=4 SIGNOFF_CORES=8`` (run release-1, 45 min 46 s). The
commits between ``7fc02d8`` and the tag change documents, run records,
tests, the Makefile's handling of failed own checks, the hand-off rules and
the post-processing of the top's abstract. None of them changes the RTL,
the constraints, synthesis or a layout stage, and the hand-off set was made
from the tagged commit on the layouts of run release-1.

The verdicts of both levels are listed below.

===========  ==================================  ==================================
Level        Whole run with ``--record``         ``signoff run --release``
===========  ==================================  ==================================
``rqp_part`` SIGNOFF PASS, 28 checks passed      SIGNOFF PASS, 29 checks passed
``rqp_top``  SIGNOFF PASS, 29 checks passed      SIGNOFF PASS, 30 checks passed
===========  ==================================  ==================================

The top was signed off with all four partitions placed as hardened blocks,
and every power figure comes from the routed netlists driven by the
testbench's activity.

2. Figures Against the Targets
==============================

Each target of the requirements is compared below with the figure of run
release-1.

==========================================  ==========================  ==========================================
Target                                      Limit                       Release 1.0
==========================================  ==========================  ==========================================
Timing, both modes, SS and FF               no negative slack           partition +18.5 ps setup, +10.6 ps hold;
                                                                        top +11.5 ps and +11.8 ps; flat +18.4 ps
                                                                        and +5.3 ps
Throughput                                  d/2 cycles a token          4,096 cycles for d = 8,192 with 16 lanes
Idle over full load, standard cells         at most 15%                 5.8% whole block (partition 5.4%, top's
                                                                        own cells 15.6%, pending)
Quarter rate over full load                 at most 40%                 31.4% whole block (partition 31.1%, top's
                                                                        own cells 38.7%)
Flops behind clock gates                    at least 92%                98.8% partition, 97.2% top
SRAM enabled without an access              never                       0 of 752,126 enabled cycles
SLVT share                                  at most 35% at each level   3.9% partition, 1.3% top
Static IR drop, per rail                    at most 3% per rail         0.235% partition, 1.125% top (shares
                                                                        0.6% and 1.8%)
Scale loop                                  at most 9 cycles            7 cycles
Partition utilization                       52%                         52.3%
Cells                                       about 113,000 placed        113,054 (24,774 a partition, 13,958 top)
Scan                                        full scan                   40 chains, 22,136 flops, all shift
Memory test on the final netlist            works                       passes at both levels, stuck bit flagged
Channels between partitions                 at most 10 um               9.96 um, west and east (floorplan check)
==========================================  ==========================  ==========================================

3. Hand-off Set
===============

``make handoff`` gathers the set into ``build/handoff`` from the layouts of
run release-1, and ``doc/handoff.rst`` describes each file. For each level
it holds the GDS (the top's with the partitions merged), the scan-inserted
netlist, the SDC of both modes, the abstract with the reserved M6 bands
open (the top's with its M9 straps as supply pins), Liberty models at SS,
TT and FF, SPEF, the scan description, the memory-test procedure, the drop
reports and the power reports of the three workloads, with a manifest of
the SHA-256 of every file, 50 files in all. The top's timing models passed
the check against flat timing at all three corners, and the scan chains
traced through the final netlists match the stitch (40 chains, 22,136
flops).

4. Open Items
=============

``signoff/pending`` holds exactly one row, ``power_ratios_top``. The top's
own standard cells alone give 15.6% of full load in idle, after three
attempts (runs power-top-2, power-top-3 and power-top-4). The second met
idle at 14.4% and missed quarter rate at 40.7%; the third, which is
released, lowered power in every workload and meets quarter rate at 38.7%.
The whole block meets both ratios. Because of this row, ``make signoff``
ends with a failure of the top's own ratio check.

The estimates of the release are the SRAM's typical-only timing view and
its missing layout, DRC on three draws of windows at each level, an LVS
that traces metal to the cells' pins, and power without glitches. The
margins are thin in hold (+5.3 ps in flat timing at FF).
