.. ============================================================================
.. handoff.rst
.. Hand-off views of both levels and how they were made
.. ============================================================================

========================
Obernai-RQP Hand-off Set
========================

1. Design
=========

Obernai-RQP is handed to engine integration as two hardened levels. The top
``rqp_top`` is the block that the engine places, with the four partitions
``rqp_part`` and the two reorder-buffer SRAMs merged into its layout. The
partition is delivered as well, so that its layout and timing can be read
inside the top. The figures in this document come from the runs that
each names. No set was made for release 2.0 (run release-7) or release
2.0.1 (run release-8), whose sign-off runs end ``SIGNOFF OPEN`` on items
that the hand-off does not take (``doc/release.rst``, sections 1.3 and
2.3). ``make handoff`` gathers the set into
``build/handoff`` from the signed-off layouts, and the rules and every
input path stand in ``flow/handoff.mk``.

Ports, formats and registers are specified in Obernai-RQP Interface, and the
engine-side rules in Obernai-RQP Integration Notes. This document describes
the delivered files and the figures that an integrator needs beside them.

2. Views
========

2.1 Files
---------

Each level has a folder of its own with the files below. A file of the
partition carries the prefix ``rqp_part`` in place of ``rqp_top``.

===============================  ============================================================
File                             Content and origin
===============================  ============================================================
``rqp_top.gds``                  Layout from the final stage. The top's GDS has the partition's
                                 GDS merged in. The SRAM stays an empty cell.
``rqp_top.v``                    Scan-inserted netlist from the final stage, the partitions as
                                 instances of ``rqp_part``
``rqp_top.spef``                 Parasitics extracted from the final layout by the flow
``rqp_top_ss.spef`` ``_tt``      Parasitics that the sign-off run extracted and timed, one
``_ff``                          file a corner (section 4.4)
``rqp_top.lef``                  Abstract with every layer up to M8 closed over the block
                                 except the reserved M6 bands (section 3.2), and the M9
                                 supply straps as pins (section 3.3)
``rqp_top_ss.lib`` ``_tt``       Timing model of one corner each (section 4)
``_ff``
``rqp_top.func.sdc``             Constraints of mode ``func``, written for the set (section 4.4)
``rqp_top.shift.sdc``            Constraints of mode ``shift``, written for the set (section 4.4)
``rqp_top_scan.txt``             Chains with their ports, lengths, clocks and lockup latches
``rqp_top_scan_order.txt``       Flop order of every chain, scan-in first
``rqp_top_spares.csv``           Spare cells that are still unused, with their places and tie
                                 nets (section 8)
``memory_test.rst``              Memory-test registers and procedure (section 7)
``timing_model_check.rpt``       Model against the flat timing of the routed design
``power/``                       Sign-off report, drop reports and power reports (section 6)
===============================  ============================================================

``MANIFEST.txt`` lists the SHA-256 and size of every file, the run that
made it and the commit of the checkout. The set of run release-6 holds 61
files besides the manifest. ``sdc_check.rpt`` holds the check
of the delivered constraints of both levels (section 4.4), and
``handoff.rst`` is this document.

2.2 How the Set Is Made
-----------------------

``make handoff`` builds no layout. It takes each file as it stands and fails
when one is missing. The sign-off and power reports list the SHA-256 of
every input they judged, and the target fails when any of those files
differs now, whether a layout, a view or a source file. The GDS, abstracts
and timing views that reach the hand-off are therefore the ones that the
sign-off runs judged. The netlist and SPEF are written by the same final
stage as the judged DEF. The target runs ``check-timing-model`` and
``check-handoff-sdc`` and traces the scan chains first, and a failure of
any of them stops it. A sign-off report is taken with a ``PASS`` verdict.
An ``OPEN`` verdict is taken only when every item left open stands in
``signoff/pending`` as a fault of the sign-off command (a ``tool:`` row),
and the manifest then names each such item. A set that fails is not
written.

