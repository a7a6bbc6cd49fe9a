# Implementation flow, one script and one checkpoint a stage:
# 1_synth.v, 2_floorplan.odb, 2_pdn.odb, 3_gpl.odb, 3_place.odb

FLOW_THREADS ?= 4
OPENROAD ?= openroad -no_init -no_splash -exit
YOSYS ?= yosys
PARTITION := tile_renderer
TOP := manuka_rast

.PHONY: synth floorplan pdn place views ci-flow check-place \
	$(foreach level,$(PARTITION) $(TOP),synth-$(level) floorplan-$(level) pdn-$(level) gpl-$(level) place-$(level) cts-$(level) grt-$(level) route-$(level) final-$(level) check-$(level))

# Sources of a level, from its design description
DESIGNS ?= designs
design_files = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGNS)/$(1).json"))["files"]))')

# Environment of every stage; a stage's log stays beside its checkpoint
flow_env = FLOW_LEVEL=$(1) FLOW_OUT=$(BUILD)/$(1) FLOW_THREADS=$(FLOW_THREADS) \
	FLOW_FILES="$(call design_files,$(1))" FLOW_SDC=constraints/$(1).sdc FLOW_CORNERS=ss SIGNOFF_MODE=func
run_stage = @echo "flow: $(1) $(3)" && mkdir -p $(BUILD)/$(1) && $(call flow_env,$(1)) $(2) > $(BUILD)/$(1)/$(3).log 2>&1 \
	|| { tail -n 30 $(BUILD)/$(1)/$(3).log; echo "flow: $(1) $(3) failed, log in $(BUILD)/$(1)/$(3).log"; exit 1; }

flow_common := flow/platform.tcl flow/load.tcl

# Kit LEFs for the layout pictures
asap7_lef := $(FLOW_HOME)/platforms/asap7/lef
image_lefs := $(asap7_lef)/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(asap7_lef)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_256x32,$(asap7_lef)/$(macro).lef)

.SECONDEXPANSION:

# Synthesis
$(BUILD)/%/1_synth.v: flow/synth.tcl flow/abc.script flow/platform.tcl flow/%.tcl $(DESIGNS)/%.json $$(call design_files,$$*)
	$(call run_stage,$*,$(YOSYS) -c flow/synth.tcl,1_synth)

# Floorplan, with scan flops swapped in
$(BUILD)/%/2_floorplan.odb: $(BUILD)/%/1_synth.v flow/floorplan.tcl flow/floorplan_%.tcl flow/pins_%.tcl \
		flow/scan.tcl flow/%.tcl constraints/%.sdc $(flow_common)
	$(call run_stage,$*,$(OPENROAD) flow/floorplan.tcl,2_floorplan)

# Power grid
$(BUILD)/%/2_pdn.odb: $(BUILD)/%/2_floorplan.odb flow/pdn.tcl flow/bump_points.tcl flow/pdn_%.tcl flow/%.tcl $(flow_common)
	$(call run_stage,$*,$(OPENROAD) flow/pdn.tcl,2_pdn)

# Global placement and scan chains
$(BUILD)/%/3_gpl.odb: $(BUILD)/%/2_pdn.odb flow/global_place.tcl flow/scan.tcl flow/%.tcl $(flow_common)
	$(call run_stage,$*,$(OPENROAD) flow/global_place.tcl,3_gpl)

# Repair and detailed placement, with reports and a picture for runs/
$(BUILD)/%/3_place.odb: $(BUILD)/%/3_gpl.odb flow/place.tcl flow/%.tcl $(flow_common)
	$(call run_stage,$*,$(OPENROAD) flow/place.tcl,3_place)
	$(call run_stage,$*,klayout -zz -r flow/image.py -rd def_file=$(BUILD)/$*/3_place.def \
		-rd lefs="$(image_lefs) $(if $(filter $(TOP),$*),$(abspath $(BUILD)/$(PARTITION)/views/$(PARTITION).lef))" \
		-rd image=$(BUILD)/$*/3_place.png -rd width=600,3_place_image)

