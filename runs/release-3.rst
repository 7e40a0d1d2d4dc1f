.. ======================================================================
.. release-3.rst : release run 1.2 of both levels from a clean checkout
.. ======================================================================

==========================================
Run release-3: both levels from a clone
==========================================

1. Run
======

A fresh clone of commit ``06ef251``, with an empty build folder, was built
and signed off by one command, with the thread counts pinned.

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--record THREADS=5 TOP_THREADS=4 SIGNOFF_CORES=8

It started at 02:12 UTC and ended at 03:19 UTC (about 67 min). The shell
that timed it was stopped while the power runs went on, so that the
release bars of the partition could start beside them, and the wall time
is taken from the two stamps. make reported no failed target. The
partition's and the top's DEF are the same as those of runs
tapeout-base-4 and tapeout-base-5. The last lines of the log are below.

.. code-block:: text

   power ratios: idle        0.175 mW standard cells (173.485 mW total, 173.310 mW macros), run test=idle
   power ratios: idle        2.364 mW standard cells with 4 blocks of 0.547 mW
   power ratios: idle / full 5.5% (limit 15%) pass
   power ratios: quarter / full 31.1% (limit 40%) pass
   power ratio check: 3 of 3 runs read, 0 faults pass

2. Sign-off
===========

The two whole runs gave the verdicts below, with ``--record``.

============  ==================  ========  ========  =======  =========  =========
Level         Verdict             Setup     Hold      IR drop  Power      Cells
============  ==================  ========  ========  =======  =========  =========
``rqp_part``  SIGNOFF PASS, 27    +21.9 ps  +10.9 ps  0.274%   41.01 mW   25,041
``rqp_top``   SIGNOFF PASS, 28    +31.9 ps  +10.5 ps  1.126%   175.55 mW  14,179
============  ==================  ========  ========  =======  =========  =========

The clone stood outside the folder that holds the locked limits, so the
``lock`` check of both runs was not applicable (release-2 counted it among
28 and 29). ``signoff lock`` in the working checkout of the same commit
gave ``LOCK PASS``. Setup is at SS and hold at FF over both modes. Cells
are the placed standard cells of the final netlist without taps, fillers
and decaps, spares and their tie cells included, 114,343 for the whole
block.

In ``func`` the port registers spread by 21.8 ps (partition) and 12.7 ps
(top) at SS, against 44.4 ps. The ``rst_n`` synchronizer is no longer a
port register in ``func``, since its port is timed from the pin. In
``shift`` it is one, 176.6 ps before the mean at SS against 500 ps. The
top's worst setup path runs from ``u_rob.quant_ready[3]`` to the
partition input ``u_part3/quant_ready`` (+31.9 ps), and the ``rst_n`` path
has +348.8 ps.

Coverage and the mutant draws ran inside the same whole runs. Coverage is
98.8% of lines and branches in the partition and 99.5% and 99.6% at the
top. The partition caught 28 of 30 mutants (18 of 20 in control logic) and
the top 29 of 30 (18 of 20). The survivors are partition 27, 29, 100 and
106 and top 14, 94 and 102, the same as in release-2, each listed with its
reason in ``tb/README.rst``.

3. Own Checks
=============

The own checks ran on the final layouts of the same run, with the results
below.

==================================  ============================================  ==================
Check                               Result                                        Verdict
==================================  ============================================  ==================
Clock-gated flops                   98.0% partition, 97.2% top with the spare     pass
                                    flops as ungated (98.8%, 98.1% without)
SLVT share                          5.2% partition, 0.9% top (limit 35%)          pass
Scan shift                          8 chains of the partition, 40 of the block,   pass
                                    22,136 flops, spare flops left out
Bench runs                          10 of 11 pass, ``order`` fails (BENCH FAIL)   pass, listed miss
SRAM enabled without a request      0 of 715,198 enabled cycles in 10 runs        pass, listed miss
Scale loop                          7 cycles at most over 160 tokens (limit 9)    pass, listed miss
Reset                               0 of 8 control outputs unknown                pass
Top floorplan and M6 bands          0 faults on the routed DEF                    pass
Memory test on the final netlists   passes at both levels, stuck bit flagged      pass
Flat timing                         func SS setup +21.3 ps, FF hold +10.5 ps,     pass
                                    shift met
Power ratios, partition             idle 5.3%, quarter rate 30.9%                 pass
Power ratios, top's own cells       idle 11.7%, quarter rate 35.4%                pass
Power ratios, whole block           idle 5.5%, quarter rate 31.1%                 pass
==================================  ============================================  ==================

The bench checks read each run's verdict. The ``order`` run ends in
``BENCH FAIL`` in the project's simulator (``order: 893 checks, 3482
failed``) because of a race in the bench, which ``tb/README.rst`` section 7
describes, and the row ``bench_order`` of ``signoff/pending`` lists it.
Each check names it and leaves its events out, so their figures cover ten
runs. The SLVT share of the partition rose from 3.9% to 5.2% with the
faster partition outputs and the moved placement.

