.. ======================================================================
.. release-2.rst : release run 1.1 of both levels from a clean checkout
.. ======================================================================

==========================================
Run release-2: both levels from a clone
==========================================

1. Run
======

A fresh clone of commit ``751fa24``, with an empty build folder, was built
and signed off by one command, with the thread counts pinned.

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--record THREADS=5 TOP_THREADS=4 SIGNOFF_CORES=8

It started at 22:02 UTC and took 63 min 4 s of wall time (295 min of CPU). It rebuilt the
partition and the top from their RTL, ran each level's whole sign-off run
with ``--record``, and then every own check on the final layouts. Its last
lines are below.

.. code-block:: text

   power ratios: full        1.489 mW standard cells (175.331 mW total, 173.842 mW macros), run test=workload
   power ratios: quarter     0.535 mW standard cells (173.837 mW total, 173.302 mW macros), run test=quarter
   power ratios: idle        0.182 mW standard cells (173.286 mW total, 173.104 mW macros), run test=idle
   power ratios: idle / full 12.2% (limit 15%) pass
   power ratios: quarter / full 35.9% (limit 40%) pass
   power ratio check: 3 of 3 runs read, 0 faults pass
   power ratios: full        1.489 mW standard cells (175.331 mW total, 173.842 mW macros), run test=workload
   power ratios: full       42.525 mW standard cells with 4 blocks of 10.259 mW
   power ratios: quarter     0.535 mW standard cells (173.837 mW total, 173.302 mW macros), run test=quarter
   power ratios: quarter    13.292 mW standard cells with 4 blocks of 3.189 mW
   power ratios: idle        0.182 mW standard cells (173.286 mW total, 173.104 mW macros), run test=idle
   power ratios: idle        2.413 mW standard cells with 4 blocks of 0.558 mW
   power ratios: idle / full 5.7% (limit 15%) pass
   power ratios: quarter / full 31.3% (limit 40%) pass
   power ratio check: 3 of 3 runs read, 0 faults pass
   real  63m4.388s

