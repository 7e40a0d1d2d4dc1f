# ======================================================================
# checks.mk : the project's own checks outside sign-off
# ======================================================================

SHELL          := /bin/bash

include tools/checks.mk

CHECKS_DIR     ?= build/checks
# The design description, and with it the RTL and bench, that the bench
# checks run: the frozen sources, or a revision's copy (flow/eco.mk)
CHECK_DESIGN   ?= design.json
CHECK_PATCH    ?=
CHECK_RUNS     ?=
PART_LAYOUT    ?= build/rqp_part/place/rqp_part.def
PART_NETLIST   ?= build/rqp_part/place/rqp_part.v
TOP_RESULTS    ?= build/rqp_top/results/asap7/rqp_top/base
TOP_NETLIST    ?= $(TOP_RESULTS)/3_place.v

PATCH_ARGS      = $(addprefix --patch ,$(CHECK_PATCH))
REPORT          = | tee $(CHECKS_DIR)/$@.rpt; test $${PIPESTATUS[0]} -eq 0

.PHONY: checks checks-part checks-top check-bench-runs check-sram-enable check-scale-loop \
        check-reset-x check-slvt-part check-slvt-top check-scan check-scan-part check-scan-top

checks: checks-part checks-top check-sram-enable check-scale-loop check-reset-x

checks-part: check-slvt-part check-scan-part

checks-top: check-slvt-top check-scan-top

$(CHECKS_DIR):
	mkdir -p $@

# ----------------------------------------------------------------------
# SLVT share at each level
# ----------------------------------------------------------------------
check-slvt-part: | $(CHECKS_DIR)
	python3 scripts/slvt_share.py $(PART_LAYOUT) $(REPORT)

check-slvt-top: | $(CHECKS_DIR)
	python3 scripts/slvt_share.py $(TOP_NETLIST) $(REPORT)

# ----------------------------------------------------------------------
# Bench runs with the bound checkers
# ----------------------------------------------------------------------
BENCH_DIR       = $(CHECKS_DIR)/bench
BENCH_PENDING  ?= signoff/pending

# A row of the pending list keyed bench_NAME carries the failed run
# test=NAME as a listed miss. The checks leave that run out of their figures
# and fail once it passes, so removing the row ends the exemption. Runs not
# made under CHECK_RUNS are not listed, to avoid a miss that matches no log.
BENCH_LISTED_MISSES = $(filter $(or $(CHECK_RUNS),%),$(shell sed -n 's/^bench_\([^[:space:]]*\)[[:space:]].*/test=\1/p' $(BENCH_PENDING)))
LISTED_ARGS     = $(addprefix --listed-miss ,$(BENCH_LISTED_MISSES))

.PHONY: bench-logs

