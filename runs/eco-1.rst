.. ======================================================================
.. eco-1.rst : ERROR.zero and ID 0x02 in metal on the release 1.2 spares
.. ======================================================================

==================================================================
Runs eco-1 to eco-6: the functional change of release 1.3 in metal
==================================================================

1. Base
=======

The change starts from the top of release 1.2, rebuilt from the release
commit ``06ef251`` by its own make flow (``THREADS=5``,
``TOP_THREADS=4``) in ``build/base/tree``. Run release-3's own DEFs were
not kept after its session, so ``flow/rqp_top/base.sha256`` holds the
checksums of this rebuild. Its figures are release-3's: 14,179 placed
cells at the top, 7,273 cells after synthesis without the macros, the
partition's 154,002 um of wire (detailed route) and its sign-off figures
(+21.9 ps, +10.9 ps, 41.013 mW, SIGNOFF PASS in this session). The
partition built from this tree for release 1.3 has the same DEF, byte
for byte (``flow/rqp_part/release.sha256``). The check was seen to fail
once, with one digit of the top's checksum changed:

.. code-block:: text

   build/base/tree/build/rqp_top/results/asap7/rqp_top/base/6_final.def: FAILED
   build/base/tree/build/rqp_part/final/rqp_part.def: OK
   sha256sum: WARNING: 1 computed checksum did NOT match

2. Patch
========

The new RTL's synthesis and the base's routed netlist were simulated
from the same random values (262,144 samples, buses drawn in part as
small integers so that address decodes are reached). Three registers
changed their next state, ``prdata[2:0]``, and five are new. Each of
the three is patched by one term in front of its D pin, which keeps its
base cone:

.. code-block:: text

   prdata[0]/D: and [_04170_, _04564_]
   prdata[1]/D: or [_04170_, _04588_]
   prdata[2]/D: or [~_04522_, _04511_, ~error_zero]

The five new registers' cones (11 gates of the new synthesis) are traced
back to 24 nets that the base already has. Every such match and every
term was proved by SAT over the two netlists' cones before it was used.
The first round refuted two of 59 matches, which random simulation had
taken as equal, and the second proved all 57 left.

Synthesis mapped the cones and a scan multiplexer for each new flop onto
the spare library alone, in 39 gates. With the five flops, the change
takes 44 of the top's 143 spares:

=======  =====  ======  ======  ======  ======  =====  =====  =====  =====  ======
Island   inv    nand2   nor2    aoi22   oai22   xor2   buf    dff    icg    Total
=======  =====  ======  ======  ======  ======  =====  =====  =====  =====  ======
i01      1      2       0       0       0       0      0      0      0      3
i02      2      2       1       1       0       0      0      0      0      6
i04      2      0       0       0       0       0      0      0      0      2
i05      2      2       2       1       0       1      0      2      0      10
i06      2      2       2       1       0       0      0      1      0      8
i07      2      2       0       1       0       0      0      0      0      5
i08      2      2       2       1       0       1      0      2      0      10
Used     13     12      7       5       0       2      0      5      0      44
Left     9      10      15      6       11      9      11     17     11     99
=======  =====  ======  ======  ======  ======  =====  =====  =====  =====  ======

Islands i00, i03, i09 and i10 are untouched. The new flops are:

==============================  ================  =======================
Register                        Spare             Clock leaf
==============================  ================  =======================
``u_regs.zero_toggle``          spare_i05_dff_0   ``clkbuf_free_0_clk``
``u_regs.u_zero_sync.meta``     spare_i08_dff_1   ``clknet_leaf_0_pclk``
``u_regs.u_zero_sync.q``        spare_i08_dff_0   ``clknet_leaf_0_pclk``
``u_regs.zero_toggle_last``     spare_i05_dff_1   ``clknet_leaf_0_pclk``
``u_regs.error_zero``           spare_i06_dff_0   ``clknet_leaf_1_pclk``
==============================  ================  =======================

The core-clock flop joins a chain between ``rst_core_n`` and the core
reset synchronizer's first stage, and the four ``pclk`` flops join one
between ``u_config_ack_sync.q`` and ``u_special_sync.meta``, so that no
chain ends on a synchronizer's first stage and none is tapped behind one.

3. Routing
==========

