.. ============================================================================
.. release.rst
.. Releases 2.0.1, 2.0, 1.4.1, 1.4, 1.3, 1.2, 1.1 and 1.0 of Obernai-RQP
.. ============================================================================

========================
Obernai-RQP Releases
========================

1. Release 2.0.1
================

1.1 Release
-----------

Release 2.0.1 mends two faults of release 2.0 at the top and changes
nothing else. The partition's layout is that of release 2.0, bit for bit.
The grade, port budgets, floorplan and ID (0x52515003) are unchanged.

The layouts were built from a clean clone of commit ``95a3b0e`` by one
command, ``make signoff SIGNOFF_FLAGS=--record THREADS=5 TOP_THREADS=4
SIGNOFF_CORES=8`` (run release-8, ``runs/release-8.rst``). Both levels end
``SIGNOFF OPEN`` on the open items of release 2.0: ``equiv``, which leaves
the spare scan flops undecided (section 2.3), and at the top ``levels``,
which carries the partition's open item. The own check of the top's idle
power fails, at 17.5% of full load against 15%. ``make signoff-release``
and ``make handoff`` were not run, for the reasons of release 2.0. Release
2.0 builds with ``make signoff`` at commit ``e7e64b5`` (run release-7).

=============  ==========================================  ==========================
Configuration  Whole run with ``--record``                 Open items
=============  ==========================================  ==========================
``rqp_part``   SIGNOFF OPEN, 27 passed, 5 not applicable   ``equiv`` (tool)
``rqp_top``    SIGNOFF OPEN, 27 passed, 5 not applicable   ``equiv`` (tool),
                                                           ``levels``
=============  ==========================================  ==========================

1.2 Changes From 2.0
--------------------

* A memory-test start written while the ``pclk`` side's handshake reset
  holds the request (the first ``pclk`` cycles after ``presetn`` ends, a
  core reset alone and the first cycles after it) made no request and got
  no answer, so a driver that polls for STATUS.busy or ERROR.refused
  waited for ever. The register file now keeps such a start in
  ``bist_start_held``, which only the register reset clears, and raises
  the request once the handshake reset ends, so the start runs or is
  refused. The locked bench's ``bist`` run tests it (Interface, sections
  7.2 and 7.3; specification, section 7.4).
* The shift constraints cut hold between ``clk`` and ``pclk``, although
  scan chain 39 passes between them through two lockup latches. In shift
  the two clocks are now timed as the one tester clock: the one-period
  bound stays and no hold check is removed. Both lockup hops meet hold by
  more than 4.8 ns at SS and FF, and the flat timing check reports them
  and fails on a hop that is not timed (Constraints and Floorplan,
  section 4).
* The top was laid out again from synthesis with both changes. Its setup
  is +14.8 ps and its hold +10.3 ps; flat timing gives +19.0 ps and
  +10.3 ps. Chain 39 holds 299 flops, 114 of them ``pclk`` flops.
* The interface gives the exact figures around each reset, the length of
  the memory test (2,576 core cycles) and the boundary between a merged
  and a refused second start.

1.3 Open Items
--------------

The open items of release 2.0 stand (section 2.3), with the top's idle
ratio at 17.5% (0.294 of 1.676 mW) and 1,343 hold buffers at the top, 739
of them on input ports (release 2.0: 1,177 and 721). A memory-test start
whose write completes at one of the first four ``pclk`` rises after
``rst_n`` falls can still be crossing when the core reset reaches the
registers, and is lost without an answer (Interface, section 7.2).

2. Release 2.0
==============

2.1 Release
-----------

Release 2.0 is a new base with every layer open, built at a speed grade
of 1.2 GHz: a core clock of 833.3 ps in the functional mode of both
levels, the HBM3E bin of 9.6 Gb/s a pin. The function, register map and
ID (0x52515003) are those of release 1.4.1, so software sees no change,
and the grade is not visible in a register. The locked limits of the
specification allow a period of up to 888.8 ps (1.125 GHz), and each
level's configuration adds the goal ``period_ns`` at most 0.8334, so the
same sign-off runs judge the specification's clock and the grade. The
port budgets stay outside delays of 400, 480 and 360 ps and 4 ns (APB) at
the top and 150 ps at the partition, with 27 ps and 10 ps of uncertainty,
5% OCV, the 10 ns shift clock, and the floorplan, outline, macros and
reserved M6 tracks of release 1.4.1.

The layouts were built from a clean clone of commit ``e7e64b5`` by one
command, ``make signoff SIGNOFF_FLAGS=--record THREADS=5 TOP_THREADS=4
SIGNOFF_CORES=8`` (run release-7, ``runs/release-7.rst``). Both levels end
``SIGNOFF OPEN``. Every sign-off check passes except ``equiv``, which
leaves the spare scan flops undecided (section 2.3), and at the top
``levels``, which carries the partition's open item. One own check fails:
the idle power of the top's own cells is 20.4% of full load, against 15%.
``make signoff-release`` and ``make handoff`` were not run, because the
release bars and the hand-off admit no such open item. Release 1.4.1
builds with ``make signoff`` at commit ``a572c2c`` (run release-6).

