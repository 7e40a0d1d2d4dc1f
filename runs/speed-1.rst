.. ======================================================================
.. speed-1.rst : the released function at 833.3 ps, to global route
.. ======================================================================

==============================================
Run speed-1: a 1.2 GHz grade at global route
==============================================

A grade at 1.2 GHz (833.3 ps) would fill the 512-bit fabric word at the
next HBM3E bin of 9.6 Gb/s a pin. This run measures what such a grade
would need. It is a study and changes nothing that the released build
reads.

1. Run
======

Each study is a clone of commit ``1f27352`` in a folder of its own, with
its own build folder, made and measured by two scripts, pinned to four
threads::

   scripts/speed_study.sh  /var/cache/obernai/speed1_833.3 833.3 4
   scripts/speed_timing.sh /var/cache/obernai/speed1_833.3 4

   scripts/speed_study.sh  /var/cache/obernai/speed1_888.8 888.8 4
   scripts/speed_timing.sh /var/cache/obernai/speed1_888.8 4

``speed_study.sh`` applies every patch of ``eco/rev02`` and ``eco/rev03`` to
the clone, which gives the sources that revision 0x03's build assembles,
and replaces the core period of 888.8 ps by the given one. The period
changes in ``create_clock`` of both levels' functional constraints, in the
top's ``set_max_delay`` bounds of one core period (the crossings in both
modes and ``rst_n``), and in the design descriptions. Everything else stays as
released:

* the floorplan, partition outline, macros and reserved M6 bands;
* uncertainty (27 ps setup, 10 ps hold) and 5% OCV;
* scan, clock gates and the scan shift clock of 10 ns;
* the port budgets in ps (400, 480 and 360 ps at the top, 150 ps at the
  partition) and the APB clock.

The script then runs ``make final-part views-part`` and ``make grt-top``.
The partition is routed to the end, because the top reads the views of a
routed partition, as in the released flow. Its figures below are taken
at global route, as the top's are. ``speed_timing.sh`` times each level
at global route, with one corner a session: setup at SS and hold at FF,
on wires estimated from the global routes. It lists every endpoint,
times the flat design (four partitions and the top) from both netlists
and those wires, and groups the setup endpoints by class
(``scripts/speed_classes.py``). A second session reports each class's
worst path in full.

The 888.8 ps run is the control: the same clone, scripts and thread
count at the released period. Four threads are not the release's five,
so the control is not the released layout. It shows what global route
reads for a design that closes at sign-off: release-5 signed off the
routed release at +21.9 ps (partition) and +21.3 ps (flat).

Each study took about five minutes of wall time on four threads
(23:17 to 23:22 UTC, both beside the release run release-6). A trial run
at each period before this commit gave the same timing figures.

2. Timing, Overflow, SLVT and Hold Buffers
==========================================

All figures are at global route, in functional mode. Setup is at SS and
hold at FF, in ps.

===========================  =====================  =====================
Figure                       833.3 ps (speed-1)     888.8 ps (control)
===========================  =====================  =====================
Partition setup WNS, TNS     -66.2, -308.2          -23.6, -23.6
Partition failing endpoints  10 of 11,235           1 of 11,235
Partition hold WNS (FF)      +4.7, none failing     +15.0, none failing
Top setup WNS, TNS           -43.0, -56.4           +2.0, 0
Top failing endpoints        2 of 6,433             0 of 6,433
Top hold WNS (FF)            +11.1, none failing    +11.0, none failing
Flat setup WNS, TNS          -37.1, -44.6           -5.6, -18.8
Flat failing endpoints       2 of 50,045            8 of 50,045
Flat hold WNS (FF; SS)       +4.7; +16.6            +4.1; +13.9
Overflow, partition and top  0 and 0                0 and 0
Routing use, both levels     24.1%, 11.9%           24.2%, 12.2%
SLVT share, partition        12.3% (3,173 of        12.5% (3,131 of
                             25,812 cells)          25,041 cells)
