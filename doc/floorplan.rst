.. ============================================================================
.. floorplan.rst
.. Top floorplan of Obernai-RQP with its sizes
.. ============================================================================

=========================
Obernai-RQP Top Floorplan
=========================

1. Design
=========

The top ``rqp_top`` is a rectangle with the four hardened partitions 2 x 2
around a vertical spine. The west partitions face the spine with their pin
edge, and the east partitions are mirrored so that their pin edge faces it
too. The spine holds a corridor of rows along the west partitions' pins, the
two reorder-buffer SRAMs, and the top logic column. A channel of rows runs
between the north and south rows of partitions, and its two mouths take the
activation pins in the west and the output and scale pins in the east.

Every size below is derived from the partition abstract by the
floorplan hook of the top's flow (``flow/rqp_top/footprint.tcl``), so the floorplan follows the partition when
its synthesis changes its width. The abstract and the timing views of the
three corners are those of the routed partition. The figures are those of
its abstract of 129.168 x 103.68 um.

2. Derived Sizes
================

The sizes follow from the partition abstract and the settings in
``flow/rqp_top/config.tcl``, as listed below.

=================== ============ ===============================================
Size                Value (um)   Derivation
=================== ============ ===============================================
Partition           129.168 x    Abstract of the routed partition
                    103.680
Corridor            10.044       10 um, the SRAMs' x rounded up to a site
SRAM column         16.720       Width of ``fakeram_256x128``
Logic column        23.780       Rest of the spine
Spine               50.544       East row x (partition width plus 50 um,
                                 rounded to the 1.728 um grid of sites and
                                 vertical tracks) less the partition width
North row y         113.664      Partition height plus 10 um, rounded down to
                                 the 0.192 um grid of rows and M4 and M6 tracks
South row y         0.024        Raise that puts the mirrored M4 pins on tracks
Channel             9.960        North row y less the south row's top
Die                 308.880 x    Two partitions and the spine, by the north
                    217.344      row y plus one partition
=================== ============ ===============================================

The partition's signal pins sit on its own M4 tracks. A partition mirrored in
y would bring them half a track off the top's M4 grid at y = 0, so the south
row is raised by 0.024 um, which puts the pins of all four partitions on
tracks.

3. Blocks
=========

The blocks are placed as shown below, with the lower-left corner of each
placed outline in um.

===================== ============ ========== ========== ================
Instance              Orientation  x          y          Pin edge
===================== ============ ========== ========== ================
``u_part0``           R0           0.000      113.664    East
``u_part1``           MY           179.712    113.664    West
``u_part2``           MX           0.000      0.024      East
``u_part3``           R180         179.712    0.024      West
``u_rob.u_rob0``      MY           139.212    133.344    East
``u_rob.u_rob1``      MY           139.212    0.000      East
===================== ============ ========== ========== ================

``u_rob0`` is flush with the north edge and ``u_rob1`` with the south edge,
which leaves 49.3 um of rows in the middle of the spine for the scale loop.
The SRAMs' y is on the M4 pitch, which keeps their pins on tracks. The core
starts one row (0.27 um) above the die's south edge, so that the rails of
the first row stay inside the die. Rows are cut with a halo of 1.0 um around
every block, and every row segment has end caps and tap cells at most 25 um
apart, the corridor's included.

Wires from the corridor to the logic column cross the SRAMs on M5 to M7,
because the SRAMs block M1 to M4. M6 is the only horizontal layer over them,
and two thirds of its tracks stay free of the reserved bands (section 5).

4. Pins
=======

The top's pins leave through the channel mouths and the spine, because the
partitions fill the rest of each edge up to M6. Pins on the west and east
edges use M4 and M6, and pins on the north and south edges use M5 and M7.
Each pin is 0.4 um long and sits on every second track, at least two tracks
clear of supply straps and their via pads and 0.3 um clear of a block. A
strap that stops within 1 um of a pin's inner end closes its tracks too,
because M7 straps end at their last M8 crossing, up to 0.45 um short of
the north edge, and a pin beyond that end would break the end-of-line
spacing. The
north and south openings are the corridor and the logic column, since the
SRAMs reach those edges.

The pins and slots of each edge are given below, with the width of its
opening in um.

====== ============================================== ===== ======= ===== =====
Edge   Ports                                          Pins  Opening Slots Use
====== ============================================== ===== ======= ===== =====
West   ``act_*``                                      66    9.96    164   40%
East   ``out_*``, ``scale_*``                         149   9.96    164   91%
North  ``coef_*``, APB, ``clk``, ``rst_n``            222   33.82   548   41%
South  ``scan_en``, ``scan_in``, ``scan_out``         81    33.82   567   14%
====== ============================================== ===== ======= ===== =====

The east edge is the tightest. Its slots fall short of the 182 of a bare
10 um opening by the corner margins, by the 0.04 um that the channel loses
to the track grids, and by the M6 tracks beside the strap pair that crosses
the channel.

Buses are spread evenly over their edge in bit order. ``clk`` and ``rst_n``
take the two north slots nearest the middle of the spine, which lie at the
west end of the logic column (x = 156.24 um), since the SRAM column itself
has no slot.