The verdicts are listed below.

=============  ==========================================  ==========================
Configuration  Whole run with ``--record``                 Open items
=============  ==========================================  ==========================
``rqp_part``   SIGNOFF OPEN, 27 passed, 5 not applicable   ``equiv`` (tool)
``rqp_top``    SIGNOFF OPEN, 27 passed, 5 not applicable   ``equiv`` (tool),
                                                           ``levels``
=============  ==========================================  ==========================

2.2 Changes From 1.4.1
----------------------

The changes are listed below.

* Revisions 0x02 and 0x03 are folded into the RTL, model, bench, test
  cases and design description. Their folders, configurations and
  checksums and the base checksum of release 1.2 are gone. The change
  flow's template, scripts and tests stay for a later metal revision of
  2.0, with no revision listed (``eco/README.rst``). The RTL changes after
  its freeze for this reason: with every layer open, the function that
  releases 1.3 and 1.4 added in metal now stands in the sources.
* No input port reaches a root clock gate's enable. Each input port has a
  leaf gate of its own for its port register and beat count, and its
  handshake flops run on the free-running clock, so every root enable
  takes registered terms only, with every cycle count unchanged
  (specification, section 9.1). The scale branch's root enable no longer
  holds ``scale_pop``.
* The partition's fast output registers (``max_valid``, ``quant_valid``,
  ``coef_ready``) stand at their pins and are clocked up to two buffers
  earlier on their branch. After routing, cells on paths below the setup
  margin take SLVT before the threshold recovery.
* At the top, the input ports' free-running flops and gates stay on the
  tree builder's chain, and the flow holds the core inputs 15 ps and the
  outputs 70 ps beyond their budgets for flat timing.
* The spare flops of both levels are scan flops on the chains, clocked by
  their island's clock gate while shifting (``runs/scan-spares-1.rst``).
* The lanes' supply droop is estimated from the full-load activity
  (``doc/floorplan.rst``, section 10), and no decap was added.
* CI runs the function of both levels beside the layout steps.
* The speed study's scripts are removed, and ``runs/speed-1.rst`` stays
  as its record.

2.3 Open Items
--------------

Sign-off's ``equiv`` leaves undecided the spare scan flops that the RTL
lacks, 36 of 38 in the partition and 11 of 22 at the top. With
``scan_en`` at 0 their gate never clocks them, and they reach only the SI
pins of chain flops, which ``scan_en`` at 0 deselects. Every other
register and every output, clock, reset and macro input is proved. The
item is listed in ``signoff/pending`` as a fault of the command, and
``make equiv-part-final`` (the project's equivalence proof of the routed
partition, EQUIVALENT) and the spare-cell check stand in. A chain that
ended on its spares might leave them unobservable to the check, but a
chain ending on a spare flop drives ``scan_out`` unknown after reset
(review row G13), so that was not tried.

The idle power of the top's own cells is 0.342 mW, 20.4% of its full-load
1.682 mW (release 1.4.1: 0.180 mW of 1.506 mW, 11.9%). The free-running
trunk and chain buffers of ``clk`` take 0.202 mW in 53 cells, against
0.095 mW in 10 cells in release 1.4.1 (the idle power runs of release-7
and release-6, by instance). The tree builder's chain that carries the
registers' insertion delay now stays, because the input ports' gates and
handshake flops hang on it.
The ratio is listed in ``signoff/pending`` with this cause. Taking those
sinks off the chain onto a short branch of their own is the next step,
and was not tried.

The top has 1,177 hold buffers, 721 of them on input ports (release
1.4.1: 789 and 482), listed by run in ``runs/grade-1.rst``. None was cut.

The flow's own target for the partition's scan outputs is missed by up to
45.1 ps in its report, while the outputs meet the 150 ps budget at
sign-off and flat timing at the top.

3. Release 1.4.1
================

3.1 Release
-----------

Release 1.4.1 is release 1.4's layout, metal revision 0x03 on revision
0x02, signed off. Only the sign-off configurations of the two revisions
changed: ``[frozen].layers`` of ``signoff/rqp_top_rev02.toml`` and
``rqp_top_rev03.toml`` names V0, V7, M8, V8 and M9, as release 1.3's did,
and ``keep`` is as it was. The frozen check counts the wires, vias and
fill on a layer. Every pin of an ASAP7 cell is on M1, so each V1 via that
a change lands on a spare cell's pin counts as a change of M1, and no
change that wires a spare cell can keep M1 in that sense. The M1 mask is
held instead by ``make check-masks-rev02`` and ``check-masks-rev03``, the
layer XOR of the GDS files, which ``make signoff`` runs and which fails
on any change of M1. ``signoff/pending`` is empty. No layout, RTL, bench
or script of the base or of either revision changed.

