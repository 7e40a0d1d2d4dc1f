# ------------------------------------------------------------------
# Makefile  Build, checks and hand-off views of Obernai-RQP
# ------------------------------------------------------------------
SHELL := /bin/bash
BUILD := build

.PHONY: all ci test vectors bench signoff signoff-part signoff-top early-part early-top

all: place-part place-top

# ------------------------------------------------------------------
# Partition flow, top flow, tools
# ------------------------------------------------------------------
include flow/flow.mk
include flow/top.mk
include tools/tools.mk
include flow/checks.mk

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

signoff-part:
	signoff run signoff/rqp_part.toml

signoff-top: signoff-part
	signoff run signoff/rqp_top.toml

signoff: signoff-top

early-part: place-part
	signoff run signoff/rqp_part.toml --early $(BUILD)/rqp_part/place/rqp_part.def --out $(BUILD)/signoff/early_part

early-top: synth-top
	signoff run signoff/rqp_top.toml --early $(BUILD)/rqp_top/synth/rqp_top.v --out $(BUILD)/signoff/early_top

# ------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------
ci:
	scripts/ci.sh