5. Reserved M6 Bands
====================

A third of the M6 tracks over each partition is reserved for the array's
operand buses, as one band of 2.88 um (45 tracks) at the centre of every
8.64 um period (32 rows, 135 tracks). The period, height and offset are kept
in ``flow/common/m6_bands.tcl`` for both levels. The top reads each
partition's placed outline and orientation, checks that both partitions of
a row reserve the same heights, and blocks those heights for its signals and
straps across the whole die width, spine included. The channel between the
rows lies at heights where no partition has a band, so it keeps all its M6
tracks for the top's pipelines and pins.

The bands lie at the heights below, with k from 0 to 11, in um.

====== ========================== ==========================
Row    From                       To
====== ========================== ==========================
South  2.904 + 8.64 k             5.784 + 8.64 k
North  116.544 + 8.64 k           119.424 + 8.64 k
====== ========================== ==========================

6. Power Grid
=============

The top's grid reaches from the bumps on M9 down to its own rails, to the
partitions' supply pins, which are M6 straps outside the bands, and to the
SRAMs' supply pins, which are M4 stripes across their width. The top's straps
are listed below, in um.

====== =========== ====== ======== ====== ======================================
Layer  Direction   Width  Spacing  Pitch  Use
====== =========== ====== ======== ====== ======================================
M1     horizontal  0.018  none     0.54   Rails of the top's rows
M2     horizontal  0.018  none     0.54   Rails of the top's rows
M5     vertical    0.120  0.072    5.4    Rows of the spine and channel, and
                                          the SRAMs' M4 supply pins
M6     horizontal  0.288  0.096    8.64   One pair per band period, 1.6 um into
                                          it, clear of the bands of both rows
M7     vertical    0.544  0.128    5.4    Whole die, onto the partitions' M6
                                          supply pins
M8     horizontal  2.000  1.125    6.25   Mesh over the whole die
M9     vertical    2.000  1.125    6.25   Mesh over the whole die, a pair
                                          astride every bump column
====== =========== ====== ======== ====== ======================================

The M5 straps are centred on the die, so that none comes within two pin
lengths of the west or east edge, where its via pads would close M4 tracks
in the channel mouths. The V6 and V8 arrays use cut pitches of 0.078 and
0.114 um, which keep them within their spacing rules.

The M7 straps cross every supply strap of the partitions twice as often
as the first plan's pitch of 10.8 um. With the wider pitch, and the
partition's earlier grid that brought VSS out on 12 M6 straps against 24
for VDD, the VSS drop at the middle of the north partitions read 2.25%.
The partition now brings out 24 M6 straps of each supply.

M8 and M9 carry nothing but the mesh, so their straps are as wide as the
layers allow (2 um) and VDD and VSS alternate every 3.125 um, which
leaves the end-of-line and wide-metal spacing of 1 um with room. The drop
from each bump spreads through these two layers before it reaches the
partitions' pins and the rows. Per net, the mesh has a sheet resistance
of 1.25 ohm on each layer, against 3.1 ohm on M8 and 6.3 ohm on M9 with
the straps of the first plan (1.6 um at pitches of 12.5 and 25 um), at
the 0.4 ohm a square that sign-off takes for both layers.

One bump stands at the centre of every whole 50 um tile of the die, and the
tiles are centred on it, which gives 6 x 4 bumps from (29.44, 33.672) um.
VDD and VSS alternate as on a checkerboard. Each bump lands on its own
net's strap in the M9 pair of its column, 1.5625 um to either side of the
bump, over a pad taken as 16 um long. The IR analysis feeds it at nine
points 2 um apart on the strap's centre line. The floorplan step writes
these feed points to ``build/rqp_top/floorplan/bumps.toml``, and the
sign-off configuration repeats them.

7. Scan
=======

The top's own flops are replaced by scan flops after the floorplan, each
DFFHQNx by the SDFHx of the same drive and threshold under the same name.
The scan enable of every scan flop and of every clock gate is taken to
``scan_en``, the gates that synthesis inferred included, so that every
gated branch passes the clock while shifting. ``scan_en`` then gets a
buffer tree in the clock-tree stage (235 buffers for 2,691 pins).

After global placement the flops are stitched by location into eight
chains from ``scan_in[32]`` to ``scan_in[39]`` and ``scan_out[32]`` to
``scan_out[39]``, which replace the ties of the RTL. Chains 0 to 31 pass
through the partitions and are wired by the RTL. The scan ports are timed
against ``clk`` in both modes, so every chain starts and ends on a ``clk``
flop. The ``clk`` flops are cut into stripes of equal count from south to
north, and each chain runs east along the lower half of its stripe and
back west along the upper half. The 114 ``pclk`` flops sit in the middle
of the northmost chain between two lockup latches (DLLx1, open while the
clock of the flop before it is low), so that each domain captures the
shifted bit whatever the skew between the two trees. The second stage of
every synchronizer follows its first stage in its chain, so no chain ends
on a first stage.

