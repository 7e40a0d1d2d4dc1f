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
back west along the upper half. The 109 ``pclk`` flops sit in the middle
of the northmost chain between two lockup latches (DLLx1, open while the
clock of the flop before it is low), so that each domain captures the
shifted bit whatever the skew between the two trees. The second stage of
every synchronizer follows its first stage in its chain, so no chain ends
on a first stage.

The chains are listed below. The kit's scan flop has only a QN output, so
every stage inverts the shifted bit.

======== ======= ======= ============================================
Chain    Flops   Lockups Clocks
======== ======= ======= ============================================
32 to 38 296     0       ``clk``
39       291     2       ``clk``, then ``pclk``, then ``clk``
======== ======= ======= ============================================

The shift simulation of the project's own checks passed through all 40
chains of the final netlist with the partition's routed netlist, 22,135
scan flops in all.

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
(section 12). The root gates keep their late clock, because their enables
come from the ports (``act_valid``, ``coef_valid``) with budgets from the
mean arrival. The free-running buffers that do not lead to a root gate are
then taken down to the smallest size that drives their load.

The cells of the final ``clk`` tree are counted by branch below, with the
power of each workload (run power-top-5, ``make clock-tree-top``).

======================================  =====  ==========  ============  ==========
Branch                                  Cells  Full (uW)   Quarter (uW)  Idle (uW)
======================================  =====  ==========  ============  ==========
Trunk buffer                            1      27.0        27.0          27.0
Free-running, to the partition pins     4      25.6        25.6          25.6
Free-running, to the root gates         5      43.2        43.2          43.2
Free-running, to ungated sinks          2      28.0        28.0          28.0
Clock gates on the free-running clock   6      8.8         7.0           4.2
Behind ``u_root_act``                   65     212.3       86.7          0.2
Behind ``u_root_coef``                  89     19.6        0.3           0.3
Behind ``u_root_scale``                 31     0.3         0.3           0.1
Behind ``u_root_rob``                   142    35.0        9.8           0.6
Behind ``u_gate_mbist``                 6      0.0         0.0           0.0
Behind ``u_gate_handshake``             1      0.0         0.0           0.0
Clock gates behind a gate               64     26.3        13.9          0.4
======================================  =====  ==========  ============  ==========

The free-running part of the tree (the first five rows) takes 128 uW
in idle, 99% of the tree's idle power.

After the tree the constraints are read again with propagated clocks, so
that the port budgets count from the mean clock arrival, and setup and
hold are repaired in both modes at SS and FF with margins of 10 ps and
5 ps.

9. Routing and GDS
==================

Signals and clocks are routed on M2 to M7, and M8 and M9 carry only the
supply mesh. The reserved M6 bands are obstructions in the database, so
neither the global nor the detailed router enters them. M2 to M5 keep 80%
of their tracks for global routing, and M6 keeps what the bands and
straps leave. After global routing the design is repaired on global-route
parasitics, and after detailed routing on extracted parasitics, in up to
three rounds of repair and reroute.

The final stage checks antennas, places plain filler cells in every gap
(the kit's decap cells carry M1 obstructions that could meet routed
wires), connects every supply pin, checks the routing once more and writes
the final database, DEF and netlists. The GDS of the top's own cells is
then merged with the partition's GDS from its final stage. The kit ships
no layout of ``fakeram_256x128``, which stays an empty cell in the GDS.

10. Measured Results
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

11. Flow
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
``hold-buffers-top`` hold buffers of the routed top by class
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

12. Known Limits
================

The repairs add 1,132 hold buffers (run release-2, ``make
hold-buffers-top``), 649 of them on port inputs, which are timed from the
early copy of the mean arrival against the late arrival of the capture
register, and 251 on the SRAM inputs. The layout of run release-1 had 694
(552 on port inputs and 88 on SRAM inputs). All 1,132 take 27.3 uW at
full load and 0.2 uW in idle (run power-top-5).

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
