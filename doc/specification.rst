.. ============================================================================
.. specification.rst
.. Plan and specification of Obernai-RQP
.. ============================================================================

=========================
Obernai-RQP Specification
=========================

1. Design
=========

Obernai-RQP is the prologue of one matrix engine of an LLM inference
accelerator. Every engine has a 64 x 64 INT4 systolic array, and one copy of
this block stands in front of it. The block rotates each BF16 activation token
by a block-diagonal matrix of trained 32 x 32 INT8 blocks, finds the token's
absolute maximum after rotation, and sends the array the token as INT4 values
in channel order together with one BF16 scale, the absolute maximum over 7.
The kit is ASAP7 and the core clock is 1.125 GHz. Release 2.0 is built and
signed off at a speed grade of 1.2 GHz, which meets that limit with the
same port budgets. The hidden size ``d`` is a
multiple of 128 from 1,024 to 8,192.

The design has two levels, which keep these names in all files, limits and
reports.

=========  ============  ====================================  =============  ==============
Level      Module        Instances                             Planned cells  Cell ceiling
=========  ============  ====================================  =============  ==============
Partition  ``rqp_part``  ``u_part0`` to ``u_part3``            25,000         50,000
Top        ``rqp_top``   one, holding the four partitions      13,000 own     26,000
=========  ============  ====================================  =============  ==============

The sizing parameter ``LANES`` is the number of MAC lanes in each partition.
It is 16 as planned and may be set to 8, the only other value in the accepted
range of 8 to 16 that divides a 32-row block. It is set in the package
``rqp_pkg`` and never overridden at an instance.

Everything that is seen at the ports and registers, including the exact
number formats and rounding of each step, is specified in the document
Obernai-RQP Interface. Its section 3 (Number Formats) is the reference for the
model and the RTL, and it is not repeated here.

2. Data Flow
============

Channel block ``k`` holds channels ``32k`` to ``32k + 31``. It belongs to
partition ``k mod 4`` and is rotated by coefficient block ``k mod 16``, which
that partition holds as its local block ``(k div 4) mod 4``. A token of ``d``
channels therefore gives each partition ``d / 128`` blocks, and each
partition holds four of the 16 blocks of a coefficient set.

Inside a partition each block is converted to block floating point (one
exponent for 32 channels, 12-bit mantissas), rotated by the MAC lanes,
normalized back to BF16 and stored in a token SRAM. The local maximum of the
token leaves for the spine. The top combines the four maxima into the scale
and its reciprocal and sends both back to all four partitions, which then read
the stored token, quantize it to INT4 and send it to the reorder buffer. The
reorder buffer puts the four partitions' words into channel order and streams
the token east, while the scale leaves on a separate stream.

The coefficient word layout matches the lanes. Word
``64 * (b div 4) + 32h + j`` of a coefficient SRAM holds column ``j`` of rows
``16h`` to ``16h + 15`` of block ``b``, one INT8 weight a byte, so one read
gives each of the 16 lanes its weight for the same mantissa. A token SRAM word holds eight rotated
BF16 values, which is what the quantizer takes in one cycle.

3. Throughput and Sizes
=======================

3.1 Throughput
--------------

Every output channel is a dot product of 32 mantissas with 32 weights, so a
token of ``d`` channels needs ``32d`` multiply-accumulates. The four
partitions together do ``4 * LANES`` of them a cycle, which is 64 at 16 lanes.
A token therefore takes ``32d / (4 * LANES) = 8d / LANES`` cycles, or ``d / 2``
cycles at 16 lanes. At ``d = 8,192`` this is 4,096 cycles (3.64 us).

In a partition, 16 lanes compute 16 rows of a block in one pass of 32 cycles,
and a block takes two passes. The ``d / 128`` blocks of the partition's share
take ``64 * d / 128 = d / 2`` cycles, which agrees with the total. At 8 lanes
a block takes four passes and a token ``d`` cycles.

The array does 4,096 multiply-accumulates a cycle, so one token of a layer
with ``N`` outputs keeps it busy for ``d * N / 4,096`` cycles. This is at
least ``d / 2`` when ``N >= 2,048``, so on such layers the block keeps the
array busy at 16 lanes.

The ports have room to spare at that rate. The table below gives the load of
each stream with tokens back to back at 16 lanes, and with one coefficient
set sent during each token of 8,192 channels.

===============  ==================  ===================  ==========
Stream           Beats a token       Cycles a token       Port load
===============  ==================  ===================  ==========
Activations      ``d / 4``           ``d / 2``            50%
Output           ``d / 32``          ``d / 2``            6.25%
Scale            1                   ``d / 2``            below 0.2%
Coefficients     1,024 a set         4,096 at d = 8,192   25%
===============  ==================  ===================  ==========