The layouts were built from a clean clone of commit ``a572c2c`` by one
command, ``make signoff SIGNOFF_FLAGS=--record THREADS=5 TOP_THREADS=4
SIGNOFF_CORES=8`` (run release-6, ``runs/release-6.rst``). It took 142
minutes and ended with exit 0. The final DEFs of the base and the
partition matched ``flow/rqp_top/base.sha256`` and
``flow/rqp_part/release.sha256``, revision 0x02's matched
``eco/rev02/final.sha256``, and revision 0x03's matched
``eco/rev03/final.sha256``, all ``OK``. ``make signoff-release`` and
``make handoff`` then ran in the same clone. The later commits change
documents, run records and the hand-off manifest's run names, and add the
speed study's scripts, which no release target reads.

The verdicts are listed below.

=================  ==================================  ==================================
Configuration      Whole run with ``--record``         ``signoff run --release``
=================  ==================================  ==================================
``rqp_part``       SIGNOFF PASS, 28 checks passed      SIGNOFF PASS, 29 checks passed
``rqp_top``        SIGNOFF PASS, 29 checks passed      not run (base)
``rqp_top-rev02``  SIGNOFF PASS, 30 checks passed      not run (release 1.3)
``rqp_top-rev03``  SIGNOFF PASS, 30 checks passed      SIGNOFF PASS, 31 checks passed
=================  ==================================  ==================================

The clone stood beside the folder that holds the locked limits, so every
run judged ``lock``. ``frozen`` passed 11 of 11 items on each revision,
and the layer XOR found M1 unchanged in both.

3.2 Changes From 1.4
--------------------

The changes are listed below.

==============================  ==============================================================
Change                          Effect
==============================  ==============================================================
Frozen layers of both           V0, V7, M8, V8 and M9; M1 held by the layer XOR of
revisions                       ``make check-masks-rev02`` and ``check-masks-rev03``
Pending list                    Empty: release 1.4's two ``tool:`` rows went, since the
                                open item came from the configuration
Documents                       The README, these notes, ``eco/README.rst`` and the hand-off
                                notes say what the check counts and why M1 is held by the XOR
Study                           ``scripts/speed_study.sh`` and ``speed_timing.sh``, and run
                                speed-1 (``runs/speed-1.rst``): the released function at
                                833.3 ps to global route; nothing released reads them
==============================  ==============================================================

3.3 Figures Against the Targets
-------------------------------

Every figure of the four sign-off reports of release-6 equals that of
release-5 but the RTL simulation's run time, and every own check's
result lines equal release-5's but their run times. The figures of
section 4.3 therefore stand for release 1.4.1 as measured by run
release-6 (commit ``a572c2c``): setup +21.9 ps and hold +10.9 ps in the
partition, +25.0 ps and +9.6 ps at the top, and +21.3 ps and +9.6 ps flat.

3.4 Hand-off Set
----------------

``make handoff`` gathered the set into ``build/handoff`` from the
layouts of run release-6 and the reports of its whole runs, as
``doc/handoff.rst`` describes, and took every sign-off report with a
``PASS`` verdict: the manifest names no open item. The first pass, in
the release clone at ``a572c2c``, passed with 61 files, but its manifest
gave release-5 as the run of each file, since the run names were the
make file's defaults. The defaults now name release-6, and the set was
made again in the same clone at commit ``ba1d0aa``, with 61 files and
the verdict ``PASS``. Its checks gave the figures of release 1.4:

* the top's timing models within 7.9 ps pessimistic and 6.5 ps optimistic
  of flat timing (input setup and hold, SS);
* the delivered constraints of both levels within 1 ps of sign-off;
* the scan chains traced through the final netlists: 40 chains and
  22,141 flops at the top, five of them spares in use;
* 48 spares in use and 95 left, every input of those left tied or driven;
* M2 to M7 and V1 to V6 redrawn against releases 1.2 and 1.3, and the
  other 36 layers unchanged.

3.5 Open Items
--------------

* A core reset alone, asserted up to about one ``pclk`` period after an
  event, clears that event before it crosses (ERROR.special, ERROR.zero),
  and 3 to 29 ``clk`` cycles after a memory-test request clears the core's
  refusal. The interface states this (section 7.2, review rows V2 and
  V3); no change in metal was made.
* Hold slack at the top is +9.6 ps (``u_core_reset``).
* The decaps permit a local droop of up to 45.5% of VDD in the MAC lanes
  as an upper bound; no dynamic drop analysis was run
  (``doc/floorplan.rst``, section 10).
