.. ======================================================================
.. tapeout-base-1.rst : reset budget, spares, decaps and hold buffers
.. ======================================================================

=================================================================
Runs tapeout-base-1 to -5: reset budget, spares, decaps and hold
=================================================================

1. Runs
=======

Each run below rebuilt both levels with the make flow (``THREADS=5``,
``TOP_THREADS=4``, except the first, built with 8 threads), and was judged
by the whole sign-off run of a level or by the flow's own final report.

====== ============================================================ ===========================================
Run    Change                                                       Result
====== ============================================================ ===========================================
base   release-2's flow with ``rst_n`` timed from the clock pin     top worst setup +15.0 ps (root gate enable
       (``a521f19``), 8 threads                                     from ``max_valid``), 1,174 hold buffers
1      spares and decaps in both levels                             partition SIGNOFF PASS but for ``record``
                                                                    (+19.8 / +12.7 ps, IR 0.276%)
2      late chains behind two gates, every free-running buffer      top flow -9.9 ps at ``scan_out[8]``
       sized by its own load
3      the trunk to both partitions and root gates keeps its size   top flow -12.2 ps at ``scan_out[8]``
4      partition outputs held to 650 ps of outside delay in its     partition SIGNOFF PASS (+21.9 / +10.9 ps);
       flow                                                         top fails ``clocks``, port skew 186 ps
5      early-leaf flops in the middle of the first chain            top SIGNOFF PASS but for ``record``
                                                                    (+31.9 / +10.5 ps)
====== ============================================================ ===========================================

The ``record`` item fails whenever a figure moves beyond its tolerance
from ``runs/signoff.csv`` without ``--record``. Run 1's partition wire
grew from 153,618 to 157,462 um, and run 5's top setup slack rose from
+8.5 to +31.9 ps. The release run records the new figures.

2. Core Reset
=============

With the input delay of ``rst_n`` counted from the clock pin, the top's
``rst_n`` path has 352.5 ps of setup slack at SS (run 4, sign-off's
``sta.tsv``), where it had 8.5 ps in release-2.

.. code-block:: text

   slack  max  setup  0  0.352458  u_core_reset.stage$_DFF_P_/D  rst_n

The ``clocks`` check passed in run 5 with no ``[[timing.offset]]`` entry,
so the synchronizer's first stage needs none. The worst setup path of the
top moved to the enables of the root clock gates (``coef_valid`` to
``u_root_coef``, +36.1 ps in run 4).

3. Partition Outputs
====================

Run 2 sized every free-running clock buffer by its own load. The trunk
buffer then fell from BUFx16f to BUFx8, the edge at the partition pins
slowed to 47.5 ps, and the scan output path missed the flow's budget.

.. code-block:: text

   169.0 ^ u_part1/clk (rqp_part)
   648.1 ^ u_part1/scan_out[0] (rqp_part)
   840.3 ^ scan_out[8] (out)
   -10.8   slack (VIOLATED)

Keeping the trunk's size (run 3) did not mend it. The partition's own
outputs had become slower, because the spares and decaps moved its
placement, and its outputs had about 450 ps of slack under their 150 ps
budget, so nothing held them fast. The clock-to-output arcs of the SS view
(second index of the table) are listed below.

=============== ============ ========== =========
Output          release-2    run 1      run 4
=============== ============ ========== =========
``scan_out[0]`` 410.7 ps     427.8 ps   381.0 ps
``scan_out[1]`` 418.3 ps     475.5 ps   376.9 ps
``max_valid``   581.5 ps     602.6 ps   408.4 ps
``quant_valid`` 418.6 ps     443.9 ps   368.1 ps
``coef_ready``  395.8 ps     n/a        377.1 ps
=============== ============ ========== =========

From run 4 on, the partition's flow times these outputs against 650 ps of
outside delay. ``max_valid`` ends 7.5 ps short of that flow budget, and
every output keeps its 150 ps budget at sign-off.

Run 4 then failed the port skew of ``scan_out[39]``, whose chain had come
to end on ``u_regs.status_c[1]``, a flop on the early leaves.

.. code-block:: text

   fail port_skew/func/SS/clk: 0.18643 ns (at most 0.04444), u_regs.status_c[1]$_SDFF_PP0_/CLK at 0.2236, mean 0.4101

The early-leaf flops now sit together in the middle of the first chain.

4. Hold Buffers
===============

``make hold-buffers-top`` charges each hold buffer to the start of the
worst hold path through it and names that register by its clock branch.
The main groups are given below, before (run base) and after (run 5).

============================================== ======== ========
Launching group                                base     run 5
============================================== ======== ========
Input ports (minimum delay 0 ps)               696      482
Early leaves (18 free-running flops)           65       89
Behind ``u_gate_mbist`` (48 flops)             119      21
Behind ``u_regs.u_gate_handshake`` (20 flops)  53       5
Reorder buffer gates ``clockgate$_44`` to 47   144      132
Partitions                                     42       36
Other groups                                   55       24
Total                                          1,174    789
============================================== ======== ========

The chains behind the two gates took 7 and 5 BUFx2 buffers, in place of
the 172 hold buffers on the paths that their registers launch. The
free-running buffers that lead to the root gates were sized by their own
load again, which brought the port registers' mean 21.6 ps closer to the
partition flops (7.0 ps apart at SS, against 28.6 ps in release-2, from
``make latency-top``), and with it fewer port inputs needed a buffer. The
input ports keep their minimum delay of 0 ps.

5. Spares and Decaps
====================

The partition took 247 spares and 38 tie cells in 19 islands, and the top
143 and 22 in 11 islands. The farthest logic cell lies 25.5 um from an
island in the partition and 96.2 um in the top, where the farthest cells
are the port buffers at the two mouths of the channel. The partition's
decaps were sized from its power run on the base layout (run
power-part-3), as doc/floorplan.rst section 10 gives.

========== ======= ======== ======== ==================
Level      Cells   Decap    IR drop  Wire (um)
========== ======= ======== ======== ==================
rqp_part   4,169   16.5 pF  0.274%   154,002 (153,618)
rqp_top    215     1.0 pF   1.126%   200,333 (200,221)
========== ======= ======== ======== ==================

Wire length is that of run 4 (partition) and run 5 (top), with release-2's
in brackets. Global routing ended with no overflow at either level, and
detailed routing with no violation. The static drop of the partition was
0.235% in release-2. Decaps draw no static current, and the change follows
the moved placement.

6. Not Checked
==============

The decaps' leakage is an estimate (doc/floorplan.rst section 10), since
the kit gives them no Liberty view. No functional change was made on the
spares, so their reach is judged by distance only.
