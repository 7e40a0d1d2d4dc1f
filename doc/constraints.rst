.. ============================================================================
.. constraints.rst
.. Timing constraints and partition floorplan of Obernai-RQP
.. ============================================================================

=====================================
Obernai-RQP Constraints and Floorplan
=====================================

1. Design
=========

Each level has one SDC file for each mode, in picoseconds and
femtofarads. The partition ``rqp_part`` has the core clock alone, and the
top ``rqp_top`` adds the APB clock. The sign-off runs time every mode at
the slow and the fast corner, and the flow times the functional mode at
SS.

The constraint files are listed below.

======== ====== ==================================
Level    Mode   File
======== ====== ==================================
rqp_part func   ``constraints/rqp_part.func.sdc``
rqp_part shift  ``constraints/rqp_part.shift.sdc``
rqp_top  func   ``constraints/rqp_top.func.sdc``
rqp_top  shift  ``constraints/rqp_top.shift.sdc``
======== ====== ==================================

2. Clocks and Modes
===================

The core clock of release 2.0 is 833.3 ps (1.2 GHz), the speed grade.
The specification's limit is 888.8 ps (1.125 GHz), and every port budget
below is an outside delay that stays as it was at that clock, so the logic
inside has 55.5 ps less of each path and a layout that meets 833.3 ps also
meets 888.8 ps.

The clocks of each mode are given below. In ``func`` the scan enable is
held at 0 by case analysis, and in ``shift`` at 1, so that every clock
gate passes the clock and every SRAM enable is low.

====== ====== =========== =========== ============================
Clock  Port   func (ps)   shift (ps)  Relation
====== ====== =========== =========== ============================
clk    clk    833.3       10,000      core clock, both levels
pclk   pclk   10,000      10,000      top only, asynchronous to clk
====== ====== =========== =========== ============================

Every clock has an uncertainty of 27 ps for setup and 10 ps for hold.
Cell and net delays are derated by 5% early and late. The SRAM macro
``fakeram_256x128`` has a typical view only, so its cell delays are
derated by 10%.

Every input is driven by ``BUFx4_ASAP7_75t_R``. The SDC files source the
sign-off arrival procedures and take every port delay from the mean
clock arrival at the registers, which is the clock edge itself before
the clock tree is built. The same files therefore serve the flow before
and after clock tree synthesis.

3. Top Port Budgets
===================

The top's ports carry the budgets of the specification, shown below for
``func``. In ``shift`` every port has 4,000 ps each way.

=========================== ======= ======== ========= =========
Ports                       Clock   In (ps)  Out (ps)  Load (fF)
=========================== ======= ======== ========= =========
Activations (``act_*``)     clk     400      400       10
Coefficients (``coef_*``)   clk     480      480       10
INT4 output (``out_*``)     clk     360      360       5
Scales (``scale_*``)        clk     360      360       5
APB4 (``p*``)               pclk    4,000    4,000     10
Scan (``scan_*``)           clk     400      400       10
=========================== ======= ======== ========= =========

The minimum input and output delays are 0 ps.

4. Asynchronous Inputs and Crossings
====================================

``rst_n`` and ``presetn`` are asynchronous at the top's pins and enter
through two-stage synchronizers. In ``func``, ``rst_n`` has an input
delay of 400 ps (minimum 0 ps) on ``clk`` counted from the clock edge at
the pin, and its paths are bounded by ``set_max_delay
-ignore_clock_latency`` of 833.3 ps with the hold check removed. The
bound ignores the clock tree, so the budget ignores it as well and the
synchronizer keeps 433.3 ps. Counted from the registers' mean arrival,
as the other core ports are, the budget would take the tree's latency
of about 400 ps out of the bound.

``presetn`` is timed as the other APB inputs are, 4,000 ps (minimum
0 ps) on ``pclk`` from the registers' mean arrival, because the APB
period leaves its synchronizer ample room without an exception. In
``shift`` both resets take the 4,000 ps budget of every other port from
the mean arrival.

Every functional path between ``clk`` and ``pclk`` passes a request and
acknowledge handshake whose data is stable while the request is up. In
``func`` each direction is bounded by ``set_max_delay
-ignore_clock_latency`` of 833.3 ps, with ``set_false_path -hold``. No
clock groups are declared, because they would remove the bound.