The 22 spare flops of the top's islands (section 9) are scan flops of
``clk`` and join the chains as well. After the tree is built, each
island's clock gate is hung on the nearest leaf of ``clk``, before the
chains are ordered by the tree, so the spare flops follow the flops of
that leaf. No chain ends on a spare flop, and no lockup latch follows
one, because a spare flop has no reset, its D is tied, and its clock
stops outside shift.

The chains are listed below. The kit's scan flop has only a QN output, so
every stage inverts the shifted bit.

======== ======= ======= ============================================
Chain    Flops   Lockups Clocks
======== ======= ======= ============================================
32 to 38 299     0       ``clk``
39       299     2       ``clk``, then ``pclk``, then ``clk``
======== ======= ======= ============================================

The shift simulation of the project's own checks passed through all 40
chains of the final netlist with the partition's routed netlist, 22,316
flops in all, of which 174 are spare flops (run release-8).

8. Clock Trees
==============

``clk`` enters at the middle of the spine on the north edge and ``pclk``
beside it. The trees are built with a BUFx16f root and BUFx4 to BUFx12
buffers, a skew limit of 25 ps, a non-default rule on the root nets, and
clock wires estimated on M5. Each partition's clock pin carries its own
tree's insertion delay in its timing view (196 to 258 ps at SS and 119 to
164 ps at FF), so the builder drives the partition pins early and delays
the top's registers by as much. The two SRAM clock pins are taken off
before the tree is built, and each then gets a buffer of its own beside
the nearest leaf buffer of the free-running register tree, driven from
the same net. The SRAMs then see every edge with the registers' latency,
and no register leaf carries their load.

The trees are summarized below, as the builder reports them at SS on
estimated wires, before the steps that follow.

======== ====== ======== ================== ================ =============
Clock    Sinks  Buffers  Latency (ps)       Largest slew at  Wire (um)
                                            a register (ps)
======== ====== ======== ================== ================ =============
``clk``  2,260  367      123.7 to 417.6     37.2             6,039
``pclk`` 110    28       164.9 to 174.1     23.6             405
======== ====== ======== ================== ================ =============

The ``clk`` range runs from the partition pins, which arrive early by the
partitions' insertion delay, to the top's registers.

The builder delays every sink of the free-running clock to the same
latency as the gated registers, through a chain of buffers that toggles in
every cycle. After the tree, the sinks outside the root gates (the reset
synchronizer and pipeline, the core-side synchronizers, ``status_c`` and
the gates ``u_gate_mbist`` and ``u_gate_handshake``) are moved onto two
leaves of their own, driven from the net two levels above the root gate
``u_root_act``, and the 24 buffers left without loads are removed. Those
sinks then see the clock about 100 ps before the other registers at SS,
and hold repair pays for it with buffers on the paths that they launch
(section 14). The registers behind ``u_gate_handshake`` (20) and
``u_gate_mbist`` (48) launch into the core logic and the SRAM inputs, and
took 53 and 119 hold buffers that way. Each of the two gates therefore
drives its registers through a chain of BUFx2 buffers, added one at a
time until their mean arrival at SS reaches that of the registers behind
the root gates (7 buffers for ``u_gate_handshake`` and 5 for
``u_gate_mbist``, from 315 and 339 ps to about 440 ps on placement
estimates). The chains switch only while their gate is open, which is
never in idle.

The root gates keep their late clock, because their enables come from
the ports (``act_valid``, ``coef_valid``) with budgets from the mean
arrival. The free-running buffers are then taken down to the smallest
size that drives their own load, those that lead to the root gates
included. Only the trunk that feeds both the root gates and the
partitions keeps the builder's size, because a slower edge at the
partition pins delays every partition output, and with it resized the
scan outputs missed their flow budget by 10 ps.

The cells of the final ``clk`` tree are counted by branch below, with the
power of each workload (run release-3, ``make clock-tree-top``).

======================================  =====  ==========  ============  ==========
Branch                                  Cells  Full (uW)   Quarter (uW)  Idle (uW)
======================================  =====  ==========  ============  ==========
Trunk buffer                            1      26.8        26.8          26.8
Free-running, to the partition pins     4      32.7        32.7          32.7
Free-running, to the root gates         5      34.9        34.9          34.9
Free-running, to ungated sinks          2      25.0        25.0          25.0
Clock gates on the free-running clock   6      9.8         7.9           5.0
Behind ``u_root_act``                   63     218.5       88.6          0.2
Behind ``u_root_coef``                  76     18.9        0.3           0.3
Behind ``u_root_scale``                 36     0.4         0.4           0.2
Behind ``u_root_rob``                   119    36.7        10.2          0.5
Behind ``u_gate_mbist``                 11     0.0         0.0           0.0
Behind ``u_gate_handshake``             8      0.0         0.0           0.0
Clock gates behind a gate               64     27.2        14.1          0.4
======================================  =====  ==========  ============  ==========

The free-running part of the tree (the first five rows) takes 124 uW in
idle, 99% of the tree's idle power. Sized by their own load, the buffers
to the root gates take 34.9 uW, where they took 43.2 uW at the builder's
size in release-2 (run power-top-5). The chains behind ``u_gate_mbist``
and ``u_gate_handshake`` draw nothing in any of the three workloads.