SLVT share, top              2.1% (306 of 14,286)   0.6% (99 of 15,366)
Hold buffers, partition      3,333                  3,136
Hold buffers, top            1,085                  1,858
Partition after routing      -54.2 setup, +3.7      -7.5 setup, +11.2
(flow's final report)        hold                   hold
===========================  =====================  =====================

The SLVT shares are those of the layout at global route, before the
threshold recovery that the released flow runs after routing (release-5
ended at 5.2% and 0.9%). The hold buffers are the cells that the flow's
repairs named ``hold*``. The flow's final report of the partition reads
wires that it extracts itself; in the released flow that gave about 12%
more capacitance than sign-off's extraction (``runs/eco-timing-1.rst``).

3. Setup by Class
=================

Each setup endpoint is put in one class by its start and end
(``scripts/speed_classes.py`` lists the rules). The table gives each
class's worst slack at 833.3 ps, and the control's in brackets. A class
that a level lacks is left blank.

===================================  ===============  ===============  ===============
Class                                Partition        Top              Flat
===================================  ===============  ===============  ===============
MAC lanes and accumulators           +17.1 (+43.6)                     +17.1 (+43.6)
Coefficient SRAM read                +466.5 (+503.7)                   +466.5 (+503.7)
BF16 to BFP conversion               +39.7 (+98.6)                     +39.7 (+98.6)
Local maximum and quantizer          +34.1 (+70.8)                     +34.1 (+70.8)
Partition ports                      -66.2 (-23.6)    +11.6 (+14.0)    +23.4 (+11.5)
Top input and output ports                            -43.0 (+2.0)     -37.1 (-5.6)
Scale loop (four-way maximum,                         +50.4 (+53.5)    +66.5 (+60.7)
reciprocal, scale broadcast)
Reorder-buffer SRAMs                                  +10.9 (+23.5)    +10.9 (+23.5)
Register handshakes                                   +21.4 (+16.0)    +21.4 (+16.0)
Memory test and resets               +71.2 (+106.6)   +11.1 (+12.8)    +11.1 (+12.8)
===================================  ===============  ===============  ===============

The classes that the study was not asked about all pass: coefficient
store +121.8, partition control +18.9, the top's input stages +25.6 and
reorder-buffer logic +129.1 ps (flat). Every failing endpoint is a port
path: ten at the partition's outputs and two at the top's
``coef_valid``. Every register-to-register path of both levels meets
833.3 ps at global route.

3.1 MAC Lanes and Accumulators
------------------------------

.. code-block:: text

   Startpoint: u_coef_store.weight[114]$_DFFE_PP_
   Endpoint: u_lane[14].u_mac.product[18]$_DFFE_PP_
   data path: 18 stages, 714.9 ps
   1    1.5   93.2  697.0 v _29690_/SN (FAx1_ASAP7_75t_R)
   1    0.9   79.0  580.1 v _29675_/Y (AO222x2_ASAP7_75t_R)
   17.1   slack (MET)

Cause: the 8 x 8 product of a weight and a mantissa, 18 stages with full
adders of 79 to 93 ps in RVT, from a weight register in the coefficient
store across the lane array. Fix: threshold voltage and sizing. In the
kit's SS tables an SLVT full adder is about a third faster than the RVT
one (FAx1 cell_rise), and the partition is at 12.3% SLVT. No stage is
needed.

3.2 Coefficient SRAM Read Through the Thinned M6
------------------------------------------------

.. code-block:: text

   Startpoint: u_coef_store.u_coef0.u_ram
   Endpoint: u_coef_store.read_word[0][89]$_DFFE_PP_
   3    8.7  239.8  574.0 ^ u_coef_store.u_coef0.u_ram/rd_out[89] (fakeram_256x128)
   466.5   slack (MET)

Cause: none. The macro's read word is registered beside the macro, and
the word then moves to the weight registers in a cycle of its own
(``read_word`` to ``weight``, at least +620.8 ps). The lanes read the
weights, so the bus across the thinned M6 is timed in class 3.1. Fix:
none. The SRAM view is typical only, derated by 10%, so this figure is an
estimate, as every SRAM figure is.

3.3 BF16 to Block-Floating-Point Conversion
-------------------------------------------

.. code-block:: text

   Startpoint: u_bfp.convert_count[1]$_SDFFE_PP0P_
   Endpoint: u_bfp.stage_shift[1][0]$_DFFE_PP_
   data path: 20 stages, 699.6 ps
   36   34.5   65.9  512.2 ^ rebuffer1702/Y (BUFx3_ASAP7_75t_SL)
   1    0.6   74.7  586.9 ^ _22186_/Y (OA332x1_ASAP7_75t_L)
   39.7   slack (MET)

Cause: a two-bit conversion counter that selects the shift of every
mantissa, buffered to a fanout of 36. It lost 58.9 ps against the
control, a little more than the 55.5 ps of the period. Fix: sizing and placement, with the counter's register
duplicated for each group of lanes, which synthesis can do without an
RTL change. No stage is needed.

3.4 Local Maximum and Quantizer
-------------------------------

.. code-block:: text

   Startpoint: u_quantize.reciprocal[3]$_DFFE_PP_
   Endpoint: u_quantize.product[3][23]$_DFFE_PP_
   data path: 19 stages, 712.6 ps
   1    2.0  112.2  573.3 v _26141_/Y (OA332x1_ASAP7_75t_R)
   1    1.5   76.0  696.8 v _26168_/SN (FAx1_ASAP7_75t_L)
   34.1   slack (MET)

Cause: the reciprocal times the mantissa of the quantizer, an adder
array like the lanes'. Fix: threshold voltage and sizing, as in 3.1. No
stage is needed.

3.5 Partition Ports
-------------------

.. code-block:: text

   Startpoint: u_absmax.max_valid$_SDFF_PP0_
   Endpoint: max_valid (output port clocked by clk)
   315.0 ^ u_absmax.max_valid$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
   1    0.7   77.6  392.6 v u_absmax.max_valid$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R)
   1   21.4   32.2  474.5 ^ output1045/Y (BUFx12f_ASAP7_75t_SL)
   -66.2   slack (VIOLATED)