A whole coefficient set therefore loads within one token of 8,192 channels.

3.2 Memory Sizes
----------------

Every memory is one 256 x 128 macro. The depth of each use is derived below.

==============  ====================================================  ===========
Memory          Content                                               Words used
==============  ====================================================  ===========
Coefficient     4 blocks x 2 halves x 32 columns of 16 INT8 weights   256
Token           ``d / 4`` BF16 values of the partition, 8 a word      ``d / 32``, up to 256
Reorder buffer  ``d`` INT4 values of one token, 32 a word             ``d / 32``, up to 256
==============  ====================================================  ===========

The accumulator holds at most ``32 * 2,040 * 128 = 8,355,840``, which is
below ``2^23``, so a 24-bit signed accumulator cannot overflow.

3.3 Area
--------

The partition is sized from its cell estimate at 52% utilization, which is
the standard-cell area over the core area free of macros and halos. The
figures below are estimates, and the first synthesis replaces them.

* The partition holds about 3,900 flops, which as scan flops of 0.36 um² take
  about 1,420 um².
* The other 21,100 cells take about 2,320 um² at a mean of 0.11 um², a mean
  that the adders and multiplexers of the MAC lanes raise above that of
  simple gates.
* The 3,740 um² of cells, a mean of 0.15 um² a cell, need 7,200 um² of rows
  at 52%.
* Each macro is 16.72 x 84.0 um. With 1.5 um halos on its three free sides it
  takes 19.72 x 85.5 um, or 1,686 um², and the four take 6,740 um².

The core is then about 13,940 um². The height is set by the macro length, its
halo and the band of at least 14 um of rows under the macros (section 10.4),
which gives 100 um, so the partition is about 140 x 100 um.

The top is set by the partitions and the spine. It is ``2 * 140 + 50 = 330``
um wide and ``2 * 100 + 10 = 210`` um tall. Its own 13,000 cells at the same
mean of about 0.15 um² take 1,950 um², which needs 3,750 um² of rows at 52%.
The spine corridor, the logic column, the rows beside the reorder-buffer
macros and the two channels offer about 9,900 um² of rows, so the top's size
comes from the partitions and its pin access, not from its cells.

3.4 Cell Counts at First Synthesis
----------------------------------

The table below holds the counts of the first synthesis at SS with register
names kept. Macros and the partition blocks are left out of the top's row.

=========================  ================  =========================
Level                      Cells             Standard-cell area (um²)
=========================  ================  =========================
Partition (LANES = 16)     19,084            3,130
Top, own cells             7,618             1,191
=========================  ================  =========================

