.. ======================================================================
.. release-4.rst : release 1.3, the metal change on the 1.2 base
.. ======================================================================

===============================================
Run release-4: release 1.3 from a clean clone
===============================================

1. Run
======

A clean clone of commit ``4bdb1ba`` ran one command::

   make signoff SIGNOFF_FLAGS=--record THREADS=5 TOP_THREADS=4 SIGNOFF_CORES=8

It built the partition, built release 1.2 from commit ``06ef251`` in
``build/base/tree`` by that commit's own make flow, checked both of its
final DEFs against ``flow/rqp_top/base.sha256`` (both ``OK``), made the
change of release 1.3 on the top's spares (variant ``eco``), ran the whole
sign-off run of each level with ``--record``, and then every own check.
It took 80 minutes and ended with exit 0. The partition's DEF equals
release 1.2's (``check-part-unchanged``: ``OK``), and the patch, its
spares and its routing are those of run eco-7 (``runs/eco-1.rst``).

2. Verdicts
===========

==========  =======================================  =======================
Level       Whole run with ``--record``              Change from release-3
==========  =======================================  =======================
rqp_part    SIGNOFF PASS, 27 passed                  none (same DEF)
rqp_top     SIGNOFF PASS, 29 passed, ``frozen``      setup +31.9 to +25.1 ps,
            among them                               hold +10.5 to +9.6 ps
==========  =======================================  =======================

The clone stood outside the folder of the locked limits, so ``lock`` was
not applicable there. In the working checkout it gives ``LOCK PASS``.
``--release`` at both levels, the DRC draws of seeds 1 to 3 at the top and
the hand-off set are in section 5.

3. Figures
==========

The figures below compare release-4 with release-3.

=====================================  ======================  ======================
Figure                                 release-3               release-4
=====================================  ======================  ======================
Top setup and hold slack               +31.9 ps, +10.5 ps      +25.1 ps, +9.6 ps
Flat setup (SS) and hold (FF)          +21.3 ps, +10.5 ps      +21.3 ps, +9.6 ps
Partition setup and hold               +21.9 ps, +10.9 ps      +21.9 ps, +10.9 ps
Top wire (um)                          200,333                 202,498
Top power, whole block (mW)            175.55                  175.55
IR drop, partition and top             0.274%, 1.126%          0.274%, 1.126%
Top cells after synthesis              7,273                   7,274
Placed cells, partition and top        25,041 and 14,179       25,041 and 14,179
Spares left at the top                 143                     99
Scan                                   40 chains, 22,136       40 chains, 22,141
Clock-gated flops, partition and top   98.0%, 97.2%            98.0%, 97.2%
SLVT share, partition and top          5.2%, 0.9%              5.2%, 0.9%
Idle and quarter over full, block      5.5%, 31.1%             5.5%, 31.1%
Same, the top's own cells              11.7%, 35.4%            11.9%, 35.6%
SRAM enabled without a request         0 of 715,198            0 of 870,910 (12 runs)
Longest scale loop                     7 cycles                7 cycles, 221 tokens
Coverage, top (lines, branches)        99.5%, 99.6%            99.5%, 99.6%
Mutants, top (all, control)            29 of 30, 18 of 20      29 of 30, 18 of 20
Memory test on final netlists          passes                  passes, fault seen
=====================================  ======================  ======================

The top's own power at full load is 1.505 mW of standard cells (release-3:
1.500), from the five flops on free clocks and the patch's gates. The
bench runs number twelve, all passing in both simulators, so the own
checks read twelve runs where release-3 read ten.

4. The Change
=============

Sign-off's ``frozen`` check compared the changed top with the rebuilt
base: no cell was added, removed, resized or moved, the base layers,
ports, pins, pin order and outline are unchanged, and so are V0, V7, M8,
V8 and M9. It counted 80 nets rerouted: the 36 of the base whose pins
changed and the 44 new ones. ``equiv`` against the new RTL's synthesis and
``rtl`` against the new RTL both passed, and ``crossings`` takes the zero
toggle on its spare flop as a listed synchronizer.

5. Release Bars, DRC Draws and Hand-off
=======================================

See the release notes (``doc/release.rst``, section 4) for the results of
``signoff run --release`` at both levels, the DRC draws of seeds 1 to 3
at the top, and ``make handoff``, which were run on the layouts of this
clone.