The timing models are written by the router from the routed top, one
corner a session, with the partition's own timing model of that corner in
each partition instance. The constraints are those of ``func`` without the
driving cells, which would otherwise count into every arc. The partition's
models are made in the same way from its own layout.

3. Physical Interface
=====================

3.1 Pins
--------

The top's signal pins leave through the channel mouths and the spine. Each
pin is 0.4 um long on every second track. The pins of each edge and their
layers, as counted in the abstract, are listed below.

======  ===========================================  ========  ========
Edge    Ports                                        Layers    Pins
======  ===========================================  ========  ========
West    ``act_data``, ``act_valid``, ``act_ready``   M4, M6    42, 24
East    ``out_*``, ``scale_*``                       M4, M6    89, 60
North   ``clk``, ``rst_n``, APB4, ``coef_*``         M5, M7    134, 88
South   ``scan_en``, ``scan_in``, ``scan_out``       M5, M7    25, 56
======  ===========================================  ========  ========

The supply pins VDD and VSS are shapes on M1, M2, M6 and M8 at the edges,
and the 49 M9 straps of each net over the whole block, where the bumps
land (section 3.3).
The partition has its 335 signal pins on its east edge on M4, in its own
orientation, and its supply pins on M6 straps outside the bands.

3.2 Reserved M6 Bands
---------------------

A band of 2.88 um (45 tracks) is reserved in every 8.64 um period for the
array's operand buses to the neighbouring engine. The top blocks the bands
across its whole width and leaves them open in its abstract, which holds
no obstruction in them. The 24 bands of the top lie at the heights below,
with k from 0 to 11, in um from the top's south edge.

====== ========================== ==========================
Row    From                       To
====== ========================== ==========================
South  2.904 + 8.64 k             5.784 + 8.64 k
North  116.544 + 8.64 k           119.424 + 8.64 k
====== ========================== ==========================

The partition's abstract leaves its 12 bands open, from 2.88 + 8.64 k to
5.76 + 8.64 k um in its own coordinates. The band period is kept in
``flow/common/m6_bands.tcl`` for both levels.

3.3 Bumps
---------

M8 and M9 carry the supply mesh over the whole block. One bump stands at
the centre of every whole 50 um tile of the die, which gives 6 x 4 bumps
from (29.44, 33.672) um at a 50 um pitch, with VDD and VSS alternating as on
a checkerboard. Each bump lands on its own net's M9 strap beside the bump
column, 1.5625 um to either side of it, under a pad taken as 16 um long.
The drop figures of section 6 rest on this pattern. The abstract gives the
M9 straps as ports of VDD and VSS and has no M9 obstruction, because M9
holds nothing else (signals stop at M7).

4. Timing
=========

4.1 Clock Latency
-----------------

The port budgets are taken from the mean clock arrival at the port
registers, so an integrator must drive ``clk`` early by that latency. The
mean arrivals that the sign-off runs measured are listed below, in ps.

============  ==========  =====  =====  =====  ==============
Level         Clock       SS     TT     FF     Run
============  ==========  =====  =====  =====  ==============
``rqp_top``   ``clk``     407    294    230    release-3
``rqp_top``   ``pclk``    162    117    91     release-3
``rqp_part``  ``clk``     276    201    159    release-3
============  ==========  =====  =====  =====  ==============

The port registers of ``clk`` at the top spread by at most 12.7 ps at SS
around their mean, against a limit of 44.4 ps, and those of the partition
by 21.8 ps (run release-3). The latency from the top's ``clk`` pin to its
registers runs from 179 ps to 401 ps at SS in the timing model, which
carries it as its clock tree path. The earliest are the free-running
registers outside the root gates (``doc/floorplan.rst``, section 8).

4.2 Port Budgets
----------------

The external delays of the top's ports are given below for ``func``. In
``shift`` every port has 4,000 ps each way. The minimum delays are 0 ps.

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