Both levels come out below the plan's estimates of 25,000 and 13,000 cells.
``LANES`` stays at 16, the top of its accepted range and the value nearest
the planned partition size. Under one set of scratch constraints the partition
synthesized to 24,343 cells at 16 lanes and 20,938 at 8, so fewer lanes only
move the count further from the plan. No logic is added to reach the
estimate. The whole block holds about 88,000 placed cells (four partitions of
20,141 and the top's own) against the 113,000 of the requirements, and the
partition outline is set from this count (129.2 x 103.7 um).

4. Partition
============

The partition ``rqp_part`` computes 16 output channels of one block in each
pass of 32 cycles. Each cycle one 12-bit mantissa ``x[j]`` is broadcast to
all lanes, and lane ``i`` adds ``x[j] * W[16h + i][j]``, read from one word
of the active coefficient SRAM. Its units are listed below in data-flow order.

====================  ============================================================  ============================================================
Unit                  Function                                                      Pipeline
====================  ============================================================  ============================================================
``rqp_bfp``           Takes the 8 beats of a block, finds ``E``, converts 32        Conversion overlaps the previous block's 64 compute
                      mantissas, double-buffers raw and converted blocks            cycles
``rqp_coef_store``    Active and loading coefficient SRAMs, the loader, the read    SRAM output registered with no logic in front, then
                      address sequence and the set swap                             replicated to the lane groups
``rqp_mac_lane``      12 x 8 multiply and 24-bit accumulate, ``LANES`` instances    Product register, then accumulate. The first product of a
                                                                                    pass loads the accumulator, and the 32nd sum goes to a
                                                                                    holding register in the cycle it completes
``rqp_normalize``     Turns 16 sums and ``E`` into BF16, one a cycle, packs 8 to    Leading-one detect and shift, then round
                      a word
``rqp_absmax``        Running maximum of the magnitudes over the token              One compare stage
``rqp_token_store``   Two token SRAMs for the current and previous token,           Written by the normalizer, read by the quantizer
                      alternating by token
``rqp_quantize``      Holds one reciprocal for each token SRAM, reads 8 values a    Multiply, shift and round, clamp
                      cycle once its token's reciprocal has arrived, sends 32
                      bits of INT4 a cycle
``rqp_part_ctrl``     Block and token counts, set swap, stalls and token-buffer     Counters and state only
                      hand-over
====================  ============================================================  ============================================================

The holding register after the accumulators lets the last pass of a token
finish without further input, so a single token followed by an idle stream
leaves completely. A token tagged for a new set holds its first block in the
converter until the loading SRAM has all 256 words of that set, and the
active and loading SRAMs then change roles at that token.

The two token SRAMs alternate, so the normalizer writes token ``t + 1`` while
the quantizer reads token ``t``. The quantizer needs the reciprocal after the
scale loop (at most 9 cycles) and then ``d / 32`` cycles to read its share,
which at any ``d`` is far less than the ``d / 2`` cycles before token
``t + 2`` starts to write the same SRAM. The hand-over therefore causes no
bubble while the output drains.

The partition's ports are listed in Obernai-RQP Interface, section 9.

5. Top
======

5.1 Units
---------

The top ``rqp_top`` receives both streams, feeds the partitions, closes the
scale loop, reorders the INT4 output and holds the registers. Its units are
listed below.

====================  ==========================================================================
Unit                  Function
====================  ==========================================================================
``rqp_act_in``        West input register, a pipeline of skid buffers along the west channel,
                      admission, set tagging, and the distributor that sends block ``k`` to
                      partition ``k mod 4`` with the token's start, swap and block count
``rqp_coef_in``       North input register, the beat counter and the loader, which broadcasts
                      each word to the partitions with a separate valid for each and waits
                      on that partition's ``coef_ready``
``rqp_scale``         Capture of the four maxima, four-way maximum, scale and reciprocal tables,
                      broadcast of ``recip_`` and the four-entry scale FIFO
``rqp_rob``           One gather register for each partition, a write arbiter, the reorder
                      SRAMs ``u_rob0`` and ``u_rob1`` (token ``t`` in ``u_rob(t mod 2)``), and
                      a read side with a skid buffer for full-rate output
``rqp_apb_regs``      APB4 registers in the ``pclk`` domain and the handshakes to the core
``rqp_mbist``         March C- controller for all 18 SRAMs in parallel
``rqp_reset_sync``    Reset synchronizers, one for each domain
``rqp_sync``          Two-flop synchronizers for the handshakes and status
====================  ==========================================================================

5.2 Order and Admission
-----------------------

A token's scale is pushed into the scale FIFO before the first INT4 word of
that token is written to the reorder buffer, so no word leaves before its
token's scale is final. The scale stream and the output stream never wait on
each other. The rules that bound the open tokens, tag tokens with their
coefficient set and order configuration changes against the stream are given
in Obernai-RQP Interface, sections 4.5, 5.3 and 8.

The admission count closes the scale loop's back-pressure. The loop cannot
stall, so each admitted token must find a FIFO entry for its scale.
Counting a token from its admission until its scale leaves the port bounds
the scales in flight and in the FIFO together to four, which is the FIFO
depth.

5.3 Scale Loop
--------------

The scale loop must take at most 9 cycles from the ``max_`` valid of the last
partition to ``recip_`` valid registered inside all four partitions. The
planned stages are listed below.

=====  =========================================================
Cycle  Stage
=====  =========================================================
0      ``max_`` output register in each partition, at its spine edge
1      Capture register at the spine centre
2      First compare stage of the four-way maximum
3      Second compare stage
4      Scale table and its register
5      Reciprocal table and result register
6      Broadcast register
7      ``recip_`` input register in each partition
=====  =========================================================

The plan uses 7 of the 9 cycles and keeps two for the physical distance. The
longest wire in the loop runs from a partition's pin edge to the spine
centre, or back, which is at most about 50 um across the spine and 100 um
along it. At about 45 ps for each 60 um of repeated M4, an estimate from the
kit's tables, 150 um costs about 115 ps. With a clock-to-output time of about
65 ps and a setup time, a stage needs about a quarter of the 833.3 ps period,
so the two spare cycles are not needed at the planned floorplan and stay as
margin. An assertion in the scale unit checks the loop length and that the
scale FIFO never overflows, in all simulations.

6. Memories
===========

All 18 macros are the kit's ``fakeram_256x128`` (16.72 x 84.0 um, single
port, pins on M4 along one long edge, typical timing only). Each stands
behind the wrapper ``rqp_sram_256x128``, which adds the memory-test
multiplexer and the compare, and holds chip enable low in every cycle without
a read or write and during scan shift. The macros and their uses are listed
below.

