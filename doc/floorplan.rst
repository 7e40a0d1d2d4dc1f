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

Every size below is derived from the partition abstract by
``flow/rqp_top/floorplan.tcl``, so the floorplan follows the partition when
its synthesis changes its width. The figures are those of the partition
abstract of 126.144 x 103.68 um.

2. Derived Sizes
================

The sizes follow from the partition abstract and the settings in
``flow/rqp_top/config.tcl``, as listed below.

=================== ============ ===============================================
Size                Value (um)   Derivation
=================== ============ ===============================================
Partition           126.144 x    Abstract of the placed partition
                    103.680
Corridor            10.044       10 um, the SRAMs' x rounded up to a site
SRAM column         16.720       Width of ``fakeram_256x128``
Logic column        23.348       Rest of the spine
Spine               50.112       East row x (partition width plus 50 um,
                                 rounded to the 1.728 um grid of sites and
                                 vertical tracks) less the partition width
North row y         113.664      Partition height plus 10 um, rounded down to
                                 the 0.192 um grid of rows and M4 and M6 tracks
South row y         0.024        Raise that puts the mirrored M4 pins on tracks
Channel             9.960        North row y less the south row's top
Die                 302.400 x    Two partitions and the spine, by the north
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
``u_part1``           MY           176.256    113.664    West
``u_part2``           MX           0.000      0.024      East
``u_part3``           R180         176.256    0.024      West
``u_rob.u_rob0``      MY           136.188    133.344    East
``u_rob.u_rob1``      MY           136.188    0.000      East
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
clear of supply straps and their via pads and 0.3 um clear of a block. The
north and south openings are the corridor and the logic column, since the
SRAMs reach those edges.

The pins and slots of each edge are given below, with the width of its
opening in um.

====== ============================================== ===== ======= ===== =====
Edge   Ports                                          Pins  Opening Slots Use
====== ============================================== ===== ======= ===== =====
West   ``act_*``                                      66    9.96    164   40%
East   ``out_*``, ``scale_*``                         149   9.96    164   91%
North  ``coef_*``, APB, ``clk``, ``rst_n``            222   33.39   572   39%
South  ``scan_en``, ``scan_in``, ``scan_out``         81    33.39   575   14%
====== ============================================== ===== ======= ===== =====

The east edge is the tightest. Its slots fall short of the 182 of a bare
10 um opening by the corner margins, by the 0.04 um that the channel loses
to the track grids, and by the M6 tracks beside the strap pair that crosses
the channel.

Buses are spread evenly over their edge in bit order. ``clk`` and ``rst_n``
take the two north slots nearest the middle of the spine, which lie at the
west end of the logic column (x = 153.26 um), since the SRAM column itself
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
M7     vertical    0.544  0.128    10.8   Whole die, onto the partitions' M6
                                          supply pins
M8     horizontal  1.600  1.600    12.5   Mesh over the whole die
M9     vertical    1.600  1.600    25     Mesh over the whole die, a pair on
                                          every bump column
====== =========== ====== ======== ====== ======================================

The M5 straps are centred on the die, so that none comes within two pin
lengths of the west or east edge, where its via pads would close M4 tracks
in the channel mouths. The V6 and V8 arrays use cut pitches of 0.078 and
0.114 um, which keep them within their spacing rules.

One bump stands at the centre of every whole 50 um tile of the die, and the
tiles are centred on it, which gives 6 x 4 bumps from (26.2, 33.672) um.
VDD and VSS alternate as on a checkerboard. Each bump feeds the centre line
of its own net's strap in the M9 pair of its column, 1.6 um to either side
of the bump. The floorplan step writes these feed points as the sources of
the IR analysis to ``build/rqp_top/floorplan/bumps.toml``.

7. Measured Results
===================

Four placement runs were made with the abstract and timing view of the
placed partition (126.144 x 103.68 um) and the top netlist with the
partitions as black boxes, which was synthesized again from newer RTL
before run P3. All timing is at SS with ideal clocks and placement
parasitics, and the partition is timed by its view from the placed
partition, so the figures are estimates. The SRAM views are typical only.

The runs are listed below.