# The exit status of the runs is not taken here. Every check below judges
# each run again from its log, so a failed run fails each of them and is
# named in its result line.
bench-logs: | $(CHECKS_DIR)
	rm -f $(BENCH_DIR)/*.log
	python3 scripts/run_bench.py --simulator $(CHECK_SIM) --out $(BENCH_DIR) --design $(CHECK_DESIGN) \
	  $(PATCH_ARGS) $(if $(CHECK_RUNS),--runs $(CHECK_RUNS)) $(LISTED_ARGS) | tee $(CHECKS_DIR)/$@.rpt

check-bench-runs: bench-logs
	python3 scripts/bench_verdict.py $(BENCH_DIR)/*.log $(LISTED_ARGS) $(REPORT)

check-sram-enable: bench-logs
	python3 scripts/sram_enable_check.py $(BENCH_DIR)/*.log $(LISTED_ARGS) $(REPORT)

check-scale-loop: bench-logs
	python3 scripts/scale_loop.py $(BENCH_DIR)/*.log $(LISTED_ARGS) $(REPORT)

# ----------------------------------------------------------------------
# Control outputs after reset, four states
# ----------------------------------------------------------------------
check-reset-x: | $(CHECKS_DIR)
	python3 scripts/reset_x_check.py --simulator $(CHECK_SIM) --out $(CHECKS_DIR)/reset_x --design $(CHECK_DESIGN) \
	  $(PATCH_ARGS) $(REPORT)

# ----------------------------------------------------------------------
# Scan shift through every chain
# ----------------------------------------------------------------------
check-scan-part: SCAN_NETLISTS = $(PART_NETLIST)
check-scan-part: SCAN_TOP      = rqp_part
check-scan-part: SCAN_CHAINS   = 8
check-scan-part: SCAN_CLOCKS   = clk

# The top is simulated with the partition's netlist in each of its four
# instances, so its 32 partition chains pass through the partition ports.
check-scan-top: SCAN_NETLISTS  = $(TOP_NETLIST) $(PART_NETLIST)
check-scan-top: SCAN_TOP       = rqp_top
check-scan-top: SCAN_CHAINS    = 40
check-scan-top: SCAN_CLOCKS    = clk pclk

check-scan check-scan-part check-scan-top: | $(CHECKS_DIR)
	python3 scripts/scan_shift.py $(addprefix --netlist ,$(SCAN_NETLISTS)) --top $(SCAN_TOP) \
	  --chains $(SCAN_CHAINS) $(addprefix --clock ,$(SCAN_CLOCKS)) --simulator $(CHECK_SIM) \
	  --out $(CHECKS_DIR)/$@ $(REPORT)

# ----------------------------------------------------------------------
# Floorplan of the placed top
# ----------------------------------------------------------------------
TOP_LAYOUT     ?= $(TOP_RESULTS)/3_place.def
TOP_PART_LEF   ?= build/rqp_part/views/rqp_part.lef

.PHONY: check-floorplan-top

check-floorplan-top: | $(CHECKS_DIR)
	python3 scripts/check_top_floorplan.py --def $(TOP_LAYOUT) --config flow/rqp_top/config.tcl \
	  --bands flow/common/m6_bands.tcl --lef $(TOP_PART_LEF) $(REPORT)

# ----------------------------------------------------------------------
# Power of the three workloads
# ----------------------------------------------------------------------
POWER_DIR      ?= build/power
POWER_RUNS      = workload quarter idle
POWER_CONFIG_part ?= signoff/rqp_part.toml
POWER_CONFIG_top  ?= signoff/rqp_top.toml

.PHONY: power-part power-top

# The runs go one after another, because each simulates the bench on the
# whole final netlist. Their exit status is not taken here: the ratio check
# reads each report and fails on a run whose power check did not pass.
power-part power-top: power-%: | $(CHECKS_DIR)
	for run in $(POWER_RUNS); do \
	  rm -rf $(POWER_DIR)/$*_$$run; \
	  signoff run $(POWER_CONFIG_$*) --only power -D workload=$$run -j $(THREADS) \
	    --out $(POWER_DIR)/$*_$$run || true; \
	done
	python3 scripts/power_ratios.py --full $(POWER_DIR)/$*_workload/report.json \
	  --quarter $(POWER_DIR)/$*_quarter/report.json --idle $(POWER_DIR)/$*_idle/report.json $(REPORT)

# ----------------------------------------------------------------------
# Memory test on the final netlists
# ----------------------------------------------------------------------
FINAL_PART_NETLIST ?= build/rqp_part/final/rqp_part.v
FINAL_TOP_NETLIST  ?= $(TOP_FINAL)/6_final.v

.PHONY: check-mbist-part check-mbist-top

check-mbist-part: MBIST_NETLISTS = $(FINAL_PART_NETLIST)
check-mbist-top:  MBIST_NETLISTS = $(FINAL_TOP_NETLIST) $(FINAL_PART_NETLIST)

check-mbist-part check-mbist-top: | $(CHECKS_DIR)
	python3 scripts/mbist_netlist.py $(MBIST_NETLISTS) --simulator $(CHECK_SIM) --design $(CHECK_DESIGN) \
	  --out $(CHECKS_DIR)/$@ $(REPORT)

# ----------------------------------------------------------------------
# Flat timing across the hierarchy
# ----------------------------------------------------------------------
# Each parasitics folder holds SS.spef and FF.spef, as the sign-off
# command extracts them for its own timing.
FLAT_DIR       ?= build/flat
FLAT_TOP_SPEF  ?= build/signoff/rqp_top/parasitics
FLAT_PART_SPEF ?= build/signoff/rqp_part/parasitics

.PHONY: check-flat-timing

check-flat-timing: | $(CHECKS_DIR)
	python3 scripts/flat_timing.py --router "$(FLAT_TIMING_RUN)" --out $(FLAT_DIR) \
	  --platform $(FLOW_HOME)/platforms/asap7 \
	  --top-netlist $(FINAL_TOP_NETLIST) --part-netlist $(FINAL_PART_NETLIST) \
	  --top-spef $(FLAT_TOP_SPEF) --part-spef $(FLAT_PART_SPEF) \
	  --sdc func=constraints/rqp_top.func.sdc --sdc shift=constraints/rqp_top.shift.sdc $(REPORT)

# ----------------------------------------------------------------------
# Power ratios of the whole block
# ----------------------------------------------------------------------
# The top's own cells and four copies of the partition's, each from its own
# level's run of the same workload.
.PHONY: power-block

power-block: | $(CHECKS_DIR)
	python3 scripts/power_ratios.py --full $(POWER_DIR)/top_workload/report.json \
	  --quarter $(POWER_DIR)/top_quarter/report.json --idle $(POWER_DIR)/top_idle/report.json \
	  --blocks 4 --block-full $(POWER_DIR)/part_workload/report.json \
	  --block-quarter $(POWER_DIR)/part_quarter/report.json \
	  --block-idle $(POWER_DIR)/part_idle/report.json $(REPORT)

# ----------------------------------------------------------------------
# Supply droop of the MAC lanes
# ----------------------------------------------------------------------
DROOP_DIR      ?= build/droop
DROOP_LAYOUT   ?= build/rqp_part/final
DROOP_PERIOD   := $(shell python3 -c 'import json; print(json.load(open("designs/rqp_part.json"))["clocks"][0]["period_ns"])')
ASAP7_DIR       = $(FLOW_HOME)/platforms/asap7

.PHONY: check-lane-droop

# The static drop run also writes each instance's full-load power. Its exit
# status is not taken here, because the droop script fails on any file
# that the run did not write.
check-lane-droop: | $(CHECKS_DIR)
	rm -rf $(DROOP_DIR)
	signoff run signoff/rqp_part.toml --only ir -j $(THREADS) --out $(DROOP_DIR) || true
	python3 scripts/lane_droop.py --def $(DROOP_LAYOUT)/rqp_part.def --netlist $(DROOP_LAYOUT)/rqp_part.v \
	  --spef $(DROOP_LAYOUT)/rqp_part.spef --power $(DROOP_DIR)/power/instances.tsv \
	  --vdd-voltage $(DROOP_DIR)/ir/VDD.voltage.csv --vss-voltage $(DROOP_DIR)/ir/VSS.voltage.csv \
	  --liberty '$(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_TT_nldm_2*.lib*' \
	    $(ASAP7_DIR)/lib/NLDM/fakeram_256x128.lib \
	  --lef '$(ASAP7_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef' $(ASAP7_DIR)/lef/fakeram_256x128.lef \
	  --period-ns $(DROOP_PERIOD) $(REPORT)
