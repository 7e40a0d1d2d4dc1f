.. ======================================================================
.. release-8.rst : release 2.0.1 from a clean clone
.. ======================================================================

===================================================
Run release-8: release 2.0.1 from a clean clone
===================================================

1. Run
======

Release 2.0.1 mends two faults of release 2.0 at the top and changes
nothing else:

* A memory-test start written while the ``pclk`` side's handshake reset
  holds the request (the first cycles after ``presetn`` ends, a core reset
  alone and the first cycles after it) made no request and got no answer.
  The register file now keeps it in ``bist_start_held`` and raises the
  request once that reset ends (commit ``3cb9b5a``).
* The shift constraints cut hold between ``clk`` and ``pclk``, although
  scan chain 39 passes between them through two lockup latches. The cut is
  gone, and the flat timing check reports both hops (commit ``af68510``).

A clean clone of commit ``95a3b0e`` ran one command::

   make signoff SIGNOFF_FLAGS=--record THREADS=5 TOP_THREADS=4 SIGNOFF_CORES=8

It built the partition and the top at 833.3 ps from the clone's own
files, ran a whole sign-off run with ``--record`` on each level, and then
every own check. It started at 18:02 UTC and ended at 20:14 UTC (127
minutes, on a machine of 15 cores). The clone stood beside the folder of
the locked limits, so ``lock`` was judged in both runs.

The partition's final DEF is the one of release-7 (SHA-256 ``034a8297``),
so its layout, views and figures are unchanged. The top was laid out
again from synthesis (final DEF SHA-256 ``afee12a4``). The same top DEF
came out of a build of the same commit at eight threads (run top-a,
below).

``make signoff`` ends with exit 2, because the own check of the top's
power ratios fails (section 4). Every other own check passes.

.. code-block:: text

   power ratios: idle / full 17.5% (limit 15%) FAIL
   make[1]: *** [flow/checks.mk:130: power-top] Error 1
   lane droop: 4.82% of VDD against 10% PASS
   flat timing PASS

``make signoff-release`` and ``make handoff`` were not run, for the reason
of release-7: the release bars admit no open item, and the hand-off takes
an ``OPEN`` verdict only when every open item is a ``tool:`` row.

2. Verdicts
===========

The verdicts of the whole runs are listed below, beside release-7.

=============  ==============================================  ==============================
Level          release-8, whole run with ``--record``          release-7
=============  ==============================================  ==============================
``rqp_part``   SIGNOFF OPEN, 27 passed, open: ``equiv``        SIGNOFF OPEN, 27 passed, the
                                                               same open item
``rqp_top``    SIGNOFF OPEN, 27 passed, open: ``equiv``,       SIGNOFF OPEN, 27 passed, the
               ``levels``                                      same open items
=============  ==============================================  ==============================

.. code-block:: text

   OPEN  equiv        5 of 6 items passed, 679 s
           error registers: 10 of 2415 registers' next states are undecided: spare_i00_dff_1, ...
   OPEN  levels       0 of 1 items passed, 0 s
           fail rqp_part: build/signoff/rqp_part/report.json says OPEN [open: listed at the block's level]
   SIGNOFF OPEN rqp_part (not signed off): 27 passed; open: equiv; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN rqp_top (not signed off): 27 passed; open: equiv, levels; not applicable: frozen, antenna, rebuilt, faults, record

``equiv`` leaves undecided 36 of the partition's 38 spare scan flops and
10 of the top's 22, which the RTL lacks. Every other register, output,
clock, reset and macro input is proved. ``levels`` at the top carries the
partition's open item. The equivalence item stands in ``signoff/pending``
as a fault of the sign-off command. The project's own proof of the routed
partition against its RTL (``make equiv-part-final``) is EQUIVALENT.
``goals`` passed at both levels, the period goal of at most 0.8334 ns
included. ``runs/signoff-rqp_part.txt`` and ``runs/signoff-rqp_top.txt``
hold the summary lines, and ``runs/signoff.csv`` was written by this run.

3. The Two Mends
================

3.1 Memory-test start around a reset
------------------------------------

The locked bench's ``bist`` run has the groups "memory-test start as the
first access after each reset" (``rst_n`` released at eight points over
one ``pclk`` period, then ``presetn`` at two) and "memory-test start
written during ``rst_n`` alone". In the simulator, the run failed 5 of
1,148 checks on the RTL of release 2.0: two of the eight ``rst_n``
points, both ``presetn`` points and the start during ``rst_n``. With the
mend it passes 1,252 of 1,252, and the bench check of both sign-off runs
passes (16 of 16 items at the top, the checkers' runs included). The RTL
has one register more, ``bist_start_held``, behind the register branch's
clock gate. The top's netlist has 2,370 registers (2,392 with the spare
flops), and chain 39 holds 299 flops: 92 of ``clk``, 114 of ``pclk`` and
93 of ``clk``, with two lockup latches.