=============================  =========  ========================================  ==============================================
Instances                      Per        Use                                       Access
=============================  =========  ========================================  ==============================================
``u_coef0``, ``u_coef1``       partition  Active and loading coefficient sets       Active one read every compute cycle, loading
                                                                                    one written by the coefficient stream
``u_tok0``, ``u_tok1``         partition  Rotated values of current and previous    2 writes every 32 cycles, then ``d / 32``
                                          token                                     reads for quantization
``u_rob0``, ``u_rob1``         top        One INT4 token each                       ``d / 32`` writes, then ``d / 32`` reads
=============================  =========  ========================================  ==============================================

The kit's model ORs each write into the old word and returns unknown data
while chip enable is low, so the project simulates with a
behavioural model of the macro instead. In that model a write replaces the
word, and a read returns the old word registered at the clock edge (the old
word also on a write). With chip enable low the read data holds its previous
value. The memory-test fault bench uses a copy of this model with bit 37 of
every word stuck at 1.

The macro has a typical timing view only. Its read data leaves 218 ps after
the clock and its inputs need 50 ps of setup in that view, and these are
derated by 10% at all corners. The timing of any path through a macro, and
any power figure that includes the macros, is therefore an estimate.

7. Clocks, Modes and Resets
===========================

7.1 Clocks
----------

The clocks and their periods in each mode are listed below. The core clock is
set by the HBM3E channel rate, at which 64 pins of 9 Gb/s fill one 512-bit
fabric word a cycle.

=========  ========  ===============================  ============
Clock      Port      Mode ``func``                    Mode ``shift``
=========  ========  ===============================  ============
``clk``    ``clk``   833.3 ps (1.2 GHz grade)         10 ns
``pclk``   ``pclk``  10 ns, asynchronous to ``clk``   10 ns
=========  ========  ===============================  ============

Setup is checked at SS (0.63 V, 100 C) with 27 ps of uncertainty, and hold at
SS and FF with 10 ps, both with 5% on-chip variation. The partitions have
``clk`` alone.

7.2 Modes
---------

In mode ``func``, ``scan_en`` is 0 and the flops take their functional input.
In mode ``shift``, ``scan_en`` is 1 by case analysis, the clock gates pass
the clock, the SRAM enables are low, and both clocks run at 10 ns.

7.3 Crossings
-------------

Configuration, the memory-test start, status and events cross between
``pclk`` and ``clk`` through request and acknowledge handshakes built from
``rqp_sync``. The data of a crossing is held stable while its request is up,
so each crossing path is bounded by a maximum delay of one ``clk`` period and,
in the functional mode, is not checked for hold. In the shift mode both
clocks come from the tester in phase and every path between them keeps its
hold check (Obernai-RQP Constraints and Floorplan, section 4). The core
takes new configuration values only at a token boundary, as given in
Obernai-RQP Interface, section 5.3.

Each event crosses as a toggle. The core side flips a flop of its own on each
event (``special_toggle`` for an infinity or NaN input, ``zero_toggle`` for a
scale of 0), the flop feeds an ``rqp_sync`` in ``pclk``, and a flop behind
the synchronizer keeps its last output, so that a change between the two sets
the ERROR bit. Both sides reset with the handshake resets of section 7.4.
The ``pclk`` side of each toggle also ignores a change while its handshake
reset is asserted. A core reset alone clears the toggle about when the
``pclk`` side sees that reset, and without the mask a toggle left at 1 by
an odd number of events would set its ERROR bit as it falls. The mask
stands on ``zero_toggle`` from metal revision 0x02 and on
``special_toggle`` from revision 0x03.

7.4 Resets
----------

Each flop has a synchronous reset or none, so all flops can be scan flops,
and the design has no asynchronous reset. ``rst_n`` and ``presetn`` each pass
a two-stage synchronizer (``rqp_reset_sync``) into its domain. The core
reset then passes two pipeline flops, the last one separate for each
partition, and the partition registers it once more at its boundary. Each
domain's handshake logic is also reset by the other domain's reset, seen
through a synchronizer.

The minimum length of each reset covers the stages that it must clear:

* In its domain a reset is sampled by a two-flop synchronizer with no
  asynchronous path, which is certain to see a pulse only when it spans two
  clock edges, because the first may be lost to metastability. The pipeline
  behind it carries the whole pulse to all flops, the partitions included.
* In the other domain the reset is seen through a synchronizer of the same
  kind, so it must again span two edges of that clock, and the handshake
  logic acts on the edge after.

Each reset is therefore held for 8 ``clk`` periods and 4 ``pclk`` periods,
whichever is longer, which covers both with margin and is 40 ns at the
functional clocks. The effect of
each reset alone and of both together is given in Obernai-RQP Interface,
section 7. A reset of one domain leaves the other running, both sides of
every handshake return to idle, and the registers are sent to the core again
when either reset ends.

