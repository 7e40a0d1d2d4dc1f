.. ============================================================================
.. verification.rst
.. Own checks beside the sign-off command
.. ============================================================================

========================
Obernai-RQP Verification
========================

1. Own Checks
=============

The sign-off command judges the testbench, coverage, mutants, equivalence,
timing and the layout. The targets that it does not measure are held by short
scripts of the project. Each script prints its figure together with the input
it read, and exits with a non-zero status on a miss or when it cannot run.
Each has a test in ``tests/test_own_checks.py`` that shows it failing on a
deliberately wrong input kept in ``tests/cases``.

The checks, their make targets (``flow/checks.mk``), inputs and limits are
listed below. ``make checks`` runs them all.

======================  ==========================  ==========================================  ==========
Check                   Make target                 Input                                       Limit
======================  ==========================  ==========================================  ==========
SLVT share              ``check-slvt-part``,        Placed partition DEF, final top netlist     35%
                        ``check-slvt-top``
SRAM enable             ``check-sram-enable``       Every bench run of ``design.json``          0 cycles
Scale loop              ``check-scale-loop``        Every bench run of ``design.json``          9 cycles
Reset to known outputs  ``check-reset-x``           Top RTL, four-state reset bench             0 samples
Scan shift              ``check-scan-part``,        Placed partition netlist (8 chains), top    all chains
                        ``check-scan-top``          netlist with the partition's (40 chains)
Top floorplan           ``check-floorplan-top``     Placed top DEF, partition abstract, layout  0 faults
                                                    and M6 band settings
Power ratios            ``power-part``,             Sign-off power reports of the full-load,    15%, 40%
                        ``power-top``               quarter-rate and idle runs
Memory test on          ``check-mbist-part``,       Final partition netlist in the top RTL,     both runs
netlists                ``check-mbist-top``         final top netlist with the partition's
Flat timing             ``check-flat-timing``       Final top and partition netlists, SS and    0 ps slack
                                                    FF SPEF of each level, both modes' SDC
======================  ==========================  ==========================================  ==========

1.1 SLVT Share
--------------

``scripts/slvt_share.py`` counts the standard-cell instances of a netlist or
DEF by threshold voltage and divides those whose master ends in ``_SL`` by
all of them. Macros, partition instances and physical-only cells (taps,
fillers and decaps) are not counted.

1.2 Bench-Side Checkers
-----------------------

The SRAM enable and scale loop checks run the testbench once for each of its
runs in ``design.json``, with the checker modules of ``tb/checkers`` bound
into the design by ``tb/checkers/rqp_checkers_bind.sv``. These files are not
in the sign-off bench file list. Each checker prints one summary line at the
end of a run, and a run without it fails the check.

The SRAM enable checker is bound into every ``rqp_sram_256x128`` wrapper. It
counts each cycle after the first reset in which the macro's ``ce_in`` is not
low, and fails when that cycle had no request, which is ``test_ce`` while the
memory test owns the macro and ``ce`` otherwise. An unknown enable counts as
enabled. ``scripts/sram_enable_check.py`` adds up the counts of all 18
wrappers over all runs.

The scale loop monitor is bound into ``rqp_top``. For each token it takes the
cycle of the last partition's ``max_valid`` and, for each partition, the cycle
in which ``recip_valid`` is registered inside it, one cycle after the pulse at
the partition's port. The loop length is the difference for the latest
partition, so the planned pipeline gives 7 cycles. A reset of a partition
discards the tokens in flight. ``scripts/scale_loop.py`` prints the longest
loop over all runs.

1.3 Reset to Known Outputs
--------------------------

``scripts/reset_x_check.py`` simulates ``tb/checkers/rqp_reset_x_tb.sv`` in
four states, so every flop starts unknown. Both resets are held for the
minimum length given in Obernai-RQP Interface, section 7.1, and released
together. From that moment every control output (``act_ready``,
``coef_ready``, ``out_valid``, ``out_last``, ``scale_valid``, ``pready``,
``pslverr`` and all bits of ``scan_out``) is sampled at each falling edge of
``clk`` and ``pclk``. The run takes four APB accesses (ID, STATUS, a write of
CTRL.enable and an unmapped address) and 400 further core cycles. One unknown
sample fails the check.

1.4 Scan Shift
--------------

``scripts/scan_shift.py`` takes the netlists, the top module and the chain
count, and simulates the netlist with ``scan_en`` at 1 and every clock port at
the 10 ns shift period. Each ``scan_in`` bit gets its own random pattern,
which is longer than the count of scan flops in the design by 128 cycles, so
it is longer than any chain. The length of a chain is the delay at which its
``scan_out`` repeats the pattern over at least 64 cycles. The kit's scan flop
has only a QN output, so a chain may invert, and the pattern is matched in
either polarity. The check fails on a chain that does not shift, when the
chains together do not hold every scan flop, and on any flop without scan.

The kit provides behavioural cell models for RVT only. The scripts write
copies of them under the LVT and SLVT names into the build folder, because
the three libraries differ only in timing. Timing checks are off, and the
SRAM macro is the project's model ``tb/models/fakeram_256x128.sv``.

1.5 Power Ratios
----------------

The power figures come from the sign-off command's own power check, run
once for each workload on the final netlist with the testbench's activity.
``signoff/rqp_part.toml`` takes the bench run ``test=$workload``, and
``make power-part`` sets the variable ``workload`` to ``workload``,
``quarter`` and ``idle`` in turn, each run with its own output folder
``build/power/part_WORKLOAD``. The activity is counted only over the steady part of
each run, between the times in ns that the run must print as
``FIGURE power_from_ns`` and ``FIGURE power_to_ns``. The windows are listed
below.