The ten failing endpoints are the outputs ``max_valid`` (-66.2),
``coef_ready`` (-61.9), ``quant_valid`` (-48.1) and ``scan_out[1]`` to
``[7]`` (-45.2 to -4.0), each against the partition's 150 ps budget.
Cause: the port registers sit behind the module clock gates. The launch
of ``max_valid`` arrives at 315.0 ps, behind ``u_absmax``'s gate and three
buffers, against a capture reference at 256 ps. The data path is only
172 ps. In the flat design the same ports pass: the worst path across a
partition's edge has +23.4 ps, those from ``max_valid`` +452.0 ps and
those to ``scan_out`` +39.8 ps. The fault lies in the partition's own
budget, which stays at 150 ps while the period shrinks. Fix: placement and the clock tree, not RTL:

* clock the port registers from the ungated trunk, or balance their
  gated leaves about 60 ps earlier;
* place them at their pins;
* end each scan chain on a register at its ``scan_out`` pin.

The port budgets stay as they are.

3.6 Top Input and Output Ports
------------------------------

.. code-block:: text

   Startpoint: coef_valid (input port clocked by clk)
   Endpoint: u_root_coef.u_icg (rising clock gating-check end-point clocked by clk)
   458.1 ^ u_rob.gather[147]$_DFFE_PP_/CLK   (reference, mean arrival)
   480.0  938.1 ^ input external delay
   data path: 7 stages, 77.9 ps
   1040.8 ^ u_root_coef.u_icg/CLK (ICGx4_ASAP7_75t_SL)   (capture at 207.5 ps latency)
   -40.8  973.0   library setup time
   -43.0   slack (VIOLATED)

Two endpoints fail, both from ``coef_valid``: the enable of the
coefficient branch's root clock gate (-43.0 at the top, -37.1 flat) and
of ``u_gate_coef`` (-13.4, -7.5 flat).

Cause: the root gate stands at the root of the tree, so its clock
arrives 250 ps before the mean arrival against which the 480 ps budget
counts. At 833.3 ps that leaves 833.3 - 480 - 250.6 - 27 - 40.8 = 35 ps
for the enable's logic and wire, and the path has 77.9 ps in five SLVT
stages. At 888.8 ps the same endpoint passed (+21.3 ps at the top, on
its worst path, from ``act_valid``).

The outputs pass, the closest being ``out_data`` at +6.1 ps at the top.

