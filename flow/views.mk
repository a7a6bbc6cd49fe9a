# Hand-off views of the top, with the partition as its building block.
# Layout, netlist and parasitics are links to the final files.

VIEW_CORNERS := ss tt ff
VIEW_MODES := func shift mbist
# Timing models of the modes that have port timing of their own: mbist
# runs clk and ctl_clk at speed on the same port registers as func
VIEW_MODEL_MODES := func shift
TOP_VIEWS := $(BUILD)/$(TOP)/views
PARTITION_VIEWS := $(BUILD)/$(PARTITION)/views

# Sign-off figures that the power and IR report quotes
VIEW_SIGNOFF_REPORT ?= $(BUILD)/signoff/$(TOP)/report.json
VIEW_IR_REPORT ?= $(VIEW_SIGNOFF_REPORT)
VIEW_POWER_REPORT ?= $(BUILD)/checks/power/power.json

# views-$(PARTITION) holds what the top's flow reads, so it can come ahead
# of the top's layout. The top's views need its sign-off and power reports.
.PHONY: views-$(TOP) views-$(PARTITION) check-views

views: views-$(PARTITION) views-$(TOP)

# Abstract
$(TOP_VIEWS)/$(TOP).lef: $(BUILD)/$(TOP)/6_final.odb flow/views.tcl
	$(call run_stage,$(TOP),FLOW_VIEW=lef FLOW_VIEW_DB=$< $(OPENROAD) flow/views.tcl,views_lef)

# Timing models by mode and corner, each on the partition's model of its
# corner. The shift mode's models read their cell views in flow/views.tcl,
# with the clock gates opened, and flow/views_top.tcl sets the clocks'
# insertion delay with the partitions' own trees.
model_corners = $(if $(filter func,$(1)),$(2))
define top_model
$(TOP_VIEWS)/$(TOP)_$(1)_$(2).lib: $(BUILD)/$(TOP)/6_final.odb $(PARTITION_VIEWS)/$(PARTITION)_$(2).lib \
		flow/views.tcl flow/views_top.tcl checks/cell_views.tcl constraints/$(TOP)_view.sdc constraints/$(TOP).sdc
	$$(call run_stage,$(TOP),SIGNOFF_MODE=$(1) FLOW_VIEW=lib FLOW_VIEW_DB=$$< FLOW_VIEW_CORNER=$(2) \
		FLOW_CORNERS="$(call model_corners,$(1),$(2))" FLOW_VIEW_MODEL=$(TOP)_$(1)_$(2) $$(OPENROAD) flow/views_top.tcl,views_$(1)_$(2))
endef
$(foreach mode,$(VIEW_MODEL_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call top_model,$(mode),$(corner)))))

# Constraints of each mode as plain SDC, at both levels
define mode_constraints
$(BUILD)/$(1)/views/$(1)_$(2).sdc: $(BUILD)/$(1)/6_final.odb flow/views.tcl constraints/$(1).sdc
	$$(call run_stage,$(1),SIGNOFF_MODE=$(2) FLOW_VIEW=sdc FLOW_VIEW_DB=$$< $$(OPENROAD) flow/views.tcl,views_$(2)_sdc)
endef
$(foreach level,$(PARTITION) $(TOP),$(foreach mode,$(VIEW_MODES),$(eval $(call mode_constraints,$(level),$(mode)))))

# Layout, final netlist and parasitics. The kit has one set of extraction
# rules, so every corner's name points at the same extraction.
define level_links
$(BUILD)/$(1)/views/$(1).gds: $(BUILD)/$(1)/6_final.gds
	mkdir -p $$(@D) && ln -sfn ../6_final.gds $$@
$(BUILD)/$(1)/views/$(1).v: $(BUILD)/$(1)/6_final.odb
	mkdir -p $$(@D) && ln -sfn ../6_final.v $$@
$(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(1)/views/$(1)_$(corner).spef): $(BUILD)/$(1)/6_final.odb
	mkdir -p $$(@D) && ln -sfn ../6_final.spef $$@
endef
$(foreach level,$(PARTITION) $(TOP),$(eval $(call level_links,$(level))))

# Power of each workload and the static IR drop, quoted from sign-off and
# the power check
$(TOP_VIEWS)/$(TOP)_power.txt: $(VIEW_SIGNOFF_REPORT) $(VIEW_IR_REPORT) $(VIEW_POWER_REPORT) flow/views_report.py
	mkdir -p $(@D)
	$(PYTHON) flow/views_report.py --signoff $(VIEW_SIGNOFF_REPORT) --ir $(VIEW_IR_REPORT) \
		--power $(VIEW_POWER_REPORT) --out $@

level_files = $(BUILD)/$(1)/views/$(1).gds $(BUILD)/$(1)/views/$(1).v \
	$(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(1)/views/$(1)_$(corner).spef) \
	$(foreach mode,$(VIEW_MODES),$(BUILD)/$(1)/views/$(1)_$(mode).sdc)

views-$(PARTITION): $(PARTITION_VIEWS)/$(PARTITION).lef $(foreach corner,$(VIEW_CORNERS),$(PARTITION_VIEWS)/$(PARTITION)_$(corner).lib) \
	$(call level_files,$(PARTITION))

views-$(TOP): $(call level_files,$(TOP)) $(TOP_VIEWS)/$(TOP).lef $(TOP_VIEWS)/$(TOP)_power.txt \
	$(foreach mode,$(VIEW_MODEL_MODES),$(foreach corner,$(VIEW_CORNERS),$(TOP_VIEWS)/$(TOP)_$(mode)_$(corner).lib))

# The top's functional models against the routed netlist with its
# parasitics, one sta session a corner, and the feed-through's shares of
# the cycle at the abutment read from the same models
LIBERTY_CHECK_OUT ?= $(BUILD)/checks/liberty
check-views: $(foreach corner,$(VIEW_CORNERS),$(TOP_VIEWS)/$(TOP)_func_$(corner).lib)
	mkdir -p $(LIBERTY_CHECK_OUT)
	status=0; \
	for corner in $(VIEW_CORNERS); do \
		LIBERTY_CHECK_CORNER=$$corner LIBERTY_CHECK_MODEL=$(TOP_VIEWS)/$(TOP)_func_$$corner.lib \
		LIBERTY_CHECK_NETLIST=$(BUILD)/$(TOP)/6_final.v LIBERTY_CHECK_SPEF=$(BUILD)/$(TOP)/6_final.spef \
		LIBERTY_CHECK_BLOCK_LIB=$(PARTITION_VIEWS)/$(PARTITION)_$$corner.lib \
		sta -no_init -exit checks/liberty_check.tcl > $(LIBERTY_CHECK_OUT)/$$corner.log 2>&1 || status=1; \
		grep -E "^liberty_check: .*(FAIL|PASS)" $(LIBERTY_CHECK_OUT)/$$corner.log || { tail -n 20 $(LIBERTY_CHECK_OUT)/$$corner.log; status=1; }; \
		$(PYTHON) checks/feed_shares.py $(TOP_VIEWS)/$(TOP)_func_$$corner.lib --corner $$corner \
			--signoff-report $(VIEW_SIGNOFF_REPORT) | tee $(LIBERTY_CHECK_OUT)/feed_$$corner.log; \
		test $${PIPESTATUS[0]} = 0 || status=1; \
	done; \
	exit $$status