4. Release Bars
===============

``signoff run --release`` was then run on the same layouts, each level into
a folder of its own, the partition's beside the power runs of ``make
signoff`` and the top's beside its first further DRC draw. DRC was drawn
again at each level with ``--only drc --seed N`` for seeds 1 to 3.

The verdicts are listed below.

============  ================  ======================================  ==================
Level         Check             Result                                  Verdict
============  ================  ======================================  ==================
``rqp_part``  ``--release``     28 passed, lock not applicable          SIGNOFF PASS
``rqp_top``   ``--release``     29 passed, lock not applicable          SIGNOFF PASS
``rqp_part``  DRC, seeds 1-3    36 of 143 windows in each draw          pass, 3 of 3
``rqp_top``   DRC, seeds 1-3    137 of 682 windows in each draw         pass, 3 of 3
============  ================  ======================================  ==================

``lock`` was not applicable for the reason of section 2. Each DRC draw
runs the flow's deck on the windows that its seed picks. The SRAM is a
black box with its LEF pins in every draw.

5. Against the README
=====================

Every README figure is compared below with release-2.

=================================  ====================  ====================
Figure                             release-2             release-3
=================================  ====================  ====================
Partition setup, hold              +18.5, +10.6 ps       +21.9, +10.9 ps
Top setup, hold                    +8.5, +13.9 ps        +31.9, +10.5 ps
Flat setup (SS), hold (FF)         +18.4, +7.8 ps        +21.3, +10.5 ps
``rst_n`` path at SS               +8.5 ps               +348.8 ps
Scale loop                         7 cycles, 173 tokens  7 cycles, 160 tokens
                                   in 11 runs            in 10 runs
Clock-gated flops, part and top    98.8%, 98.1%          98.0%, 97.2% (98.8%,
                                                         98.1% without spares)
SRAM enabled without an access     0 of 752,126          0 of 715,198
SLVT share, part and top           3.9%, 1.4%            5.2%, 0.9%
Partition utilization              52.3%                 52.9% (spares)
Partition idle, quarter            5.4%, 31.1%           5.3%, 30.9%
Whole block idle, quarter          5.7%, 31.3%           5.5%, 31.1%
Top's own idle, quarter            12.2%, 35.9%          11.7%, 35.4%
Top's own cells at full load       1.489 mW              1.500 mW
IR drop, partition and top         0.235%, 1.124%        0.274%, 1.126%
Power, top at full load            175.33 mW             175.55 mW
Cells, partition and top           24,774 and 14,393     25,041 and 14,179
Cells in all                       113,489               114,343
Cells after synthesis              19,133 and 7,219      19,133 and 7,273
Hold buffers of the top            1,132                 789
Scan                               40 chains, 22,136     40 chains, 22,136
Coverage, part and top             98.8/98.8, 99.5/99.6  98.8/98.8, 99.5/99.6
Mutants, part and top              28/30, 29/30          28/30, 29/30
Spares, part and top               none                  247 and 143
Decaps, part and top               none                  16.5 pF and 0.96 pF
=================================  ====================  ====================

The top's synthesized netlist has 54 more cells than in release-2 from
the same RTL. Its synthesis read the new input delay of the core reset and
the partition's new timing view, and the cause was not looked into
further.

6. Hand-off
===========

``make handoff`` ran in the same clone with the run names of release-3.
Its first attempt stopped at the timing-model check, because ``make
signoff`` builds the layouts but not the top's timing views, which the
check reads. After ``make views-top`` it wrote 59 files, PASS, and the
hand-off rules now build those views first (``4f16241``). Once these notes
were written, the clone was brought to commit ``2d110c1``, which changes
documents and run records only, and ``make handoff`` ran once more on the
same layouts, so that the set carries the refreshed hand-off notes. It
wrote 59 files, PASS, with the manifest naming ``2d110c1`` and no local
change. Its checks gave the results below, equal in both attempts.

==============================  ==============================================  ========
Check                           Result                                          Verdict
==============================  ==============================================  ========
Timing models against flat      1,964 arcs a corner, at worst 7.8 ps            pass
timing, SS, TT and FF           pessimistic in input setup and 6.5 ps
                                optimistic in input hold (SS, ``scan_in[24]``)
Delivered constraints in a      worst setup at SS and hold at SS and FF of      pass
plain OpenSTA session           both modes within 0.34 ps of sign-off
Scan chains traced              40 chains, 22,136 flops, 174 spare flops left   pass
                                out
Spare cells                     247 in 19 islands (partition) and 143 in 11     pass
                                (top), every input tied, no output in use
==============================  ==============================================  ========
