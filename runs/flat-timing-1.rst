.. ======================================================================
.. flat-timing-1.rst : flat timing of the routed top and partitions
.. ======================================================================

===========================================================
Flat timing run flat-timing-1: both modes met, both corners
===========================================================

1. Inputs
=========

The top and the four partition instances were timed as one flat design by
``make check-flat-timing``, in one router session for each mode and corner.
Each session read the kit's Liberty of its corner for LVT, RVT and SLVT
with the SRAM's typical view, linked ``rqp_top`` over the top netlist and
the partition netlist, and read the top's SPEF and the partition's SPEF
under each of ``u_part0`` to ``u_part3``. The constraints were the top's
own for the mode, read with the clock tree marked as built, so all clocks
were propagated.

The files were copies taken into the run's build folder from the latest
routed databases, as listed below with their file times (UTC).

=========================  =====  ================  ==================================================
Copy                       Time   SHA-256 prefix    Source
=========================  =====  ================  ==================================================
Top netlist                06:18  b04556d706f93be7  Final netlist of the top flow
Partition netlist          06:12  02163681ee8e4ee2  Final netlist of the partition flow
Top SPEF, SS and FF        06:33  51d257255044d0af  Sign-off extraction of the top layout (DEF
                                                    837cff93e8570eba), partitions as blocks
Partition SPEF, SS and FF  06:15  28404af8f1a0db90  Sign-off extraction of the partition layout
                                                    (DEF 65529da47f976855)
Functional constraints     n/a    a3059b548218ee81  ``constraints/rqp_top.func.sdc``
Shift constraints          n/a    ae544161cf9a61fe  ``constraints/rqp_top.shift.sdc``
=========================  =====  ================  ==================================================

The kit has one set of extraction rules, so the SS and FF files of each
level are identical. The partition flow also writes its own SPEF at the
end of the flow, from the same rules but without the via resistances that
the sign-off extraction sets, and that file was not used. The top flow
writes no SPEF. Of 131 drivers left without parasitics, 108 are tie cells
(23 in each partition, 16 at the top) and 23 are APB inputs that drive no
logic (unused bits of ``pwdata``, ``pstrb`` and ``pprot``).

2. Results
==========

Every session ended with a figure, and no slack was negative. The slacks
are in ps. Setup is judged at SS and hold at SS and FF, and a boundary
path is one that passes a data pin of a partition instance.

======  ======  =========  =========  ========  ========  ==============  ==============
Mode    Corner  Setup WNS  Setup TNS  Hold WNS  Hold TNS  Boundary setup  Boundary hold
======  ======  =========  =========  ========  ========  ==============  ==============
func    SS      +14.7      0          +37.8     0         +14.7           +117.6
func    FF      n/a        n/a        +15.9     0         n/a             +55.8
shift   SS      +261.7     0          +37.8     0         +5,525.9        +117.6
shift   FF      n/a        n/a        +15.9     0         n/a             +55.8
======  ======  =========  =========  ========  ========  ==============  ==============

The worst functional setup path is a boundary path. It leaves the last
flop of a scan chain in ``u_part0`` and ends at the top port
``scan_out[0]``, which has the 400 ps output budget of the scan ports in
this mode as well. The worst boundary paths of each check are these.

.. code-block:: text

   boundary_path func SS setup 14.7 u_part0/u_bfp.beat_data[29]$_DFFE_PP_/QN -> scan_out[0]
   boundary_path func SS setup 28.9 u_part2/u_bfp.beat_data[29]$_DFFE_PP_/QN -> scan_out[16]
   boundary_path func SS setup 94.3 u_part2/u_coef_store.coef_ready$_SDFF_PP0_/QN -> u_coef_in.u_port.ready_copy$_SDFF_PP0_/D
   boundary_path func SS hold 117.6 scan_in[17] -> u_part2/u_bfp.beat_data[38]$_DFFE_PP_/SI
   boundary_path func FF hold 55.8 u_part2/bist_fail[1]$_SDFF_PP0_/QN -> u_mbist.fail_bits[9]$_SDFFE_PP0P_/D
   boundary_path func FF hold 57.3 u_part1/u_absmax.max_magnitude[4]$_SDFFE_PP0P_/QN -> u_scale.capture_value[19]$_DFFE_PP_/D
   boundary_path shift SS setup 5525.9 u_part0/u_bfp.beat_data[29]$_DFFE_PP_/QN -> scan_out[0]

The worst hold paths lie inside the partitions (``u_quantize.reciprocal``
at SS and ``u_coef_store.weight`` at FF, in every instance) and at the top
port ``coef_data[68]`` at FF. The worst shift setup path is the crossing
from ``u_regs.config_data[9]`` to ``u_regs.enable`` under its bound of one
core period.

