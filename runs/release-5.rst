.. ======================================================================
.. release-5.rst : release 1.4, metal revision 0x03 on revision 0x02
.. ======================================================================

===============================================
Run release-5: release 1.4 from a clean clone
===============================================

1. Run
======

A clean clone of commit ``24ca4fe`` ran one command::

   make signoff SIGNOFF_FLAGS=--record THREADS=5 TOP_THREADS=4 SIGNOFF_CORES=8

It built the partition and the base top (release 1.2) from the clone's
own files, held both final DEFs to ``flow/rqp_top/base.sha256`` (both
``OK``), built metal revision 0x02 on the base and held its final DEF to
``eco/rev02/final.sha256`` (``OK``, the DEF of run release-4), built
revision 0x03 on revision 0x02's routed database, ran a whole sign-off run
with ``--record`` on each of the four configurations, and then every own
check. It took 150 minutes and ended with exit 0.

The clone stood beside the folder of the locked limits, so ``lock`` was
judged in every run.

The first attempt, from commit ``0c82dee``, stopped after the base's
sign-off run. The revision template had expanded ``$(wildcard)`` of the
partition's timing view when make read the file, before the clean build
had made the view, so revision 0x02's RTL was synthesized with the
partitions as RTL. The cone search then saw 24 clock-gate enables changed
and 32 dropped, and placement stopped:

.. code-block:: text

   changed sinks 27, added 5, dropped 32, new registers 5, cone gates 16, cone inputs 49
   eco_place: the patch needs 18 buf spares and the islands hold 11
   make: *** [flow/eco.mk:198: build/rqp_top/rev02/patch.tcl] Error 1

Commit ``24ca4fe`` names the view in the recipe, and the run above started
again from an empty build folder.

2. Verdicts
===========

The verdicts of the four whole runs are listed below.

=================  ===============================================  ========================
Configuration      Whole run with ``--record``                      Change from release-4
=================  ===============================================  ========================
rqp_part           SIGNOFF PASS, 28 passed                          none (same DEF)
rqp_top (base)     SIGNOFF PASS, 29 passed                          base judged on its own
                                                                    again: setup +31.9 ps,
                                                                    hold +10.5 ps
rqp_top-rev02      SIGNOFF OPEN, 29 passed, ``frozen`` open         same DEF as release-4
rqp_top-rev03      SIGNOFF OPEN, 29 passed, ``frozen`` open         new: setup +25.0 ps,
                                                                    hold +9.6 ps
=================  ===============================================  ========================

Both revisions are open on one item each, ``frozen`` ``layer/M1``, which
``signoff/pending`` lists with a ``tool:`` reason. The check counts each
M1-M2 via that a change adds at a cell pin as a change of M1 (78 in
revision 0x02, 12 in 0x03):

.. code-block:: text

   OPEN  frozen       11 of 12 items passed, 63 s
           fail layer/M1: 78 changes: _01579_ (VIA12 new at 159.651 154.521), _04036_ (VIA12 new at
           159.111 128.295), _04170_ (VIA12 new at 158.625 173.421), ... and 73 more

Each such via lies inside the pin's M1, and the layer XOR of the GDS files
finds the M1 mask unchanged in both revisions; ``make check-masks-rev02``
and ``check-masks-rev03`` stand in and pass:

.. code-block:: text

   gds_layer_xor: 12 of 48 layers differ: 20/0 M2 drawing, 21/0 V1 drawing, ... 70/0 M7 drawing
   gds_layer_xor: M1 unchanged, pass

Every other item of ``frozen`` passes in both: no cell added, removed,
resized or moved, the base layers, ports, pins, pin order and outline
unchanged, and V0, V7, M8, V8 and M9 as they were. ``goals`` passes with
``nets_rerouted`` at 80 and 12 against the targets of 80 and 12.

3. Figures
==========

The figures below compare the released top of release-5 (revision 0x03)
with that of release-4 (revision 0x02), which release-5 rebuilt to the same
DEF.

=====================================  ======================  ======================
Figure                                 release-4 (0x02)        release-5 (0x03)
=====================================  ======================  ======================
Top setup and hold slack               +25.1 ps, +9.6 ps       +25.0 ps, +9.6 ps
Flat setup (SS) and hold (FF)          +21.3 ps, +9.6 ps       +21.3 ps, +9.6 ps
Partition setup and hold               +21.9 ps, +10.9 ps      +21.9 ps, +10.9 ps
Top wire (um)                          202,498                 202,826
Top power, whole block (mW)            175.55                  175.55
Top cells after synthesis              7,274                   7,426
Placed cells, partition and top        25,041 and 14,179       25,041 and 14,179
Spares left at the top                 99                      95
Scan                                   40 chains, 22,141       40 chains, 22,141
Clock-gated flops, partition and top   98.0%, 97.2%            98.0%, 97.2%
SLVT share, partition and top          5.2%, 0.9%              5.2%, 0.9%
Idle and quarter over full, block      5.5%, 31.1%             5.5%, 31.1%
Same, the top's own cells              11.9%, 35.6%            11.9%, 35.6%
IR drop, partition and top             0.274%, 1.126%          0.274%, 1.126%
SRAM enabled without a request         0 of 870,910            0 of 6,358,316
Longest scale loop                     7 cycles, 221 tokens    7 cycles, 681 tokens
Coverage, top (lines, branches)        99.5%, 99.6%            99.5%, 99.6%
Mutants, top (all, control)            29 of 30, 18 of 20      29 of 30, 18 of 20
Memory test on final netlists          passes, fault seen      passes, fault seen
=====================================  ======================  ======================