In ``shift`` both clocks come from the tester at 10 ns and in phase, so
they are timed as one clock. The bound of 833.3 ps stays on both
directions, and no hold check is removed. The last scan chain passes
from ``clk`` to ``pclk`` and back through two lockup latches:
``scan_lockup_0``, on ``clk``, drives the first ``pclk`` flop, and
``scan_lockup_1``, on ``pclk``, the next ``clk`` flop. Both hops are timed
for setup and hold in ``shift`` at SS and FF, and the project's flat
timing check fails when either hop has no timed path or a negative slack.
The timer also keeps the functional crossings' paths into the flops'
functional inputs in ``shift``, although scan enable selects the scan
input there, so they are checked for hold as well.

Inside the partition ``rst_n`` comes from a top register and is timed as
a synchronous input, and the partition has no crossing.

4.1 Clock Gate Enables at the Top
---------------------------------

A root gate's clock pin sees the clock about 150 ps before the mean
arrival at the registers, so its enable must come from a register. No
input port reaches a root gate's enable (specification, section 9.1).
The inputs reach only the two port gates and the branch gates near the
leaves. Each gate's worst setup slack in ``func`` at SS and the
startpoint of that path are listed below, from the sign-off run on the
top of commit ``ddb71a2`` (run top-b).

========================== ================================ ==============
Gate                       Worst startpoint                 Slack (ps)
========================== ================================ ==============
``u_root_act``             ``u_act_in.beat_count``          +169.9
``u_root_coef``            ``u_act_in.beat_count``          +155.7
``u_root_scale``           ``rst_core_n``                   +165.6
``u_root_rob``             ``u_rob.quant_ready``            +153.0
``u_act_in.u_gate_port``   ``act_valid`` (port)             +42.7
``u_coef_in.u_gate_port``  ``coef_valid`` (port)            +25.5
``u_gate_act``             ``rst_core_n``                   +296.9
``u_gate_coef``            ``u_act_in.beat_count``          +122.6
``u_gate_scale``           ``scale_ready`` (port)           +90.3
``u_gate_rob_write``       ``rst_core_n``                   +209.9
``u_gate_rob_read``        ``out_ready`` (port)             +52.7
========================== ================================ ==============

``act_valid`` and ``coef_valid`` reach their port gates through the
accept, ``scale_ready`` reaches ``u_gate_scale`` through the FIFO's pop,
and ``out_ready`` reaches ``u_gate_rob_read`` through the output skid
buffer's pop. ``scale_ready`` and ``out_ready`` reach the root gates only
through the registers ``scale_accept`` and ``out_token_done``.

5. Partition Port Budgets
=========================

Every partition port is driven by, or drives, a flop of the top in the
spine corridor, no more than about 60 um away on M4. One side of a
transfer is made up as follows, from the kit's SS tables.

=================================================== ===========
Part                                                Delay (ps)
=================================================== ===========
Clock to QN of a top flop (DFFHQNx2, 3 fF)          65
BUFx4 repeater driving 60 um of M4 (12 fF)          40
Wire delay of 60 um of M4 (1.2 kohm, 11 fF)         5
Clock arrival spread between the two registers      30
Sum                                                 140
=================================================== ===========

Three partition outputs also reach logic of the top without a register.
``coef_ready`` enters the loader's handshake, and ``max_valid`` and
``quant_valid`` enter the enables of the root clock gates (specification,
section 9.1), whose clock pins see the clock earlier than the spine
registers. These paths are timed at the top against the partition's timing
views, in both modes and at both corners, and not by the budget below.
The scan outputs likewise pass through the top to its own ports. Under
the budget alone these four kinds of output left the partition with
about 450 ps of slack and slow edges, and the top's margin depended on
how the partition happened to be placed. The partition's flow therefore
times them against an outside delay of 650 ps (``FAST_OUTPUT_DELAY``),
which took the clock-to-output arc of ``max_valid`` in the SS view from
581 to 408 ps and that of the scan outputs from about 415 to 380 ps. The
constraints themselves keep the 150 ps budget.

Input and output delays of 150 ps are set on every partition port in
both modes, which leaves the top 150 ps of each 833.3 ps period for its
side of the path and the partition 683.3 ps less its setup time. The
minimum delays are 0 ps, because the arrival spread can cancel the clock
to Q time of the far register. Outputs are loaded with 12 fF, the 60 um
of M4 and the input of a buffer.

6. Partition Floorplan
======================

6.1 Die
-------

The die and the core coincide. The four SRAMs (16.72 x 84.0 um) stand in
one row flush with the north edge, which faces away from the west
channel of the top. Their footprint with halos of 1.5 um is 4 x 16.72 +
5 x 1.5 = 74.38 um wide and 85.5 um tall, since ``u_tok0`` lies on the
west edge and ``u_tok1`` and ``u_coef0`` stand back to back.