``rst_n`` and ``presetn`` are asynchronous at the pins, and the model has no
hold arc for ``rst_n``.

4.3 Timing Models
-----------------

The models cover the corners below, each in mode ``func``.

======  ==============================  ======================
Corner  Library                         File
======  ==============================  ======================
SS      0.63 V, 100 C                   ``rqp_top_ss.lib``
TT      typical                         ``rqp_top_tt.lib``
FF      fast                            ``rqp_top_ff.lib``
======  ==============================  ======================

Each port arc is indexed by the slew at the clock pin and at the data pin,
and each output arc by its load. The models hold no clock uncertainty. Their
setup and hold checks include the design's 5% on-chip variation, and their
delay arcs do not, because the engine's own derate applies to them. Arcs of
the shift mode are not modelled, so scan timing must be checked with the
netlist and SPEF.

``make check-timing-model`` compares each model with the flat timing of the
routed top, its four partitions' netlists and SPEF, at every port. At an
input it compares the setup and hold requirement against the clock edge at
``clk`` or ``pclk``, and at an output the latest and earliest arrival, both
at zero slew and a load of 10 fF, for rising and falling data. The flat side
runs in OpenSTA without clock uncertainty, and times the outputs without
the derate. An arc may be up to 10 ps optimistic and up to 25 ps
pessimistic against flat timing. Pessimistic means a larger setup or hold
requirement at an input, a later latest or an earlier earliest arrival at
an output. Any arc outside those bounds, any arc without a flat path and
any timed port without an arc fail the check. The bound on pessimism is
wider because the check reads the model at zero slew, where flat timing has
the clock tree's and the port's real slews. ``rst_n`` is left out, because
its bound is a maximum delay that ignores clock latency, which the model
gives as a plain setup arc.

The worst differences of the models of the release layout (run
release-3) are listed below, in ps, positive where the model is the larger
figure. Each of the 1,964 arcs of every corner lies within the bounds.

================  ======  ======  ======  ==================================
Arc               SS      TT      FF      Port (SS)
================  ======  ======  ======  ==================================
Input setup       +7.8    +5.1    +3.4    ``scan_in[24]``, pessimistic
Input hold        -6.5    -4.1    +2.9    ``scan_in[24]``, optimistic
Output latest     -5.4    -3.3    +2.2    ``out_data[67]``, optimistic
Output earliest   -6.4    -4.1    -2.7    ``out_data[101]``, pessimistic
================  ======  ======  ======  ==================================

A unit test of the check fails it on a model 12 ps optimistic in setup, 12
ps optimistic in the earliest arrival and 30 ps pessimistic in hold, and an
earlier copy with the rising delay of ``out_valid`` raised by 25 ps failed
at that arc by 24.8 ps.

4.4 Delivered Constraints
-------------------------

The SDC files of the set are written by ``make handoff`` from the
project's constraints of each mode and the routed layout of the level. They
hold the same clocks, derates, case analysis, drivers, loads, exceptions
and port budgets as the project's files, and a plain OpenSTA session reads
them with no file outside the set. They differ from the project's files in
the points below.

=================  =================================================================
Point              Delivered constraints
=================  =================================================================
Clocks             ``set_propagated_clock [all_clocks]`` in every session, where the
                   project's files propagate the clocks once the flow has built the
                   tree
Port budgets       ``-clock clk -reference_pin $outside_pin``, with the register clock
                   pin named in the file, where the project's files ask a helper of
                   the sign-off timer for the mean clock arrival
Analysis type      ``set_operating_conditions -analysis_type on_chip_variation``,
                   which the sign-off timer sets by itself
=================  =================================================================