* As before: the SRAM has no layout and only a typical view, DRC runs on
  samples of windows, LVS traces metal only, power counts no glitches, and
  the decaps' leakage is an estimate.

4. Release 1.4
==============

4.1 Release
-----------

Release 1.4 is metal revision 0x03 on release 1.3 (revision 0x02): a core
reset alone no longer sets ERROR.special, and ID reads 0x52515003
(Obernai-RQP Interface, sections 5.2 and 7.2). The repository now keeps
the frozen design of release 1.2 as its sources and each revision as
patches and a script on the routed database before it
(``eco/README.rst``). Its layouts were built from a clean clone of commit
``24ca4fe`` by one command, ``make signoff SIGNOFF_FLAGS=--record
THREADS=5 TOP_THREADS=4 SIGNOFF_CORES=8`` (run release-5,
``runs/release-5.rst``). It built the partition and the base from the
clone's own files, held their final DEFs and revision 0x02's to the
recorded checksums (all ``OK``), built revision 0x03, ran a whole sign-off
run on each of the four configurations and every own check, and ended
with exit 0. A first attempt stopped at revision 0x02, whose synthesis a
make rule had run without the partition's timing view. The later commits
change documents, run records, pictures and the recorded checksum of
revision 0x03, and the hand-off manifest's rule for a verdict left open by
a ``tool:`` row.

The verdicts are listed below.

=================  ==================================  ==================================
Configuration      Whole run with ``--record``         ``signoff run --release``
=================  ==================================  ==================================
``rqp_part``       SIGNOFF PASS, 28 checks passed      SIGNOFF PASS, 29 checks passed
``rqp_top``        SIGNOFF PASS, 29 checks passed      not run (base)
``rqp_top-rev02``  SIGNOFF OPEN, 29 passed, frozen     not run (release 1.3)
``rqp_top-rev03``  SIGNOFF OPEN, 29 passed, frozen     SIGNOFF FAIL, 30 passed, frozen
=================  ==================================  ==================================

The clone stood beside the folder that holds the locked limits, so every
run judged ``lock``. Both revisions were open on ``frozen`` ``layer/M1``
alone: 78 items in revision 0x02 and 12 in 0x03, each a V1 via that the
change had landed on a cell pin's M1. Their configurations listed M1
among the frozen layers, and the check counts the vias on a layer as well
as its wires, so a change that wires a spare cell cannot keep M1 in that
sense. The ``OPEN`` verdicts therefore came from the configurations, not
from the command, although ``signoff/pending`` then listed the two items
with ``tool:`` reasons. The layer XOR of the GDS files found the M1 mask
unchanged (``make check-masks-rev02``, ``check-masks-rev03``, both
passing). A ``--release`` run admits no open item, so the one of revision
0x03 failed on it, and release 1.4 was not signed off. Release 1.4.1
corrects the configurations (section 3).

4.2 Changes From 1.3
--------------------

The changes are listed below.

==============================  ==============================================================
Change                          Effect
==============================  ==============================================================
ERROR.special masked by the     One term on the event net of ``error_special``'s D cone and one
handshake reset, ID 0x52515003  in front of ``prdata[0]``'s D: two NOR2 and two INV spares in
(RTL, metal)                    islands i01, i02, i03 and i07; 8 nets rerouted and 4 new, 421
                                um of wire on M2 to M7 (327 um more than those nets had), every
                                other net held
Changed layers                  M2 to M7 and V1 to V6 differ from release 1.3's GDS, and the same
                                layers from release 1.2's; every other layer keeps its mask
Bench                           The ``resets`` run sweeps every crossing between ``clk`` and
                                ``pclk`` against each reset (``eco/README.rst``, section 4)
Interface                       A core reset clears an error event still crossing to the
                                registers (section 7.2); review rows V1 to V3
Repository                      Release 1.2's sources restored, revisions 0x02 and 0x03 as
                                patches under ``eco/``, each with its sign-off configuration
Change flow                     The final report of a revision agrees with sign-off on its
                                worst paths (``runs/eco-timing-1.rst``)
==============================  ==============================================================

4.3 Figures Against the Targets
-------------------------------

Each target of the requirements is compared below with the figure of run
release-5 on revision 0x03.

==========================================  ==========================  ==========================================
Target                                      Limit                       Release 1.4
==========================================  ==========================  ==========================================
Timing, both modes, SS and FF               no negative slack           partition +21.9 ps setup, +10.9 ps hold;
                                                                        top +25.0 ps and +9.6 ps; flat +21.3 ps
                                                                        and +9.6 ps
Throughput                                  d/2 cycles a token          4,096 cycles for d = 8,192 with 16 lanes
Idle over full load, standard cells         at most 15%                 5.5% whole block (partition 5.3%, top's
                                                                        own cells 11.9%)
