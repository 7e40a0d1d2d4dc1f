.. ======================================================================
.. grade-1.rst : closure of both levels at 833.3 ps
.. ======================================================================

=======================================
Runs grade-1: both levels at 833.3 ps
=======================================

1. Runs
=======

Release 2.0 builds both levels at a core clock of 833.3 ps. The runs below
took the layouts from the folded sources to the release. Each is a build
of ``make final-part views-part`` or ``make final-top`` at five threads
(four at the top), judged by ``signoff run --only
parasitics,slack,clocks`` (and ``constrained`` from part-f and top-f) and,
for the top, by ``make check-flat-timing`` on the two levels' sign-off
parasitics. Slacks are sign-off's, in ps: setup at SS, hold the worst of
all corners. A run reuses the stages before the one that its change
touches. The commits named are those on which each change was committed
after its run.

2. Partition
============

The partition runs are listed below.

======  ===========  ===========================================  =============  ======================================
Run     Commit       Change                                       Setup, hold    Result
======  ===========  ===========================================  =============  ======================================
part-a  ``a416864``  folded sources, 833.3 ps                     +21.1, +3.6    slack and clocks pass; the flow's own
                                                                                 target on ``max_valid`` missed by 54.2
part-b  --           fast output registers at their pins, three   pass           clocks fail: ``quant_valid`` 98.9 ps
                     levels up their branch                                      ahead of the mean, ``max_valid``
                                                                                 clock slew 119 ps
part-c  --           two levels, a buffer beside the branch       -28.6          a lane product (``weight[26]`` to
                                                                                 ``u_lane[3].product[18]``)
part-d  --           SLVT on paths below the margin after         +19.3, +10.1   clocks fail: ``quant_valid`` 42.0 ps
                     routing                                                     ahead, against 41.7
part-e  ``62d0bb4``  ``quant_valid`` one level up                 +20.4, +10.3   pass
part-f  ``a591a9a``  spare flops on the chains                    +19.2, +13.2   pass, placed netlist equivalent
======  ===========  ===========================================  =============  ======================================

3. Top
======

The top runs are listed below. Flat timing counts the partitions' flops
in the mean arrival, about 30 ps earlier than the top's own, so it reads
the input ports' hold and the outputs' setup tighter than the top alone.

======  ===========  ===========================================  =============  ======================================
Run     Commit       Change                                       Setup, hold    Result
======  ===========  ===========================================  =============  ======================================
top-a   ``1493a99``  input ports off the root gates               +7.9, +10.9    clocks fail: handshake flops on early
                                                                                 leaves, 108 ps ahead of the mean
top-b   ``ddb71a2``  handshake flops and port gates kept on the   +9.3, +6.9     pass, flat +21.0, +3.7
                     tree builder's chain
top-d   --           input port registers' leaf buffers one       pass           their registers came later (act port
                     level up                                                    523 ps against 436), 1,373 hold
                                                                                 buffers; taken out
top-e   ``62d0bb4``  partition of part-e                          +18.6, +12.7   pass, flat +20.4, +12.7
top-f   --           spare flops on the chains                    -9.6           ``coef_valid`` to the credit count,
                                                                                 through two hold buffers
top-h   ``a074af6``  beat counts without an enable                +21.7, +5.5    flat hold -9.5 (``act_data`` to the
                                                                                 port register)
top-i   --           core inputs held 40 ps below their minimum   +17.7, +8.6    flat setup -1.0 (``scan_out[38]``),
                     delay in the flow                                           1,649 hold buffers
top-j   --           the same at 15 ps                            +23.9, +8.6    flat setup -3.2 (``scan_out[35]``)
top-k   ``fa50a38``  outputs held 70 ps over their budget in the  +21.1, +7.6    pass, flat +12.3, +6.6
                     flow, not 50
======  ===========  ===========================================  =============  ======================================

The top's hold buffers were counted by ``make hold-buffers-top`` on the
final netlist of each run. Those charged to input ports are listed below
(release 1.4.1 had 789 in all, 482 on input ports).

======  =====  =============  =============  ============
Run     All    Input ports    ``coef_data``  ``act_data``
======  =====  =============  =============  ============
top-b   1,064  650            559            72
top-d   1,373  986            639            322
top-e   1,152  737            494            236
top-h   1,028  481            404            67
top-i   1,649  1,172          961            167
top-k   1,177  721            612            90
======  =====  =============  =============  ============

4. Cause and Open Items
=======================

The input ports' data registers stand behind the port gates at the
leaves' depth, about 35 ps after the mean arrival from which their zero
minimum input delay counts, so each bit of ``coef_data`` takes four to
five buffers. Moving their leaf buffers up the branch made them later,
because the tree builder's upper nets are long and now carried more
load, and the flat margin adds to the count. No cut was kept. The count
stays open.

The flow's own target for the partition's scan outputs (an outside delay
of 650 ps) is still missed by up to 45.1 ps in its report (part-f). The
chains end on the easternmost flop of their stripe's lower half, not on a
register at the pin, and those flops stand behind gates, so the tree
cannot clock them earlier. The outputs meet the 150 ps budget at sign-off
and flat timing at the top.