Every port budget of a clock counts from the arrival of that clock at one
register clock pin of the level. The pin is the register nearest the mean
arrival of the clock over all registers of the level at SS, macros and
clock gates left out. It is found by the sign-off helper in one session
that loads the routed layout at SS, so it is the pin that sign-off itself
uses at SS. An input delay of 400 ps on ``act_data`` is therefore 400 ps
after the clock edge reaches that pin, and an output delay of 360 ps on
``out_data`` is required 360 ps before the next edge reaches it. The
engine's own launch and capture times must be compared with the mean
arrivals of section 4.1. A budget is changed by editing its delay values.
The reference pin must stay, because it carries the block's own clock
latency and its common clock path into the port paths.

The files are read in the usual order. At the top, the Liberty files are
the kit's, ``fakeram_256x128.lib`` and the partition's view of the corner
(``rqp_part_ss.lib`` or ``rqp_part_ff.lib``).

.. code-block:: tcl

   read_liberty ...
   read_verilog rqp_top.v
   link_design rqp_top
   read_sdc rqp_top.func.sdc
   read_spef rqp_top_ss.spef

Note that the kit's clock gate (``ICGx*_ASAP7_75t_*`` in the SEQ Liberty
files) has a falling-only arc whose condition holds while ``scan_en`` is 1.
OpenSTA then drops the gate's default arc and with it the rising clock
edge, so in ``shift`` every gated flop would be unclocked. Sign-off reads a
copy of the SEQ files without that condition, and so must an integrator
who times ``shift``.

The sign-off timer extracts its own parasitics from the final layout, with
the via resistances that the flow's ``rqp_top.spef`` lacks, so the worst
slack differs between the two. The set therefore also
carries the parasitics that sign-off timed, one file a corner
(``rqp_top_ss.spef``, ``rqp_top_tt.spef`` and ``rqp_top_ff.spef``, and the
same for the partition). The kit has one set of extraction rules, so the
three files hold the same extraction.

``make handoff`` checks every delivered file before the set is written.
``scripts/check_handoff_sdc.py`` first reads each file word by word and
fails on a ``source`` command, a file path, a command that is not an SDC
command of OpenSTA, a call of the sign-off helper or the flow's variable
``clock_tree_built``. It then times each mode at SS and at FF, each in a
fresh ``sta`` session, with the level's delivered netlist, the sign-off
parasitics of the corner and the Liberty above. The worst setup slack at SS
and the worst hold slack at SS and FF must lie within 1 ps of the whole
sign-off run of the same layout. At SS both count from the same pin and
agree to the timer's rounding. At FF sign-off counts from the pin nearest
the FF mean, and a port path's hold slack moves with the early arrival and
the common clock path of that pin. A session that fails, a message while an SDC is read, a clock that
stays ideal, a reference pin that is no register clock pin, a loaded net
without parasitics and a missing figure also fail the check. Its report is
``sdc_check.rpt`` at the root of the set. In run release-3 the top's
figures equalled those of sign-off, and the partition's differed by at most
0.34 ps, in its hold at FF.

5. Scan
=======

The block has full scan in 40 chains. Chains 0 to 31 run through the
partitions (``u_partp`` holds chains ``8p`` to ``8p + 7``), and chains 32 to
39 through the top's own flops. Chain 39 carries the 114 ``pclk`` flops
between two lockup latches. Each spare-cell island holds two spare scan
flops, which lie on the chains of their level and are clocked through the
island's clock gate while ``scan_en`` is 1 (section 8). The chains traced
through the final netlists of run release-8 are listed below.

============================  ======  ========  ======================================  ========
Chains                        Flops   Lockups   Clocks in shift order                   Inverted
============================  ======  ========  ======================================  ========
8p, 8p+2, 8p+5                622     0         ``clk``                                 no
8p+1, 8p+3, 8p+4, 8p+6, 8p+7  623     0         ``clk``                                 yes
32 to 38                      299     0         ``clk``                                 yes
39                            299     2         ``clk`` 92, ``pclk`` 114, ``clk`` 93    yes
============================  ======  ========  ======================================  ========

