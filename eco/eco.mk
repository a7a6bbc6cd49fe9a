# Release 1.1: the functional change of revision 0x02 as patches on a copy
# of release 1.0's sources, and an ECO on release 1.0's routed top.
# Release 1.0's sources, constraints and flow stay as they are.

ECO := $(BUILD)/eco
ECO_SRC := $(ECO)/src
eco_patches := $(sort $(wildcard eco/*.patch))
# What the copy holds: the sources, benches, model, cases and designs
eco_copied := rtl tb model tests designs
eco_copied_files := $(shell find $(eco_copied) -type f -not -path '*/__pycache__/*' 2>/dev/null)

.PHONY: eco-src eco-synth

# The patched copy, rebuilt whole when a patch or a copied file changes
$(ECO_SRC)/designs/$(TOP).json: $(eco_patches) $(eco_copied_files) eco/design_json.py
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(eco_copied) $(ECO_SRC)/
	find $(ECO_SRC) -name __pycache__ -prune -exec rm -rf {} +
	for patch in $(eco_patches); do \
		echo "eco: applying $$patch"; \
		patch -p1 --no-backup-if-mismatch -s -d $(ECO_SRC) < $$patch || exit 1; \
	done
	$(PYTHON) eco/design_json.py designs/$(TOP).json $(ECO_SRC) $@
eco-src: $(ECO_SRC)/designs/$(TOP).json

# The patched RTL synthesised as release 1.0's top was: same script, same
# options; its netlist is the ECO's reference and equivalence's
eco_files = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO_SRC)/designs/$(TOP).json"))["files"]))' 2>/dev/null)
# The copy is made anew whenever a patch changes, so synthesis follows the
# content of the patched RTL, kept as a checksum that changes only with it
$(ECO)/rtl.sha256: $(ECO_SRC)/designs/$(TOP).json FORCE
	cd $(ECO_SRC) && sha256sum $(patsubst $(ECO_SRC)/%,%,$(eco_files)) > ../rtl.sha256.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@
.PHONY: FORCE
FORCE:

$(ECO)/$(TOP)/1_synth.v: $(ECO)/rtl.sha256 flow/synth.tcl flow/abc.script flow/platform.tcl flow/$(TOP).tcl
	@echo "flow: eco synthesis of the patched $(TOP)" && mkdir -p $(@D)
	FLOW_LEVEL=$(TOP) FLOW_OUT=$(@D) FLOW_THREADS=$(FLOW_THREADS) FLOW_FILES="$(eco_files)" \
		$(YOSYS) -c flow/synth.tcl > $(@D)/1_synth.log 2>&1 \
		|| { tail -n 30 $(@D)/1_synth.log; echo "flow: eco synthesis failed, log in $(@D)/1_synth.log"; exit 1; }
eco-synth: $(ECO)/$(TOP)/1_synth.v

# Changed and added registers: the functional difference of release
# 1.0's synthesized top and the patched one's, as cones to copy
asap7_nldm := $(FLOW_HOME)/platforms/asap7/lib/NLDM
eco_liberty := $(foreach vt,LVT RVT SLVT,$(asap7_nldm)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(asap7_nldm)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz $(asap7_nldm)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(asap7_nldm)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz $(asap7_nldm)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
eco_macro_liberty := $(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_256x32,$(asap7_nldm)/$(macro).lib) \
	$(BUILD)/$(PARTITION)/views/$(PARTITION)_ss.lib

$(ECO)/$(TOP)/eco_patch.txt: $(BUILD)/$(TOP)/1_synth.v $(ECO)/$(TOP)/1_synth.v eco/eco_diff.py \
		$(BUILD)/$(PARTITION)/views/$(PARTITION)_ss.lib
	$(PYTHON) eco/eco_diff.py $(BUILD)/$(TOP)/1_synth.v $(ECO)/$(TOP)/1_synth.v --top $(TOP) \
		--liberty $(eco_liberty) --macro-liberty $(eco_macro_liberty) --out $@ > $(ECO)/$(TOP)/eco_diff.log \
		|| { cat $(ECO)/$(TOP)/eco_diff.log; exit 1; }
	cat $(ECO)/$(TOP)/eco_diff.log

# The ECO session on release 1.0's final database: cones, dead gates,
# scan, spares, legal places for new cells alone, and routing of the
# changed nets. The partition's views are release 1.0's.
eco_env = FLOW_LEVEL=$(TOP) FLOW_OUT=$(ECO)/$(TOP) FLOW_THREADS=$(FLOW_THREADS) FLOW_CORNERS=ss FLOW_SDC=constraints/$(TOP).sdc SIGNOFF_MODE=func
eco_stage = @echo "eco: $(2)" && mkdir -p $(ECO)/$(TOP) && ln -sfn ../$(PARTITION) $(ECO)/$(PARTITION) \
	&& $(eco_env) $(1) > $(ECO)/$(TOP)/$(2).log 2>&1 \
	|| { tail -n 30 $(ECO)/$(TOP)/$(2).log; echo "eco: $(2) failed, log in $(ECO)/$(TOP)/$(2).log"; exit 1; }

$(ECO)/$(TOP)/5_route.odb: $(BUILD)/$(TOP)/6_final.odb $(BUILD)/$(TOP)/3_scan_chains.txt $(ECO)/$(TOP)/eco_patch.txt \
		eco/eco_top.tcl flow/scan.tcl flow/$(TOP).tcl constraints/$(TOP).sdc $(flow_common)
	$(call eco_stage,FLOW_CORNERS=ss ECO_START=$(BUILD)/$(TOP)/6_final.odb ECO_PATCH=$(ECO)/$(TOP)/eco_patch.txt \
		ECO_CHAINS_IN=$(BUILD)/$(TOP)/3_scan_chains.txt $(OPENROAD) eco/eco_top.tcl,eco_top)
	@grep "^eco: [^ ]" $(ECO)/$(TOP)/eco_top.log

# Threshold swaps for what the ECO broke in timing, found on extracted
# parasitics and made in a session of their own, as in release 1.0's ECO
$(ECO)/$(TOP)/5_eco.odb: $(ECO)/$(TOP)/5_route.odb eco/eco_timing.tcl flow/eco_apply.tcl constraints/$(TOP).sdc $(flow_common)
	$(call eco_stage,FLOW_CORNERS="ss ff" $(OPENROAD) eco/eco_timing.tcl,eco_timing)
	@grep "^eco_timing: \(round\|[0-9]* swaps\|[0-9]* pins\)" $(ECO)/$(TOP)/eco_timing.log
	$(call eco_stage,$(OPENROAD) flow/eco_apply.tcl,eco_apply)

$(ECO)/$(TOP)/6_final.odb: $(ECO)/$(TOP)/5_eco.odb eco/eco_final.tcl flow/report.tcl constraints/$(TOP).sdc $(flow_common)
	$(call eco_stage,FLOW_CORNERS="ss ff" $(OPENROAD) eco/eco_final.tcl,eco_final)
	$(call eco_stage,klayout -zz -r flow/route_image.py -rd def_file=$(ECO)/$(TOP)/6_final.def \
		-rd lefs="$(image_lefs) $(abspath $(BUILD)/$(PARTITION)/views/$(PARTITION).lef)" \
		-rd image=$(ECO)/$(TOP)/6_final_route.png -rd width=1400,eco_route_image)

$(ECO)/$(TOP)/6_final.gds: $(ECO)/$(TOP)/6_final.odb flow/gds.py $(BUILD)/$(PARTITION)/6_final.gds
	$(call eco_stage,klayout -zz -r flow/gds.py -rd def_file=$(ECO)/$(TOP)/6_final.def -rd design=$(TOP) \
		-rd lefs="$(image_lefs) $(abspath $(BUILD)/$(PARTITION)/views/$(PARTITION).lef)" \
		-rd gds_files="$(kit_gds) $(abspath $(BUILD)/$(PARTITION)/6_final.gds)" \
		-rd out_file=$(ECO)/$(TOP)/6_final.gds,eco_gds)

.PHONY: eco-patch eco-route eco-final
eco-patch: $(ECO)/$(TOP)/eco_patch.txt
eco-route: $(ECO)/$(TOP)/5_route.odb
eco-final: $(ECO)/$(TOP)/6_final.gds

# Sign-off groups of release 1.1 that need only the patched sources
.PHONY: eco-bench eco-coverage eco-mutants eco-checks eco-views eco-release eco-1.1 signoff-1.1
eco-bench: eco-src
	signoff run signoff/$(TOP)_eco.toml --only lock,design,bench -j $(JOBS) --out $(ECO)/signoff/$(TOP)_eco.bench

eco-coverage: eco-src
	signoff run signoff/$(TOP)_eco.toml --only coverage -j $(JOBS) --out $(ECO)/signoff/$(TOP)_eco.coverage

eco-mutants: eco-src
	signoff run signoff/$(TOP)_eco.toml --only mutants -j $(JOBS) --out $(ECO)/signoff/$(TOP)_eco.mutants

# Sign-off of the ECO'd top, beside release 1.0's partition
$(ECO)/signoff/$(TOP).status: $(ECO)/$(TOP)/6_final.gds $(ECO)/$(TOP)/1_synth.v $(call signoff_status,$(PARTITION)) \
		signoff/$(TOP)_eco.toml signoff/$(TOP).common.toml signoff/$(TOP).limits.toml signoff/pending
	mkdir -p $(@D)
	signoff run signoff/$(TOP)_eco.toml $(SIGNOFF_ARGS) -j $(JOBS) --out $(ECO)/signoff/$(TOP); \
	echo $$? > $@

# The own checks on the ECO'd top and release 1.0's partition. The
# netlists come first; then the MBIST and power checks, which share one
# gate-level build of the bench, run one after the other beside the rest.
# The partition's parasitics are its sign-off's.
eco_checks_sim := checks-mbist checks-power
eco_checks_rest := checks-targets checks-scan checks-timing checks-slew
eco_check = $(MAKE) -f checks/checks.mk $(1) BUILD=$(ECO) CHECKS_OUT=$(ECO)/checks CHECKS_BENCH=$(ECO_SRC)/tb/manuka_tb.sv
eco-checks: $(ECO)/$(TOP)/6_final.gds
	mkdir -p $(ECO)/signoff
	ln -sfn ../../signoff/$(PARTITION) $(ECO)/signoff/$(PARTITION)
	status=0; \
	$(call eco_check,checks-netlists) || status=1; \
	( sim=0; for check in $(eco_checks_sim); do $(call eco_check,$$check) || sim=1; done; exit $$sim ) & sim_pid=$$!; \
	for check in $(eco_checks_rest); do $(call eco_check,$$check) || status=1; done; \
	wait $$sim_pid || status=1; \
	exit $$status

# Hand-off views of the ECO'd top and their check; release 1.0's layout
# files stand for the partition and are never remade here
eco-views: $(ECO)/$(TOP)/6_final.gds
	$(MAKE) views-$(TOP) check-views BUILD=$(ECO) -o $(ECO)/$(TOP)/6_final.odb -o $(ECO)/$(TOP)/6_final.gds

eco-release:
	signoff run signoff/$(TOP)_eco.toml --release -j $(JOBS) --out $(ECO)/signoff/$(TOP).release

# Release 1.1 from a clean checkout. First release 1.0's flow to the GDS
# of both levels, the partition's sign-off and views, and the patched
# copy's synthesis and difference. Then two makes side by side, which
# write no file in common: release 1.0's top sign-off, own checks and
# views (make signoff, its output in $(BUILD)/signoff-1.0.log), and the
# ECO with its sign-off, own checks and views (make eco-1.1). Every step
# runs; the target fails if any of them did.
signoff-1.1:
	status=0; \
	$(MAKE) $(BUILD)/$(TOP)/6_final.gds $(call signoff_status,$(PARTITION)) views-$(PARTITION) \
		$(ECO)/$(TOP)/eco_patch.txt || status=1; \
	echo "signoff-1.1: release 1.0's sign-off, checks and views beside the ECO, log in $(BUILD)/signoff-1.0.log"; \
	$(MAKE) signoff > $(BUILD)/signoff-1.0.log 2>&1 & base_pid=$$!; \
	$(MAKE) eco-1.1 || status=1; \
	wait $$base_pid || status=1; \
	grep "^signoff: \|^SIGNOFF\|^make.*Error" $(BUILD)/signoff-1.0.log; \
	exit $$status

# The ECO'd top from release 1.0's final databases: the ECO stages, the
# sign-off of the ECO configuration, the own checks and the views
eco-1.1:
	status=0; \
	$(MAKE) $(ECO)/signoff/$(TOP).status || status=1; \
	echo "signoff: $(TOP)_eco exit status $$(cat $(ECO)/signoff/$(TOP).status)"; \
	test "$$(cat $(ECO)/signoff/$(TOP).status)" = 0 || status=1; \
	$(MAKE) -k eco-checks || status=1; \
	$(MAKE) eco-views || status=1; \
	exit $$status