===== ============================================== ========= ========== ========
Run   Change                                         Setup WNS Overflow   Hottest
===== ============================================== ========= ========== ========
P1    South row at y = 0                             +51.5 ps  0          115%
P2    South row raised to put mirrored pins on       +72.0 ps  0          114%
      tracks
P3    M9 pairs centred on the bump columns           +30.3 ps  0          112%
P4    Core one row above the south edge, so that     +58.1 ps  0          114%
      the first row's rails stay inside the die
===== ============================================== ========= ========== ========

The hottest spot is the share of the detailed router's capacity that global
routing fills in its fullest cell, each time at the pin edge of a
reorder-buffer SRAM near the middle of the spine. Repeated placement of one
floorplan and netlist gives the same result, so the spread of WNS between
the runs comes from the changes listed.

The figures of run P4 are given below.

=========================================== ==================================
Figure                                      Value
=========================================== ==================================
Top netlist                                 7,624 cells, 2,363 of them flops
Standard cells after repair                 10,560 cells, 1,440 um2
Share of the free area taken by cells       13.5%
Setup WNS, TNS                              +58.1 ps, 0 ps
Worst path                                  ``u_rob1`` read data to its memory
                                            test compare, ``test_fail``
Global route overflow                       0 on every layer
Global route usage                          9.2% in all, M6 highest at 20.2%
Die area above 100% of detailed routing     0.3%
Check after global placement                Fails, see section 9
=========================================== ==================================

Hold was not judged, because the clock tree is not built.

An early sign-off run on the placed DEF of run P4, with the partition's LEF
and timing views named as a hardened block, passed the tap rule for all
10,560 cells and the checks of constraints and exceptions in both modes. Its
SDC check failed on the shift-mode load of the ``out_*`` and ``scale_*``
ports, 5 fF where the limits ask at least 10 fF.

8. Flow
=======

The top's layout runs from its own make targets, each a session of the
router except synthesis. The targets and their results are listed below.

================= ============================================================
Target            Result under ``build/rqp_top``
================= ============================================================
``abstract-part`` ``abstract/rqp_part.lef`` and the timing views
                  ``rqp_part_ss.lib``, ``rqp_part_tt.lib`` and
                  ``rqp_part_ff.lib`` of the placed partition, one corner a
                  session, from its SDC without the driving cells
``synth-top``     ``synth/rqp_top.v``, the partitions as black boxes timed by
                  the SS view
``floorplan-top`` ``floorplan/floorplan.odb``, with the derived sizes, pin use
                  and bump list beside it
``place-top``     ``place/placed.odb`` and ``placed.def``, the placed timing,
                  the global route, and the check after global placement
``image-top``     ``place/rqp_top.png``
================= ============================================================

The placed partition is taken as it stands, so a run of the top never starts
the partition's placement. ``make place-part`` refreshes it.

The check after global placement fails on any finding of the timer's
constraint check (unconstrained endpoints, ports without a delay, unclocked
registers, loops), on a constraint that matches nothing, on a block that is
not fixed, lies off the manufacturing grid or outside the die, or overlaps
another, and on a supply pin or net that is not connected to the grid.

9. Known Limits
===============

The check after global placement fails on four findings of the top's
functional SDC. ``rst_n`` and ``presetn`` have no input delay, so their
bound of one core period times no path, and the first stages of
``u_core_reset`` and ``u_apb_reset`` are unconstrained endpoints. The
sign-off's own check accepts these two ports as timed by their maximum delay
alone, while the timer's constraint check, which the flow uses, counts them.

The partition abstract blocks M1 to M6 over the whole partition and 23 nm
beyond its outline, which reaches 23 nm past the die's north edge over the
north row.

The grid generator drops the M2 to M5 via stacks of one M5 strap at the
row ends beside the SRAM column (314 stacks), and those rails take their
supply from the next strap, 5.4 um away. Global routing fills one cell at
the pin edge of a reorder-buffer SRAM to 112% to 115% of the detailed
router's capacity, which only a detailed route can judge.

The top's scan flops are not swapped in and its chains are not stitched
yet, and no clock tree or detailed routing of the top has been run.
