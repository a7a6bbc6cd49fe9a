# The project's own sign-off scripts, on the final databases of both levels
#
# An earlier stage takes placement parasitics, and ideal clocks where a
# level has no tree yet, for example
#   make -f checks/checks.mk checks CHECKS_STAGE=4_cts CHECKS_ESTIMATE=1
# With CHECKS_TOP_STAGE and CHECKS_TOP_ESTIMATE=1 alone, a routed partition
# is checked with a top that lags behind.

PYTHON ?= python3
BUILD ?= build
CHECKS_OUT ?= $(BUILD)/checks
CHECKS_STAGE ?= 6_final
CHECKS_TOP_STAGE ?= $(CHECKS_STAGE)
CHECKS_ESTIMATE ?= 0
CHECKS_PARTITION_ESTIMATE ?= $(CHECKS_ESTIMATE)
CHECKS_TOP_ESTIMATE ?= $(CHECKS_ESTIMATE)

CHECKS_PARTITION_DB := $(BUILD)/tile_renderer/$(CHECKS_STAGE).odb
CHECKS_TOP_DB := $(BUILD)/manuka_rast/$(CHECKS_TOP_STAGE).odb
CHECKS_PARTITION_NETLIST := $(CHECKS_OUT)/netlists/$(CHECKS_STAGE)/tile_renderer.v
CHECKS_TOP_NETLIST := $(CHECKS_OUT)/netlists/$(CHECKS_TOP_STAGE)/manuka_rast.v
CHECKS_PARTITION_VIEW := $(BUILD)/tile_renderer/views/tile_renderer_{corner}.lib

# Parasitics. {CORNER} stands for SS, TT or FF. A routed level takes
# sign-off's extraction, one SPEF a corner, where it is newer than the
# database, and the flow's own extraction otherwise, which serves every
# corner since the kit has one set of rules. An estimated level takes the
# placement parasitics that its netlist step writes.
checks_signoff_spef = $(BUILD)/signoff/$(1)/parasitics/{CORNER}.spef
checks_newer = $(shell test $(1) -nt $(2) && echo newer)
checks_routed_spef = $(if $(call checks_newer,$(subst {CORNER},TT,$(call checks_signoff_spef,$(1))),$(2)),$(call checks_signoff_spef,$(1)),$(BUILD)/$(1)/6_final.spef)
checks_level_spef = $(if $(filter 1,$(3)),$(2:.v=.spef),$(call checks_routed_spef,$(1),$(BUILD)/$(1)/6_final.odb))
CHECKS_PARTITION_SPEF ?= $(call checks_level_spef,tile_renderer,$(CHECKS_PARTITION_NETLIST),$(CHECKS_PARTITION_ESTIMATE))
CHECKS_TOP_SPEF ?= $(call checks_level_spef,manuka_rast,$(CHECKS_TOP_NETLIST),$(CHECKS_TOP_ESTIMATE))
checks_spef = $(subst {CORNER},$(2),$(1))

# Clocks are ideal while either level has no tree
checks_before_tree = $(filter 1_% 2_% 3_%,$(CHECKS_STAGE) $(CHECKS_TOP_STAGE))
CHECKS_IDEAL := $(if $(checks_before_tree),1,0)
CHECKS_CLOCKS := $(if $(checks_before_tree),--ideal-clocks)

# Sign-off's limit on clock pins at the typical corner, applied here at
# every corner; a clock-path limit in the constraints replaces it
CHECKS_CLOCK_SLEW_LIMIT ?= 60

.PHONY: checks checks-netlists checks-scan checks-mbist checks-power checks-timing checks-slew checks-targets \
	checks-xcheck

checks: checks-targets checks-scan checks-mbist checks-power checks-timing checks-slew checks-xcheck

# Netlists, and placement parasitics where asked, written from each database
$(CHECKS_PARTITION_NETLIST): $(CHECKS_PARTITION_DB) checks/write_netlist.tcl
	mkdir -p $(dir $@)
	CHECKS_DB=$< CHECKS_NETLIST=$@ $(if $(filter 1,$(CHECKS_PARTITION_ESTIMATE)),CHECKS_SPEF=$(@:.v=.spef)) \
		openroad -no_init -no_splash -exit checks/write_netlist.tcl > $(@:.v=.log) 2>&1 \
		|| { tail -n 20 $(@:.v=.log); exit 1; }