3. Comparison with Each Level
=============================

The table below sets the flat figures beside those of each level's own
last sign-off run. The partition run (06:25) passed its timing checks and
failed on power and drop. The top run (06:37) covered timing, layout and
logic and read the partitions through their timing views.

===================  =========  =========  ========
Figure (ps)          Partition  Top        Flat
===================  =========  =========  ========
Setup, func, SS      +26.6      +33.9      +14.7
Hold, func, SS       +37.8      +50.7      +37.8
Hold, func, FF       +16.0      +16.9      +15.9
Setup, shift, SS     +9,137.8   +280.6     +261.7
Hold, shift, SS      +37.8      +50.7      +37.8
Hold, shift, FF      +16.0      +16.9      +15.9
===================  =========  =========  ========

Hold inside the partitions came out as at the partition's own run, to
0.1 ps. The flat figures are worse than the top's at three places.

* ``scan_out[0]`` met by 67.7 ps at the top's run and by 14.7 ps flat,
  with the same data arrival of 772.2 ps in the router and in OpenSTA
  (section 4). The port budgets count from the clock arrival at a
  reference pin near the mean arrival of the registers, and flat those
  include the partitions' flops. For the setup check of an output, the router takes
  that pin's early arrival (314.0 ps) with 11.1 ps of reconvergence credit,
  while OpenSTA takes the late arrival of its own reference pin (373.3 ps),
  so OpenSTA gave the path 62.8 ps, 48.1 ps more than the router.
* The input ``coef_data[68]`` met hold by 17.6 ps at the top's run, by
  15.9 ps flat in the router and by 15.2 ps flat in OpenSTA. Flat the
  reference pin of the budget moves with the partitions' flops, so every
  port is judged against a slightly different clock edge than at the
  top's run.
* The crossing into ``u_regs.enable`` in shift mode met by 280.6 ps at
  the top's run and by 261.7 ps flat, with the same cells, loads and input
  slews. The router timed three of its eleven cells (``_09833_``,
  ``_09836_`` and ``_10928_``) 9 to 11% slower than the sign-off timer did,
  and the other eight within 0.3 ps. OpenSTA gave this path 280.6 ps flat,
  as the top's run did. The cause in the router was not found, and on
  this path it errs on the safe side.

4. Cross-Check in OpenSTA
=========================

Three sessions were repeated in OpenSTA, from a copy of the script in the
build folder without ``-hier`` (OpenSTA keeps the hierarchy by default),
as a check on the router's timer. The first try read the kit's sequential
Liberty as the router does, and gave 614.1 ps of setup slack and 52.7 ps
of hold slack in shift mode at SS. The clock arc of the kit's clock gate
carries a condition that is false while scan enable is held at 1, so
OpenSTA left every register behind a clock gate unclocked in shift mode.
The sign-off timer reads a copy of that Liberty without the condition on
the clock arc, and a copy made in the build folder without it gave the
figures below. The router times the gated registers from the kit's own Liberty (its
worst shift hold path at SS passes two clock gates), so the check keeps
the kit's files.

==========================  ========  ========
Figure (ps)                 Router    OpenSTA
==========================  ========  ========
Setup, func, SS             +14.7     +26.6
Hold, func, SS              +37.8     +37.8
Boundary setup, func, SS    +14.7     +62.8
Boundary hold, func, SS     +117.6    +117.9
Hold, func, FF              +15.9     +15.2
Boundary hold, func, FF     +55.8     +57.3
Setup, shift, SS            +261.7    +280.6
Hold, shift, SS             +37.8     +37.8
Boundary setup, shift, SS   +5,525.9  +5,574.0
Boundary hold, shift, SS    +117.6    +117.9
==========================  ========  ========

The worst functional setup path in OpenSTA lies inside the partitions, at
26.6 ps as at the partition's own run. Shift mode at FF was not repeated.
Each OpenSTA session took two to three minutes, against about five
seconds in the router.

5. Not Covered
==============

The flat view leaves out the following, so it does not replace either
level's sign-off.

* Only the SS and FF corners were run, and setup only at SS. The typical
  corner and the electrical checks (slew, capacitance, fanout) were not
  run flat.
* The SRAMs are timed by their typical view with the 10% derate of the
  constraints at every corner, so every SRAM path is an estimate.
* The port budgets count from a reference pin chosen among all registers,
  the partitions' flops included, which the top's sign-off does not
  include, so port slacks differ from sign-off as shown above.
* Crosstalk is not modelled, and the coupling capacitance of both SPEF
  files is counted as ground.
* The partition copies all take the same SPEF, which is exact only
  because the four instances are copies of one routed layout.
* The router's timer differs from OpenSTA on the setup of outputs with a
  reference pin and on some multi-input cells, in both cases on the
  pessimistic side in this run.