The kit's scan flop has only an inverting output, so a chain inverts the
shifted bit once per flop, and the column gives the polarity at
``scan_out``. The chains hold 22,316 flops: 22,142 scan flops of
the design and the 174 spare flops of the islands (38 in each partition
and 22 at the top). No chain ends on a spare flop, because a spare flop
has no reset and its D is tied, so it is unknown until shifted.

Shifting is done with ``scan_en`` at 1 and both clocks running at 10 ns,
in phase. Both resets are held inactive. ``scan_en`` also opens every clock
gate and holds every SRAM enable low. The longest chain needs 623 shift
cycles to load. The shift simulation of the project's own checks passed
through all 40 chains of the final netlists (run release-8). In shift the
two clocks are timed as one, and the hops of chain 39 through its lockup
latches are checked for setup and hold at SS and FF (Obernai-RQP
Constraints and Floorplan, section 4). The partition
alone has chains 0 to 7 of the first row, with its ports ``scan_in[7:0]``
and ``scan_out[7:0]``.

6. Power
========

6.1 Workloads
-------------

The power of the three workloads comes from the sign-off command's power
check on the final netlists, driven by the testbench's activity at TT in
mode ``func``. The standard-cell figures are listed below, in mW, the
whole block being the top's own cells and four partitions.

============  =========  ===========  ===========
Workload      Partition  Top's own    Whole block
============  =========  ===========  ===========
Full load     10.310     1.500        42.742
Quarter rate  3.185      0.532        13.274
Idle          0.547      0.175        2.364
============  =========  ===========  ===========

All figures come from run release-3. The whole block's idle and
quarter-rate power are 5.5% and 31.1% of full load, and the top's own
cells alone give 11.7% and 35.4%. The totals with the macros
are 41.01 mW for the partition and 175.55 mW for the top at full load, and
rest on the SRAM's Liberty and the 4.5 mW counted for each SRAM in every
workload.

6.2 Static Drop
---------------

The drop is analysed in each level's sign-off run at full load, with every
SRAM at 4.5 mW. The figures are listed below.

============  =========  =========  ======  ==============
Level         VDD        VSS        Limit   Run
============  =========  =========  ======  ==============
``rqp_top``   1.121%     1.126%     1.8%    release-3
``rqp_part``  0.201%     0.274%     0.6%    release-3
============  =========  =========  ======  ==============

The drops of the two levels add, so the whole block's worst drop at full
load is at most 1.40% of the 2.4% that the specification allows.

7. Memory Test
==============

The memory test runs March C- on all 18 SRAMs in parallel through APB. Its
registers are listed below.

======  =========  =====  =======  ======  ===============================================
Offset  Register   Bits   Field    Access  Use in the test
======  =========  =====  =======  ======  ===============================================
0x008   CTRL       0      enable   RW      0 before a test
0x010   STATUS     1      idle     RO      The core is disabled and drained
0x010   STATUS     3      busy     RO      A test runs
0x010   STATUS     4      done     RO      A test has completed since the core reset
0x010   STATUS     5      pass     RO      All 18 fail bits are 0, valid with ``done``
0x014   ERROR      1      refused  RW1C    A start was refused
0x018   BIST_CTRL  0      start    WO      Writing 1 requests a test
0x01C   BIST_FAIL  15:0   part     RO      Partition ``p``, SRAM ``m`` at bit ``4p + m``
0x01C   BIST_FAIL  16     rob0     RO      ``u_rob0`` failed
0x01C   BIST_FAIL  17     rob1     RO      ``u_rob1`` failed
======  =========  =====  =======  ======  ===============================================

In BIST_FAIL, ``m`` is 0 for ``u_coef0``, 1 for ``u_coef1``, 2 for ``u_tok0``
and 3 for ``u_tok1``. The test is run as follows.

#. Write 0 to CTRL.enable, stop the coefficient stream, and let the array
   take all beats and scales.
