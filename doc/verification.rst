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
