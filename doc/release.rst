.. ============================================================================
.. release.rst
.. Releases 1.1 and 1.0 of Obernai-RQP
.. ============================================================================

========================
Obernai-RQP Releases
========================

1. Release 1.1
==============

1.1 Release
-----------

Release 1.1 is tagged ``v1.1``. Its layouts were built from a clean clone of
commit ``751fa24`` by ``make signoff SIGNOFF_FLAGS=--record THREADS=5
TOP_THREADS=4 SIGNOFF_CORES=8`` (run release-2), which ended with every
own check passing. The commits between ``751fa24`` and the tag change
documents, run records and the pictures only, and the hand-off set was made
from the tagged commit on the layouts of run release-2. Release 1.0 stays
buildable from its tag: ``make all`` from an empty build folder at ``v1.0``
on the same tools, followed by both whole sign-off runs, gave
``SIGNOFF PASS`` at both levels with the slack, drop and power figures of
release-1, and the top's power runs gave its own ratios of 15.6% and
38.7% again.

The verdicts of both levels are listed below.

============  ==================================  ==================================
Level         Whole run with ``--record``         ``signoff run --release``
============  ==================================  ==================================
``rqp_part``  SIGNOFF PASS, 28 checks passed      SIGNOFF PASS, 29 checks passed
``rqp_top``   SIGNOFF PASS, 29 checks passed      SIGNOFF PASS, 30 checks passed
============  ==================================  ==================================

1.2 Changes From 1.0
--------------------

The changes of release 1.1 are listed below.

==============================  ==============================================================
Change                          Effect
==============================  ==============================================================
Clock gate of the register      20 flops of the core side of ``u_regs`` run only during a
handshakes (RTL)                handshake, a reset or a special-input event (specification,
                                section 12)
Free-running sinks on leaves    The top's sinks outside the root gates take two leaves of
of their own (layout)           their own, and 24 free-running buffers are removed
                                (``doc/floorplan.rst``, section 8)
Top's own power ratios          12.2% in idle and 35.9% at quarter rate, against 15.6% and
                                38.7% (run power-top-5), so ``signoff/pending`` is empty
Hand-off constraints            Written for the set with literal reference pins and
                                propagated clocks, read by a plain OpenSTA session within
                                1 ps of sign-off (``doc/handoff.rst``, section 4.4)
Hand-off parasitics             The SPEF that sign-off timed, one file a corner, beside the
                                flow's
Partition abstract              Every obstruction clipped to the outline, and both abstracts
                                checked for shapes outside it
Scan description                A test of its reading of assignments
==============================  ==============================================================

1.3 Figures Against the Targets
-------------------------------

Each target of the requirements is compared below with the figure of run
release-2.

==========================================  ==========================  ==========================================
Target                                      Limit                       Release 1.1
==========================================  ==========================  ==========================================
Timing, both modes, SS and FF               no negative slack           partition +18.5 ps setup, +10.6 ps hold;
                                                                        top +8.5 ps and +13.9 ps; flat +18.4 ps
                                                                        and +7.8 ps
Throughput                                  d/2 cycles a token          4,096 cycles for d = 8,192 with 16 lanes
Idle over full load, standard cells         at most 15%                 5.7% whole block (partition 5.4%, top's
                                                                        own cells 12.2%)
Quarter rate over full load                 at most 40%                 31.3% whole block (partition 31.1%, top's
                                                                        own cells 35.9%)
Flops behind clock gates                    at least 92%                98.8% partition, 98.1% top
SRAM enabled without an access              never                       0 of 752,126 enabled cycles
SLVT share                                  at most 35% at each level   3.9% partition, 1.4% top
Static IR drop, per rail                    at most 3% per rail         0.235% partition, 1.124% top (shares
                                                                        0.6% and 1.8%)
Scale loop                                  at most 9 cycles            7 cycles
Partition utilization                       52%                         52.3%
Cells                                       about 113,000 placed        113,489 (24,774 a partition, 14,393 top)
Scan                                        full scan                   40 chains, 22,136 flops, all shift
Memory test on the final netlist            works                       passes at both levels, stuck bit flagged
Channels between partitions                 at most 10 um               9.96 um, west and east (floorplan check)
==========================================  ==========================  ==========================================

1.4 Hand-off Set
----------------

``make handoff`` gathers the set into ``build/handoff`` from the layouts of
run release-2, as ``doc/handoff.rst`` describes. It was made from commit
``751fa24`` with the run names of release-2 and holds 57 files with the
manifest. For each level it holds the GDS, the scan-inserted netlist, the
SDC of both modes as written for the set, the abstract, Liberty models at
SS, TT and FF, the flow's SPEF and the sign-off SPEF of each corner, the
scan description, the memory-test procedure, the drop reports and the
power reports of the three workloads. Every check of the target passed:
the top's timing models against flat timing at all three corners (at worst
14.6 ps pessimistic in input hold and 7.8 ps in the earliest output
arrival, at SS), the delivered constraints of both levels in a plain
OpenSTA session (at most 0.22 ps from sign-off), and the scan chains
traced through the final netlists (40 chains, 22,136 flops).

1.5 Open Items
--------------

``signoff/pending`` holds no row. The setup slack of the top is +8.5 ps, on
the ``rst_n`` port path, and the hold slack in flat timing +7.8 ps at FF.
In the project's simulator the testbench's ``order`` run ends in
``BENCH FAIL`` inside its own stream source, as it did at ``v1.0``, while
the sign-off bench passes it. The estimates of the release are the SRAM's
typical-only timing view and its missing layout, DRC on a sample of
windows at each level, an LVS that traces metal to the cells' pins, and
power without glitches.

2. Release 1.0
==============

2.1 Release
-----------

Release 1.0 is tagged ``v1.0``. Its layouts were built from a clean clone of
commit ``7fc02d8`` by one command, ``make signoff SIGNOFF_FLAGS=--record
THREADS=5 TOP_THREADS=4 SIGNOFF_CORES=8`` (run release-1, 45 min 46 s). The
commits between ``7fc02d8`` and the tag change documents, run records,
tests, the Makefile's handling of failed own checks, the hand-off rules and
the post-processing of the top's abstract. None of them changes the RTL,
the constraints, synthesis or a layout stage, and the hand-off set was made
from the tagged commit on the layouts of run release-1.

The verdicts of both levels are listed below.

============  ==================================  ==================================
Level         Whole run with ``--record``         ``signoff run --release``
============  ==================================  ==================================
``rqp_part``  SIGNOFF PASS, 28 checks passed      SIGNOFF PASS, 29 checks passed
``rqp_top``   SIGNOFF PASS, 29 checks passed      SIGNOFF PASS, 30 checks passed
============  ==================================  ==================================

The top was signed off with all four partitions placed as hardened blocks,
and every power figure comes from the routed netlists driven by the
testbench's activity.

2.2 Figures Against the Targets
-------------------------------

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

2.3 Hand-off Set
----------------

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

2.4 Open Items
--------------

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