The registers keep taking writes while the ``pclk`` side's handshake reset
is asserted: during a core reset alone, and in the first ``pclk`` cycles
after either reset ends, until the other domain's reset has passed its
synchronizer. A configuration written then is sent with the pair that the
end of the reset sends. A memory-test start written then is kept in
``bist_start_held``, which only the register reset clears, and raises the
request once the handshake reset ends, so it runs or is refused as any
other start. The flop is on the register branch, and its value holds the
branch's gate open until the request is raised.

7.5 Scan
--------

Scan is full scan with mux-D scan flops. Each partition has 8 chains and the
top has 8 for its logic, and all 40 reach top-level ports (partition ``p`` at
bits ``8p`` to ``8p + 7``, the top at bits 32 to 39). The kit's scan flop has
only an inverting output, so a chain inverts its data at each flop. With
about 3,900 flops a partition, a partition chain holds about 490 flops and
loads in about 4.9 us at 100 MHz (an estimate). No chain ends on the first
stage of a synchronizer.

8. Timing Budgets
=================

Each top port is registered at the boundary, and each ready is driven from
a register. The external delays leave the internal budgets listed below, each
the 833.3 ps period of the grade (10 ns for APB) less the external delay and
27 ps of uncertainty. At the 888.8 ps limit each core budget is 55.5 ps
wider.

===============================================  ==============  ===============
Ports                                            External delay  Internal budget
===============================================  ==============  ===============
``act_data``, ``act_valid``, ``act_ready``       400 ps          406.3 ps
``coef_data``, ``coef_valid``, ``coef_ready``    480 ps          326.3 ps
``out_*``, ``scale_*``                           360 ps          446.3 ps
APB4 ports                                       4 ns            5,973 ps
===============================================  ==============  ===============

An input budget covers the wire from the pin to the input register and that
register's setup, and an output budget covers the clock-to-output time of the
register and the wire to the pin, both measured against the mean clock
arrival at the port registers. Each of these paths is a wire, a buffer and a
register of the kit, about 100 ps to 150 ps at SS (an estimate). Even the
tightest budget, 326.3 ps on the coefficients from the distant DMA fabric,
therefore leaves more than half of itself as margin for a plain port
register. The coefficient port's handshake flops take the accept in the
same cycle, which uses most of it (section 9.1). The coefficient input register stands at the
north end of the spine, next to its pins, for that reason.

The partition's port budgets are derived in the constraints document from
the distances between the partition's pin edge and the spine registers.

9. Power
========

9.1 Clock Gating
----------------

The datapath registers load under enables and stand behind clock gates
(``rqp_clock_gate``, a wrapper of the kit's ICG with its test enable on
``scan_en``). Each partition has coarse gates at the root of its datapath
branches (converter, MAC lanes, normalizer, quantizer, coefficient path and
memory-test compare), enabled only while the branch has work. The wide port
data registers load only on their valid, so only valid, ready, handshake,
state and counter flops, about 70 a partition, stay on the free-running
branch. Of about 3,900 flops that leaves 98% gated, an estimate against the
target of at least 92% at each level.

The top's clock is gated in two levels. A root gate at the start of each
branch stops the whole branch, its valid, ready, state and counter flops
included, and the gates below it stop the data registers as before. In idle
every branch below a root gate is silent. The root gates and what stands
behind each are listed below.

================  ==============  ================================================================
Root gate         Branch clock    Behind the gate
================  ==============  ================================================================
``u_root_act``    ``clk_act``     ``u_act_in`` (west skid buffers, admission count, distributor),
                                  ``tokens_in_flight``, ``part_enable`` and the gate ``u_gate_act``
``u_root_coef``   ``clk_coef``    ``u_coef_in`` (skid buffer, loader) and the gate ``u_gate_coef``
``u_root_scale``  ``clk_scale``   ``u_scale`` (capture, four-way maximum, tables, broadcast, scale
                                  FIFO), ``scale_accept`` and the gate ``u_gate_scale``
``u_root_rob``    ``clk_rob``     ``u_rob`` (gather, arbiter, read side, output skid buffer),
                                  ``out_token_done``, the clock pins of ``u_rob0`` and ``u_rob1``,
                                  their memory-test compare gates, and the gates
                                  ``u_gate_rob_write`` and ``u_gate_rob_read``
================  ==============  ================================================================

Each root gate is enabled in exactly the cycles in which one of the
conditions below holds. Every root gate is also enabled while the core reset
is asserted and in the first cycle after it ends (``~rst_core_n |
~rst_core_late_n``), because the ready flops take their first value then,
and ``scan_en`` opens every gate through the wrapper.

