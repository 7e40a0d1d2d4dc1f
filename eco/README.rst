.. ============================================================================
.. README.rst
.. Metal revisions and the functions folded from them
.. ============================================================================

===================
Obernai-RQP Changes
===================

1. Design
=========

The base of release 2.0 is this repository: the RTL, testbench, model and
test cases, and the scripts and settings that build them. A later change
to release 2.0 can be made as a metal revision, on the spare cells of the
top with the base layers kept. A revision is a set of patches in a folder
of its own here (``eco/REV/*.patch``) and a script run on the routed
database of the layout before it. Its patches touch the RTL, the model,
the bench and the test cases, and the flow's scripts are shared by all
revisions.

Releases 1.3 and 1.4 were metal revisions 0x02 and 0x03 of release 1.2,
built this way. Release 2.0 has every layer open, so both were folded into
the sources: ERROR.zero and the masked special-input toggle are now part
of the RTL, and the bench and test cases carry their runs. Sections 3 and
4 describe them. No revision of release 2.0 exists yet, so
``ECO_REVISIONS`` in ``flow/eco.mk`` is empty, and the flow's scripts,
template and tests are kept for the first one. ID[7:0] of release 2.0
reads 0x03 (Obernai-RQP Interface, section 5.2), and a revision of it
would take the next number.

2. Build
========

``flow/eco.mk`` makes each revision in these steps, from a template that
takes the revision's name:

#. ``scripts/eco_source.py`` copies ``rtl/``, ``tb/``, ``model/``,
   ``tests/`` and ``design.json`` to ``build/eco/REV/src`` and applies the
   patches of every revision up to this one, in order. A patch that does
   not apply exactly stops the build. The copy's ``design.json`` and the
   bench's case folder are then pointed at the copy, because sign-off and
   the simulator run from the project's root.
#. The copy's RTL is synthesized as the base's is. That netlist is the
   revision's ``files.synth``.
#. ``scripts/eco_alias.py`` names the spare flops that earlier revisions
   put to use after the registers that they hold, in a copy of the start's
   routed netlist.
#. ``scripts/eco_cones.py`` compares the new netlist with that start by
   simulation and proves every match and term by SAT. A changed register
   gets a term in front of its D pin, or on a net of its D pin's cone whose
   loads reach that pin alone, or else its whole new cone.
#. The cones are mapped onto a Liberty of the spare kinds, and
   ``scripts/eco_place.py`` puts them on the nearest free spares. Spares
   of earlier revisions are not taken. A changed register takes a spare
   flop, whose D moves onto its cone and whose CLK moves to the leaf of
   the nearest flop of its clock without a gate.
#. ``flow/rqp_top/eco.tcl`` reconnects the spares on the start's routed
   database and routes only the nets whose pins changed, on M2 to M7, with
   every other net held as special wiring while the router runs.
#. The final report times the change on wires extracted from its DEF, and
   the flow writes the GDS (``runs/eco-timing-1.rst``).

The spare flops are scan flops on the chains (Obernai-RQP Top Floorplan,
section 9), so a revision neither adds a scan multiplexer nor restitches a
chain. The flop keeps SI, SE and its place in its chain, and
``scripts/eco_scan_chains.py`` writes the start's chain report again after
it has traced every spare flop that the revision uses onto exactly one
chain, ending none, between elements of the clock that the revision gives
it. The top's spare flops all sit in chains of ``clk``, so a new ``pclk``
register would need a lockup latch around its flop, and that check fails
on it. The flop's clock is not taken from its island's clock gate, whose
ENA would then have to be tied high, because the router's timer passes no
rising edge through a gate with ENA held at 1 and would leave the new
register untimed. The gate then clocks the island's other flop alone.
``scripts/eco_alias.py`` fails when a spare flop in use has lost its SI or
SE.

``make check-base`` holds the base's final DEFs to
``flow/rqp_top/base.sha256`` before the first revision starts, and
``make check-REV`` holds a revision to ``eco/REV/final.sha256`` before
the next one starts.

Each revision's sign-off configuration compares its layout with the
start in a ``[frozen]`` table. It keeps the base layers, the placement,
ports, pins, pin order and outline, and names the layers that the change
leaves untouched: V0, V7, M8, V8 and M9. The check counts the wires, vias
and fill on a layer (``signoff help logic``, section frozen), so each V1
via that a change lands on a cell pin's M1 counts as a change of M1, and
no change that wires a spare cell can keep M1 in that sense. M1 is
therefore not in the list. Its mask is held instead by ``make
check-masks-REV``: ``scripts/gds_layer_xor.py --unchanged M1`` takes the
XOR of M1 between the revision's GDS and its start's, and fails on any
difference.

3. Revision 0x02
================

Revision 0x02 added ERROR.zero (``rqp_scale.sv``, ``rqp_apb_regs.sv``) and
sets ID[7:0] to 0x02. Its bench adds the run ``+test=zero``. It reads ID
and its metal revision, then sends thirteen tokens one at a time, with
ERROR.zero read 8 ``pclk`` periods after each scale left: scales of 0 from
an all-zero token, a token of subnormal inputs and two flushed tokens
(absmax 0x01DF and 0x00C0), and the nonzero scales 0x0080 (the smallest) to
0x4000, each setting one exponent bit alone. It clears without
``pstrb[0]``, clears the other bits and clears ERROR.zero. Then 24 tokens
of scale 0 follow, with a read or a clear at the third or fourth ``pclk``
rise after the scale left (below). Last come ``presetn`` alone with the
flag set, ``rst_n`` alone with the flag set, and ``rst_n`` alone after one
event with the flag cleared, started at three points a third of a ``pclk``
period apart.

The run checks this at its end, as every run does:

* ERROR.zero is 1 at the end of the run exactly when a token whose expected
  scale is 0 has left since the last clear of the flag or the last
  ``presetn``. A reset that meets such a token in flight, or within 8
  ``pclk`` periods after its scale left, may lose the event, and the flag is
  then not judged.

The ``zero`` run shows a clear in the same cycle as its event from the
ports alone. Every token of the sweep leaves its scale with the scale FIFO
empty and ``scale_ready`` at 1, so the event follows the scale by a fixed
time, and it reaches ERROR.zero at a ``pclk`` rise that comes no earlier
when the lead of the next rise over the scale is smaller. A read sampled
at rise ``k`` gives 1 only when the event came at an earlier rise. A clear
at rise ``k`` therefore met its event when a read at rise ``k`` gave 0 at
a larger lead and a read at rise ``k + 1`` gave 1 at a smaller lead, and
ERROR.zero must then read 1. The start of each group of four tokens moves
by two ``clk`` cycles, so the leads of the six groups cover a whole
``pclk`` period. The run prints each clear with the rises between which
its event lies, and fails when no clear is shown in the cycle of its event.
Four clears at rise 3 are shown so in each simulator.

The logic of ERROR.zero was also tested with hand-made mutants, as below.

The logic of ERROR.zero (``rqp_apb_regs.sv``, ``rqp_scale.sv``) was also
checked with mutants made by hand, each a patch on a copy of the RTL. All
twelve runs were made on every mutant in the project's simulator
(``scripts/run_bench.py --patch``, with the bound checkers), and on
mutants 1 to 6 and 13 to 16 in Verilator as well. A mutant is caught
when a run ends in ``BENCH FAIL``. The results are listed in the table
below, where the runs are named by their plusarg.

======  ==========================================  ==================================  ==================================
Mutant  Change                                      Runs that fail, project's           Runs that fail, Verilator
                                                    simulator
======  ==========================================  ==================================  ==================================
1       ``zero_seen`` stuck at 0                    ``special``, ``zero``               ``special``, ``zero``
2       Handshake reset mask taken off              ``zero`` (``rst_n`` starts 0, 1)    ``zero`` (``rst_n`` starts 0, 1)
        ``zero_seen``
3       Clear taken from ``pwdata[1]``              ``zero``                            ``zero``
4       Clear wins over an event in its cycle       ``zero`` (sweep, five clears)       ``zero`` (sweep, five clears)
5       Zero test ignores ``scale_q[7]``            ``zero`` (scale 0x0080)             ``zero`` (scale 0x0080)
6       Zero test ignores ``scale_q[14]``           ``zero`` (scale 0x4000)             ``zero`` (scale 0x4000)
7-12    Zero test ignores one bit of                ``zero``                            not run
        ``scale_q[13:8]``
13      ``zero_toggle`` without reset               ``special``, ``zero``               ``zero``
14      ID left at 0x52515001                       ``idle``, ``apb``, ``zero``         ``idle``, ``apb``, ``zero``
15      ``error_zero`` not reset by ``presetn``     every run but ``special``           ``zero`` (``presetn`` alone)
16      Zero test ignores ``scale_q[15]``           none                                none
17-23   Zero test ignores one bit of                none                                not run
        ``scale_q[6:0]``
24      ``zero_event`` without ``scale_q_valid``    ``zero``                            not run
25      Clear without ``pstrb[0]``                  ``zero``                            not run
26      ERROR.zero read at bit 3                    ``special``, ``zero``               not run
27      ``zero_toggle`` reset by ``rst_n`` alone    ``zero`` (``presetn`` alone)        not run
28      ``zero_toggle_last`` without reset          none                                not run
29      ``u_zero_sync`` reset by ``presetn`` alone  none                                not run
======  ==========================================  ==================================  ==================================

The survivors change nothing that a legal input can reach. A scale is
either 0 or a normal value with sign 0, so a nonzero scale always has a
bit of ``scale_q[14:7]`` set, and bits 15 and 6 to 0 never decide the
test. ``zero_toggle_last`` follows the synchronizer output, which every
handshake reset holds at 0, so it is 0 from the second ``pclk`` cycle of
the reset, and ``zero_seen`` is masked meanwhile. A core reset alone
clears ``zero_toggle`` in its first cycles, so the synchronizer output is
0 long before the 40 ns reset ends, whether or not the synchronizer itself
is reset. In the project's simulator a flop without reset stays unknown
until its first load, which is why more runs catch the mutants without a
reset there than in Verilator, whose flops start from random values.

4. Revision 0x03
================

Revision 0x03 masks the ``pclk`` side of ``special_toggle`` with the
handshake reset, as ERROR.zero's toggle is masked (specification, section
7.3), and sets ID[7:0] to 0x03. Releases 1.2 and 1.3 set ERROR.special on
a core reset alone after an odd number of special-input events
(``runs/probe-special-1.rst``).

Its bench extends the run ``+test=resets``, because the bench already has
the twelve runs that sign-off allows. The run ends with four sweeps over
the crossings between ``clk`` and ``pclk`` of specification section 7.3,
each made for ``rst_n`` alone, ``presetn`` alone and both resets at the
minimum length. Each reset is followed by a read of ERROR in the first
``pclk`` cycle after it and, once the resent pair has been taken, by a
read of every register of the map, each compared with Obernai-RQP
Interface, section 7.2. CTRL and HIDDEN follow the reset, and STATUS
follows the port model (set available, memory test running or done). The
events come from tokens 0 and 1 (scale of 0) and 2 and 3 (an infinity or
NaN) of the ``special`` case. The sweeps are listed in the table below.

=====================  ===================================  ===============================================
Sweep                  Reset starts for each reset          State at the reset
=====================  ===================================  ===============================================
Settled crossings      16 points 0.625 ns apart after a     Both event toggles flipped once (odd) or twice
                       ``pclk`` rise, each with odd and     (even), a memory-test start refused by the
                       even events (32)                     tokens, a set active, STATUS.done from an
                                                            earlier test. ERROR cleared after odd events
                                                            and left at 0x7 after even ones.
Event toggle in        20 starts one ``clk`` cycle apart,   The toggle rises in flight (one token, even
flight, each toggle    from 13 cycles before the token's    starts) or falls in flight (the second of two
                       scale leaves                         tokens, odd starts).
Memory-test start      64 starts one ``clk`` cycle apart    A start refused by a running test. Then 22
                       from 4 cycles before the request     starts three cycles apart for a start taken by
                       rises, up to the acknowledge's       an idle core.
                       return to 0
End of a memory test   8 starts six cycles apart from 8     STATUS.busy falling, STATUS.done rising and the
                       cycles before ``coef_ready`` rises   fail bits sampled in ``pclk``.
=====================  ===================================  ===============================================

After ``rst_n`` alone with the crossings settled, ERROR must keep its
value, so odd events with ERROR cleared must leave it at 0 at every start
point. ``presetn`` alone and both resets leave all three bits at 0. An
event or refusal that is still crossing when ``rst_n`` alone comes may be
lost, as for ERROR.zero, so its bit may then read either value. It must
not change after the first access, the other two bits must keep their
values, and the next event must set it again. In the toggle sweep the
first starts reset the core before the event and the last come after the
toggle has crossed, so in each direction the bit must read 0 after at
least one start and 1 after at least one. The run prints the outcome of
every start. In both simulators an event is lost by ``rst_n`` alone
started up to about one ``pclk`` period after the toggle flips, and a
refusal by ``rst_n`` alone started from 3 to about 30 ``clk`` cycles after
the request rises, when the core has already refused the start. The
interface states both as allowances (section 7.2; review rows V2 and V3),
since the event is core state until it has crossed.

The bench also expects ID 0x52515003, and each group prints its own first
four faults, so that a fault repeated by every step of one sweep does not
hide those of the next. The ``resets`` watchdog is 2,000 us. The twelve
runs take about eight seconds together on the RTL in Verilator, five of
them in ``resets``.

Run on revision 0x02's RTL with this bench (sign-off's bench check on a
copy with revision 0x02's patches and this bench patch, Verilator), the
``resets`` run fails as below, and so does every run that reads ID:

.. code-block:: text

   MISMATCH 156818.217 ns [rst_n at 16 offsets, crossings settled] rst_n at offset 0,  odd events:
            first access read ERROR 0x00000001, expected 0x0 under mask 0x7
   MISMATCH 157098.217 ns [rst_n at 16 offsets, crossings settled] rst_n at offset 0,  odd events:
            ERROR: read of 0x014 gave 0x00000001, expected 0x00000000 under mask 0xffffffff
   check rst_n at 16 offsets, crossings settled FAILED (62 of 7297 checks)
   check presetn at 16 offsets, crossings settled FAILED (32 of 7458 checks)
   check both resets at 16 offsets, crossings settled FAILED (32 of 7489 checks)

The 32 failed checks of each group are the ID reads (0x52515002 against
0x52515003) after each of the 32 resets. The 30 more of ``rst_n`` alone
are the first access and the ERROR read after odd events at 15 of the 16
points.

Both changes of the revision were also tested with hand-made mutants, each
a patch on a copy of ``rqp_apb_regs.sv``. All twelve runs were made on
every mutant in Verilator, and the project's simulator was not run on them.
The results are listed in the table below.

======  ==========================================  ==================================================
Mutant  Change                                      Runs that fail
======  ==========================================  ==================================================
1       Mask taken off (metal revision 0x02)        ``resets`` (``rst_n`` alone, crossings settled)
2       Mask stuck at 1                             ``resets`` (``rst_n`` alone, crossings settled)
3       Mask inverted                               ``special``, ``resets``
4       Mask taken from ``prst_n``                  ``resets`` (``rst_n`` alone, crossings settled)
5       Mask taken from ``core_alive_p``            none
6       Mask taken from ``handshake_rst_c_n``       ``resets`` (no event kept by ``rst_n`` alone)
7       Rising toggle taken alone                   ``special``, ``resets``
8       Toggle change taken as OR                   ``special``, ``resets``
9       ``special_seen`` stuck at 0                 ``special``, ``resets``
10-14   ID[7:0] at 0x02, 0x01, 0x07, 0x13, 0x83     ``idle``, ``resets``, ``apb``, ``bist``, ``zero``
======  ==========================================  ==================================================

Mutant 5 changes no flop. ``error_special`` is held in reset while
``prst_n`` is 0, and while ``prst_n`` is 1 the handshake reset equals
``core_alive_p``. The metal change uses exactly this form: its term is the
inverted output of ``u_core_reset_sync`` on the event net of
``error_special``'s D cone, which the equivalence proof accepts.
