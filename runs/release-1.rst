.. ======================================================================
.. release-1.rst : release run of both levels from a clean checkout
.. ======================================================================

==========================================
Run release-1: both levels from a clone
==========================================

1. Run
======

A fresh clone of commit ``7fc02d8``, with an empty build folder, was built
and signed off by one command, with the thread counts pinned.

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--record THREADS=5 TOP_THREADS=4 SIGNOFF_CORES=8

It started at 16:30 UTC and took 45 min 46 s of wall time (212 min of CPU).
It rebuilt the partition and the top from their RTL, ran each level's whole
sign-off run with ``--record``, and then the project's own checks on the
final layouts. Its last lines are below.

.. code-block:: text

   power ratios: full        1.558 mW standard cells (175.399 mW total, 173.841 mW macros), run test=workload
   power ratios: quarter     0.603 mW standard cells (173.905 mW total, 173.302 mW macros), run test=quarter
   power ratios: idle        0.242 mW standard cells (173.346 mW total, 173.104 mW macros), run test=idle
   power ratios: idle / full 15.6% (limit 15%) FAIL
   power ratios: quarter / full 38.7% (limit 40%) pass
   power ratio check: 3 of 3 runs read, 1 faults FAIL
   make: *** [Makefile:55: signoff-checks] Error 2
   real	45m45.921s

The command ended with exit status 2 on the top's own power ratio, which is
the one row of ``signoff/pending``. Because make stopped there, the ratio
check of the whole block (``make power-block``) did not run inside it and
was run by hand afterwards on the same reports. The Makefile now runs every
own check with ``-k``, so that a later release run shows all of them.

The partition's layout came out identical to that of run part-signoff-5
(same DEF), and the top's identical to the one built from ``d53a7db`` in
the working checkout.

2. Sign-off
===========

The two whole runs gave the verdicts below, with ``--record``.

===========  ==================  ========  ========  =======  =========  =========
Level        Verdict             Setup     Hold      IR drop  Power      Cells
===========  ==================  ========  ========  =======  =========  =========
``rqp_part`` SIGNOFF PASS, 28    +18.5 ps  +10.6 ps  0.235%   40.96 mW   24,774
``rqp_top``  SIGNOFF PASS, 29    +11.5 ps  +11.8 ps  1.125%   175.40 mW  13,958
===========  ==================  ========  ========  =======  =========  =========

Setup is at SS and hold at FF over both modes. The IR drop is the worse rail
against a share of 0.6% (partition) and 1.8% (top). Cells are the placed
standard cells of the final netlist without taps and fillers, 113,054 for
the whole block. Both goals on the die area passed. The clock's port
registers spread by 17.7 ps (partition) and 14.4 ps (top) at SS, against
44.4 ps.

3. Own Checks
=============

The own checks ran on the final layouts of the same run, with the results
below.

==================================  ============================================  ========
Check                               Result                                        Verdict
==================================  ============================================  ========
Clock-gated flops                   98.8% partition, 97.2% top (limit 92%)        pass
SLVT share                          3.9% partition, 1.3% top (limit 35%)          pass
Scan shift                          8 chains of the partition, 40 of the block,   pass
                                    22,136 flops
SRAM enabled without a request      0 of 752,126 enabled cycles in 11 runs        pass
Scale loop                          7 cycles at most over 173 tokens (limit 9)    pass
Reset                               0 of 8 control outputs unknown                pass
Top floorplan and M6 bands          0 faults on the routed DEF                    pass
Memory test on the final netlists   passes at both levels, stuck bit flagged      pass
Flat timing                         func SS setup +18.4 ps, FF hold +5.3 ps,      pass
                                    shift met
Power ratios, partition             idle 5.4%, quarter rate 31.1%                 pass
Power ratios, top's own cells       idle 15.6%, quarter rate 38.7%                FAIL
Power ratios, whole block           idle 5.8%, quarter rate 31.4% (by hand)       pass
==================================  ============================================  ========

4. Release Bars
===============

``signoff run --release`` was then run on the same layouts, one level at a
time, each into a folder of its own (10.3 and 18.2 minutes with eight
cores). The open row of ``signoff/pending`` is one of the project's own
checks, which the release bars do not judge, so no item of either level
failed.

===========  ==========================================
Level        Verdict
===========  ==========================================
``rqp_part`` SIGNOFF PASS, 29 checks passed
``rqp_top``  SIGNOFF PASS, 30 checks passed
===========  ==========================================

5. DRC Draws
============

Each run's DRC deck covers a sample of windows. Two more draws were taken
at each level with ``--only drc --seed N`` on the release layouts.

===========  ======  ===================  ========
Level        Seed    Windows              Verdict
===========  ======  ===================  ========
``rqp_part`` run     36 of 143            pass
``rqp_part`` 2       36 of 143            pass
``rqp_part`` 3       36 of 143            pass
``rqp_top``  run     137 of 682           pass
``rqp_top``  2       137 of 682           pass
``rqp_top``  3       137 of 682           pass
===========  ======  ===================  ========

The SRAM is a black box with its LEF pins in every draw.

6. Against the README
=====================

The partition's figures equal those of run part-signoff-5. The top's
changed with the clock-gate setting of synthesis (``d53a7db``), and the
README now takes them from this run.

=======================  ===============  ===============
Top figure               top-signoff-8    release-1
=======================  ===============  ===============
Setup slack              +7.3 ps          +11.5 ps
Hold slack               +12.7 ps         +11.8 ps
Flat hold, FF            +6.6 ps          +5.3 ps
IR drop                  1.13%            1.125%
Power, full load         175.6 mW         175.4 mW
Cells placed             14,383           13,958
SLVT share               1.2%             1.3%
Top's own idle ratio     14.4%            15.6%
Top's own quarter ratio  40.7%            38.7%
Whole block ratios       5.8%, 31.5%      5.8%, 31.4%
=======================  ===============  ===============