The height is the smallest multiple of the 8.64 um band period (section
6.3) that holds an SRAM, its halo and a band of at least 14 um of rows.
That is 12 periods, or 103.68 um, leaving a band of 18.18 um.

The width follows from the synthesized cell area at 50% utilization of
the core free of macros and halos. Each flop is counted at the area of
the scan flop that replaces it. Taps and placement repair add about two
points, so the placed partition lands at the 52% target (51.9% in run
part-signoff-4). For the current netlist the figures are these.

=================================================== ==============
Quantity                                            Value
=================================================== ==============
Cell area, scan flops counted                       3,502.4 um2
Free core area at 50%                               7,004.8 um2
SRAM footprint with halos (74.38 x 85.5 um)         6,359.5 um2
Width, (7,004.8 + 6,359.5) / 103.68                 128.90 um
Width on a 0.432 um grid (8 sites, 9 M5 tracks)     129.168 um
=================================================== ==============

6.2 Macros and Channels
-----------------------

The kit's macro has its pins on its west edge, so each pair faces a
channel of logic. From west to east the row holds the following.

========== ============ ============================================
Macro      Orientation  Channel it faces
========== ============ ============================================
u_tok0     MY           normalizer, maximum and quantizer
u_tok1     R0           normalizer, maximum and quantizer
u_coef0    MY           MAC lanes
u_coef1    R0           MAC lanes
========== ============ ============================================

Control, the converter and the port registers lie between ``u_coef1``
and the pin edge. The width left between the SRAMs (51.8 um) is shared
as 24%, 40% and 36% among the token channel, the MAC channel and the
east region. The shares follow the flops of each region in the first
synthesis (quantizer, normalizer, maximum and token store about
1,150, MAC lanes and coefficient registers about 1,630, converter,
control and ports about 2,160), with more room given to the MAC channel for its 16 multipliers.
The band under the SRAMs holds about a third of the free area and
serves all three regions.

6.3 Reserved M6 Bands
---------------------

A third of the M6 tracks over the partition is blocked for the array's
operand buses. The blockage is a band of 2.88 um (45 tracks) at the
centre of every 8.64 um period (32 rows, 135 tracks), across the whole
width. Because each band is centred in its period and the height is a
whole number of periods, a mirrored partition has its bands at the same
heights. The top continues these bands across the spine.

The bands lie at the heights below, in um from the south edge of the
partition in its own orientation.

====== ========= =========
Band   From      To
====== ========= =========
0      2.88      5.76
1      11.52     14.40
2      20.16     23.04
3      28.80     31.68
4      37.44     40.32
5      46.08     48.96
6      54.72     57.60
7      63.36     66.24
8      72.00     74.88
9      80.64     83.52
10     89.28     92.16
11     97.92     100.80
====== ========= =========

6.4 Power Grid and Pins
-----------------------

M1 and M2 carry the rails. M5 straps (0.12 um, pairs every 2.7 um) run
over the whole core, the SRAMs included, and join the SRAMs' M4 supply
stripes. M6 straps (0.288 um, pairs every 4.32 um from 1.936 um) lie
between the bands, two pairs in each period, 24 straps of each supply,
and are the partition's supply pins. The halved M5 pitch and the second
VSS pair took the partition's drop from 0.589% to 0.235% of the supply
(run part-signoff-5).

All signal pins lie on the east edge on M4, at least two tracks apart,
ordered from north to south by interface: ``in_``, ``coef_``, ``max_``,
``recip_``, ``quant_`` with ``rst_n``, ``bist_`` and
``scan_``. ``clk`` is placed at the middle of the sequence. M6 tracks
outside the bands take pins only where M4 is full.

6.5 Scan
--------

After the floorplan each DFFHQNx is replaced by the SDFHx of the same
drive and threshold, under the same name, and the SE pins of the scan
flops and of every clock gate are tied to ``scan_en``. After global
placement the spare islands are created (``doc/floorplan.rst``, section
9), and the scan flops, the 38 spare flops included, are cut into 8
horizontal stripes of equal count. Each stripe forms one chain from
``scan_in[i]`` to ``scan_out[i]``, running west along its upper half and
back east along its lower half, so its last flop is the easternmost of
the lower half. No chain ends on the first stage of a synchronizer or on
a spare flop, which has no reset and a tied D and would leave
``scan_out`` unknown after reset. Where the easternmost flop is one of
these, the nearest flop before it that is neither is moved to the end.

The kit's scan flop has only a QN output, so the path from SI to QN
inverts. A chain of n flops therefore delivers its input inverted n
times, and the scan patterns must allow for it.