After the tree the constraints are read again with propagated clocks, so
that the port budgets count from the mean clock arrival, and setup and
hold are repaired in both modes at SS and FF with margins of 10 ps and
5 ps.

9. Spare Cells
==============

Both levels carry spare cells for a later change in metal only. They stand
in islands of 13 cells each, all LVT, with a tie-high and a tie-low cell of
their own. The mix of one island is given below.

============ ======================== ===== =====================
Kind         Cell                     Count Inputs tied to
============ ======================== ===== =====================
Inverter     ``INVx2_ASAP7_75t_L``    2     low
Buffer       ``BUFx2_ASAP7_75t_L``    1     low
NAND2        ``NAND2x1_ASAP7_75t_L``  2     high
NOR2         ``NOR2x1_ASAP7_75t_L``   2     low
AOI22        ``AOI22x1_ASAP7_75t_L``  1     high
OAI22        ``OAI22x1_ASAP7_75t_L``  1     low
XOR2         ``XOR2x1_ASAP7_75t_L``   1     low
Flop         ``SDFHx1_ASAP7_75t_L``   2     D low, scan pins in a chain
Clock gate   ``ICGx1_ASAP7_75t_L``    1     ENA and SE on ``scan_en``
============ ======================== ===== =====================

The islands are created by ``flow/common/spares.tcl`` right after global
placement, before the scan chains are stitched, so that the spare flops
join the chains. The hook clusters the placed logic cells by k-means (started from
cells spread evenly through the list sorted by position, so that a run
repeats exactly) and puts one island at the centre of each cluster. Each
island therefore lies among the logic that it serves, in the lanes and the
quantizer of the partition or in the spine of the top, and never in a
corner. Every input of the gates is tied through the island's tie cells
(nets ``spare_iNN_one`` and ``spare_iNN_zero``) and every output is left
open. The gates, the tie cells and the tie nets are marked dont_touch, so
that no repair resizes, buffers or removes them. The flops and the clock
gate are not, because the tree builder stops on a clock sink that it may
not touch. Legalization keeps two sites
free on either side of each spare cell, and no decap cell is placed within
1 um of one, so that a change can reach the pins with short wires.

The islands of each level are listed below, from the hook's own report
in run release-3.

============== ======= ============= ============== ================ ===============
Level          Islands Spare cells   Share of cells Mean spacing of  Farthest logic
                       (and ties)                   islands (um)     cell (um)
============== ======= ============= ============== ================ ===============
``rqp_part``   19      247 (38)      1.0%           17.9             25.5
``rqp_top``    11      143 (22)      1.0%           30.5             96.2
============== ======= ============= ============== ================ ===============

The share counts the spares against the level's placed cells at sign-off
(run release-3), given below with and without the spares and their tie
cells. The clock-gated share of the top is that of release 1.3 (run
release-4), where the five spare flops that the metal change uses count
as design flops on free clocks, and only the 17 unused ones as spares.

============== =================== ====================== ==========================
Level          Placed cells        Without spares and     Clock-gated flops, spare
                                   ties                   flops as ungated (without)
============== =================== ====================== ==========================
``rqp_part``   25,041              24,756                 98.0% (98.8%)
``rqp_top``    14,179              14,014                 97.2% (97.8%)
============== =================== ====================== ==========================

The farthest cells of the top are the port buffers at the two mouths of
the channel, and every island of the top lies in the spine or the
channel. The spares add 36.8 um2 to the partition, which moves its placed
utilization from 52.3% to 52.9% of the area free of macros and halos. The hand-off set lists every spare with its
cell, location and tie nets, and ``scripts/spare_cells.py`` fails on an
unused spare with an input that no tie cell drives, and on a spare in use
with an input that nothing drives (``doc/handoff.rst``). The metal change
of release 1.3 uses 44 spares of the top (``runs/eco-1.rst``).

A change in metal only reaches the logic of its own level. The partition
is one hardened block, and a change in its metal applies to all four
instances alike. No island of the top can serve logic inside a partition,
whose abstract closes M1 to M6. Within a level, every logic cell lies
within the farthest distance of the table above from an island, and the
cost of a spare gate is mostly the load of its wire. The delay that one
wire leg adds at SS is given below, as the driver's extra delay for the
wire's load plus the wire's own Elmore delay. The wire takes the mean of
the M4 and M5 figures of the platform's layer RC (``setRC.tcl`` of the
asap7 platform in OpenROAD-flow-scripts, 19.8 ohm and 0.181 fF per um).
The cells take the SS Liberty of the LVT cells, with an input slew of
20 ps and 1 fF at the far end.

=============  =========  ==========  ======================  ====================
Distance (um)  Wire (fF)  Wire (ohm)  Driven by NAND2x1 (ps)  Driven by BUFx2 (ps)
=============  =========  ==========  ======================  ====================
10.0           1.8        198         9.7                     2.4
25.5           4.6        505         25.3                    9.9
50.0           9.0        990         51.5                    24.6
96.2           17.4       1,905       106.8                   58.9
=============  =========  ==========  ======================  ====================