The synthesis of revision 0x03's RTL has 152 cells more than revision
0x02's. It is the reference of ``equiv`` alone: the layout keeps the base's
cells, and the change uses four spares. The extended ``resets`` run makes
the own checks' SRAM and scale-loop figures larger.

4. The Change
=============

The cone search compared revision 0x03's synthesis with revision 0x02's
routed netlist, in which ``scripts/eco_alias.py`` had named the five spare
flops of 0x02 after their registers. Two registers changed, and both took
a term:

.. code-block:: text

   round 1: 0 cone gates, 2 registers patched by a term, 2 matches proved, 0 refuted
   changed u_regs.error_special$_SDFFE_PP0P_/D: or [('_01578_', False, None)] on net _06770_ of its cone
   changed u_regs.prdata\[0\]$_SDFFE_PP0P_/D: or [('_04525_', False, None)]
   eco_place: 4 spares in 4 islands, patch about 434 um before routing; left {'aoi22': 6, 'buf': 11,
              'dff': 17, 'icg': 11, 'inv': 7, 'nand2': 10, 'nor2': 13, 'oai22': 11, 'xor2': 9}

``_06770_`` is the inverted event of ERROR.special and ``_01578_`` the
inverted output of ``u_core_reset_sync``, so the event is taken only while
the core is seen alive, the mask of the RTL less its APB-reset half, which
the flag's own reset covers. The spares are NOR2 in islands i02 and i07
and INV in i01 and i03. The router rerouted 8 nets and made 4, with the
wire below:

=======  =========  ========  =========
Layer    Before um  After um  Change um
=======  =========  ========  =========
M2       27.8       27.5      -0.3
M3       10.4       33.8      +23.5
M4       14.7       83.1      +68.4
M5       40.7       198.6     +158.0
M6       0.0        55.4      +55.4
M7       0.0        22.3      +22.3
All      93.6       420.8     +327.2
=======  =========  ========  =========

``eco_check.py`` found all 2,369 registers equal to the new synthesis,
and ``equiv`` and ``rtl`` passed. The final DEF has the SHA-256 recorded in
``eco/rev03/final.sha256``, the same as that of the working build.

5. Final Report Against Sign-off
================================

``make check-eco-timing-rev02`` and ``-rev03`` compared each revision's
final report with its sign-off run (tolerance 3 ps). All 16 rows name the
same endpoint on both sides:

=====  ======  =====  ======================================  ===============  ===============
Mode   Corner  Check  Endpoint                                0x02 flow/s-o    0x03 flow/s-o
=====  ======  =====  ======================================  ===============  ===============
func   SS      setup  ``u_act_in.u_port.in_ready`` D          +25.0 / +25.1    +25.0 / +25.0
func   SS      hold   ``u_core_reset.rst_n_out`` SI           +31.4 / +31.4    +31.4 / +31.4
func   FF      setup  ``u_root_coef.u_icg`` ENA               +190.4 / +188.2  +190.4 / +189.3
func   FF      hold   ``u_core_reset.rst_n_out`` SI           +9.6 / +9.6      +9.6 / +9.6
shift  SS      setup  ``u_regs.config_ack`` D                 +192.9 / +192.9  +191.0 / +191.0
shift  SS      hold   ``u_core_reset.rst_n_out`` SI           +31.4 / +31.4    +31.4 / +31.4
shift  FF      setup  ``u_regs.config_ack`` D                 +555.7 / +555.8  +554.9 / +554.9
shift  FF      hold   ``u_core_reset.rst_n_out`` SI           +9.6 / +9.6      +9.6 / +9.6
=====  ======  =====  ======================================  ===============  ===============

6. Bench
========

All twelve runs pass on revision 0x03's RTL in Verilator (sign-off's bench
check) and in the project's simulator (the own checks' bench logs), with
equal counts but for two runs: ``resets`` 49,024 and 49,036 checks,
``zero`` 3,319 and 3,320. The ``resets`` run failed on revision 0x02's RTL
with this bench (``eco/README.rst``, section 4):

.. code-block:: text

   MISMATCH 156818.217 ns [rst_n at 16 offsets, crossings settled] rst_n at offset 0,  odd events:
            first access read ERROR 0x00000001, expected 0x0 under mask 0x7
   check rst_n at 16 offsets, crossings settled FAILED (62 of 7297 checks)

7. Not Checked
==============

The hand mutants of revision 0x03 were run in Verilator only. The
``--release`` runs and the hand-off set are in the release notes
(``doc/release.rst``, section 3).
