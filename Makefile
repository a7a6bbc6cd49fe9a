# Manuka-RAST build: model, benches, flow, sign-off and hand-off views

SHELL := /bin/bash
PYTHON ?= python3
JOBS ?= 4
BUILD := build

.PHONY: all ci model-test cases check-cases unit bench early mutants coverage signoff release check-bumps clean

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

# Sign-off of one level. The command's exit status is kept in a file, so
# that every step runs and the target below fails at the end if any step
# failed; with make -j the partition's sign-off runs while the top is
# built. SIGNOFF_ARGS passes --record or --release, which sign-off takes
# only one at a time. The bump check compares the committed feed points
# with the grid, so they are no prerequisite. No recipe here names $(MAKE),
# since make -n runs such lines.
SIGNOFF_ARGS ?=
signoff_status = $(BUILD)/signoff/$(1).status

$(call signoff_status,tile_renderer): $(BUILD)/tile_renderer/6_final.gds $(BUILD)/tile_renderer/1_synth.v \
		signoff/tile_renderer.toml signoff/tile_renderer.limits.toml signoff/pending
	mkdir -p $(@D)
	signoff run signoff/tile_renderer.toml $(SIGNOFF_ARGS) -j $(JOBS) --out $(BUILD)/signoff/tile_renderer; \
	echo $$? > $@

$(call signoff_status,manuka_rast): $(BUILD)/manuka_rast/6_final.gds $(BUILD)/manuka_rast/1_synth.v \
		$(BUILD)/tile_renderer/views/tile_renderer.lef \
		$(foreach corner,ss tt ff,$(BUILD)/tile_renderer/views/tile_renderer_$(corner).lib) \
		signoff/manuka_rast.toml signoff/manuka_rast.limits.toml signoff/pending
	mkdir -p $(@D)
	status=0; \
	$(PYTHON) flow/bump_sources.py $(BUILD)/manuka_rast/bumps.txt $(BUILD)/manuka_rast/bumps.toml || status=1; \
	diff -q signoff/manuka_rast.bumps.toml $(BUILD)/manuka_rast/bumps.toml || status=1; \
	signoff run signoff/manuka_rast.toml $(SIGNOFF_ARGS) -j $(JOBS) --out $(BUILD)/signoff/manuka_rast || status=1; \
	echo $$status > $@

# Both levels from a clean checkout to GDS, sign-off in full at each level,
# the project's own checks, then the hand-off views and their check. Every
# step runs; the target fails if any of them did. The own checks run one
# at a time, since the MBIST and power checks build one simulation (run J:
# side by side, the MBIST check's build failed on the other's headers).
signoff:
	$(MAKE) $(call signoff_status,tile_renderer) $(call signoff_status,manuka_rast) views-tile_renderer
	status=0; \
	for level in tile_renderer manuka_rast; do \
		echo "signoff: $$level exit status $$(cat $(BUILD)/signoff/$$level.status)"; \
		test "$$(cat $(BUILD)/signoff/$$level.status)" = 0 || status=1; \
	done; \
	$(MAKE) -j1 -k checks || status=1; \
	$(MAKE) views check-views || status=1; \
	exit $$status

# Release bars at both levels on the build that make signoff left, in runs
# of their own, since sign-off compares a release with the recorded figures
release:
	status=0; \
	for level in tile_renderer manuka_rast; do \
		signoff run signoff/$$level.toml --release -j $(JOBS) --out $(BUILD)/signoff/$$level.release || status=1; \
	done; \
	exit $$status

# CI: the groups side by side, each with its log in build/ci. The
# partition's placement and the top's synthesis are built once, ahead of
# the two groups that read them. The flow and its early checks are the
# longest chain, so they get their threads first and mutants most of the
# rest of CI_CORES.
CI_CORES ?= $(JOBS)
ci_share = $(shell echo $$(( $(1) > 1 ? $(1) : 1 )))
CI_FLOW_THREADS = $(call ci_share,$(CI_CORES) / 3)
CI_BENCH_JOBS = $(call ci_share,$(CI_CORES) / 5)
CI_MUTANT_JOBS = $(call ci_share,$(CI_CORES) - $(CI_FLOW_THREADS))
ci_make = $(MAKE) --no-print-directory

# The generated table is brought up to date first, so that the flow never
# rewrites it while a bench group reads it
ci:
	@+$(ci_make) rtl/common/exp_table.sv
	@+bash .ci/groups $(BUILD)/ci \
		'model-test: $(ci_make) model-test' \
		'check-cases: $(ci_make) check-cases' \
		'unit: $(ci_make) unit' \
		'bench: $(ci_make) bench JOBS=$(CI_BENCH_JOBS)' \
		'coverage: $(ci_make) coverage JOBS=$(CI_BENCH_JOBS)' \
		'mutants: $(ci_make) mutants JOBS=$(CI_MUTANT_JOBS)' \
		'flow: $(ci_make) -j 2 gpl-$(PARTITION) synth-$(TOP) FLOW_THREADS=$(CI_FLOW_THREADS)' \
		'early<flow: $(ci_make) early JOBS=$(CI_CORES)' \
		'ci-flow<flow: $(ci_make) ci-flow FLOW_THREADS=$(CI_FLOW_THREADS)'

clean:
	rm -rf $(BUILD)/*