A gate put into a path costs two legs, to the island and back, and its own
delay (about 18 ps for ``NAND2x1`` and 27 ps for ``BUFx2`` at SS). At the
partition's 25.5 um this comes to about 55 ps, with a driver of ``BUFx2``
strength on the way out. At the top's 96.2 um a ``NAND2x1`` would drive
the wire back with an edge of 220 ps. The island's ``BUFx2`` then follows
it, and the change costs about 165 ps. These are 6% and 19% of the cycle
less its uncertainty (861.8 ps). A path can take the change only where its
slack at SS covers this cost, which the change's own timing run must show.
Paths near the worst setup slack of release-3 (+21.9 ps in the partition,
+31.9 ps at the top) can take a gate only from an island within about
10 um, at about 30 ps for both legs and the gate. The farthest cells of
the top, the port buffers at the channel mouths, serve the activation
ports in the west and the output and scale ports in the east. Their port
budgets leave 461.8 ps and 501.8 ps of the cycle, and a change there
takes about a third of that. A longer reach can be split by the ``BUFx2``
of an island on the way, since neighbouring islands of the top are
30.5 um apart.

Every flop of the design is a mux-D scan flop on a chain, the spare flops
included. The two flops of an island are ``SDFHx1_ASAP7_75t_L`` with D on
the island's tie-low net, SE on the ``scan_en`` net of the nearest scan
flop, and SI and QN in a chain (section 7, and ``doc/constraints.rst``,
section 6.5). They are clocked from the island's clock gate, whose ENA
and SE are both on ``scan_en``. The gate's CLK stays tied through the
clock-tree build and is then hung on the nearest leaf of the ``clk`` tree
that drives scan flops (``flow/common/spare_clocks.tcl``), so the gates
change neither the tree nor its balance. The flops therefore get clock
edges only while shifting, idle power is not raised, and the flops count
as gated. ENA is not tied low, because the
sign-off timer then holds the gated clock constant even with SE at 1, and
the shift paths into and out of the spare flops were timed in no mode
(``runs/scan-spares-1.rst``). A metal change that puts a spare flop to use
moves its D onto the new logic and keeps SI and SE, so the chain keeps its
length and last flop (``eco/README.rst``).

The cost against plain spare flops with tied clocks is given below, from
the cells' LEF widths.

======================================  ========================  ======================
Figure                                  Plain flop, clock tied    Scan flop, gated clock
======================================  ========================  ======================
Flop of the island                      ``DFFHQNx1_ASAP7_75t_L``  ``SDFHx1_ASAP7_75t_L``
Flop width (um)                         1.080                     1.350
Island, 13 spares and 2 ties (um2)      1.939                     2.085
Partition, 19 islands (um2)             36.8                      39.6
Top, 11 islands (um2)                   21.3                      22.9
======================================  ========================  ======================

No tie cell is added, and the partition's utilization rises by 0.04
points.

10. Decoupling Cells
====================

10.1 Sizing and Placement
-------------------------

Decap cells stand in the white space beside the three regions whose
current comes in bursts at the clock edge: the clock buffers and gates,
the MAC lanes (partition only) and the SRAMs' pin edges. Each region gets
as much capacitance as it switches in one cycle, C = P / (f V^2), from
its dynamic power at full load and TT (0.7 V, 1.125 GHz). The intrinsic
capacitance of the idle cells comes on top and is not counted. A decap cell
is counted at 0.643 fF for each transistor pair, the input capacitance of
``INVx1`` at TT, so ``DECAPx10`` holds 6.43 fF in 1.188 um of row.

The regions and their sizes are given below. A cell is counted in the
lanes if it lies within 3 um of a lane register, and at the SRAM pins if
it lies within 5 um of an SRAM signal pin. The partition's shares come
from its power run on the layout before decaps (run power-part-3), and its
power run of release-3 gives the same figures within 2%. The top's shares
(0.86 and 0.10 pF) were set from a power run of its layout before spares
and decaps. The table gives the top's figures of release-3, which lie
within 10% of them.

========== ============= ================ ============ ============== ===========
Level      Region        Dynamic power    Charge per   Switched       Decap placed
                         (mW)             cycle (pC)   capacitance    (pF)
                                                       (pF)
========== ============= ================ ============ ============== ===========
rqp_part   Clock tree    4.06             5.15         7.36           7.36
rqp_part   MAC lanes     4.22             5.35         7.65           7.66
rqp_part   SRAM pins     0.79             1.01         1.44           1.44
rqp_top    Clock tree    0.43             0.55         0.79           0.86
rqp_top    SRAM pins     0.06             0.08         0.11           0.10
========== ============= ================ ============ ============== ===========

The partition thus holds 16.5 pF in 4,169 decap cells, and the top
0.96 pF in 215. ``flow/common/decaps.tcl`` places them before global
routing, so that the router sees their M1 shapes. For each region it
fills the free sites that lie nearest the region's cells first, within
3 um, and stops at the region's share, clock first. The SRAMs' own
switching (12.2 mW in the four SRAMs of a partition) is drawn inside the
macros, whose views model no supply network, and is not covered.

