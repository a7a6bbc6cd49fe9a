# Manuka-RAST build: model, benches, flow, sign-off and hand-off views

SHELL := /bin/bash
PYTHON ?= python3
JOBS ?= 4
BUILD := build

.PHONY: all ci model-test cases check-cases unit bench early mutants coverage signoff clean

all: ci

# Reference model and generated inputs
model-test:
	$(PYTHON) -m pytest -q model

cases:
	$(PYTHON) tests/gen_cases.py

check-cases:
	$(PYTHON) tests/gen_cases.py --check

rtl/common/exp_table.sv: model/gen_exp_table.py
	$(PYTHON) model/gen_exp_table.py

# Unit benches
unit:
	bash tests/unit/run.sh

# Sign-off groups that need only the sources
bench:
	signoff run signoff/tile_renderer.toml --only lock,design,bench -j $(JOBS) --out $(BUILD)/signoff/tile_renderer.bench
	signoff run signoff/manuka_rast.toml --only lock,design,bench -j $(JOBS) --out $(BUILD)/signoff/manuka_rast.bench

# Constraints and taps before routing: the partition as CI places it, the
# top from its synthesized netlist
early: $(BUILD)/tile_renderer/3_gpl.odb $(BUILD)/manuka_rast/1_synth.v
	signoff run signoff/tile_renderer.toml --early $(BUILD)/tile_renderer/3_gpl.odb -j $(JOBS) --out $(BUILD)/signoff/tile_renderer.early
	signoff run signoff/manuka_rast.toml --early $(BUILD)/manuka_rast/1_synth.v -j $(JOBS) --out $(BUILD)/signoff/manuka_rast.early

mutants:
	signoff run signoff/manuka_rast.toml --only mutants -j $(JOBS) --out $(BUILD)/signoff/manuka_rast.mutants

coverage:
	signoff run signoff/manuka_rast.toml --only coverage -j $(JOBS) --out $(BUILD)/signoff/manuka_rast.coverage

include flow/flow.mk

ci: model-test check-cases unit bench mutants coverage early ci-flow
	@echo "ci: 8 passed, 0 failed"

clean:
	rm -rf $(BUILD)/*