$(CHECKS_TOP_NETLIST): $(CHECKS_TOP_DB) checks/write_netlist.tcl
	mkdir -p $(dir $@)
	CHECKS_DB=$< CHECKS_NETLIST=$@ $(if $(filter 1,$(CHECKS_TOP_ESTIMATE)),CHECKS_SPEF=$(@:.v=.spef)) \
		CHECKS_BLOCK_LIBS=$(subst {corner},ss,$(CHECKS_PARTITION_VIEW)) \
		openroad -no_init -no_splash -exit checks/write_netlist.tcl > $(@:.v=.log) 2>&1 \
		|| { tail -n 20 $(@:.v=.log); exit 1; }

checks-netlists: $(CHECKS_PARTITION_NETLIST) $(CHECKS_TOP_NETLIST)

# Scan shift through every chain, partition alone and top with its partitions
checks-scan: checks-netlists
	$(PYTHON) checks/scan_shift.py tile_renderer --netlist $(CHECKS_PARTITION_NETLIST) \
		--chains $(BUILD)/tile_renderer/3_scan_chains.txt --out $(CHECKS_OUT)/scan_tile_renderer
	$(PYTHON) checks/scan_shift.py manuka_rast --netlist $(CHECKS_TOP_NETLIST) \
		--netlist $(CHECKS_PARTITION_NETLIST) --chains $(BUILD)/manuka_rast/3_scan_chains.txt \
		--out $(CHECKS_OUT)/scan_manuka_rast

# Memory BIST and power share one gate-level build of the bench
checks-mbist: checks-netlists
	$(PYTHON) checks/mbist_netlist.py --top-netlist $(CHECKS_TOP_NETLIST) \
		--partition-netlist $(CHECKS_PARTITION_NETLIST) --sim $(CHECKS_OUT)/power/sim --out $(CHECKS_OUT)/mbist

checks-power: checks-netlists
	$(PYTHON) checks/power.py --top-netlist $(CHECKS_TOP_NETLIST) --partition-netlist $(CHECKS_PARTITION_NETLIST) \
		--top-spef $(call checks_spef,$(CHECKS_TOP_SPEF),TT) \
		--partition-spef $(call checks_spef,$(CHECKS_PARTITION_SPEF),TT) $(CHECKS_CLOCKS) --out $(CHECKS_OUT)/power

# Flat timing, every mode at the slow and fast corners
checks-timing: checks-netlists
	FLAT_TOP_NETLIST=$(CHECKS_TOP_NETLIST) FLAT_PARTITION_NETLIST=$(CHECKS_PARTITION_NETLIST) \
		FLAT_TOP_SPEF='$(CHECKS_TOP_SPEF)' FLAT_PARTITION_SPEF='$(CHECKS_PARTITION_SPEF)' \
		FLAT_IDEAL_CLOCKS=$(CHECKS_IDEAL) FLAT_OUT=$(CHECKS_OUT)/flat_timing \
		sta -no_init -exit checks/flat_timing.tcl

# Clock-tree slew, each level on its own with the partitions by their views
checks-slew: checks-netlists
	$(PYTHON) checks/clock_slew.py tile_renderer --netlist $(CHECKS_PARTITION_NETLIST) \
		--spef '$(CHECKS_PARTITION_SPEF)' --limit $(CHECKS_CLOCK_SLEW_LIMIT) --out $(CHECKS_OUT)/clock_slew_tile_renderer
	$(PYTHON) checks/clock_slew.py manuka_rast --netlist $(CHECKS_TOP_NETLIST) --spef '$(CHECKS_TOP_SPEF)' \
		--block-lib '$(CHECKS_PARTITION_VIEW)' --limit $(CHECKS_CLOCK_SLEW_LIMIT) --out $(CHECKS_OUT)/clock_slew_manuka_rast

# SLVT share, routing layers, and the flow's floorplan and scan check on
# the final databases
checks-targets: checks-netlists
	$(PYTHON) checks/targets.py --partition-netlist $(CHECKS_PARTITION_NETLIST) --top-netlist $(CHECKS_TOP_NETLIST) \
		--partition-odb $(CHECKS_PARTITION_DB) --top-odb $(CHECKS_TOP_DB) --out $(CHECKS_OUT)/targets

# Four-state run of the top's RTL after reset, in Icarus
checks-xcheck:
	bash tests/xcheck/run.sh