Quarter rate over full load                 at most 40%                 31.1% whole block (partition 30.9%, top's
                                                                        own cells 35.6%)
Flops behind clock gates                    at least 92%                98.0% partition, 97.2% top
SRAM enabled without an access              never                       0 of 6,358,316 enabled cycles in 12 runs
SLVT share                                  at most 35% at each level   5.2% partition, 0.9% top
Static IR drop, per rail                    at most 3% per rail         0.274% partition, 1.126% top
Scale loop                                  at most 9 cycles            7 cycles over 681 tokens
Cells                                       about 113,000 placed        114,343, as in release 1.2; 95 spares of
                                                                        the top left unused
Scan                                        full scan                   40 chains, 22,141 flops, all shift
Memory test on the final netlist            works                       passes at both levels, stuck bit flagged
==========================================  ==========================  ==========================================

4.4 Hand-off Set
----------------

``make handoff`` gathered the set into ``build/handoff`` from the layouts
of run release-5 and the reports of its whole runs, as
``doc/handoff.rst`` describes. It was made in the release clone at commit
``9b4af99`` (its only local changes are the picture and the sign-off
table that the run itself wrote) and holds 61 files with the manifest.
The first attempt, at commit ``24ca4fe``, wrote nothing, because the
manifest took only a ``PASS`` verdict. The manifest then took the
``OPEN`` verdict of revision 0x03, whose one open item was listed as a
``tool:`` row (section 4.1), and named that item. The partition's files are
release 1.2's layout. The top carries two mask lists, against release
1.2's GDS and against release 1.3's: M2 to M7 and V1 to V6 differ in both,
and the other 36 layers keep their masks. The spare list names 48 spares
in use and 95 left, every input of those left tied or driven. Every check
of the target passed: the top's timing models against flat timing at all
three corners (at worst 7.9 ps pessimistic in input setup and 6.5 ps
optimistic in input hold, at SS), the delivered constraints of both
levels in a plain OpenSTA session (at most 1 ps from sign-off), and the
scan chains traced through the final netlists (40 chains, 22,141 flops,
five of them spares in use).

4.5 Open Items
--------------

* ``frozen`` ``layer/M1`` of both revisions stood open, because their
  configurations listed M1 among the frozen layers (section 4.1); the
  layer XOR held the M1 mask. Release 1.4.1 closes the item.
* A core reset alone, asserted up to about one ``pclk`` period after an
  event, clears that event before it crosses (ERROR.special, ERROR.zero),
  and 3 to 29 ``clk`` cycles after a memory-test request clears the core's
  refusal. The interface now states this (section 7.2, review rows V2 and
  V3); no change in metal was made.
* Hold slack at the top is +9.6 ps (``u_core_reset``).
* The decaps permit a local droop of up to 45.5% of VDD in the MAC lanes
  as an upper bound; no dynamic drop analysis was run
  (``doc/floorplan.rst``, section 10).
* As before: the SRAM has no layout and only a typical view, DRC runs on
  samples of windows, LVS traces metal only, power counts no glitches, and
  the decaps' leakage is an estimate.

5. Release 1.3
==============

5.1 Release
-----------

Release 1.3 is release 1.2 with a functional change made in metal alone:
ERROR.zero and the metal revision 0x02 in ID (Obernai-RQP Interface,
sections 5.2 and 7.2). Its layouts were built from a clean clone of
commit ``4bdb1ba`` by one command, ``make signoff SIGNOFF_FLAGS=--record
THREADS=5 TOP_THREADS=4 SIGNOFF_CORES=8`` (run release-4,
``runs/release-4.rst``). It rebuilt release 1.2 from commit ``06ef251`` by
that commit's own flow, held its final DEFs to the recorded checksums,
made the change on the top's spares as the flow variant ``eco``, ran the
whole sign-off run of each level and every own check, and ended with
exit 0. The partition's layout is release 1.2's, byte for byte. Release
1.2 therefore stays buildable, and its checksums are checked by every
build of 1.3. The commits after ``4bdb1ba`` change documents, run records,
pictures and two make rules: ``check-part-unchanged`` reads the DEF without
running the flow's GDS step first, and the top's congestion picture reads
the rebuilt base's global route, since the change has none of its own.

The verdicts of both levels are listed below.

============  ==================================  ==================================
Level         Whole run with ``--record``         ``signoff run --release``
============  ==================================  ==================================
``rqp_part``  SIGNOFF PASS, 27 checks passed      SIGNOFF PASS, 28 checks passed
``rqp_top``   SIGNOFF PASS, 29 checks passed      SIGNOFF PASS, 30 checks passed
============  ==================================  ==================================

