# Manuka-RAST build: model, benches, flow, sign-off and hand-off views

SHELL := /bin/bash
PYTHON ?= python3
JOBS ?= 4
BUILD := build

.PHONY: all ci model-test cases check-cases unit bench early mutants coverage signoff check-bumps clean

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
include flow/views.mk
include checks/checks.mk

# The top's bump feed points, from its power grid stage; the committed copy
# has to match the grid that sign-off reads
signoff/manuka_rast.bumps.toml: $(BUILD)/manuka_rast/2_pdn.odb flow/bump_sources.py
	$(PYTHON) flow/bump_sources.py $(BUILD)/manuka_rast/bumps.txt $@

check-bumps: $(BUILD)/manuka_rast/2_pdn.odb
	$(PYTHON) flow/bump_sources.py $(BUILD)/manuka_rast/bumps.txt $(BUILD)/manuka_rast/bumps.toml
	diff -q signoff/manuka_rast.bumps.toml $(BUILD)/manuka_rast/bumps.toml

# Both levels from a clean checkout to GDS, sign-off in full at each level,
# the project's own checks, then the hand-off views and their check. Every
# step runs; the target fails if any of them did.
signoff:
	$(MAKE) final-tile_renderer views-tile_renderer final-manuka_rast check-bumps
	status=0; \
	signoff run signoff/tile_renderer.toml -j $(JOBS) --out $(BUILD)/signoff/tile_renderer || status=1; \
	signoff run signoff/manuka_rast.toml -j $(JOBS) --out $(BUILD)/signoff/manuka_rast || status=1; \
	$(MAKE) -k checks || status=1; \
	$(MAKE) views check-views || status=1; \
	exit $$status

ci: model-test check-cases unit bench mutants coverage early ci-flow
	@echo "ci: 8 passed, 0 failed"

clean:
	rm -rf $(BUILD)/*
