# ------------------------------------------------------------------
# Makefile  Build, checks and hand-off views of Obernai-RQP
# ------------------------------------------------------------------
SHELL := /bin/bash
BUILD := build

.PHONY: all ci test vectors bench signoff signoff-part signoff-top signoff-checks early-part early-top handoff
.PHONY: signoff-release

# Both levels to GDS, with the partition's views for the top
all: final-part views-part final-top

# ------------------------------------------------------------------
# Partition flow, top flow, tools
# ------------------------------------------------------------------
include flow/flow.mk
include flow/top.mk
include flow/eco.mk
include tools/tools.mk
include flow/checks.mk
include flow/handoff.mk

# ------------------------------------------------------------------
# Model, vectors and own tests
# ------------------------------------------------------------------
vectors:
	python3 tests/cases/gen_vectors.py

test:
	python3 -m pytest -q tests

# ------------------------------------------------------------------
# Bench and sign-off
# ------------------------------------------------------------------
bench:
	signoff run signoff/rqp_top.toml --only lock,design,bench --out $(BUILD)/signoff/bench_top

# Both levels from a clean checkout to GDS, with a whole sign-off run on
# each, then the project's own checks on the final layouts.
FINAL_CHECK_VARS = PART_NETLIST=$(BUILD)/rqp_part/final/rqp_part.v PART_LAYOUT=$(BUILD)/rqp_part/final/rqp_part.def \
                   TOP_NETLIST=$(TOP_FINAL)/6_final.v TOP_LAYOUT=$(TOP_FINAL)/6_final_bands.def \
                   CHECK_DESIGN=design.json

# A release run adds --record, so that each level's figures reach
# runs/signoff.csv, and pins the cores of each whole run.
SIGNOFF_FLAGS ?=
SIGNOFF_CORES ?= 8

signoff-part: final-part views-part
	signoff run signoff/rqp_part.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

signoff-top: signoff-part final-top
	signoff run signoff/rqp_top.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

# Every own check runs even when one fails, so that a release run shows
# all of them; the target still fails on any.
signoff-checks: signoff-top
	python3 scripts/clock_gate_coverage.py $(BUILD)/rqp_part/final/rqp_part.v
	python3 scripts/clock_gate_coverage.py $(TOP_FINAL)/6_final.v
	$(MAKE) -k checks check-floorplan-top check-mbist-part check-mbist-top check-flat-timing equiv-part-final \
	  power-part power-top power-block check-lane-droop $(FINAL_CHECK_VARS)

signoff: signoff-checks

# The release bars on both levels, after a whole run of make signoff
signoff-release:
	signoff run signoff/rqp_part.toml --release -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/release_part
	signoff run signoff/rqp_top.toml --release -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/release_top

early-part: place-part
	signoff run signoff/rqp_part.toml --early $(BUILD)/rqp_part/place/rqp_part.def --out $(BUILD)/signoff/early_part

early-top: synth-top
	signoff run signoff/rqp_top.toml --early $(BUILD)/rqp_top/synth/rqp_top.v --out $(BUILD)/signoff/early_top

# ------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------
ci:
	scripts/ci.sh