The release run's clone stood outside the folder that holds the locked
limits, so its ``lock`` check was not applicable. ``signoff lock`` in the
working checkout gives ``LOCK PASS``. The top's first ``--release`` run,
started before the partition's, failed ``levels`` (no run of the
partition's own had judged its GDS, which a make rule of the release run
had written again after the whole runs) and, with the partitions' power
thereby left out, ``record`` (11.502 mW against the recorded 175.55). The
partition's ``--release`` run then judged that GDS, and the top's second
run passed every check. That make rule no longer writes the GDS
(``check-part-unchanged`` compares the DEF only). Three more DRC draws at
the top, seeds 1 to 3, passed each (3 of 3 items, 137 of the die's 682
windows a draw, about 44 minutes each at two threads).

5.2 Changes From 1.2
--------------------

The changes are listed below. No base layer changed: the ``frozen``
check of sign-off found no cell added, removed, resized or moved, and V0,
V7, M8, V8 and M9 as they were.

==============================  ==============================================================
Change                          Effect
==============================  ==============================================================
ERROR.zero, ID 0x52515002       Five flops and 39 gates on 44 of the top's 143 spares in
(RTL, metal)                    seven islands; 80 nets routed with 2,624 um of wire on M2
                                to M7 (2,166 um more than those nets had), every other net
                                held (``runs/eco-1.rst``)
Changed layers                  M2 to M7 and V1 to V6 differ from release 1.2's GDS; every
                                other layer keeps its mask (hand-off note, section 3.4)
Bench                           The ``zero`` run (twelve runs in all); the ``order`` run's
                                race fixed, so it passes in both simulators and
                                ``signoff/pending`` is empty
Own checks                      Spares in use count as design flops in the scan and clock-gate
                                checks, leave the spare lists, and the change's registers are
                                compared with the new synthesis (``scripts/eco_check.py``)
==============================  ==============================================================

5.3 Figures Against the Targets
-------------------------------

Each target of the requirements is compared below with the figure of run
release-4. Section 3.3 gives release 1.2's.

==========================================  ==========================  ==========================================
Target                                      Limit                       Release 1.3
==========================================  ==========================  ==========================================
Timing, both modes, SS and FF               no negative slack           partition +21.9 ps setup, +10.9 ps hold;
                                                                        top +25.1 ps and +9.6 ps; flat +21.3 ps
                                                                        and +9.6 ps
Throughput                                  d/2 cycles a token          4,096 cycles for d = 8,192 with 16 lanes
Idle over full load, standard cells         at most 15%                 5.5% whole block (partition 5.3%, top's
                                                                        own cells 11.9%)
Quarter rate over full load                 at most 40%                 31.1% whole block (partition 30.9%, top's
                                                                        own cells 35.6%)
Flops behind clock gates                    at least 92%                98.0% partition, 97.2% top
SRAM enabled without an access              never                       0 of 870,910 enabled cycles in 12 runs
SLVT share                                  at most 35% at each level   5.2% partition, 0.9% top
Static IR drop, per rail                    at most 3% per rail         0.274% partition, 1.126% top
Scale loop                                  at most 9 cycles            7 cycles over 221 tokens
Cells                                       about 113,000 placed        114,343, as in release 1.2; 99 spares of
                                                                        the top left unused
Scan                                        full scan                   40 chains, 22,141 flops, all shift
Memory test on the final netlist            works                       passes at both levels, stuck bit flagged
==========================================  ==========================  ==========================================

5.4 Hand-off Set
----------------

``make handoff`` gathers the set into ``build/handoff`` from the layouts of
run release-4 and the reports of its ``--release`` runs, as
``doc/handoff.rst`` describes. It was made in the release clone at commit
``4bdb1ba`` (its only local changes are the picture and the sign-off table
that the run itself wrote), took 14 minutes at two threads, and holds 60
files with the manifest. The partition's files are release 1.2's layout.
Besides the files of release 1.2, the top carries the list of its mask
layers that differ from release 1.2's GDS (``make handoff-masks``, a
layer-by-layer XOR): M2 to M7 and V1 to V6 differ, and the other 36 layers
keep their masks. The spare lists name the 44 spares in use and the 99
left. Every check of the target passed: the top's timing models against
flat timing at all three corners (at worst 7.9 ps pessimistic in input
setup and 6.5 ps optimistic in input hold, at SS), the delivered
constraints of both levels in a plain OpenSTA session (at most 0.34 ps from
sign-off), the scan chains traced through the final netlists (40 chains,
22,141 flops, five of them spares in use), and every spare's inputs tied
or driven.

5.5 Open Items
--------------

* A core reset alone sets ERROR.special in most cases after an odd number
  of special-input events, because its crossing lacks the handshake-reset
  mask that ERROR.zero has. A probe of the testbench showed it at 13 of 16
  reset offsets in both simulators (``runs/probe-special-1.rst``).
  Release 1.3 carries the fault, which release 1.2 had too; the one-term
  fix is left for the next metal revision (ID[7:0] = 0x03).