The nets whose pins changed (36 of the base's and 44 new ones) were
routed on M2 to M7 while every other routed net was held as special
wiring, so no other net moved. The router's check of the whole design
and its wiring check found no fault. The patch's wire by layer is given
below (``scripts/eco_report.py``), against the same 36 nets in the base.

=====  ==========  =========  =======
Layer  Base (um)   Eco (um)   Change
=====  ==========  =========  =======
M2     95.2        159.0      +63.8
M3     115.0       575.9      +461.0
M4     50.8        421.5      +370.7
M5     53.9        1,120.2    +1,066.3
M6     48.3        178.4      +130.0
M7     95.5        169.2      +73.7
All    458.7       2,624.3    +2,165.6
=====  ==========  =========  =======

4. Runs
=======

Each run below rebuilt the variant from the same base and the same new
synthesis, and was judged by sign-off's logic and slack checks.

====== ========================================================= ===========================================
Run    Change                                                    Result
====== ========================================================= ===========================================
eco-1  each changed register takes the whole cone of the new     58 spares in 9 islands, 10 of 11 OAI22;
       synthesis                                                 hold -120.6 ps (flow report), 24 slew misses
eco-2  one term in front of D; chain links between flops         44 spares in 7 islands; 10 slew misses;
       without a clock gate                                      ``equiv`` fails on ``prdata[2:0]`` (below)
eco-3  wire over 60 um costs five times; D pins moved;           no slew miss; ``equiv``, ``rtl``, ``frozen``
       matches and terms proved by SAT                           and ``crossings`` pass
eco-4  every other net held while the change is routed           rerouted nets 52 to 37; setup -41.9 ps at
                                                                 SS into the toggle (below)
eco-5  the core-clock cone weighted five times in placement      setup +28.2 ps, hold +12.2 ps
eco-6  no chain tapped behind a synchronizer's first stage       setup +28.3 ps, hold +9.6 ps
eco-7  the simulation takes cells in the netlist's order         setup +25.1 ps, hold +9.6 ps; the layout
                                                                 of release-4
====== ========================================================= ===========================================

In eco-2 and eco-3 before the fix, the placement script wrote the new D
nets but no move of the registers' D pins, so the patch drove nothing. ``scripts/eco_check.py``,
which compares every register with the new synthesis by simulation, was
seen to fail on that layout:

.. code-block:: text

   FAIL u_regs.prdata\[0\]$_SDFFE_PP0P_: next state differs in 786 of 262144 samples
   FAIL u_regs.prdata\[1\]$_SDFFE_PP0P_: next state differs in 786 of 262144 samples
   FAIL u_regs.prdata\[2\]$_SDFFE_PP0P_: next state differs in 19 of 262144 samples
   FAIL net eco_o_u_regs_prdata__0____SDFFE_PP0P__D of the patch drives nothing

In eco-4 the toggle, on the free core clock, captured data launched by
the gated scale branch 229 ps later, through a patch that crossed four
islands:

.. code-block:: text

   0.4364 ^ u_scale.scale_q[2]$_DFFE_PP_/CLK
   0.8824 ^ _10253_/Y (AND5x1_ASAP7_75t_R)       scale of 0, base net
   0.9685 v spare_i04_nand2_1/Y
   1.0491 ^ spare_i08_xor2_0/Y
   1.1183 ^ spare_i08_dff_0/D
   1.0964 ^ spare_i08_dff_0/CLK                   clkbuf_free_1
   -0.0419 slack (VIOLATED)

Up to eco-6 the simulation took the cells in the order of a set of
names, which Python hashes anew in each process, so equal matches could
be chosen in another order. The release clone chose ``_04583_`` where the
working build had chosen ``_04588_`` for one term, both proved, and so
made another layout from the same inputs. From eco-7 the cells are taken
in the netlist's order, and two runs with different hash seeds gave the
same patch. Before eco-4 the router had also ripped up 15 neighbouring
nets. The
flow's own final report of the variant did not show the miss of eco-4,
so each later layout was judged by sign-off. Record eco-timing-1 gives
the cause and the fix.

5. Not Done
===========

No hold or slew repair was needed, so no spare buffer or inverter pair
is used. ``u_core_reset``'s hold path is the top's worst after the
change (+9.6 ps at FF, against +10.5 ps in release-3), because the
toggle adds one load to the free leaf that clocks it.