3.2 Hold of the lockup hops in shift
------------------------------------

Flat timing in shift now reports each lockup latch's path into the flop
of the other clock. On release-8's layout:

========================================  ===========  ===========  ===========
Hop                                       Setup (SS)   Hold (SS)    Hold (FF)
========================================  ===========  ===========  ===========
``scan_lockup_0`` (``clk``) to ``pclk``   +622.5 ps    +5,331.8 ps  +5,167.2 ps
``scan_lockup_1`` (``pclk``) to ``clk``   +725.7 ps    +4,811.4 ps  +4,879.6 ps
========================================  ===========  ===========  ===========

Setup is held to the one-period bound of 833.3 ps, which ignores the
clock trees. The first hop ends on ``u_regs.bist_ack_p_last``, the second
on ``u_coef_in.u_port.hold_data[84]``. Before the mend the check failed on
the same layout (run top-a's parasitics, with the shift SDC of commit
``3cb9b5a``): hold of both hops not timed, at SS and at FF.
With the hold check kept in shift, the timer also times the functional
crossings into the flops' functional inputs, and the top's worst shift
hold is +35.0 ps at SS and +10.3 ps at FF (sign-off).

Run top-a is the top of commit ``af68510``, built in the working
checkout at eight threads and judged by ``signoff run --only
parasitics,slack,clocks,constrained`` (setup +14.8 ps, hold +10.3 ps,
the figures of release-8) and by flat timing (``build/flat_a``), before
the release run.

4. Figures
==========

Each figure that a top change can move is compared with release-7 in the
table below. The partition's figures are those of release-7.

=====================================  =================================  ==============================
Figure                                 release-8 (2.0.1)                  release-7 (2.0)
=====================================  =================================  ==============================
Top setup and hold                     +14.8 ps, +10.3 ps                 +21.1 ps, +7.6 ps
Top shift setup and hold (SS, FF)      +48.2 ps, +10.3 ps                 not kept in the record
Flat setup (SS) and hold (FF)          +19.0 ps, +10.3 ps                 +12.3 ps, +6.6 ps
Flat shift hold of the lockup hops     +4,811.4 ps (SS), +4,879.6 ps      not timed
                                       (FF)
Top's own cells, placed and synthesis  14,697 and 7,435                   14,674 and 7,617
Scan                                   40 chains, 22,316 flops, 174 of    40 chains, 22,315 flops, 174
                                       them spares                        of them spares
Clock-gated flops, top                 96.4%, 97.3% without unused        96.4%, 97.3%
                                       spares
SLVT share, top                        1.7%                               1.8%
Idle and quarter over full, top's own  17.5%, 37.8% (0.294 and 0.633 of   20.4%, 39.9% (0.342 mW idle of
cells                                  1.676 mW), idle over its 15%       1.682 mW)
Idle and quarter over full, block      5.2%, 30.7% (45.261 mW full)       5.3%, 30.7% (45.268 mW)
IR drop, top                           1.163%                             1.163%
Top power, whole block                 181.29 mW                          181.29 mW
Top hold buffers (input ports)         1,343 (739)                        1,177 (721)
SRAM enabled without a request         0 of 6,880,136                     0 of 6,373,256
Longest scale loop                     7 cycles, 681 tokens               7 cycles, 681 tokens
Coverage, top (lines, branches)        99.5%, 99.6%                       99.5%, 99.6%
Memory test on final netlists          passes, fault seen                 passes, fault seen
=====================================  =================================  ==============================

The SRAM enable count grew with the bench's new ``bist`` groups, which
start eleven more memory tests.

5. Open Items
=============

The open items of release 2.0 stand: the spare flops' equivalence (a
``tool:`` row), the top's own idle ratio (17.5% against 15%, listed in
``signoff/pending``), the top's hold buffers, and the flow's own target
for the partition's scan outputs. A memory-test start whose write
completes at one of the first four ``pclk`` rises after ``rst_n`` falls
can still be crossing when the core reset reaches the registers, and is
lost without an answer (Interface, section 7.2). No ``--release`` run and
no hand-off set were made.