* The islands' flops carry no scan input, so each new flop of a metal
  change needs a scan multiplexer built from spare gates. A next
  all-layer base would make them scan flops (``doc/floorplan.rst``,
  section 9).
* The decaps permit a local droop of up to 45.5% of VDD in the MAC lanes
  as an upper bound with no refill from the grid; no dynamic drop analysis
  was run (``doc/floorplan.rst``, section 10).
* Hold slack at the top fell to +9.6 ps (``u_core_reset``), since the zero
  toggle adds a load to the free clock leaf.
* As before: the SRAM has no layout and only a typical view, DRC runs on
  samples of windows, LVS traces metal only, power counts no glitches, and
  the decaps' leakage is an estimate.

6. Release 1.2
==============

6.1 Release
-----------

Release 1.2 is the base for tape-out. Its layouts were built from a clean
clone of commit ``06ef251`` by ``make signoff SIGNOFF_FLAGS=--record
THREADS=5 TOP_THREADS=4 SIGNOFF_CORES=8`` (run release-3), which ended
with every own check passing, the bench checks with the listed miss of
section 6.5. The commits after ``06ef251`` change documents, run records,
the pictures and the run names of the hand-off rules only. Release 1.1
stays buildable from commit ``62afbb7``: ``make all`` from an empty build
folder at that commit, on the same tools and thread counts, reached GDS at
both levels with no failed target while release-3 ran.

The verdicts of both levels are listed below.

============  ==================================  ==================================
Level         Whole run with ``--record``         ``signoff run --release``
============  ==================================  ==================================
``rqp_part``  SIGNOFF PASS, 27 checks passed      SIGNOFF PASS, 28 checks passed
``rqp_top``   SIGNOFF PASS, 28 checks passed      SIGNOFF PASS, 29 checks passed
============  ==================================  ==================================

The release run's clone stood outside the folder that holds the locked
limits, so its ``lock`` check had nothing to compare and was not
applicable. ``signoff lock`` in the working checkout of the same commit
gave ``LOCK PASS``.

6.2 Changes From 1.1
--------------------

Release 1.2 adds cells but changes no function, and the testbench is as
locked. The changes are listed below.

==============================  ==============================================================
Change                          Effect
==============================  ==============================================================
Core reset budget               ``rst_n`` takes its 400 ps input delay from the clock edge at
(constraints)                   the pin, as its latency-free bound does; its path went from
                                +8.5 to +348.8 ps at SS (``doc/constraints.rst``, section 4)
Spare cells (layout)            19 islands of 13 cells in the partition and 11 at the top,
                                about 1% of each level's cells, inputs tied, outputs open,
                                listed in the hand-off set (``doc/floorplan.rst``, section 9)
Decap cells (layout)            16.5 pF in a partition and 0.96 pF at the top, beside the
                                clock tree, the MAC lanes and the SRAM pins
                                (``doc/floorplan.rst``, section 10)
Late branches at the top        The registers behind ``u_gate_handshake`` and
(layout)                        ``u_gate_mbist`` are clocked through short buffer chains,
                                and the free-running buffers to the root gates are sized by
                                their load; hold buffers fell from 1,132 to 789
Partition outputs (layout)      The outputs that the top uses without a register leave the
                                partition faster (``max_valid`` 581 to 408 ps at SS)
Bench verdicts (own checks)     Each own check that reads a bench run judges its verdict;
                                the ``order`` run is a listed miss (section 6.5)
==============================  ==============================================================

6.3 Figures Against the Targets
-------------------------------

Each target of the requirements is compared below with the figure of run
release-3.

==========================================  ==========================  ==========================================
Target                                      Limit                       Release 1.2
==========================================  ==========================  ==========================================
Timing, both modes, SS and FF               no negative slack           partition +21.9 ps setup, +10.9 ps hold;
                                                                        top +31.9 ps and +10.5 ps; flat +21.3 ps
                                                                        and +10.5 ps
Throughput                                  d/2 cycles a token          4,096 cycles for d = 8,192 with 16 lanes
Idle over full load, standard cells         at most 15%                 5.5% whole block (partition 5.3%, top's
                                                                        own cells 11.7%)
Quarter rate over full load                 at most 40%                 31.1% whole block (partition 30.9%, top's
                                                                        own cells 35.4%)
Flops behind clock gates                    at least 92%                98.0% partition, 97.2% top, spare flops
                                                                        counted as ungated
SRAM enabled without an access              never                       0 of 715,198 enabled cycles
SLVT share                                  at most 35% at each level   5.2% partition, 0.9% top
Static IR drop, per rail                    at most 3% per rail         0.274% partition, 1.126% top (shares
                                                                        0.6% and 1.8%)