The command ended with exit status 0. The partition's DEF is the same as
that of a clean build of ``v1.0`` (release-1's layout), and the top's DEF
is the same as that of run power-top-5.

2. Sign-off
===========

The two whole runs gave the verdicts below, with ``--record``.

============  ==================  ========  ========  =======  =========  =========
Level         Verdict             Setup     Hold      IR drop  Power      Cells
============  ==================  ========  ========  =======  =========  =========
``rqp_part``  SIGNOFF PASS, 28    +18.5 ps  +10.6 ps  0.235%   40.96 mW   24,774
``rqp_top``   SIGNOFF PASS, 29    +8.5 ps   +13.9 ps  1.124%   175.33 mW  14,393
============  ==================  ========  ========  =======  =========  =========

Setup is at SS and hold at FF over both modes. The IR drop is the worse rail
against a share of 0.6% (partition) and 1.8% (top). Cells are the placed
standard cells of the final netlist without taps and fillers, 113,489 for
the whole block. Both goals on the die area passed. In ``func`` the clock's
port registers spread by 17.7 ps (partition) and 13.2 ps (top) at SS,
against 44.4 ps. In ``shift`` the top's ``rst_n`` synchronizer counts as a
port register, 159.5 ps before the mean at SS against 500 ps.

The top's worst setup path is the ``rst_n`` port path, as in release-1. It
has a maximum delay of one core period that ignores clock latency, while
its input delay counts from the clock's arrival at the register nearest
the mean, so every picosecond of that arrival comes off its slack. With the
new tree its slack fell from 11.5 to 8.5 ps.

Coverage and the mutant draws ran inside the same whole runs, with the
``inert`` case in the bench. Coverage is 98.8% of lines and branches in the
partition and 99.5% and 99.6% at the top. The partition caught 28 of 30
mutants (18 of 20 in control logic) and the top 29 of 30 (18 of 20). The
survivors are partition 27, 29, 100 and 106 and top 14, 94 and 102, each
listed with its reason in ``tb/README.rst`` (top 14 is the mutant numbered
15 before the handshake gate was added).

3. Own Checks
=============

The own checks ran on the final layouts of the same run, with the results
below.

==================================  ============================================  ========
Check                               Result                                        Verdict
==================================  ============================================  ========
Clock-gated flops                   98.8% partition, 98.1% top (limit 92%)        pass
SLVT share                          3.9% partition, 1.4% top (limit 35%)          pass
Scan shift                          8 chains of the partition, 40 of the block,   pass
                                    22,136 flops
SRAM enabled without a request      0 of 752,126 enabled cycles in 11 runs        pass
Scale loop                          7 cycles at most over 173 tokens (limit 9)    pass
Reset                               0 of 8 control outputs unknown                pass
Top floorplan and M6 bands          0 faults on the routed DEF                    pass
Memory test on the final netlists   passes at both levels, stuck bit flagged      pass
Flat timing                         func SS setup +18.4 ps, FF hold +7.8 ps,      pass
                                    shift met
Power ratios, partition             idle 5.4%, quarter rate 31.1%                 pass
Power ratios, top's own cells       idle 12.2%, quarter rate 35.9%                pass
Power ratios, whole block           idle 5.7%, quarter rate 31.3%                 pass
==================================  ============================================  ========

The bench runs of the SRAM-enable and scale-loop checks go through the
project's simulator, where the ``order`` run ends in ``BENCH FAIL`` (3,482
of 893 checks, all inside the bench's own stream source). The same run of
commit ``ef552aa`` fails in the same way, and the sign-off bench passes it.
The two checks count enabled cycles and loop lengths only and do not read
the verdict, so this miss does not show in their result.

4. Release Bars
===============

``signoff run --release`` was then run on the same layouts, one level at a
time, each into a folder of its own.

============  ==========================================
Level         Verdict
============  ==========================================
``rqp_part``  SIGNOFF PASS, 29 checks passed
``rqp_top``   SIGNOFF PASS, 30 checks passed
============  ==========================================

5. Against the README
=====================

The partition's figures equal those of release-1. The top's changed with
the handshake gate and the moved free-running sinks (``d8ee224`` and
``0e2857f``), and the README now takes them from this run.

=========================  ===============  ===============
Top figure                 release-1        release-2
=========================  ===============  ===============
Setup slack                +11.5 ps         +8.5 ps
Hold slack                 +11.8 ps         +13.9 ps
Flat setup, SS             +18.4 ps         +18.4 ps
Flat hold, FF              +5.3 ps          +7.8 ps
IR drop                    1.125%           1.124%
Power, full load           175.4 mW         175.3 mW
Cells placed               13,958           14,393
Cells after synthesis      7,369            7,219
SLVT share                 1.3%             1.4%
Clock-gated flops          97.2%            98.1%
Clock latency, SS/TT/FF    402/290/227 ps   403/292/229 ps
Port skew, func, SS        14.4 ps          13.2 ps
Top's own cells, full      1.558 mW         1.489 mW
Top's own idle ratio       15.6%            12.2%
Top's own quarter ratio    38.7%            35.9%
Whole block ratios         5.8%, 31.4%      5.7%, 31.3%
Coverage, lines/branches   99.5%, 99.6%     99.5%, 99.6%
Mutants, all/control       29/30, 18/20     29/30, 18/20
=========================  ===============  ===============

The placed cells of the top grew by 435, while the hold buffers grew by 438
(1,132 against 694), on the paths from the moved free-running sinks.

6. Hand-off
===========

``make handoff`` ran in the same clone with the run names of release-2
(``HANDOFF_RUN_PART`` and the others set to release-2 on the command line,
as the tagged Makefile now has them) and wrote 57 files, PASS. Its checks
gave the results below.

==============================  ==============================================  ========
Check                           Result                                          Verdict
==============================  ==============================================  ========
Timing models against flat      1,964 arcs a corner, at worst +14.6 ps in       pass
timing, SS, TT and FF           input hold and -7.8 ps in the earliest output
                                arrival (SS)
Delivered constraints in a      worst setup at SS and hold at SS and FF of      pass
plain OpenSTA session           both modes within 0.22 ps of sign-off
Scan chains traced              40 chains, 22,136 flops, 0 faults               pass
==============================  ==============================================  ========
