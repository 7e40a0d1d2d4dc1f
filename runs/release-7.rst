.. ======================================================================
.. release-7.rst : release 2.0 at 1.2 GHz from a clean clone
.. ======================================================================

=================================================
Run release-7: release 2.0 from a clean clone
=================================================

1. Run
======

A clean clone of commit ``e7e64b5`` ran one command::

   make signoff SIGNOFF_FLAGS=--record THREADS=5 TOP_THREADS=4 SIGNOFF_CORES=8

It built the partition and the top at 833.3 ps from the clone's own
files, ran a whole sign-off run with ``--record`` on each level, and then
every own check. It started at 06:57 UTC and ended at 08:37 UTC (101
minutes). The clone stood beside the
folder of the locked limits, so ``lock`` was judged in both runs. A first
attempt from a clone of ``fa50a38`` (06:10 UTC) stopped after the
partition's sign-off run, whose ``equiv`` check failed on the spare scan
flops, before that item was listed in ``signoff/pending``.

``make signoff`` ends with exit 2, because the own check of the top's
power ratios fails (section 3). Every other own check passes.

.. code-block:: text

   power ratios: idle / full 20.4% (limit 15%) FAIL
   make[1]: *** [flow/checks.mk:130: power-top] Error 1
   lane droop: 4.82% of VDD against 10% PASS
   flat timing PASS

``make signoff-release`` and ``make handoff`` were not run: the release bars admit no open item, and the
hand-off takes an ``OPEN`` verdict only when every open item is a
``tool:`` row, which the top's ``levels`` item is not.

2. Verdicts
===========

The verdicts of the whole runs are listed below, beside release-6.

=============  ==============================================  =====================
Level          release-7, whole run with ``--record``          release-6
=============  ==============================================  =====================
``rqp_part``   SIGNOFF OPEN, 27 passed, open: ``equiv``        SIGNOFF PASS, 28
``rqp_top``    SIGNOFF OPEN, 27 passed, open: ``equiv``,       SIGNOFF PASS, 29
               ``levels``
=============  ==============================================  =====================

.. code-block:: text

   OPEN  equiv        5 of 6 items passed, 774 s
   SIGNOFF OPEN rqp_part (not signed off): 27 passed; open: equiv; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN rqp_top (not signed off): 27 passed; open: equiv, levels; not applicable: frozen, antenna, rebuilt, faults, record

``equiv`` leaves undecided the spare scan flops that the RTL lacks: 36 of
38 in the partition and 11 of 22 at the top. Every other register, and
every output, clock, reset and macro input, is proved. ``levels`` at the
top carries the partition's open item. Both stand in ``signoff/pending``
(``doc/release.rst``, section 2.3). ``goals`` passed at both levels, the
period goal of at most 0.8334 ns included. The own equivalence proof of
the routed partition against its RTL (``make equiv-part-final``) is
EQUIVALENT.

3. Figures
==========

Each figure of release 2.0 is compared with release-6 (release 1.4.1, at
888.8 ps) in the table below.

=====================================  =================================  ==============================
Figure                                 release-7 (2.0, 833.3 ps)          release-6 (1.4.1, 888.8 ps)
=====================================  =================================  ==============================
Period                                 833.3 ps                           888.8 ps
Partition setup and hold               +19.2 ps, +13.2 ps                 +21.9 ps, +10.9 ps
Top setup and hold                     +21.1 ps, +7.6 ps                  +25.0 ps, +9.6 ps
Flat setup (SS) and hold (FF)          +12.3 ps, +6.6 ps                  +21.3 ps, +9.6 ps
Partition cells, placed and synthesis  25,811 and 19,754                  25,041 and 19,133
Top's own cells, placed and synthesis  14,674 and 7,617                   14,179 and 7,426
Partition utilization after placement  53.2%, spares included             52.9%
Scan                                   40 chains, 22,315 flops, 174 of    40 chains, 22,141 flops
                                       them spares
Clock-gated flops, partition and top   98.8% and 97.3% without unused     98.8% and 97.8% without
                                       spares
SLVT share, partition and top          4.5%, 1.8%                         5.2%, 0.9%
Idle over full, partition              4.8% (0.519 of 10.896 mW)          5.3% (0.547 of 10.310 mW)
Quarter over full, partition           30.4%                              30.9%
Idle and quarter over full, block      5.3%, 30.7% (45.268 mW full)       5.5%, 31.1% (42.747 mW)
Same, the top's own cells              20.4%, 39.9% (1.682 mW full),      11.9%, 35.6% (1.506 mW)
                                       over its 15% limit
IR drop, partition and top             0.263%, 1.163%                     0.274%, 1.126%
Lane droop estimate (bound)            4.82% of VDD (155%)                not estimated (45.5%)
Top power, whole block                 181.29 mW                          175.55 mW
Top hold buffers (input ports)         1,177 (721)                        789 (482)
SRAM enabled without a request         0 of 6,373,256                     0 of 6,358,316
Longest scale loop                     7 cycles, 681 tokens               7 cycles, 681 tokens
Throughput (bench)                     4,096 x 16 / 65,536 = 1.0          1.0
Coverage, top (lines, branches)        99.5%, 99.6%                       99.5%, 99.6%
Mutants, top (all, control)            29 of 30, 19 of 20                 29 of 30, 18 of 20
Memory test on final netlists          passes, fault seen                 passes, fault seen
=====================================  =================================  ==============================

The static drop is taken at the power of the full-load run at 833.3 ps,
scaled by 1.25 as before, so it rises with the clock. ``runs/signoff.csv``
was written by this run, and ``runs/signoff-rqp_part.txt`` and
``runs/signoff-rqp_top.txt`` hold its summary lines.

4. Open Items
=============

The top's own idle power misses its ratio (0.342 mW, 20.4%). The
free-running trunk and chain buffers of ``clk`` take 0.202 mW in 53 cells
in idle, against 0.095 mW in 10 cells in release-6. The tree builder's
chain to the registers' insertion delay stays, because the input ports'
gates and handshake flops hang on it. Moving them to the early leaves
with short delay chains of their own, so that the chain is removed, is
the next step and was not tried. The
hold buffers were not cut (``runs/grade-1.rst``). The flow's own target
for the partition's scan outputs is missed by up to 45.1 ps in its report
while the 150 ps budget is met. No DRC draw beyond sign-off's sampled
windows, no hand-off set and no ``--release`` run were made.