# Clock trees with setup and hold repair at the slow and fast corners
$(BUILD)/%/4_cts.odb: $(BUILD)/%/3_place.odb flow/cts.tcl flow/scan.tcl flow/report.tcl flow/%.tcl constraints/%.sdc $(flow_common)
	$(call run_stage,$*,FLOW_CORNERS="ss ff" $(OPENROAD) flow/cts.tcl,4_cts)

# Global routing with repair, detailed routing with fillers, the final
# database with its netlist, DEF and extracted timing, and the GDS
$(BUILD)/%/5_grt.odb: $(BUILD)/%/4_cts.odb flow/grt.tcl flow/report.tcl flow/%.tcl constraints/%.sdc $(flow_common)
	$(call run_stage,$*,FLOW_CORNERS="ss ff" $(OPENROAD) flow/grt.tcl,5_grt)

$(BUILD)/%/5_route.odb: $(BUILD)/%/5_grt.odb flow/route.tcl $(flow_common)
	$(call run_stage,$*,$(OPENROAD) flow/route.tcl,5_route)

# Timing ECO of the top on its routed database, which its final stage
# reads (eco_stage): the rounds, then two rounds for hold in shift mode,
# whose paths the rounds don't time, and for the late registers' clock
# arrival, a last list that reports shift-mode hold, the swaps made on the
# routed database, and slew repair: the pins over the ECO's slew limit in
# each sign-off mode, then their drivers resized and routed again
eco_shift_step = $(call run_stage,$(TOP),$(if $(filter list,$(1)),SIGNOFF_MODE=shift FLOW_CORNERS=,FLOW_CORNERS="ss ff") \
	ECO_SHIFT_STEP=$(1) ECO_SHIFT_CELLS=$(BUILD)/$(TOP)/5_eco_shift_cells$(if $(filter after,$(2)),_after,$(2)).txt \
	$(OPENROAD) flow/eco_shift.tcl,5_eco_shift_$(1)$(2))
eco_slew_list = $(call run_stage,$(TOP),SIGNOFF_MODE=$(1) ECO_SLEW_STEP=list $(OPENROAD) flow/eco_slew.tcl,5_eco_slew_list_$(1))
$(BUILD)/$(TOP)/5_eco.odb: $(BUILD)/$(TOP)/5_route.odb flow/eco.tcl flow/eco_procs.tcl flow/eco_shift.tcl \
		flow/eco_apply.tcl flow/eco_slew.tcl flow/report.tcl checks/cell_views.tcl flow/$(TOP).tcl constraints/$(TOP).sdc $(flow_common)
	$(call run_stage,$(TOP),FLOW_CORNERS="ss ff" $(OPENROAD) flow/eco.tcl,5_eco)
	$(call eco_shift_step,list,1)
	$(call eco_shift_step,swap,1)
	$(call eco_shift_step,list,2)
	$(call eco_shift_step,swap,2)
	$(call eco_shift_step,list,after)
	$(call run_stage,$(TOP),$(OPENROAD) flow/eco_apply.tcl,5_eco_apply)
	$(call eco_slew_list,func)
	$(call eco_slew_list,shift)
	$(call eco_slew_list,mbist)
	$(call run_stage,$(TOP),FLOW_CORNERS="ss ff" ECO_SLEW_STEP=repair $(OPENROAD) flow/eco_slew.tcl,5_eco_slew)
$(BUILD)/$(TOP)/6_final.odb: $(BUILD)/$(TOP)/5_eco.odb
.PHONY: eco-$(TOP)
eco-$(TOP): $(BUILD)/$(TOP)/5_eco.odb

