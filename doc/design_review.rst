.. ============================================================================
.. design_review.rst
.. Failing cases found in the plan and their fixes
.. ============================================================================

=========================
Obernai-RQP Design Review
=========================

1. Findings
===========

The plan was reviewed against the requirements before design work, by working
concrete cases through it and recomputing its budgets. Rows R1 to R10 come
from that review, rows S1 to S5 from a second review of the plan, rows T1 to
T7 from a review of the top's root clock gates, rows U1 to U3 from a review of
the metal-only change of release 1.3 (ERROR.zero), and rows V1 to V3 from the
probe and the reset run of release 1.4. Rows G1 to G20 come from a review of
the plan for the 1.2 GHz grade of release 2.0 (the enable change at the top,
the partition's port registers, spare flops in the scan chains and the lanes'
decoupling), held before the RTL change by a reviewer who had no part in that
plan and read only the requirements, the specification and the plan. Each row
gives the failing case, its severity, the fix that the plan and the interface
now carry, and the testbench run, script or layout step that covers it. No
requirement was eased by any fix. The findings are listed in the table below.

+------+------------------------------------------------+----------+----------------------------------------------+-------------------------------------+
| Ref. | Failing case                                   | Severity | Fix                                          | Covered by                          |
+======+================================================+==========+==============================================+=====================================+
| R1   | After reset no set is active, so no token is   | High     | A set that completes while no set is active  | ``+test=single``, ``+test=resets``  |
|      | admitted, while a loaded set waited for a      |          | becomes active at once, and the first token  |                                     |
|      | token start to become active. The block hung   |          | after a reset or memory test is tagged for   |                                     |
|      | with both streams valid.                       |          | it.                                          |                                     |
+------+------------------------------------------------+----------+----------------------------------------------+-------------------------------------+
| R2   | At d = 8,192 a set that completed during token | High     | Each partition holds ``coef_ready`` low      | ``+test=workload``,                 |
|      | T waited for T+1, and the next set's first     |          | after its 256th word until compute has moved | ``+test=random``                    |
|      | beats overwrote its block 0, so T+1 was        |          | to that set and left the old one, so at most |                                     |
|      | rotated by a mix of two sets.                  |          | one set is pending.                          |                                     |
+------+------------------------------------------------+----------+----------------------------------------------+-------------------------------------+
| R3   | With both output readies low at d = 1,024, a   | High     | Four-entry scale FIFO, an admission bound,   | ``+test=stall``                     |
|      | two-entry scale FIFO overflowed and a later    |          | one reciprocal entry for each token SRAM,    |                                     |
|      | reciprocal overwrote an earlier one. Holding   |          | and no coupling between the output and scale |                                     |
|      | the output on a full FIFO could deadlock an    |          | streams.                                     |                                     |
|      | array that takes scales after words.           |          |                                              |                                     |
+------+------------------------------------------------+----------+----------------------------------------------+-------------------------------------+
| R4   | A single token followed by an idle stream left | High     | The 32nd product's sum moves to the holding  | ``+test=single``                    |
|      | its last pass in the accumulators, so 16       |          | register in the cycle it completes.          |                                     |
|      | values a partition and the scale never left.   |          |                                              |                                     |
+------+------------------------------------------------+----------+----------------------------------------------+-------------------------------------+
| R5   | With absmax 21 (s = 3.0), y = 7.5 and y = 10.5 | Medium   | q is defined by the product with a 16-bit    | ``+test=special``                   |
|      | are ties of y / s that no binary reciprocal    |          | table reciprocal, with every width and       |                                     |
|      | rounds alike, so a model built on the quotient |          | rounding given once in the interface         |                                     |
|      | could not match the RTL.                       |          | document.                                    |                                     |
+------+------------------------------------------------+----------+----------------------------------------------+-------------------------------------+
| R6   | A throughput mean over the whole run counted   | Medium   | ``token_cycles`` is the mean interval        | ``FIGURE token_cycles`` of          |
|      | about 590 cycles of fill and drain, giving     |          | between consecutive ``out_last`` beats after | ``+test=workload``, 4,096 at 16     |
|      | 1.018 against a limit of 1 for tokens of       |          | the first token, with both output readies    | lanes                               |
|      | exactly 4,096 cycles.                          |          | high, and no bubble is allowed between       |                                     |
|      |                                                |          | tokens.                                      |                                     |
+------+------------------------------------------------+----------+----------------------------------------------+-------------------------------------+
| R7   | A memory test started mid-token met functional | Medium   | A start is taken only with the datapath,     | ``+test=bist``, memory-test fault   |
|      | accesses on single-port macros, and one        |          | reorder buffer, scale FIFO and loader empty, | bench                               |
|      | started while idle left zeroed coefficient     |          | both streams are held during the test, and   |                                     |
|      | SRAMs marked active, so the next token left    |          | no set is active after it. Any other start   |                                     |
|      | with s = 0 and no error.                       |          | is refused and flagged.                      |                                     |
+------+------------------------------------------------+----------+----------------------------------------------+-------------------------------------+
| R8   | A change of d from 4,096 to 2,048 while the    | Medium   | Configuration changes only while the core is | ``+test=apb``, ``+test=random``     |
|      | last old token was held by ``out_ready``       |          | disabled and drained, STATUS shows when new  |                                     |
|      | framed two new tokens as one, or ended a token |          | values apply, and each token's block count   |                                     |
|      | after 64 of its 128 words.                     |          | travels with its first beat.                 |                                     |
+------+------------------------------------------------+----------+----------------------------------------------+-------------------------------------+
| R9   | With every partition port register             | Medium   | Wide port data registers load only on their  | ``scripts/clock_gate_coverage.py``  |
|      | free-running, about 350 of 3,910 flops were    |          | valid and are gated, leaving about 70        | at each level, ``+test=idle``       |
|      | ungated (91.0%, and 89.6% at 8 lanes), which   |          | free-running flops a partition.              |                                     |
|      | also threatened the idle ratio.                |          |                                              |                                     |
+------+------------------------------------------------+----------+----------------------------------------------+-------------------------------------+
| R10  | The reorder-buffer SRAMs beside the spine      | Medium   | A 10 um corridor of rows between the west    | ``scripts/check_floorplan.py``,     |
|      | faced 84 of the 100 um pin edge of each west   |          | partitions and those SRAMs, so the spine is  | global route of the top             |
|      | partition, leaving room for about 166 M4 pins  |          | about 50 um wide and wires cross the SRAMs   |                                     |
|      | against about 340 ports.                       |          | on M5 to M7.                                 |                                     |
+------+------------------------------------------------+----------+----------------------------------------------+-------------------------------------+
| S1   | Admission counted the scales already in the    | High     | A token counts as open from its admission    | ``+test=stall``                     |
|      | FIFO. With ``scale_ready`` low, a token        |          | until its scale is accepted at the scale     |                                     |
|      | admitted before the previous token's scale was |          | port, and a token is admitted only while     |                                     |
|      | pushed let a fifth scale into the full         |          | fewer than four are open.                    |                                     |
|      | four-entry FIFO, and every later scale was     |          |                                              |                                     |
|      | paired with the wrong token.                   |          |                                              |                                     |
+------+------------------------------------------------+----------+----------------------------------------------+-------------------------------------+
| S2   | The set that a token used depended on the      | High     | Each token is tagged at the activation port  | ``+test=order``                     |
|      | delays of the activation and coefficient       |          | by the order in which the last set beat and  |                                     |
|      | pipelines, so a token could be rotated by a    |          | its first beat were accepted, and the        |                                     |
|      | set other than the one port order gives.       |          | partitions swap by the tag.                  |                                     |
+------+------------------------------------------------+----------+----------------------------------------------+-------------------------------------+
| S3   | A memory test started while a loaded set was   | High     | The start discards every set (active,        | ``+test=bist``                      |
|      | pending left it pending with overwritten       |          | pending and partly loaded) and restarts the  |                                     |
|      | contents. The partitions waited for compute to |          | load counters, so a whole new set is needed  |                                     |
|      | move to it while no token could be admitted,   |          | afterwards.                                  |                                     |
|      | so both streams stopped, or the set went       |          |                                              |                                     |
|      | active with test data.                         |          |                                              |                                     |
+------+------------------------------------------------+----------+----------------------------------------------+-------------------------------------+
| S4   | After a reset of one domain alone, the core    | High     | The end of either reset sends the registers  | ``+test=resets``                    |
|      | and the registers held different               |          | to the core, STATUS.applied stays 0 until    |                                     |
|      | configurations, because nothing sent the       |          | they are taken, and no token is accepted     |                                     |
|      | registers again.                               |          | before.                                      |                                     |
+------+------------------------------------------------+----------+----------------------------------------------+-------------------------------------+
| S5   | The M6 tracks reserved over the partitions for | Medium   | The same bands are blocked across the spine  | ``scripts/check_top_floorplan.py``  |
|      | the array's operand buses stopped at the       |          | at matching heights for the top's signals    | and the top abstract's bands,       |
|      | spine, so the buses had no continuous path     |          | and straps, and left open in the top's       | ``abstract_bands.py``               |
|      | across the block.                              |          | abstract.                                    |                                     |
+------+------------------------------------------------+----------+----------------------------------------------+-------------------------------------+
| T1   | A partition's ``coef_ready`` that rises while  | High     | No fault in the design: each partition's     | ``+test=resets``, ``+test=random``, |
|      | the loader branch is stopped would leave a     |          | ``coef_ready`` enters the loader's handshake | root-gate assertions of the bench   |
|      | sampled copy stale, so the port would never    |          | without a register, and the loader holds its |                                     |
|      | become ready again after a reset or a set      |          | valid, which opens ``u_root_coef``, until    |                                     |
|      | hand-over.                                     |          | the beat is taken. The constraints document  |                                     |
|      |                                                |          | now lists the partition outputs that reach   |                                     |
|      |                                                |          | the top without a register.                  |                                     |
+------+------------------------------------------------+----------+----------------------------------------------+-------------------------------------+
| T2   | With the figures of run power-top the estimate | High     | Open until measured on the routed top. The   | ``power_ratios_top`` in             |
|      | of 0.35 mW in idle is 17% of full load, and    |          | balancing delay of the top's registers is to | ``signoff/pending`` until the power |
|      | quarter rate sits at 40%, so both ratios of    |          | be built below the root gates, so that in    | runs of the routed top meet both    |
|      | the top's own cells still miss.                |          | idle only the root, the partitions' pins and | ratios                              |
|      |                                                |          | the free-running flops are clocked.          |                                     |
+------+------------------------------------------------+----------+----------------------------------------------+-------------------------------------+
| T3   | Partition outputs (``max_valid``,              | Medium   | The paths are timed at the top against the   | Top sign-off setup and flat timing  |
|      | ``quant_valid``) reach the root enables        |          | partition's timing views, in both modes and  |                                     |
|      | without a register, and a root gate sees the   |          | at both corners, and must meet without a     |                                     |
|      | clock earlier than the leaf flops, so the 150  |          | change of the port budgets.                  |                                     |
|      | ps budget at the top side of a partition       |          |                                              |                                     |
|      | output may not hold.                           |          |                                              |                                     |
+------+------------------------------------------------+----------+----------------------------------------------+-------------------------------------+
| T4   | Port inputs (``act_valid``, ``coef_valid``)    | Medium   | The root enables take the registered         | Top sign-off setup                  |
|      | reach the root enables, whose early clock      |          | ``out_valid`` and ``scale_valid``, which     |                                     |
|      | shortens their budget. The plan gave the late  |          | keeps the east readies off the root gates.   |                                     |
|      | east readies as the reason to keep pops off    |          | The port paths into the root enables are     |                                     |
|      | the enables, although those inputs arrive      |          | timed at the top in both modes and at both   |                                     |
|      | earlier.                                       |          | corners.                                     |                                     |
+------+------------------------------------------------+----------+----------------------------------------------+-------------------------------------+
| T5   | The plan's idle stimulus was not defined. With | Medium   | Idle is defined as the sources stopped with  | ``+test=idle``, power runs          |
|      | the sinks stalled, data stays offered and      |          | both sinks ready and APB live, as the        |                                     |
|      | three root gates stay open in every cycle.     |          | bench's idle run drives it (specification,   |                                     |
|      |                                                |          | section 9.2).                                |                                     |
+------+------------------------------------------------+----------+----------------------------------------------+-------------------------------------+
| T6   | The clock-tree step takes the SRAM clock pins  | Medium   | The SRAM clock pins are hung back on the net | Equivalence of the routed top,      |
|      | off the tree and hangs them on the             |          | that fed them, which is now the reorder      | memory-test run on the final        |
|      | free-running register tree, which would undo   |          | buffer's gated branch.                       | netlist                             |
|      | the gating of the reorder-buffer SRAMs.        |          |                                              |                                     |
+------+------------------------------------------------+----------+----------------------------------------------+-------------------------------------+
| T7   | The reorder buffer's fail bits may be cleared  | Medium   | No fault in the design: the clear is         | ``+test=bist``, memory-test fault   |
|      | in the cycle a test starts, before             |          | registered from the start and happens in the | bench                               |
|      | ``test_active`` rises, with the branch         |          | ``test_clear`` cycle, which is among the     |                                     |
|      | stopped.                                       |          | root enable's terms.                         |                                     |
+------+------------------------------------------------+----------+----------------------------------------------+-------------------------------------+
| U1   | A core reset alone clears the zero toggle a    | High     | The ``pclk`` side takes no change of the     | ``+test=zero`` (core reset alone    |
|      | cycle after the ``pclk`` side sees the reset,  |          | synchronized toggle while its handshake      | after an odd number of events)      |
|      | so with the toggle at 1 the two resets race    |          | reset is asserted (specification, section    |                                     |
|      | and the change reads as a zero event.          |          | 7.3).                                        |                                     |
+------+------------------------------------------------+----------+----------------------------------------------+-------------------------------------+
| U2   | The spare islands hold only DFFHQNx1 flops,    | High     | All five new flops have synchronous resets,  | Equivalence of the changed layout,  |
|      | with no reset and no scan input, while every   |          | built from spare gates, and join a chain of  | the scan check on the final         |
|      | flop of the design is a scan flop.             |          | the top through scan muxes of spare gates.   | netlist                             |
+------+------------------------------------------------+----------+----------------------------------------------+-------------------------------------+
| U3   | A scale of 0 leaves the loop's register in     | Medium   | The event is taken from the scale register   | ``+test=zero`` (zero token, flushed |
|      | more than one form: all-zero tokens and        |          | with its valid, whatever made it 0, so both  | token, nonzero tokens)              |
|      | flushed scales.                                |          | cases set the bit and no nonzero one does.   |                                     |
+------+------------------------------------------------+----------+----------------------------------------------+-------------------------------------+
| V1   | ERROR.special crosses as ERROR.zero does but   | High     | Metal revision 0x03 masks the event with the | ``+test=resets`` (each reset alone  |
|      | lacks U1's mask: a core reset alone sets it at |          | handshake reset (specification, section      | and both, 16 offsets, each toggle   |
|      | 13 of 16 reset offsets after an odd number of  |          | 7.3). Releases 1.2 and 1.3 carry the fault.  | at 0 and at 1), run probe-special-1 |
|      | special-input events (run probe-special-1).    |          |                                              |                                     |
+------+------------------------------------------------+----------+----------------------------------------------+-------------------------------------+
| V2   | ``rst_n`` alone asserted up to about one       | Low      | None in the design: the event is core state  | ``+test=resets`` (toggle sweeps,    |
|      | ``pclk`` period after a token's scale left     |          | until it has crossed, and the reset clears   | each outcome printed)               |
|      | clears the toggle change before ``pclk`` takes |          | it with the rest. Interface section 7.2 now  |                                     |
|      | it, so ERROR.special or ERROR.zero is not set  |          | states the allowance. Keeping the toggle     |                                     |
|      | for that token (found by the reset sweeps).    |          | through a core reset would change the        |                                     |
|      |                                                |          | crossing's reset scheme and is not made in   |                                     |
|      |                                                |          | metal.                                       |                                     |
+------+------------------------------------------------+----------+----------------------------------------------+-------------------------------------+
| V3   | ``rst_n`` alone asserted 3 to 29 ``clk``       | Low      | None in the design: the refusal is the       | ``+test=resets`` (memory-test start |
|      | cycles after a memory-test request rises       |          | core's answer and is cleared with the core's | sweep)                              |
|      | clears the core's refusal before it crosses,   |          | state. Interface section 7.2 states the      |                                     |
|      | so ERROR.refused is not set (found by the      |          | allowance.                                   |                                     |
|      | reset sweeps).                                 |          |                                              |                                     |
+------+------------------------------------------------+----------+----------------------------------------------+-------------------------------------+
| G1   | The plan called the port budgets of 400, 480   | Medium   | The constraints keep them as external        | ``constraints/rqp_top.func.sdc``,   |
|      | and 360 ps the internal share of the period.   |          | delays, as released, so the fabric keeps its | the sign-off slack check            |
|      | They are external delays, so at 833.3 ps the   |          | share at the grade and at 1.125 GHz alike.   |                                     |
|      | logic inside has 433.3, 353.3 and 473.3 ps.    |          |                                              |                                     |
+------+------------------------------------------------+----------+----------------------------------------------+-------------------------------------+
| G2   | A leaf gate on an input's accept does not get  | High     | The gate is placed among its flops by the    | Sign-off slack (gating) at the top, |
|      | a flop's budget: its clock pin leads its flops |          | placer, and the enable path is timed as a    | flat timing                         |
|      | by its own delay and the buffers below it, and |          | gating check in both modes. Smaller gates at |                                     |
|      | its latch has its own setup.                   |          | the flops are the fallback.                  |                                     |
+------+------------------------------------------------+----------+----------------------------------------------+-------------------------------------+
| G3   | The reset term of the new gate must be the     | High     | Each ``u_gate_port`` is enabled by           | ``+test=resets``, ``+test=bist``,   |
|      | reset that its flops take, or a reset in the   |          | ``~rst_core_n``, the synchronous reset of    | gate-level simulation               |
|      | middle of a set leaves a stale beat count.     |          | the beat count and of the port's handshake   |                                     |
|      |                                                |          | flops, and by ``discard`` at the coefficient |                                     |
|      |                                                |          | port.                                        |                                     |
+------+------------------------------------------------+----------+----------------------------------------------+-------------------------------------+
| G4   | Any flop left behind a root gate whose next    | High     | Every such flop was moved to the free-       | The twelve bench runs with the      |
|      | state takes the accept or ``set_taken`` in the |          | running clock or the port gate: the port's   | bound checkers, cycle counts        |
|      | same cycle would lose its update after idle.   |          | valid, credit count, ready and its copy,     | unchanged (``token_cycles`` 4,096)  |
|      |                                                |          | ``token_seen``, ``set_pending``,             |                                     |
|      |                                                |          | ``set_available``, the port register and the |                                     |
|      |                                                |          | beat count (specification, section 9.1).     |                                     |
+------+------------------------------------------------+----------+----------------------------------------------+-------------------------------------+
| G5   | The 13 flops and two gates moved to the free-  | Medium   | Measured, not assumed: the idle and quarter- | Power runs of the release run       |
|      | running clock add idle power at the level with |          | rate ratios of the top's own cells are taken |                                     |
|      | the least margin.                              |          | again at 833.3 ps.                           |                                     |
+------+------------------------------------------------+----------+----------------------------------------------+-------------------------------------+
| G6   | The new gates need their test enable on        | Low      | Both gates are ``rqp_clock_gate`` instances  | Scan shift simulation through every |
|      | ``scan_en``, and the documents that list root  |          | with ``scan_en``, and the specification's    | chain                               |
|      | gates and free-running flops must follow.      |          | section 9.1 lists them.                      |                                     |
+------+------------------------------------------------+----------+----------------------------------------------+-------------------------------------+
| G7   | Moving a port register earlier on the tree may | High     | The 150 ps budget is met at sign-off with    | Partition sign-off slack and clocks |
|      | gain nothing against a budget counted from the |          | wide margin. The tighter target is the       | checks, flat timing                 |
|      | mean arrival, or may break the skew limit of   |          | flow's own, for the top's use of these       |                                     |
|      | port registers.                                |          | outputs without a register, and it is held   |                                     |
|      |                                                |          | by placement and the tree within the skew    |                                     |
|      |                                                |          | limit.                                       |                                     |
+------+------------------------------------------------+----------+----------------------------------------------+-------------------------------------+
| G8   | A register clocked early loses setup on the    | Medium   | Any port register moved on the tree keeps    | Partition sign-off slack, both      |
|      | paths into it and hold on the paths out of it, |          | its paths timed in both modes at SS and FF.  | modes                               |
|      | scan included.                                 |          |                                              |                                     |
+------+------------------------------------------------+----------+----------------------------------------------+-------------------------------------+
| G9   | Taking a gated register onto the ungated trunk | High     | No register changes its gate. Only its place | Equivalence of the placed partition |
|      | without an RTL change would clock it while its |          | and its tap on the gated branch may change.  |                                     |
|      | gate is off.                                   |          |                                              |                                     |
+------+------------------------------------------------+----------+----------------------------------------------+-------------------------------------+
| G10  | ``scan_out`` has no receiver in functional     | Low      | No change: the limits time every port in     | Partition sign-off slack            |
|      | mode.                                          |          | both modes.                                  |                                     |
+------+------------------------------------------------+----------+----------------------------------------------+-------------------------------------+
| G11  | A spare scan flop shifts only with its clock   | High     | Spare flops are clocked from their island's  | Scan shift simulation, idle power,  |
|      | pin on the tree, and on the free-running clock |          | spare clock gate, with ENA and SE both on    | sign-off ``constrained``            |
|      | it would toggle in idle.                       |          | ``scan_en``, so they clock only in shift.    |                                     |
|      |                                                |          | With ENA tied low the timer held the gated   |                                     |
|      |                                                |          | clock constant in shift too.                 |                                     |
+------+------------------------------------------------+----------+----------------------------------------------+-------------------------------------+
| G12  | Spare flops stitched in lengthen some chains   | Low      | The scan description is written from the     | Scan shift simulation through all   |
|      | and flip their inversion parity.               |          | final netlist, and the shift check takes     | chains, shift hold at FF            |
|      |                                                |          | each chain's length and parity from it.      |                                     |
+------+------------------------------------------------+----------+----------------------------------------------+-------------------------------------+
| G13  | Spare flops have no reset, so a chain that     | Medium   | No chain ends on a spare flop.               | Scan check of the final netlists    |
|      | ends on one drives ``scan_out`` unknown after  |          |                                              |                                     |
|      | reset.                                         |          |                                              |                                     |
+------+------------------------------------------------+----------+----------------------------------------------+-------------------------------------+
| G14  | A mean charge per cycle understates the droop, | High     | The estimate takes the worst cycle's charge  | ``doc/floorplan.rst``, section 10   |
|      | which is set by the charge drawn soon after    |          | in a window after the edge, and credits no   |                                     |
|      | the edge of the worst cycle.                   |          | resupply that is not bounded.                |                                     |
+------+------------------------------------------------+----------+----------------------------------------------+-------------------------------------+
| G15  | The 10% target is not derived from timing, and | Medium   | The target and its relation to the lanes'    | ``doc/floorplan.rst``, section 10   |
|      | SS already stands 10% below nominal.           |          | setup slack are derived with the estimate.   |                                     |
+------+------------------------------------------------+----------+----------------------------------------------+-------------------------------------+
| G16  | Added decap must count as physical-only, or    | Low      | Decap is counted with fill and tap cells.    | The floorplan check                 |
|      | the utilization check reads above 52%.         |          |                                              |                                     |
+------+------------------------------------------------+----------+----------------------------------------------+-------------------------------------+
| G17  | Clocking input port registers earlier to       | Medium   | None were cut. Taking the port registers'    | Top sign-off slack, both modes,     |
|      | remove hold buffers takes the same time from   |          | leaf buffers a level up their branch made    | hold-buffer census of the release   |
|      | the inputs' setup budget.                      |          | them later, not earlier (run top-d), and     | run                                 |
|      |                                                |          | flat timing needs 15 ps more hold margin at  |                                     |
|      |                                                |          | the inputs than the top alone. The count is  |                                     |
|      |                                                |          | listed as open.                              |                                     |
+------+------------------------------------------------+----------+----------------------------------------------+-------------------------------------+
| G18  | Figures that carry the period must follow      | Medium   | Every period-bound SDC value follows 833.3   | SDC review, the ir check            |
|      | 833.3 ps. The macro's 4.5 mW for an access in  |          | ps. The requirements give 4.5 mW without a   |                                     |
|      | every cycle would be 4.8 mW at 1.2 GHz if it   |          | clock, so the drop analysis keeps that       |                                     |
|      | were an energy per access.                     |          | figure as given.                             |                                     |
+------+------------------------------------------------+----------+----------------------------------------------+-------------------------------------+
| G19  | Folding revisions 0x02 and 0x03 into the       | Note     | The release notes record the reason and that | ``doc/release.rst``                 |
|      | sources changes the RTL after its freeze, and  |          | software cannot tell release 2.0 from 1.4.1  |                                     |
|      | ID stays 0x52515003.                           |          | by its ID, as intended.                      |                                     |
+------+------------------------------------------------+----------+----------------------------------------------+-------------------------------------+
| G20  | The macros have a typical view only, so paths  | Note     | No change.                                   | Sign-off's note on those paths      |
|      | through them are estimates at 833.3 ps as      |          |                                              |                                     |
|      | before.                                        |          |                                              |                                     |
+------+------------------------------------------------+----------+----------------------------------------------+-------------------------------------+

Testbench runs are named by their plusarg (``+test=NAME``). The memory-test
fault bench runs the same testbench with a copy of the SRAM model that has one
bit stuck, and passes only when the test reports a failure.

2. Notes Without a Change of Plan
=================================

Two margins were found tight but sufficient. The band of rows under the
partition macros keeps its 14 um only with macro halos of 1.5 um or less,
which the plan states as a limit. The east edge places 149 pins in the 10 um
channel mouth at about 82% of the two-track M4 and M6 slots, which the pin
plan must respect.