=================  ==========================================  ========================================
Run                Window opens                                Window closes
=================  ==========================================  ========================================
``test=workload``  First activation beat of token 0 accepted   Last activation beat of token 5 accepted
``test=quarter``   First activation beat of token 0 accepted   Last activation beat of token 7 accepted
``test=idle``      Start of the idle stream, after two tokens  End of the idle stream
=================  ==========================================  ========================================

``scripts/power_ratios.py`` reads the three ``report.json`` files. The
standard-cell power of a run is its ``power_mw`` less its
``macro_power_mw``, which holds the SRAM macros' Liberty power and the
4.5 mW that the configuration adds to each macro in every workload. The
script prints the three figures and the ratios of idle and quarter rate to
full load, and fails above 15% or 40%, on a missing figure, or on a report
whose power check did not pass. ``tests/test_power_ratios.py`` shows it
failing on the small reports ``tests/cases/power_*.json``.

1.6 Memory Test on Netlists
---------------------------

``scripts/mbist_netlist.py`` runs the testbench's ``+test=bist`` and
``+test=bist_fault`` with the given final netlists in place of the RTL of
the modules that they define, with the kit's cell models and the SRAM model
of the testbench. The ``bist_fault`` run takes the copy with bit 37 stuck at
1, and both runs must end with ``BENCH PASS``. ``check-mbist-part`` places
the partition's netlist in all four partitions of the top RTL, and
``check-mbist-top`` adds the top's netlist. The option ``--stuck-model``
gives the ``bist`` run the stuck copy as well, and that run must then fail.
On the final partition netlist it did, with 194 of its 521 checks failed,
2 of them in the test started while idle.
No pytest test covers the script, because a run needs final netlists, which
are not kept in the repository.

2. Testbench Runs
=================

The testbench of the frozen design and its eleven runs are described in
``tb/README.rst``, which lists every run with its cases and checks. Each
metal revision changes the bench by a patch, as ``eco/README.rst``
describes, and the released revision's bench is the one below. Release 1.3
(revision 0x02) added the run ``+test=zero`` for ERROR.zero and the metal revision in ID (Obernai-RQP
Interface, sections 5.2 and 7.2). It reads the flag 8 ``pclk`` periods after
the scale of each token has left, for scales of 0 from all-zero, subnormal
and flushed tokens and for nonzero scales down to the smallest, 0x0080. It
also checks the clear and its byte strobe, a clear shown to fall in the
``pclk`` cycle of its event, ``presetn`` alone, and ``rst_n`` alone both
with the flag set and after one event with the flag cleared. Every other
run compares ERROR.zero at its end with the expected scales, so the
zero-scale tokens of the ``special`` run leave it set there. Release 1.4
(revision 0x03) extends the ``resets`` run with sweeps of every crossing
between ``clk`` and ``pclk`` against each reset alone and both, at the
minimum length, from 16 start points over one ``pclk`` period and in each
cycle of a transfer, with every register read after each reset
(``eco/README.rst``, section 4). On revision 0x02's RTL that run fails
where a core reset alone sets ERROR.special. Release 2.0.1 adds two groups
to the ``bist`` run: a memory-test start as the first access after each
reset (``rst_n`` released at eight points over one ``pclk`` period, then
``presetn`` at two) and a start written during ``rst_n`` alone. On the RTL
of release 2.0 the run fails 5 checks in the project's simulator.

The twelve runs were made on the RTL in Verilator by the sign-off command
(``--only design,bench``) and in the project's simulator with the bound
checkers of section 1.2 (``scripts/run_bench.py``), both in run release-8.
Every run passes in both, with the check counts below. The ``zero`` run
differs by three checks, because its closing comparison is made only for
clears whose event the reads bracket, and the leads of the sweep differ
between the simulators. The ``resets`` run differs by 12 checks, whose
cause was not traced.

==================  ==============  ============================
Run                 Verilator       Project's simulator
==================  ==============  ============================
``workload``        3,107 checks    3,107 checks
``quarter``         1,055 checks    1,055 checks
``idle``            602 checks      602 checks
``random``, seed 1  2,610 checks    2,610 checks
``special``         2,948 checks    2,948 checks
``resets``, seed 2  48,829 checks   48,817 checks
``apb``             1,489 checks    1,489 checks
``bist``            1,205 checks    1,205 checks
``stall``, seed 3   3,752 checks    3,752 checks
``single``          232 checks      232 checks
``order``           1,223 checks    1,223 checks
``zero``            3,320 checks    3,317 checks
==================  ==============  ============================

The sign-off coverage and mutant checks were run on the RTL with these
runs (``--only coverage,mutants``, seed 1). Lines reach 99.5% (1,054 of
1,059) and branches 99.6% (503 of 505). In run release-8 they reach 99.5%
(1,064 of 1,069) and 99.6% (506 of 508), with 29 of 30 mutants and 19 of
20 in control logic caught. Its survivors, numbered 14 and 101 in that
draw, are the changes listed as top mutants 15 and 102 in
``tb/README.rst`` (section 6). The points not reached are the
branch for a shift of 0 or less in ``rqp_quantize.sv`` and one arm of its
clamp, and none lies in the logic of ERROR.zero. Of the drawn mutants 29 of
30 are caught, and 18 of 20 in control logic. The survivors are top
mutants 14, 94 and 102, which ``tb/README.rst`` (section 6) explains. No
mutant of that draw falls in the new logic, so hand mutants cover it
(``tb/README.rst``, section 8).