Decap cells are physical-only, like fill and taps. The floorplan check
of the placed partition and the sign-off utilization leave them out, so
they never count against the 52% utilization. The charge per cycle does
not change with the 833.3 ps clock of the
1.2 GHz grade, because the activity per cycle stays the same.

10.2 Droop of the MAC Lanes
---------------------------

All 16 lanes load their product and accumulator registers on the same
edge, and at the last cycle of a pass their hold registers too, so the
lanes are the partition's largest burst. Their droop is estimated at TT
(0.7 V), the corner of the power run. The droop as a share of VDD hardly
depends on the corner, since both the charge and the holding charge
scale with the supply. The estimate is made by ``scripts/lane_droop.py``
from the routed DEF, netlist and SPEF, the kit's TT Liberty, and the
sign-off static drop run of the full-load workload, which writes each
instance's power and each cell's supply pin voltages.
``make check-lane-droop`` runs both and fails above the target.

The lane region holds every cell within 3 um of a lane cell, where the
lane cells are the lane registers (``u_lane*``) and the logic in front of
their D pins, back to the previous registers. The region's charge in the
worst cycle is counted as follows.

* The lane cells draw their mean charge per cycle from the power run
  (internal and switching power over VDD and f), scaled by the ratio of
  the worst cycle to the mean. That ratio comes from a zero-delay
  simulation of the lane logic in the netlist over 8,192 pairs of random
  register states. Each rising output draws its net's capacitance (pins
  from Liberty, wire from SPEF) from VDD. The mean counts the hold
  registers in one cycle of 32, and the worst cycle takes them all.
* The other cells of the region (clock buffers and gates, coefficient
  registers) draw their mean charge per cycle.
* The whole worst-cycle charge is taken as one pulse of 100 ps after the
  edge, the short end of the time in which the lanes switch together.

The charge is held up by the decap cells of the region and by the cells
that do not switch (below 1 nW of dynamic power). A cell that does not
switch holds its inputs at one rail, so only the gate capacitance of
the opposite device couples the rails through the driver. It is counted
at half the input capacitance from Liberty. Output diffusion and well
capacitance have no Liberty figure and are left out.

Grid resupply within the cycle is credited through a single-pole model.
The region's capacitance C is refilled from the partition's M6 supply
pins through a resistance R, so a pulse of current I over the window W
gives a droop of I R (1 - exp(-W / RC)). R is the worst static drop of
the region's VDD and VSS pins, added, over the region's own mean current.
This charges the drop from the neighbouring cells and the SRAMs to the
region, so R is overstated, and the droop is that of every current of
the partition scaling with the lanes' peak. RC comes to a few
picoseconds, so the grid, not the decaps, supplies nearly all of the
pulse. Without the grid, the droop would be the charge over C, which is
given as a bound. The supply pins are ideal, so the drop in the top's
grid, the bumps and the package is not in this figure and belongs to the
top's share.

The figures of the released layout, rebuilt at 833.3 ps, are given
below. They are estimates, because the power leaves out glitches, the
SRAM views are abstract and typical only, and random operands stand in
for the worst data.

==========================================  ==============================
Quantity                                    Value
==========================================  ==============================
Lane registers, lane cells                  1,088, 6,674
Cells in the region                         9,551
Mean lane charge per cycle                  5.24 pC
Worst cycle over mean, lane logic           1.26
Other cells of the region per cycle         4.16 pC
Worst-cycle charge of the region            10.75 pC
Decap in the region                         9.30 pF in 2,470 cells
Cells that do not switch                    0.29 pF of 488 cells
Static drop in the region, VDD and VSS      1.46 mV and 1.71 mV at 11.28 mA
Grid resistance of the region, R            0.281 ohm
Peak current over 100 ps                    107.5 mA
Time constant RC                            2.7 ps
Droop without the grid (bound)              1,121 mV, 160.2% of VDD
Droop with the grid (estimate)              30.2 mV, 4.3% of VDD
==========================================  ==============================

The estimate meets the 10% target of section 10.3, and the bound does
not. The droop scales with 1/W, because RC is far below the window. A
window of 50 ps gives 60.4 mV (8.6%) and one of 200 ps gives 15.1 mV
(2.2%).

The bound without the grid cannot be brought to 10% of VDD in the
partition. It would need about 144 pF more decap in the region, where
the free sites within 3 um of the lanes take about 7 pF more. A trial
build filled them (14.7 pF for the lanes, seeded from the lane logic as
well as the registers), with the results below. It lowered the bound
but not the estimate, and cost 2.3 ps of setup slack on the lanes'
critical path through the changed routing, so it was not kept.

==================================  =============  =============
Figure                              Released       Trial
==================================  =============  =============
Decap in the region                 9.30 pF        14.98 pF
Droop without the grid (bound)      160.2%         100.3%
Droop with the grid (estimate)      4.32%          4.20%
Setup slack, SS, functional         +21.1 ps       +18.8 ps
Hold slack, worst corner            +3.6 ps        +3.7 ps
Routing and DRC checks              pass, pass     pass, pass
==================================  =============  =============