#. Poll STATUS until ``idle`` is 1.
#. Clear ERROR.refused and write 1 to BIST_CTRL.start.
#. Poll STATUS and ERROR until STATUS.busy or ERROR.refused is 1. A refused
   start means that the block was not empty, and the sequence starts again
   from step 2.
#. Poll STATUS until ``done`` is 1, then read ``pass`` and BIST_FAIL. The
   test's length is given in Obernai-RQP Interface, section 6.
#. Send a whole coefficient set, then write 1 to CTRL.enable.

The test discards every coefficient set, and ``act_ready`` and
``coef_ready`` are 0 while it runs. Inside the partition the test reaches
the four SRAMs through the ports ``bist_active``, ``bist_ce``, ``bist_we``,
``bist_addr``, ``bist_wdata``, ``bist_cmp`` and ``bist_expect``, and
``bist_fail[3:0]`` returns one sticky bit for each SRAM. The test passed on
the final netlists of both levels, and a model with bit 37 stuck at 1 made
it flag all 18 SRAMs.

8. Spare Cells
==============

8.1 Islands
-----------

Each level carries islands of unused spare cells for metal-only changes.
They are placed after global placement as top-level instances of the
level's netlist and stay in the final layout. Every spare is an LVT
cell of the kit. Each island has one TIEHI and one TIELO cell, every input
of its spares is tied to one of their nets, and every output is left open.
The flops have D and CLK tied, and the clock gates CLK, ENA and SE.

The instances and nets are named as listed below, where ``NN`` is the
two-digit island index and ``K`` counts the cells of one kind.

=======================  =========================  ================================
Name                     Cell                       Use
=======================  =========================  ================================
``spare_iNN_KIND_K``     LVT cell of the kind       Spare cell
``spare_iNN_tiehi``      ``TIEHIx1_ASAP7_75t_L``    Drives net ``spare_iNN_one``
``spare_iNN_tielo``      ``TIELOx1_ASAP7_75t_L``    Drives net ``spare_iNN_zero``
=======================  =========================  ================================

``KIND`` is one of ``inv``, ``buf``, ``nand2``, ``nor2``, ``aoi22``, ``oai22``,
``xor2``, ``dff`` and ``icg``. The spare flops are scan flops on the
chains, with D on the island's tie-low net, SE on ``scan_en`` and their
clock from the island's clock gate. That gate takes CLK from the nearest
leaf of the ``clk`` tree and has ENA and SE both on ``scan_en``, so the
spare flops are clocked while shifting and unclocked in mode ``func``. The spare-cell list
gives every input of a spare with its net, and the check requires the
shift pins of the flops and the gate to be driven by logic. A spare flop
is in use once its D has left the tie nets, and a spare clock gate once
its ENA has left the ``scan_en`` net (tied high, for example). A spare in
use leaves the list, and a spare flop in use keeps its SI and SE and its
place in its chain. The clock-gate coverage counts an unused spare flop as
an ungated flop.

The metal changes use 48 of the top's 143 spares and leave 95, as the
table below gives by kind. Revision 0x02 (release 1.3) took 44 in islands
i01, i02 and i04 to i08 (``runs/eco-1.rst``), and revision 0x03 (release
1.4) took four more: NOR2 spares in islands i02 and i07 and INV spares
in i01 and i03. The partition's 247 spares are all unused.

========  =====  ==================  ==================  ======
Kind      Drawn  Used by 0x02        Used by 0x03        Left
========  =====  ==================  ==================  ======
inv       22     13                  2                   7
buf       11     0                   0                   11
nand2     22     12                  0                   10
nor2      22     7                   2                   13
aoi22     11     5                   0                   6
oai22     11     0                   0                   11
xor2      11     2                   0                   9
dff       22     5                   0                   17
icg       11     0                   0                   11
========  =====  ==================  ==================  ======