$(BUILD)/%/6_final.odb: $(BUILD)/%/5_route.odb flow/final.tcl flow/route_image.py flow/report.tcl constraints/%.sdc $(flow_common)
	$(call run_stage,$*,FLOW_CORNERS="ss ff" $(OPENROAD) flow/final.tcl,6_final)
	$(call run_stage,$*,klayout -zz -r flow/image.py -rd def_file=$(BUILD)/$*/6_final.def \
		-rd lefs="$(image_lefs) $(if $(filter $(TOP),$*),$(abspath $(BUILD)/$(PARTITION)/views/$(PARTITION).lef))" \
		-rd image=$(BUILD)/$*/6_final.png -rd width=800,6_final_image)
	$(call run_stage,$*,klayout -zz -r flow/route_image.py -rd def_file=$(BUILD)/$*/6_final.def \
		-rd lefs="$(image_lefs) $(if $(filter $(TOP),$*),$(abspath $(BUILD)/$(PARTITION)/views/$(PARTITION).lef))" \
		-rd image=$(BUILD)/$*/6_final_route.png -rd width=1400,6_final_route_image)

kit_gds := $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
$(BUILD)/%/6_final.gds: $(BUILD)/%/6_final.odb flow/gds.py
	$(call run_stage,$*,klayout -zz -r flow/gds.py -rd def_file=$(BUILD)/$*/6_final.def -rd design=$* \
		-rd lefs="$(image_lefs) $(if $(filter $(TOP),$*),$(abspath $(BUILD)/$(PARTITION)/views/$(PARTITION).lef))" \
		-rd gds_files="$(kit_gds) $(if $(filter $(TOP),$*),$(abspath $(BUILD)/$(PARTITION)/6_final.gds))" \
		-rd out_file=$(BUILD)/$*/6_final.gds,6_final_gds)
$(BUILD)/$(TOP)/6_final.gds: $(BUILD)/$(PARTITION)/6_final.gds

# The top's feed-through registers are placed by hand with its floorplan,
# and its input paths' buffers are spread after each hold repair
$(BUILD)/$(TOP)/2_floorplan.odb: flow/preplace_$(TOP).tcl
$(BUILD)/$(TOP)/4_cts.odb $(BUILD)/$(TOP)/5_grt.odb: flow/port_buffers.tcl
$(BUILD)/$(TOP)/5_grt.odb: flow/block_buffers.tcl
$(BUILD)/$(TOP)/4_cts.odb: flow/clock_edits.tcl

# The top reads the partition's abstract and timing views
$(BUILD)/$(TOP)/2_floorplan.odb: $(BUILD)/$(PARTITION)/views/$(PARTITION).lef
$(BUILD)/$(TOP)/2_floorplan.odb: $(BUILD)/$(PARTITION)/views/$(PARTITION)_ss.lib

# Partition views from its latest layout, the timing models one corner a
# session and from constraints without port drivers
VIEW_SOURCE ?= 6_final

$(BUILD)/$(PARTITION)/views/$(PARTITION).lef: $(BUILD)/$(PARTITION)/$(VIEW_SOURCE).odb flow/views.tcl
	$(call run_stage,$(PARTITION),FLOW_VIEW=lef FLOW_VIEW_DB=$< $(OPENROAD) flow/views.tcl,views_lef)

$(BUILD)/$(PARTITION)/views/$(PARTITION)_%.lib: $(BUILD)/$(PARTITION)/$(VIEW_SOURCE).odb flow/views.tcl \
		constraints/$(PARTITION)_view.sdc constraints/$(PARTITION).sdc
	$(call run_stage,$(PARTITION),FLOW_VIEW=lib FLOW_VIEW_DB=$< FLOW_VIEW_CORNER=$* FLOW_CORNERS=$* $(OPENROAD) flow/views.tcl,views_$*)