The runs were the partition flow (``make final-part views-part``) at
commit ``a416864``, then ``signoff run signoff/rqp_part.toml`` with
``--only ir`` for power and drop and ``--only timing,routing,drc`` on each
layout. DRC ran on 36 of the 143 windows that the sign-off command draws.
The earlier bound of 45.5% of VDD took the mean charge against the
whole pin capacitance of the region's cells that do not switch, and left
the grid out. The clock and SRAM
regions and the top were not estimated again.

10.3 Droop Target
-----------------

The target is 10% of VDD (70 mV), the usual budget for dynamic drop. It
is a ceiling rather than a share, because setup is timed at SS with
0.63 V, which is already 10% below the nominal 0.7 V. The cells reach
0.63 V at a 10% droop only with no static drop and an exact regulator.
The static limits allow 2.4% per rail at full load over both levels, so
up to 4.8% between the rails, which leaves 5.2% for the dynamic drop of
both levels. The lane region measures 0.45% static and an estimated 4.3%
dynamic. With the top at its static limit (3.6% between the rails), the
top's grid, the bumps and the package then keep 1.6% of VDD for their
dynamic drop. Both partition figures are overstated, but this share must
be checked in the top's own analysis.

Any drop below 0.63 V must be covered by setup slack. The lanes hold the
partition's worst setup path at SS (``u_coef_store.weight[121]`` to
``u_lane[15].u_mac.product[18]``, +21.1 ps), with 716 ps from the launch
clock pin to the D pin. A chain of fan-out-of-four inverters, simulated
with the kit's SS transistor models at 100 C, is 5.6% slower at 0.60 V
and 13.2% slower at 0.567 V than at 0.63 V, so delay grows by about 1.2%
for each 1% of supply. If the whole path saw the low supply, the slack
would cover about 2.5% below 0.63 V. The droop lasts about one window,
so the estimated 4.3% costs the path at most about 5 ps.

10.4 Leakage
------------

The kit gives decap cells no Liberty view, so the power runs count no
leakage for them. It is estimated from ``INVx1`` at TT (0.5 nW for each
transistor pair), which gives 0.78 nW for each fF of decap, or 12.8 uW
for a partition and 0.75 uW for the top.

11. Routing and GDS
===================

Signals and clocks are routed on M2 to M7, and M8 and M9 carry only the
supply mesh. The reserved M6 bands are obstructions in the database, so
neither the global nor the detailed router enters them. M2 to M5 keep 80%
of their tracks for global routing, and M6 keeps what the bands and
straps leave. After global routing the design is repaired on global-route
parasitics, and after detailed routing on extracted parasitics, in up to
three rounds of repair and reroute.

The final stage checks antennas, places plain filler cells in every gap
left (decap cells carry M1 obstructions that could meet routed wires, so
they are placed before routing, section 10), connects every supply pin, checks the routing once more and writes
the final database, DEF and netlists. The GDS of the top's own cells is
then merged with the partition's GDS from its final stage. The kit ships
no layout of ``fakeram_256x128``, which stays an empty cell in the GDS.

12. Measured Results
====================

Runs P1 to P4 were placement runs with the abstract and timing view of the
placed partition, before scan. The later runs take the scan swap and
chains, and from run R1 on the views of the routed partition, whose
width went from 126.144 to 129.168 um before run R3. Timing is the
router's own. Placement figures are at SS with ideal clocks and
placement parasitics, and routed figures are on extracted parasitics,
the worst of the functional and shift modes. The SRAM views are typical
only, so every figure is an estimate.

The runs are listed below, with the sign-off figures where a run had
them.

===== ============================================ ========= ========= ============
Run   Change                                       Setup WNS Hold WNS  Static drop
===== ============================================ ========= ========= ============
P1    South row at y = 0                           +51.5 ps  n/a       n/a
P2    South row raised to put mirrored pins on     +72.0 ps  n/a       n/a
      tracks
P3    M9 pairs centred on the bump columns         +30.3 ps  n/a       n/a
P4    Core one row above the south edge, so that   +58.1 ps  n/a       n/a
      the first row's rails stay inside the die
S1    Scan swap and eight chains, the ``pclk``     -3542 ps  -7.0 ps   n/a
      flops in a chain of their own (clock tree)
S2    ``pclk`` flops between lockup latches in a   +22.2 ps  -2.9 ps   n/a
      chain of ``clk`` flops (clock tree)
R1    Routed partition views, SRAM clocks on a     +23.6 ps  -58.8 ps  n/a
      register leaf
R2    A clock buffer of its own for each SRAM      +16.6 ps  -39.6 ps  11.66%
R3    M8 and M9 at 2 um every 3.125 um, bump pads, +12.1 ps  -40.7 ps  2.25%
      the wider partition
R4    M7 straps every 5.4 um                       +11.3 ps  -71.0 ps  n/a
R5    Early clock of the reset synchronizer        +41.2 ps  +17.5 ps  1.56%
===== ============================================ ========= ========= ============

