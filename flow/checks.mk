# ======================================================================
# checks.mk : the project's own checks outside sign-off
# ======================================================================

SHELL          := /bin/bash

include tools/checks.mk

CHECKS_DIR     ?= build/checks
CHECK_PATCH    ?=
CHECK_RUNS     ?=
PART_LAYOUT    ?= build/rqp_part/place/rqp_part.def
PART_NETLIST   ?= build/rqp_part/place/rqp_part.v
TOP_NETLIST    ?= build/rqp_top/place/rqp_top.v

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
check-bench-runs: | $(CHECKS_DIR)
	python3 scripts/run_bench.py --simulator $(CHECK_SIM) --out $(CHECKS_DIR)/bench \
	  $(PATCH_ARGS) $(if $(CHECK_RUNS),--runs $(CHECK_RUNS)) $(REPORT)

check-sram-enable: check-bench-runs
	python3 scripts/sram_enable_check.py $(CHECKS_DIR)/bench/*.log $(REPORT)

check-scale-loop: check-bench-runs
	python3 scripts/scale_loop.py $(CHECKS_DIR)/bench/*.log $(REPORT)

# ----------------------------------------------------------------------
# Control outputs after reset, four states
# ----------------------------------------------------------------------
check-reset-x: | $(CHECKS_DIR)
	python3 scripts/reset_x_check.py --simulator $(CHECK_SIM) --out $(CHECKS_DIR)/reset_x \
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
TOP_LAYOUT     ?= build/rqp_top/place/placed.def
TOP_PART_LEF   ?= build/rqp_part/views/rqp_part.lef

.PHONY: check-floorplan-top

check-floorplan-top: | $(CHECKS_DIR)
	python3 scripts/check_top_floorplan.py --def $(TOP_LAYOUT) --config flow/rqp_top/config.tcl \
	  --bands flow/common/m6_bands.tcl --lef $(TOP_PART_LEF) $(REPORT)