# Stage targets by level
$(foreach level,$(PARTITION) $(TOP),\
	$(eval synth-$(level): $(BUILD)/$(level)/1_synth.v)\
	$(eval floorplan-$(level): $(BUILD)/$(level)/2_floorplan.odb)\
	$(eval pdn-$(level): $(BUILD)/$(level)/2_pdn.odb)\
	$(eval gpl-$(level): $(BUILD)/$(level)/3_gpl.odb)\
	$(eval place-$(level): $(BUILD)/$(level)/3_place.odb)\
	$(eval cts-$(level): $(BUILD)/$(level)/4_cts.odb)\
	$(eval grt-$(level): $(BUILD)/$(level)/5_grt.odb)\
	$(eval route-$(level): $(BUILD)/$(level)/5_route.odb)\
	$(eval final-$(level): $(BUILD)/$(level)/6_final.gds))

synth: synth-$(PARTITION) synth-$(TOP)
floorplan: floorplan-$(PARTITION) floorplan-$(TOP)
pdn: pdn-$(PARTITION) pdn-$(TOP)
place: place-$(PARTITION) place-$(TOP)
views: $(BUILD)/$(PARTITION)/views/$(PARTITION).lef \
	$(foreach corner,ss tt ff,$(BUILD)/$(PARTITION)/views/$(PARTITION)_$(corner).lib)

# CI: the partition through global placement, then its constraints,
# endpoints and supplies, and its floorplan, macros and chains, on the
# placed database. An STA warning while the constraints are read is a name
# that matches nothing.
ci-flow: $(BUILD)/$(PARTITION)/3_gpl.odb
	$(call run_stage,$(PARTITION),FLOW_CHECK_DB=$< $(OPENROAD) flow/check_design.tcl,ci_check_design)
	@! sed -n '/check_design: reading constraints/,/check_design: constraints read/p' $(BUILD)/$(PARTITION)/ci_check_design.log \
		| grep -E '(WARNING|ERROR) STA-' || { echo "ci-flow: the constraints name objects that do not exist"; exit 1; }
	$(call run_stage,$(PARTITION),FLOW_CHECK_DB=$< $(OPENROAD) flow/check_floorplan.tcl,ci_check_floorplan)
	@grep -h "check_" $(BUILD)/$(PARTITION)/ci_check_design.log $(BUILD)/$(PARTITION)/ci_check_floorplan.log

# The same checks on the legalized placement of a level
define check_level
check-$(1): $(BUILD)/$(1)/3_place.odb
	$$(call run_stage,$(1),FLOW_CHECK_LEGAL=1 FLOW_CHECK_DB=$$< $$(OPENROAD) flow/check_design.tcl,check_design)
	@! sed -n '/check_design: reading constraints/,/check_design: constraints read/p' $(BUILD)/$(1)/check_design.log \
		| grep -E '(WARNING|ERROR) STA-' || { echo "check: the constraints name objects that do not exist"; exit 1; }
	$$(call run_stage,$(1),FLOW_CHECK_LEGAL=1 FLOW_CHECK_DB=$$< $$(OPENROAD) flow/check_floorplan.tcl,check_floorplan)
	@grep -h "check_" $(BUILD)/$(1)/check_design.log $(BUILD)/$(1)/check_floorplan.log | grep -v "chain [0-9]*,"
endef
$(foreach level,$(PARTITION) $(TOP),$(eval $(call check_level,$(level))))

check-place: check-$(PARTITION) check-$(TOP)

# IR estimate of the top's grid at the power grid stage, from the bump feed
# points and sign-off's power figures; fails above ir_estimate_limit
.PHONY: ir-estimate
ir-estimate: $(BUILD)/$(TOP)/2_pdn.odb flow/ir_estimate.tcl flow/bump_points.tcl
	$(call run_stage,$(TOP),FLOW_IR_DB=$< $(OPENROAD) flow/ir_estimate.tcl,ir_estimate)
	@grep "^ir_estimate: \(VDD\|VSS\|pass\)" $(BUILD)/$(TOP)/ir_estimate.log