Every hold miss from R1 to R4 is the one path from ``rst_n`` in shift
mode (section 8). The drop of R2 and R3 is the worse of VDD and VSS as
sign-off read it. R4 was checked without the partitions' power, which
left its drop figure meaningless. R5 passed every check of the timing,
layout and logic groups of the sign-off command, with each partition
counted at 40.5 mW, and its merged GDS passed DRC and LVS. The function,
levels and project groups were not run on it. The run records under
``runs/`` give the failing paths and the fixes.

The figures of run R5 are given below.

=========================================== ==================================
Figure                                      Value
=========================================== ==================================
Top netlist                                 7,625 cells, 2,363 of them flops
Standard cells after placement              13,104 cells, 1,673 um2
Standard cells after routing                19,241 cells, 2,207 um2, of them
                                            2,573 hold buffers and 706 clock
                                            buffers
SLVT share                                  6.9% of the cells
Setup WNS, functional, SS and FF            +41.2 ps, +224.2 ps
Hold WNS, functional, SS and FF             +52.4 ps, +17.5 ps
Setup WNS, shift, SS and FF                 +253.5 ps, +584.1 ps
Hold WNS, shift, SS and FF                  +51.3 ps, +17.5 ps
Setup TNS                                   0 ps
Global route overflow                       0 on every layer
Global route usage                          11.9% in all, M4 highest at 24.8%
Detailed route violations                   0
Antenna violations                          0
Static drop at full load, VDD and VSS       1.13%, 1.56% (sign-off), limit
                                            1.8%
Power at full load                          179.4 mW, partitions included
=========================================== ==================================

13. Flow
========

Both levels run through the make flow of OpenROAD-flow-scripts, one
design configuration a level (``flow/rqp_part/config.mk``,
``flow/rqp_top/config.mk``) with its results, logs and reports under
``build/LEVEL/{results,logs,reports}/asap7/LEVEL/base``. The flow's
synthesis result is the project's own synthesis, and the project's
scripts run from the flow's hook variables, as ``tools/README.rst`` lists.
The make targets of the top and their results are listed below.

==================== =========================================================
Target               Result
==================== =========================================================
``synth-top``        ``1_2_yosys.v``, the partitions as black boxes timed by
                     the SS view
``floorplan-top``    die, partitions, SRAMs, bands, pins, grid and scan flops
``place-top``        placement with the chains stitched, ``3_place.def``
``cts-top``          trees, SRAM clocks on their branch, repair in both modes
``route-top``        routed and repaired on extracted parasitics
``final-top``        ``6_final.{odb,def,v,spef}`` and ``6_final.gds``, merged
                     with the partition's GDS; ``6_final_bands.def`` keeps
                     the band blockages that the final report removes
``views-top``        ``build/rqp_top/views``: the abstract with the bands
                     open, a timing view a corner and the SPEF
``latency-top``      clock latency at the partition pins and port registers
``hold-buffers-top`` hold buffers of the routed top by class and by the clock
                     branch of the register that launches into each
``image-top``        ``runs/rqp_top.png`` and ``runs/rqp_top_congestion.png``
==================== =========================================================

The top takes the partition's views from ``build/rqp_part/views`` and its
GDS from the partition's results as they stand, so a run of the top never
starts the partition's flow, and ``make views-part`` refreshes them.
``PART_VIEWS`` and ``PART_GDS`` can name another copy.

The check after global placement fails on any finding of the timer's
constraint check (unconstrained endpoints, ports without a delay, unclocked
registers, loops), on a constraint that matches nothing, on a block that is
not fixed, lies off the manufacturing grid or outside the die, or overlaps
another, and on a supply pin or net that is not connected to the grid.

14. Known Limits
================

The repairs add 789 hold buffers (run release-3, ``make
hold-buffers-top``), 470 of them on port inputs, whose minimum delay of
0 ps counts from the mean arrival while the capture register may see the
clock later, and 152 on the SRAM inputs. Charged to the register that
launches the worst hold path through each, 482 serve input ports, 132 the
reorder buffer's write registers, 89 the free-running flops on the early
leaves, 36 the partitions, 21 the memory test and 5 the handshake
registers. Release-2 had 1,132. Its flow, rebuilt with the core reset
timed from the clock pin (run tapeout-base, base), had 1,174, of which 172
served the memory test and handshake registers before their chains
(section 8).

The partition abstract blocks M1 to M6 over the whole partition, the
reserved M6 bands excepted. The router writes the closed layers 23 nm
beyond the outline on the south and north edges, which would reach past
the die's north edge over the top's north row, so the abstract script
clips every obstruction to the outline before it opens the bands. The
abstract rules of both levels fail on any obstruction or pin shape outside
the outline of a macro (``scripts/check_abstract_outline.py``).

The grid generator drops the M2 to M5 via stacks of one M5 strap at the
row ends beside the SRAM column, and those rails take their supply from
the next strap, 5.4 um away. Global routing fills one cell at the pin
edge of a reorder-buffer SRAM to 112% of the detailed router's capacity,
which the detailed route then clears with no violation.