Every island holds 13 spares, two each of ``inv``, ``nand2``, ``nor2`` and
``dff`` and one each of ``buf``, ``aoi22``, ``oai22``, ``xor2`` and ``icg``.
The islands in the final layout of each level are counted below, as the
spare-cell check of run release-3 found them. The top's figures leave out
the cells inside its partitions.

============  ========  ======  =========
Level         Islands   Spares  Tie cells
============  ========  ======  =========
``rqp_part``  19        247     38
``rqp_top``   11        143     22
============  ========  ======  =========

8.2 Spare-Cell List
-------------------

The list of each level (``rqp_top_spares.csv`` and ``rqp_part_spares.csv``)
holds one row for every cell of the islands, tie cells included, ordered by
island and kind. Its columns are listed below.

===============  ==============================================================
Column           Content
===============  ==============================================================
``instance``     Instance name in the level's netlist
``cell``         Library cell
``kind``         One of the nine kinds, or ``tiehi`` or ``tielo`` for a tie cell
``island``       Two-digit island index
``x_um``         x of the cell's placement point in the DEF, in um in the level's
                 own coordinates
``y_um``         y of the cell's placement point, in the same way
``orientation``  DEF orientation of the cell (``N``, ``FS`` and so on)
``tie_nets``     For a spare, each input pin with its net, such as
                 ``A=spare_i03_zero B=spare_i03_one``. For a tie cell, its
                 output pin and net.
===============  ==============================================================

``make handoff`` writes both lists with ``scripts/spare_cells.py`` from the
final DEF of each level, which is the one that sign-off judged. Pin
directions come from the kit's LEF, and at the top also from the
partition's abstract. The check prints the spares by kind and island. The
target fails, and no set is written, in each of the cases below.

* The DEF holds no spare cell.
* An input of a spare is on no net, or on a net that no TIEHI or TIELO
  output drives.
* A tie net is also driven by another output or by an input port, or is
  driven both high and low.
* An output of a spare reaches another pin, so the spare is in use.
* An instance named ``spare_`` breaks the naming, is not placed, has no pin
  directions, or is a cell of another kind than its name gives.
* A tie cell of an island drives a net other than its own.

An input tied by the tie cell of another island is accepted and named in
the report. In runs release-5 and release-6 the check ended with the
line below for the top.

.. code-block:: text

   spare cell check: 95 spares left and 48 in use in 11 islands, 217 inputs of spares left, 0 not tied or driven, 0 faults, list build/handoff_work/rqp_top_spares.csv pass

9. Estimates and Limitations
============================

The items below limit what the set shows. Each names the run that
measured it.

* The SRAM ``fakeram_256x128`` has a typical timing view only, derated by
  10% at every corner, so every path through an SRAM and every power
  figure with the SRAMs is an estimate (release-3).
* The kit has no layout of the SRAM. It is an empty cell in the GDS, and
  DRC and LVS take it as a black box with its LEF pins (release-3).
* DRC ran at each level on the windows of the sign-off run and on three
  further draws with the seeds 1 to 3. Every draw covered 36 of the
  partition's 143 windows and 137 of the top's 682, and every draw passed
  (release-3).
* The kit has no LVS deck. The metal and vias of the GDS were traced to the
  cells' pins, no device was extracted, and the top traced the partitions
  to their pins without looking inside (release-3).
* The shift mode of the top was not searched for crossings (release-3).
* The drop is analysed at full load only. The power runs of the quarter-rate
  and idle workloads measure power without a drop analysis (release-3).
* Glitch power is not counted, because the activity comes from a
  simulation without cell delays (release-3).
* Hold in flat timing is +10.5 ps at FF, so the hold margin is small. The
  top's worst setup is +31.9 ps at SS, on the path from
  ``u_rob.quant_ready[3]`` to the partition input ``u_part3/quant_ready``,
  and the ``rst_n`` port path has +348.8 ps (release-3).