================  ==========================================================================
Root gate         Enabled while
================  ==========================================================================
``u_root_act``    the port register or a west skid buffer holds a beat (``port_busy``,
                  ``west_busy``), a partition's input valid is up (``part_valid``),
                  ``token_seen``, ``scale_accept`` or ``out_token_done`` is set, or the
                  block is drained and ``part_enable`` differs from ``enable``
``u_root_coef``   the port register or its skid buffer holds a beat, a partition's
                  coefficient valid is up, or a memory test starts (``discard``)
``u_root_scale``  a partition's ``max_valid`` is up, the four-way maximum fires
                  (``capture_fire``), any loop stage holds a valid (``pair_valid``,
                  ``absmax_valid``, ``scale_q_valid``, ``result_valid``, ``recip_valid``),
                  ``scale_valid`` is up, or ``scale_accept`` is set
``u_root_rob``    a quantized word is accepted from a partition, a gather register is full,
                  a write is in its SRAM cycle (``write_valid``), the buffer at the read
                  pointer is written by all four partitions, read data is in flight
                  (``data_valid``), ``out_valid`` is up, the memory test is active or
                  clearing (``test_active``, ``test_clear``), or ``out_token_done`` is set
================  ==========================================================================

Each root enable contains the enables of the gates below it. In a cycle in
which a root enable is low, the next state of every flop behind the gate
equals its present state and no SRAM behind ``u_root_rob`` is enabled. The
scale FIFO holds entries only behind a full output register, so
``scale_valid`` covers its count.

Every term of a root enable comes from a register, because a root gate's
clock pin sees the clock about 250 ps before the leaf flops, which leaves
an input port too little of its budget. The two input ports therefore keep
their handshake and port register outside the roots. Each of
``u_act_in`` and ``u_coef_in`` has a leaf gate of its own, ``u_gate_port``,
on the free-running clock, enabled by the port's accept and by the core
reset (and by ``discard`` at the coefficient port). It clocks the port
register and the beat count. The flops whose next state takes the accept in
the same cycle run on the free-running clock: the valid of the port
register, the credit count, ``act_ready`` or ``coef_ready`` and its copy at
each port, ``token_seen``, ``set_pending`` and ``set_available``, 13 flops
in all. A beat accepted in cycle n is in the port register at the end of n,
and the branch moves it on in cycle n + 1, when its root is open by the
port register's valid. That is the cycle in which the branch took it before
release 2.0, so every count and latency at the ports is unchanged. The
output side takes ``scale_valid`` and ``out_valid`` rather than the pops, to
keep the late ``scale_ready`` and ``out_ready`` off the root gates.
``out_ready`` reaches the branch gate ``u_gate_rob_read`` (through
``out_pop``), which sits below ``u_root_rob`` near its leaves.

The core side of ``u_regs`` stands behind its own gate, ``u_gate_handshake``.
Its flops (``enable``, ``hidden``, ``config_seen``, ``config_ack``,
``bist_ack``, ``bist_result`` and ``special_toggle``) change only while a
handshake reset is asserted, while a configuration or memory-test request is
synchronized in (``config_req_c``, ``bist_req_c``), while an acknowledge is
held (``config_ack``, ``bist_ack``), or on ``special_event``, so the gate is
enabled in exactly those cycles. A take or a hold needs ``config_req_c``, and
a memory-test answer needs ``bist_req_c``. The reset synchronizer and
pipeline (``rst_core_n``, ``rst_core_late_n``, ``rst_part_n``), the core-side
synchronizers, ``status_c``, the input ports' handshake flops, and the clock
pins of the root gates, both ``u_gate_port``, ``u_gate_mbist``,
``u_gate_handshake`` and the four partitions stay on the free-running
clock. The partitions' clock pins are not gated. In idle
they take about 46 uW of the top's clock power, and their coarse gates
already stop the partition datapaths. A top gate in front of a partition
would need an enable that covers the partition's own state, such as a token
in its token store waiting for its reciprocal, which the top does not see
without new partition ports. It would also add a gate's delay to the
insertion delay across the partition boundary, against which the scale loop
and the partition's port budgets are timed.

9.2 Power Targets
-----------------

The standard-cell power targets are given for three workloads.

=============  ====================================================  ======================
Workload       Stimulus                                              Target
=============  ====================================================  ======================
Full load      Back-to-back tokens of 8,192 channels while a         Reference
               coefficient set loads
Partial load   Tokens at a quarter of full rate                      At most 40% of full load
Idle           A stalled stream with APB live                        At most 15% of full load
=============  ====================================================  ======================

The idle stimulus stops the activation and coefficient sources once the
block has drained, keeps both output streams ready and reads and writes the
registers over APB. A stream held by its sink is not idle, since its data
stays offered and the branches that hold it stay clocked.

