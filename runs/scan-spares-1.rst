.. ======================================================================
.. scan-spares-1.rst : spare flops made scan flops on the chains
.. ======================================================================

=====================================================
Run scan-spares-1: spare scan flops on the chains
=====================================================

1. Result
=========

Both levels were built to GDS at the 833.3 ps period of the current
sources, with the two spare flops of every island as
``SDFHx1_ASAP7_75t_L`` on the scan chains and clocked from the island's
clock gate. Sign-off's timing groups (``--only timing``) pass at both
levels, and the project's shift simulation, scan description and
spare-cell check pass on the final netlists. The proof of the placed
partition (``make equiv-part``) ends without an answer, while the same
proof of the routed partition passes (section 4). A control build of the
unchanged sources was made beside it.

2. Cause and Fix
================

The first build tied each island gate's ENA low, with SE on ``scan_en``
and CLK on ``clk`` from placement on. The timer then holds the gated
clock constant even with SE at 1, so the spare flops were unclocked in
shift mode as well, and the shift paths out of them were timed in no
mode.

.. code-block:: text

   FAIL  constrained  17 of 19 items passed
         fail endpoints/func: 36 endpoints are unconstrained: u_bfp.mantissa[0][154]$_DFFE_PP_/SI, ...
         fail endpoints/shift: 36 endpoints are unconstrained: u_bfp.mantissa[0][154]$_DFFE_PP_/SI, ...

ENA was moved onto ``scan_en`` beside SE, which gates the flops alike
and lets the timer pass the clock in shift mode. The 19 gates, still on
``clk`` while the tree was built, then reshaped the partition's upper
tree levels (the root buffer drove 7 loads instead of 4), and the MAC
lanes missed setup at SS.

.. code-block:: text

   fail setup/func/SS: -0.009635 ns (at least 0), u_coef_store.weight[18]$_DFFE_PP_/QN to
        u_lane[2].u_mac.product[19]$_DFFE_PP_/D; 6 of 11135 endpoints miss

At the top the post-tree script moved the gates with the other
free-running sinks onto one early leaf, whose wire then crossed the
islands.

.. code-block:: text

   fail slew/func/TT: 79.483 ps (at most 60), rst_part_n[2]$_DFF_P_/CLK; 2 of 2371 pins over

In the final build each gate's CLK stays on the island's tie-low net
while the tree is built, and ``flow/common/spare_clocks.tcl`` hangs it on
the nearest leaf of the ``clk`` tree that drives scan flops: before
global routing in the partition, and before the chains are ordered by
the tree at the top. The top's stitch counts the spare flops as ``clk``
flops, and no lockup latch follows a spare flop.

3. Figures
==========

The timing figures are sign-off's over both modes and all corners, in
ps. The control is the unchanged sources built in the same way.

=============================  ==========  ==========  ==========  ==========
Figure                         Control     ENA low     ENA on      Final
                                                       scan_en
=============================  ==========  ==========  ==========  ==========
Partition setup WNS            +21.1       -17.3       -9.6        +19.4
Partition hold WNS             +3.6        +4.0        +10.5       +9.1
Partition constrained          pass        fail (36)   pass        pass
Top setup WNS                  -34.0       not run     -38.7       +14.7
Top hold WNS                   +14.4       not run     +10.3       +7.4
Top clock slew                 pass        not run     fail (2)    pass
=============================  ==========  ==========  ==========  ==========

The control top misses setup on ``coef_valid`` into the root gate
``u_root_coef.u_icg``, as run speed-1 found at this period. The final top
meets it by a placement that differs in that path, not by a fix.

The shift links into and out of the spare flops were timed with
sign-off's netlist, parasitics and constraints of mode ``shift``. Their
worst slacks are given below, in ps.

=============  =========  =========  =========  =========
Level          Hold, FF   Hold, SS   Setup, FF  Setup, SS
=============  =========  =========  =========  =========
``rqp_part``   +9.1       +34.6      +9854      +9726
``rqp_top``    +10.9      +34.6      +9871      +9757
=============  =========  =========  =========  =========

The partition's worst hold over the whole layout is this link
(``u_lane[12].u_mac.product[8]`` after a spare flop), at +9.1 ps.

The chains of the final netlists are listed below. Each level's flops are
the control's plus its spare flops, and no chain ends on a spare flop.

=============================  =================  =================
Figure                         Control            Final
=============================  =================  =================
Partition chains               8 of 617 and 618   8 of 622 and 623
Partition flops on chains      4,943              4,981 (38 spare)
Top's own chains               7 of 297, 1 of     7 of 299, 1 of
                               290                298
Flops on all 40 chains         22,141             22,315 (174 spare)
Clock-gated flops, partition   98.0%              98.0%
Clock-gated flops, top         96.9%              96.9%
=============================  =================  =================

The gated shares count an unused spare flop as ungated in both columns.

4. Not Checked
==============

``make equiv-part`` proves the placed netlist, in which the island gates'
CLK is still tied. It ended with exit 2 and no proof:

.. code-block:: text

   Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found;
   name the reset, which may be rst_n=0

The same proof of the routed netlist, run with the same options by
``tools/equiv.py``, gave ``EQUIVALENT (exit 0)``, as did ``make
equiv-part`` in the two earlier builds, whose gates were on ``clk`` at
placement. The check stays failed until the placed netlist proves again.
No whole sign-off run was made, and the bench, power, IR drop, DRC and LVS
were not run on these layouts.