Scale loop                                  at most 9 cycles            7 cycles
Partition utilization                       52%                         52.9% with spares (52.3% without)
Cells                                       about 113,000 placed        114,343 (25,041 a partition, 14,179 top),
                                                                        1,305 of them spares and their ties
Scan                                        full scan                   40 chains, 22,136 flops, all shift
Memory test on the final netlist            works                       passes at both levels, stuck bit flagged
Channels between partitions                 at most 10 um               9.96 um, west and east (floorplan check)
==========================================  ==========================  ==========================================

The power runs count no leakage for the decaps. The estimate of
``doc/floorplan.rst`` (section 10) adds 12.8 uW to a partition and
0.75 uW to the top, which moves no ratio by more than 0.1 point.

6.4 Hand-off Set
----------------

``make handoff`` gathers the set into ``build/handoff`` from the layouts of
run release-3, as ``doc/handoff.rst`` describes. It was made in the same
clone, brought to commit ``2d110c1`` (documents and run records only), with
the run names of release-3, and holds 59 files with the manifest. Besides the files of release 1.1 it holds the spare-cell list
of each level (instance, cell, location and tie nets), which
``scripts/spare_cells.py`` writes and checks. Every check of the target
passed: the top's timing models against flat timing at all three corners
(at worst 7.8 ps pessimistic in input setup and 6.5 ps optimistic in input
hold, at SS), the delivered constraints of both levels in a plain OpenSTA
session (at most 0.34 ps from sign-off), the scan chains traced through
the final netlists (40 chains, 22,136 flops, the 174 spare flops left
out), and every spare's inputs tied.

6.5 Open Items
--------------

``signoff/pending`` holds one row of the project's own, ``bench_order``.
The testbench's ``order`` run ends in ``BENCH FAIL`` in the project's
simulator (893 checks, 3,482 failures) and passes in the sign-off bench
(1,223 checks). Three steps of the run write a stream limit with a
nonblocking assignment and read it back in the same time step, and a
quiet window is measured from a stamp that another process updates on the
same edge. The fix waits for the next change that opens the bench
(``tb/README.rst``, section 7). The own checks that read the bench runs
leave the run out and name it. Their figures are over the ten runs that
pass, so the 752,126 enabled cycles and 173 tokens that release 1.1 gave
included the failed run.

The estimates of the release are the SRAM's typical-only timing view and
its missing layout, DRC on a sample of windows in each draw (the whole
run's and seeds 1 to 3, each on 36 of 143 windows of the partition and
137 of 682 of the top, all passing), an LVS that traces metal to the
cells' pins, the
decaps' leakage, and power without glitches. Hold slack is +10.5 ps at
the top and in flat timing.

7. Release 1.1
==============

7.1 Release
-----------

Release 1.1 is commit ``62afbb7``. Its layouts were built from a clean
clone of commit ``751fa24`` by ``make signoff SIGNOFF_FLAGS=--record
THREADS=5 TOP_THREADS=4 SIGNOFF_CORES=8`` (run release-2), which ended with
every own check passing. The commits between ``751fa24`` and ``62afbb7``
change documents, run records and the pictures only, and the hand-off set
was made from ``62afbb7`` on the layouts of run release-2. During the
release a package that the project does not import was fetched from the
package registry and deleted unused. Release 1.0 stays buildable from
commit ``ef552aa``: ``make all`` from an empty build folder at that commit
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

7.2 Changes From 1.0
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

7.3 Figures Against the Targets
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

7.4 Hand-off Set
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

7.5 Open Items
--------------

``signoff/pending`` holds no row. The setup slack of the top is +8.5 ps, on
the ``rst_n`` port path, and the hold slack in flat timing +7.8 ps at FF.
In the project's simulator the testbench's ``order`` run ends in
``BENCH FAIL``, as it did in release 1.0, while the sign-off bench passes
it. Release 1.2 found the cause in the bench (section 6.5). The estimates of the release are the SRAM's
typical-only timing view and its missing layout, DRC on a sample of
windows at each level, an LVS that traces metal to the cells' pins, and
power without glitches.

8. Release 1.0
==============

8.1 Release
-----------

Release 1.0 is commit ``ef552aa``. Its layouts were built from a clean
clone of commit ``7fc02d8`` by one command, ``make signoff SIGNOFF_FLAGS=--record
THREADS=5 TOP_THREADS=4 SIGNOFF_CORES=8`` (run release-1, 45 min 46 s). The
commits between ``7fc02d8`` and ``ef552aa`` change documents, run records,
tests, the Makefile's handling of failed own checks, the hand-off rules and
the post-processing of the top's abstract. None of them changes the RTL,
the constraints, synthesis or a layout stage, and the hand-off set was made
from ``ef552aa`` on the layouts of run release-1.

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

8.2 Figures Against the Targets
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

8.3 Hand-off Set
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

8.4 Open Items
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