In idle all datapath gates and the top's root gates are off and no SRAM is
enabled, so only the clock tree up to the root gates, the reset and
synchronizer flops, the partitions' clock pins and the APB domain remain. At a
quarter rate the datapath works about a quarter of the time, which leaves the
gap to 40% for the fixed part. The figures come from routed netlists driven
by the testbench's activity and compare standard-cell power alone. Any power
figure that includes the macros rests on their typical model and is an
estimate.

9.3 Static IR Drop
------------------

Static IR drop must be at most 3% per rail at 1.25 times full-load power.
Static drop scales with current, so at full-load power the limit is
``3% / 1.25 = 2.4%``. The drops of the two levels add along the path from a
bump to a cell in a partition. The top gets 1.8%, because its M8 and M9 mesh
and the via stacks from the bumps carry the current of the whole block. The
partition gets 0.6%, because its grid only spreads the partition's current from the
M6 supply pins to the rails over short distances. At the nominal 0.7 V these
are 12.6 mV and 4.2 mV.

The analysis counts each macro at 4.5 mW, the case of a macro accessed every
cycle, and 0.1 mW with its enable low.

9.4 Threshold Voltages
----------------------

LVT is the base, RVT is used for recovery, and SLVT is at most 35% of the
instances at each level.

10. Floorplan
=============

10.1 Top
--------

The top is a rectangle of about 330 x 210 um with the partitions 2 x 2
around a vertical spine. The regions are listed below.

================  ==========================  ===============================================================
Region            Place                       Content
================  ==========================  ===============================================================
``u_part0``       North-west, R0              Pin edge east
``u_part1``       North-east, MY              Pin edge west
``u_part2``       South-west, MX              Pin edge east
``u_part3``       South-east, R180            Pin edge west
Spine             About 50 um wide, full      A 10 um corridor of rows along the west partitions' pin edges,
                  height                      then ``u_rob0`` and ``u_rob1`` (MY, pins east), then the top
                                              logic column with the scale loop at the centre
West channel      10 um, between ``u_part0``  Activation pipeline from the west pins to the spine
                  and ``u_part2``
East channel      10 um, between ``u_part1``  Output and scale pipeline from the spine to the east pins
                  and ``u_part3``
================  ==========================  ===============================================================

Every channel between partitions is at most 10 um wide. The exact die,
partition positions and band heights are given in the floorplan document.

10.2 Spine
----------

The spine width follows from its three columns. The west partitions face the
spine with about 340 ports each on M4, and the reorder-buffer macros would
block all but 16 um of that 100 um edge. A 10 um corridor of rows between the
west partitions and the macros lets all pins land on M4, and wires then
cross the macros on M5 to M7. The macros with their halos take about 20 um,
and the top logic column about 20 um, which makes about 50 um.

M6 is the only east-west layer that crosses the macros. Beside each west
partition, two thirds of about 1,560 M6 tracks stay free of the reserved
bands (section 10.5), so about 1,040 tracks, less the top's M6 straps,
carry the partition's 340 signals.

10.3 Pins
---------

Activations enter on the west edge, output and scales leave on the east edge
toward the array, and coefficients, APB, ``clk`` and ``rst_n`` enter on the
north edge, with ``clk`` and ``rst_n`` at the spine. Scan ports are on the
south edge. The top's pins must leave through the channel mouths and the
spine, because the partitions occupy the rest of each edge. The table below
sets each edge's pins against its slots at two-track spacing, on M4 and M6
for the east and west edges and on M5 and M7 for the north and south edges.

=====  ====  ==================  =====  =========
Edge   Pins  Opening             Slots  Use
=====  ====  ==================  =====  =========
West   66    10 um channel       182    36%
East   149   10 um channel       182    82%
North  222   50 um spine         910    24%
South  81    50 um spine         910    9%
=====  ====  ==================  =====  =========

The east edge is the tightest, so its pins keep the order of the output
pipeline and use M4 and M6 alike.

10.4 Partition
--------------

Each partition routes on M1 to M6 and has its supply pins on M6. Its signal
pins lie on its pin edge on M4, on M6 where M4 is full, ordered by interface
with ``clk`` at the middle. The four SRAMs stand flush with the edge away
from the channel and are unrotated or mirrored so that each pin edge faces
logic. From the far edge toward the pin edge they stand as ``u_tok0``,
``u_tok1``, ``u_coef0`` and ``u_coef1``. The token SRAMs face each other
across the normalizer and quantizer, and the coefficient SRAMs face each
other across the MAC lanes, so each read word reaches its lanes on M4 without
crossing a macro. Control, the converter and the port registers lie between
``u_coef1`` and the pin edge. A band of at least 14 um of rows runs under all
four macros, because narrower row segments beside a macro get no tap cells.
Within the 100 um height this limits the macro halos to 1.5 um.

