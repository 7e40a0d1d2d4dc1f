.. ======================================================================
.. mutants-1.rst : mutant draws of seeds 1 and 2 at both levels
.. ======================================================================

=====================================================
Mutant run mutants-1: survivors of seeds 1 and 2
=====================================================

1. Result
=========

The sign-off command drew mutants at both levels with the default seed 1,
once on the bench alone and once more after the reset and idle checkers were
added to the configuration as a second bench, and then with seed 2. Every
draw ran with ``-j 2`` and passed both bars (26 of 30 overall and 14 of 20 in
control logic). The partition RTL was unchanged throughout. The top's RTL of
the first draw was read at a47ce81 with the root clock gates not yet
committed. They were committed as d0fa48d two minutes later, and all 52
places that the draw cites match d0fa48d line for line. The later top draws ran on d0fa48d with no local change.

The draws and their figures are listed below. Caught counts include the
second bench, and the design's own bench alone is given in parentheses where
it differs.

=========  ====  =======  ========  =====================  =====================  ============================
Level      Seed  Checks   RTL       Caught, all            Caught, control        Survivors
=========  ====  =======  ========  =====================  =====================  ============================
Partition  1     bench    a47ce81   26 of 30               16 of 20               2, 20, 27, 29, 95, 100, 104,
                                                                                  106
Partition  1     both     a47ce81   29 of 30 (26)          17 of 20 (16)          16, 97, 99, 102
Partition  2     both     a47ce81   26 of 30 (24)          20 of 20               8, 12, 13, 30
Top        1     bench    see text  29 of 30               17 of 20               15, 94, 99, 102, and 10 set
                                                                                  aside
Top        1     both     d0fa48d   27 of 30               19 of 20 (17)          2, 9, 10, 90
Top        2     both     d0fa48d   27 of 30 (26)          18 of 20 (17)          0, 9, 27, 94, 102
=========  ====  =======  ========  =====================  =====================  ============================

The second bench changed the draw itself at both levels, so the second draw
of seed 1 holds other mutants than the first. The mutant check's last lines
read as follows.

.. code-block:: text

   PASS  mutants  2 of 2 items passed, 814 s
   96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent, 1 set aside)
   90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
   95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
   note: control: 85.0% by the design's own bench alone, which is what binds at a release

2. Cause and fix
================

The survivors of the first draws were mostly enables that only cost power and
a write of a coefficient SRAM during reset, which no port shows. Four
checkers now run in the second bench, together with two checks in the bench
itself. Each was seen to fail on a copy of the RTL with the mutant's change
applied by hand, and to pass on the correct RTL in all eleven runs, from
random, all-zero and all-one start states.

=====================================  ==============================================  ======================
Check                                  Failed on                                       Catches
=====================================  ==============================================  ======================
No macro enabled from the eighth       ``write_valid`` reset to 1, ``u_coef1``         Partition 2, 104 (s1)
``clk`` edge of a core reset           enabled while loading
No partition clock gate enabled        MAC gate enable held at 1, converter gate       Partition 20, 95 (s1),
while the block is idle                enable held at 1                                top 10 (s1, set aside)
Partition readies 0 in its reset and   ``in_ready`` without the port reset, without    Partition-level
during a memory test                   the test hold                                   analogue of top 94
First 32 beats of a token after a      ``enable_after_accept`` held at 0               Top 90 (s1, b)
drain taken without a stall
STATUS.done 0 after ``rst_n`` that     Memory-test gate enable without ``~rst_n``      Top 2 (s1, b)
follows a memory test
Every BIST_FAIL bit set with the       ``bist_fail[2]`` of each partition held at 0    Partition 8 (s2), in
stuck-bit model                                                                        the top's fault run
=====================================  ==============================================  ======================

The remaining survivors change behaviour that no port, register or stated
rule fixes, or that no input at the top's ports reaches. The testbench
document lists each with its reason in its section on mutants without a
test.

3. Figures
==========

The figures before and after the new checks are listed below. Coverage was
taken with ``--only coverage`` on the same files.

==========================  ===============  ===============
Figure                      Before           After
==========================  ===============  ===============
Partition line coverage     98.8%            98.8%
Partition branch coverage   98.8%            98.8%
Top line coverage           99.3%            99.5%
Top branch coverage         99.4%            99.6%
Bench runs, wall time       about 2.4 s      about 4.8 s
==========================  ===============  ===============

4. Open
=======

Partition mutants 16 and 99 of the second seed-1 draw, and 12, 13 and 30 of
seed 2, change exactly specified arithmetic or framing that the vector cases
do not reach. Mutant 16 drops one sticky bit of the quantizer's rounding,
12 and 13 change the normalizer's underflow carry and leading-one position,
and 30 inverts the special flag taken at a block start. Mutant 99 freezes
bit 3 of the last address of ``u_tok0``, which every hidden size in the
cases (1,024, 2,048, 2,944, 4,096 and 8,192) has at 1, so a case with a
hidden size of 1,152 or 1,280 would show it. These need new vector cases
from the reference model and are not written yet. Partition mutant 8 is
caught only where the fault run runs, which is the top's configuration.

Top mutants 0 and 27 of seed 2 change how ``u_part3`` and ``u_part1`` read
an exponent field of 255 (and, for 27, of 247) when they form a block's
exponent. The specification fixes this exactly, but every Inf or NaN in the
vector cases makes its block's rotated values saturate, so the change does
not reach an output. A vector case with an infinity in a block whose other
rows keep unsaturated values would catch both. It is not written yet.

The top's draws of seeds 1 (second draw) and 2 ran before the drain,
STATUS.done and BIST_FAIL checks were added to the bench, so mutants 2 and
90 there are caught only by the runs on the hand-made copies. The
partition's second seed-1 draw and its seed-2 draw ran with the drain and
STATUS.done checks but before the BIST_FAIL check. No draw was repeated
after that. The checkers run only in the second bench, which does not count at a
release, until their files join the bench's file list.
