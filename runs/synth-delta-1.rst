.. ======================================================================
.. synth-delta-1.rst : the top's synthesized cell count between releases
.. ======================================================================

=======================================================
Run synth-delta-1: the top's cell count after synthesis
=======================================================

1. Cause
========

The top's synthesized netlist grew from 7,219 cells (release-2) to 7,273
(release-3) from the same RTL. Of everything that changed between the two
releases, only the partition's SS timing view reaches the top's synthesis.
With the same view, commits ``751fa24``, ``62afbb7`` and ``06ef251`` give
the same netlist byte for byte. The core reset's input delay
(``a521f19``), the flow scripts and the thread count leave it as it was.
``rst_n`` drives only the first stage of ``u_core_reset`` in both
netlists, and no cell on its path changed.

The partition's view changed in two commits. ``fada0fe`` added the spares
and decaps, which moved the partition's placement, its clock insertion
and its output arcs, and the top's count rose by 170. ``ae4702d`` held
the partition outputs to 650 ps of outside delay, which made them faster,
and the count fell by 116. The 54 cells of release-3 are the sum of the
two.

The new cells sit in the next-state multiplexers of the three skid stages
on the input streams and of the scale FIFO. Each data bit of these 2:1
multiplexers is built either as one OAI22 on the flops' inverted outputs
or as an AO32 with an inverter on its data input, which is one cell more.
Which form a bit gets follows the timing picture that the partition's view
sets. In release-3, 49 more bits took the second form (42 in the skid
stages and 7 in the FIFO), and these cones hold 53 of the 54 new cells.

The count is not a stable figure of the top's logic. In the release-2
view, a change of 0.097 um2 in the block's area alone moved the count by
177 cells, and ten such areas span 193 cells (section 4). The 54 cells
lie well inside that spread, and no change to the design or the flow
follows from them. Two netlists of the top are better compared by
function, or by the equivalence check, than by their count.

2. Bisection
============

The top was synthesized at each commit below with the partition view of
the same commit. The count leaves out the four partitions and the two
SRAMs, as the sign-off figure ``synth_cells`` does, and both hashes are
SHA-256 prefixes.

===========  ==================================  ================  =========  ================
Commit       Change                              Partition view    Top cells  Netlist
===========  ==================================  ================  =========  ================
``751fa24``  Release-2 build                     ``18eb7ff552a9``  7,219      ``a8dee088fea0``
``62afbb7``  Release 1.1 record                  ``18eb7ff552a9``  7,219      ``a8dee088fea0``
``6fdf93d``  Bench verdicts in the own checks    ``18eb7ff552a9``  7,219      ``a8dee088fea0``
``e963606``  Tools notes                         ``18eb7ff552a9``  7,219      ``a8dee088fea0``
``a521f19``  ``rst_n`` delay from the clock pin  ``18eb7ff552a9``  7,219      ``a8dee088fea0``
``fada0fe``  Spares and decaps                   ``1462bdc2378c``  7,389      ``58a312ec19ee``
``ae4702d``  Partition outputs held to 650 ps    ``fc39f48dd678``  7,273      ``f99157d6b6e1``
``06ef251``  Release-3 build                     ``fc39f48dd678``  7,273      ``f99157d6b6e1``
===========  ==================================  ================  =========  ================

The views of ``62afbb7``, ``a521f19``, ``fada0fe``, ``ae4702d`` and
``06ef251`` were built. ``751fa24``, ``6fdf93d`` and ``e963606`` change no
file that the partition's flow reads and took the view of ``62afbb7``.
The views of ``62afbb7`` and ``a521f19`` are equal, as are those of
``ae4702d`` and ``06ef251``, and so are their routed DEFs.

Two crossed runs confirm the cause. Commit ``06ef251`` with the view of
``62afbb7`` gives netlist ``a8dee088fea0`` (7,219 cells), and commit
``62afbb7`` with the view of ``06ef251`` gives ``f99157d6b6e1`` (7,273).

The arcs of the view that moved most are listed below in ps, each at the
middle entry of its table, with the area of the block.

================================  ===========  ===========  ===========
Figure                            ``62afbb7``  ``fada0fe``  ``06ef251``
================================  ===========  ===========  ===========
Clock insertion, latest           306.0        332.4        330.7
``max_valid``, clock to output    677.3        703.4        459.4
``coef_ready``, clock to output   563.9        572.0        425.5
``quant_valid``, clock to output  524.4        549.4        435.0
Area (um2)                        9,604.1      9,631.6      9,643.2
================================  ===========  ===========  ===========