10.5 Reserved M6 Tracks
-----------------------

A third of the M6 tracks over each partition is reserved for the array's
operand buses to the neighbouring engine, as horizontal bands at fixed heights
in the partition's own coordinates. The partition blocks them for its
wires and straps. ``u_part0`` and ``u_part1`` share one vertical orientation
and ``u_part2`` and ``u_part3`` the mirrored one, so each band lands at the
same height on both sides of the spine. The top blocks the same bands across
the spine for its signals and straps and leaves them open in its
abstract, so that a bus runs over the whole block on one track.

10.6 Power Grid
---------------

The top routes signals on M1 to M7. M8 and M9 carry a power mesh over the
whole block, fed by bumps on a 50 um pitch, and reach the partitions' M6
supply pins through M7. The partitions have M1 and M2 rails and straps on M5
and M6 outside the reserved bands.

11. Targets
===========

The targets of the design and the check that judges each are listed below.

===============================  ====================================  ==============================================
Target                           Limit                                 Judged by
===============================  ====================================  ==============================================
Timing                           Closed in both modes at SS and FF     Sign-off timing on extracted parasitics
Throughput                       ``token_cycles * LANES / 65,536``     Testbench workload run
                                 at most 1
Scale loop                       At most 9 cycles                      Assertion in all simulations
Utilization                      52% in the partition                  Floorplan check
Clock gating                     At least 92% of flops at each level   Clock-gate coverage script
SRAM enables                     None without an access                Wrapper logic
SLVT share                       At most 35% of instances each level   Cell count of the netlist
Idle power                       At most 15% of full load              Routed netlist with testbench activity
Partial-load power               At most 40% of full load              Routed netlist with testbench activity
Static IR drop                   1.8% top and 0.6% partition at full   Sign-off power-grid analysis
                                 load
===============================  ====================================  ==============================================

``token_cycles`` is the mean interval in cycles between consecutive
``out_last`` beats after the first token, in the back-to-back workload of
8,192-wide tokens with both output streams always ready.

12. RTL Freeze
==============

The RTL is frozen at the state in which the partition's unread
configuration port was removed. From that point the bench reaches 98.8% of
lines and 98.8% of branches at the partition level and 99.3% of lines and
99.4% of branches at the top, so coverage joins the checks of
every landing. A later RTL change needs a reason from a sign-off report, a
review finding or a failing test, and is recorded with it.

The changes after the freeze are listed below.

======================  ======================================================  ===========================
Change                  Reason                                                  Expected effect
======================  ======================================================  ===========================
Root clock gates for    Run power-top: the top's own cells take 25.7% of full   Idle about 0.35 mW (17%)
the distributor,        load in idle (0.516 mW) and 47.1% at quarter rate       and quarter rate about
loader, scale path      (0.948 mW). Per instance, 62 of 706 clock buffers       0.80 mW (40%), estimates
and reorder buffer      toggle in idle, feeding about 130 free-running flops,   from the per-instance
(section 9.1)           the branch gates' clock pins, the two reorder-buffer    table and the clock edges
                        SRAM clock buffers (0.032 mW) and the partitions' pins  counted in RTL simulation
                        (0.046 mW). Leakage of the top's cells is 0.026 mW in
                        total, so the idle power is clock power.
Clock gate for the      Run power-top-4: in idle the top's own cells take       Idle about 0.02 mW lower,
core side of the        15.6% of full load (0.242 mW). 38 flops stay on the     from the clock pins of 20
register handshakes     free-running clock, and 20 of them (the                 flops and their share of
(``u_gate_handshake``,  configuration copies and the core side of the           the free-running leaves
section 9.1)            handshakes) load only while a request or acknowledge
                        is up, in a reset or on a special-input event.
ERROR.zero and metal    Functional change of release 1.3, made in metal alone   Five flops and their logic
revision 0x02 in ID     on the spare cells of release 1.2 (Obernai-RQP          on the top's spare cells;
(Interface, section     Interface, sections 5.2 and 7.2): software sees a       base layers, partitions
5.2; crossing in        token whose scale is 0, and ID tells the metal          and every other register
section 7.3)            revision                                                unchanged
ERROR.special masked    Functional change of release 1.4, made in metal alone   One term on the event net
by the handshake reset  on the spares left by release 1.3: a core reset alone   of ``error_special`` and
and metal revision      set ERROR.special at 13 of 16 reset offsets after an    one on ``prdata[0]``, on
0x03 in ID (Interface,  odd number of special-input events (run                 four spare cells; every
sections 5.2 and 7.2;   probe-special-1), against Interface, section 7.2        other register unchanged
section 7.3)
======================  ======================================================  ===========================