Fix: sizing and placement could take the enable down to an input buffer
and one gate, about 40 ps by the stages above, still short. Moving the gate down the tree would give it the time, but only if
the branch below it lost as much insertion delay. The robust fix is in
RTL: a pipeline stage on the root gate's enable. A free-running register
samples ``coef_valid`` and enables the gate, and ``coef_ready`` stays low
for the first cycle after the branch wakes. The stage costs:

* the scale loop: nothing, since it does not lie on the coefficient path
  and stays at 7 of 9 cycles;
* the port budgets: nothing, since ``coef_valid`` then ends at a register
  (that path has +11.7 ps);
* the bench: the first coefficient beat after an idle period is taken
  one cycle later, which the bench's ready-driven source follows. Cycle
  counts from a coefficient load to the first token's output move by
  one.

3.7 Four-Way Maximum, Reciprocal and Scale Broadcast
----------------------------------------------------

.. code-block:: text

   Startpoint: u_scale.capture_value[16]$_DFFE_PP_
   Endpoint: u_scale.pair_max[3]$_DFFE_PP_
   data path: 16 stages, 694.4 ps
   15    8.3   68.1 1069.8 v _11066_/Y (MAJx2_ASAP7_75t_R)
   66.5   slack (MET)

The broadcast to the partitions' reciprocal ports has +50.4 ps at the
top. Cause: none at this period; the loop has the most margin of any
top class. Fix: none, and no stage, so the scale loop stays at 7 of 9
cycles.

3.8 Reorder-Buffer SRAMs
------------------------

.. code-block:: text

   Startpoint: u_rob.write_part[2]$_DFFE_PP_
   Endpoint: u_rob.u_rob1.u_ram (rising edge-triggered flip-flop clocked by clk)
   data path: 12 stages, 665.5 ps
   1    3.7   73.7 1017.6 v _08462_/Y (OA211x2_ASAP7_75t_R)
   10.9   slack (MET)

Cause: the write data's select in front of the macro's inputs, 12
stages, mostly RVT. Fix:
threshold voltage on the select, with room at the macro inputs for their
hold buffers (``doc/floorplan.rst``, section 14). No stage is needed.

3.9 Register Handshakes
-----------------------

.. code-block:: text

   Startpoint: u_regs.hidden[7]$_SDFFE_PP0P_
   Endpoint: u_rob.read_addr[1]$_SDFFE_PP0P_
   data path: 14 stages, 717.1 ps
   2    1.1   80.3  772.2 ^ _11573_/SN (FAx1_ASAP7_75t_R)
   21.4   slack (MET)

Cause: the hidden-dimension configuration register feeds the reorder
buffer's address arithmetic. It is static while tokens flow, but it is
timed as a single-cycle path. Fix: threshold voltage on the adder, which
is enough at +21.4 ps. No stage is needed.

4. Judgment
===========

At 833.3 ps, every register-to-register path of the partition, the top
and the flat design meets setup at global route. The closest is +10.9 ps
(the reorder-buffer write data) and the lanes have +17.1. Hold has no
failing endpoint, overflow is 0 at both levels, and SLVT stands at 12.3%
and 2.1%, far inside the 35% bar. The control shows that global route
reads this flow pessimistically: at 888.8 ps it gives -23.6 ps
(partition) and -5.6 ps (flat), where the routed release signed off at
+21.9 and +21.3 ps.

Two groups fail:

* The partition's output ports (ten endpoints, -66.2 ps) can close with
  physical changes alone: an earlier clock for the port registers,
  placement at the pins, and the scan chains' last registers.
* The top's ``coef_valid`` into the root clock gate of the coefficient
  branch (-43.0 ps top, -37.1 ps flat) cannot close so within the 480 ps
  budget that the requirements fix. Only about 35 ps are left for an
  enable that needs about 40 at best. It needs one RTL change: a
  register stage on that enable (section 3.6), which leaves the scale
  loop at 7 cycles and every port budget as it is.

Not measured: detailed routing and sign-off of the top at 833.3 ps, the
shift mode (whose 10 ns clock is unchanged), power at the higher clock,
and the threshold recovery after routing. The grade's cell counts at
global route are 25,812 in the partition and 14,286 at the top.
