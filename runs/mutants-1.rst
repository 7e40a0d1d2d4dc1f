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

4. Root gates and edge values
=============================

The second round added checks of the top's root clock gates and a vector
case for the arithmetic that the earlier survivors pointed to, and then drew
both levels again with seeds 1 and 2 on d0fa48d, with no change to the RTL.

Two checkers joined the second bench. The root-gate checker holds each of
``u_root_act``, ``u_root_coef``, ``u_root_scale`` and ``u_root_rob`` disabled
while the block is idle or its own branch has no work, judged from the ports
and the bench's model. The reorder-buffer checker holds ``ce_in`` of
``u_rob0`` and ``u_rob1`` at 0 in every cycle in which their clock, the
output of ``u_root_rob``, does not rise. The first attempt failed on the
correct RTL in every run, because the registers are sent to the core again
after each reset and after every write once the core has drained, and
because the loader holds coefficient beats while a partition waits for its
first token. Register transfers therefore count for 256 cycles from the
drain, and the loader is judged only with no set partly loaded.

Each check was seen to fail on a copy of the RTL in which one term of an
enable was held at 1, and passes on the correct RTL in all eleven runs.

=================================  ================================================  ===========
Check                              Failed on                                         Runs failed
=================================  ================================================  ===========
Root gate of the distributor       ``out_token_done`` term of ``act_root_enable``    11 of 11
Root gate of the loader            ``set_taken`` term of the loader's branch enable  11 of 11
Root gate of the scale path        ``scale_accept`` term of ``scale_root_enable``    11 of 11
Root gate of the reorder buffer    ``out_token_done`` term of ``rob_root_enable``    11 of 11
Reorder-buffer macro enable        Read term of ``ram_ce`` in ``rqp_rob.sv``         11 of 11
=================================  ================================================  ===========

The ``edges`` case (d = 1,152, eight tokens and a set whose column 0 has no
weight) now runs at the end of the special run. Copies of the RTL with the
drawn changes applied to the drawn instance were caught only in that group:
top 0 and 27 (``u_part3`` and ``u_part1``, all four beat positions), and
partition 12 and 13 (``u_part0``). The draws below confirm 12, 13, 27 and
99. Top 0 still survives, because the drawn change sits in one beat position
only (see section 5).

=========  ====  ========  =====================  =====================  ============================
Level      Seed  RTL       Caught, all            Caught, control        Survivors
=========  ====  ========  =====================  =====================  ============================
Partition  1     d0fa48d   29 of 30 (26)          18 of 20 (17)          16, 97, 102
Partition  2     d0fa48d   28 of 30 (26)          20 of 20               8, 30
Top        1     d0fa48d   28 of 30               20 of 20 (18)          9, 10
Top        2     d0fa48d   28 of 30 (27)          18 of 20 (17)          0, 9, 94, 102
=========  ====  ========  =====================  =====================  ============================

Partition mutant 16 drops bit 13 of the quantizer's sticky field. A search
over every input significand, every one of the 128 table reciprocals and
every shift up to 24 finds 11 products where that bit is the only sticky bit
below a set round bit, and each is at least 484 before the clamp, so no
input reaches it. Partition mutant 30 loads the block's special flag in
every cycle except the start, and so follows the slot under compute, which
keeps its flag until the block ends. A copy with that change passes the
special and random runs. The testbench document lists both.

The figures before and after this round are listed below.

==========================  ===============  ===============
Figure                      Before           After
==========================  ===============  ===============
Partition line coverage     98.8%            98.8%
Partition branch coverage   98.8%            98.8%
Top line coverage           99.5%            99.5%
Top branch coverage         99.6%            99.6%
Special run, wall time      0.29 s           0.41 s
==========================  ===============  ===============

5. Inert beat positions
=======================

Top mutant 0 of seed 2 drops the Inf test of beat position 2 (bits 46 to 39
of the input beat) in ``u_part3`` when the converter forms the block
exponent, so an Inf or NaN there gives E = 255. The ``edges`` case places
every Inf and NaN in channel 0 of its block, which is beat position 0, so
the change was not reached. The ``position`` case reaches it, but there the
Inf channel carries weight and sets the scale, and its mantissa stays exact
with E one higher.

The ``inert`` case (d = 1,152, four tokens and a set of its own) now runs at
the end of the special run. Columns 0 to 3 of its set hold no weight. Every
block holds Inf or NaN in channel 1, 2 or 3 in turn, and in all four of
channels 0 to 3 in the last token, beside a value at exponent 251 whose y/s
is 2.515625. With E = 255 that value loses its last bit and is quantized to
2 instead of 3. The vector files of the other cases are unchanged.

Copies of the RTL with the change applied by hand to one instance and one
beat position were run with ``--only design,bench``. Each failed only in the
special run, and only in the group of the new case, while the correct RTL
passed all eleven runs.

=====================  ======================  ===========================
Copy                   Failed checks           First mismatch
=====================  ======================  ===========================
``u_part3``, beat 2    18 of 343               Token 0, output beat 7
``u_part1``, beat 1    18 of 343               Token 0, output beat 1
``u_part0``, beat 3    18 of 343               Token 0, output beat 8
``u_part2``, beat 1    18 of 343               Token 0, output beat 2
=====================  ======================  ===========================

The drawn instance failed with this line.

.. code-block:: text

   MISMATCH 32191.332 ns [inert beat positions] inert token 0 set 0 beat 7: seen 00000000000c000002004f0f12700000, expected 00000000000c000002004f0f13700000

Both levels were then drawn again with seed 2 on d0fa48d, with ``-j 3``.
Mutant 0 is caught by the special run of the design's own bench. Every
other mutant of both draws has the same place and verdict as in section 4,
and the partition's draw is unchanged although its bench also runs the new
case.

=========  ====  ========  =====================  =====================  ============================
Level      Seed  RTL       Caught, all            Caught, control        Survivors
=========  ====  ========  =====================  =====================  ============================
Partition  2     d0fa48d   28 of 30 (26)          20 of 20               8, 30
Top        2     d0fa48d   29 of 30 (28)          18 of 20 (17)          9, 94, 102
=========  ====  ========  =====================  =====================  ============================

The figures before and after the new case are listed below.

==============================  ===============  ===============
Figure                          Before           After
==============================  ===============  ===============
Top seed 2, caught, all         28 of 30 (27)    29 of 30 (28)
Top seed 2, survivors           0, 9, 94, 102    9, 94, 102
Special run, simulated time     31 us            35 us
==============================  ===============  ===============

The eleven runs of the correct RTL took 2.5 s of wall time together.
Coverage and the seed 1 draws were not repeated with the new case.

6. Open
=======

Partition mutant 8 is caught only where the fault run runs, which is the
top's configuration. The checkers run only in the second bench, which does
not count at a release, until their files join the bench's file list.