The setup times of the inputs moved by up to 48.2 ps (``recip_scale[6]``).

3. Cells That Changed
=====================

The cell functions whose count moved by five or more are given below,
with the drives and thresholds of each function added together. Flops
(2,364) and clock gates (75) are the same in all three netlists.

=========  =========  ===========  =========
Function   release-2  ``fada0fe``  release-3
=========  =========  ===========  =========
OAI22      179        9            118
AO32       499        666          559
INV        2,170      2,338        2,211
OR2        114        92           95
OA21       28         30           40
AND2       220        227          231
AND5       78         78           87
AO221      58         56           67
AO33       41         47           32
NOR2       62         77           54
OR5        65         63           73
AND3       76         67           83
AOI21      14         9            8
OR3        50         61           56
AO21       68         69           73
All cells  7,219      7,389        7,273
=========  =========  ===========  =========

The multiplexer cones that take the new cells are given below. A cone is
every cell in the fan-in of its registers' data pins, up to the next
register or port.

===========================  =========  ================================  ================================
Data registers               Registers  OAI22, AO32 and cells, release-2  OAI22, AO32 and cells, release-3
===========================  =========  ================================  ================================
``u_act_in.u_port.u_skid``   132        12, 54, 188                       0, 66, 200
``u_act_in.u_west``          132        13, 53, 187                       1, 65, 199
``u_coef_in.u_port.u_skid``  276        51, 87, 366                       33, 105, 384
``u_scale.store``            50         31, 1, 67                         24, 8, 78
All four                     590        107, 195, 808                     58, 244, 861
===========================  =========  ================================  ================================

The FIFO row holds its three 16-bit entries and two count bits. The rest
of the netlist differs by one cell, with small moves in ``u_rob``,
``u_regs`` and the port buffers that cancel out.

4. Sensitivity
==============

The top was synthesized at ``06ef251`` with copies of the ``62afbb7``
view in which only the area of the block was changed. The counts are
listed below.

==========  =========
Area (um2)  Top cells
==========  =========
9,500.000   7,406
9,600.000   7,412
9,604.000   7,396
9,604.097   7,219
9,605.000   7,401
9,610.000   7,395
9,620.000   7,385
9,631.625   7,234
9,643.201   7,389
9,700.000   7,393
==========  =========

Release-2's own area (9,604.097 um2) gives the lowest count of the set.
Every pin of the release-3 view with the release-2 area gives 7,256
cells, and with the release-3 area as well the netlist of release-3.

5. Repeatability
================

The synthesis of ``06ef251`` run twice gave the same netlist (SHA-256
``f99157d6b6e142a1fa2c145b13ba1fbb50bb6885f23365ef6060117d839f8e2c``), and
so did runs with ``TOP_THREADS`` of 1, 2, 3 and 4. The partition views
were built with ``THREADS=4``. The view of ``06ef251`` equals that of a
build of the same commit with ``THREADS=5`` (``fc39f48dd678``).

6. Commands
===========

Each commit was checked out in a clone outside the repository, with its
own build folder. A partition view took 159 to 245 s, and the top's
synthesis about 2 s.

.. code-block:: text

   git clone /work/main CLONE && cd CLONE && git checkout COMMIT
   make build/rqp_part/views/rqp_part_ss.lib THREADS=4
   make synth-top THREADS=5 TOP_THREADS=4 PART_VIEWS=VIEW_DIR
   sha256sum build/rqp_top/synth/rqp_top.v

The cells were counted from the netlist's instances by a short script
that is not kept in the project. It also grouped the combinational cells
by the registers that they feed, which gave the tables of section 3. The
views of section 4 are copies of the ``62afbb7`` view with the ``area``
line edited. The mixed view takes every pin group from the ``06ef251``
view together with its own table templates.

7. Not Checked
==============

Release-2's own build folder was not kept, so its view was rebuilt from
``62afbb7``. The rebuilt netlists give the recorded counts of both
releases (7,219 and 7,273), which is the only link to the release runs.
Why a given timing picture picks one multiplexer form over the other was
not traced inside synthesis, and no path report was compared bit by bit.
No layout was run from these netlists, and the placed cell counts (14,393
and 14,179), which move mostly with the hold buffers, were not examined.
Whether the partition's own synthesis shows the same spread was not
checked.
