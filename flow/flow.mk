# FLOW SETTINGS
FLOW_BUILD ?= $(BUILD)
FLOW_RTL ?= $(RTL_FILES)
FLOW_SDC := constraints/flow.sdc
SDC_FILES := $(sort $(wildcard constraints/*.sdc))
FLOW_SCRIPTS := flow/setup.tcl flow/settings.tcl flow/scan.tcl
SYNTH_NETLIST := $(FLOW_BUILD)/synth/$(TOP).v
FLOORPLAN_DB := $(FLOW_BUILD)/floorplan/$(TOP).odb
PLACE_DB := $(FLOW_BUILD)/place/$(TOP).odb
export PLATFORM_DIR THREADS

.PHONY: synth floorplan place ci-flow flow-checks check-floorplan flow-equiv flow-early layout-picture FORCE

synth: $(SYNTH_NETLIST)
floorplan: $(FLOORPLAN_DB)
place: $(PLACE_DB)

# CONTENT STAMPS
# A stamp is rewritten only when the sums of its inputs or its command change, so a stage reruns on content, not on dates.
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(FLOW_BUILD)/synth/inputs.sha256: FORCE
	$(call content_stamp,$(FLOW_RTL) tools/synth.tcl tools/tools.mk $(SDC_FILES),$(SYNTH_RUN))

$(FLOW_BUILD)/floorplan/inputs.sha256: $(SYNTH_NETLIST) FORCE
	$(call content_stamp,$< $(FLOW_SCRIPTS) flow/floorplan.tcl flow/power_grid.tcl flow/pins.tcl $(SDC_FILES),$(LAYOUT_RUN))

$(FLOW_BUILD)/place/inputs.sha256: $(FLOORPLAN_DB) FORCE
	$(call content_stamp,$< $(FLOW_SCRIPTS) flow/place.tcl $(SDC_FILES),$(LAYOUT_RUN))

# SYNTHESIS
$(SYNTH_NETLIST): $(FLOW_BUILD)/synth/inputs.sha256
	SYNTH_DIR=$(@D) FLOW_SDC=$(FLOW_SDC) RTL_SOURCES="$(FLOW_RTL)" $(SYNTH_RUN) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(@D)/synth.log

# FLOORPLAN, POWER GRID, PINS AND SCAN FLOPS
$(FLOORPLAN_DB): $(FLOW_BUILD)/floorplan/inputs.sha256
	FLOW_NETLIST=$(SYNTH_NETLIST) FLOW_SDC=$(FLOW_SDC) FLOW_OUT_DB=$@ FLOW_OUT_DEF=$(@:.odb=.def) \
	  $(LAYOUT_RUN) flow/floorplan.tcl > $(@D)/floorplan.log 2>&1 || { tail -20 $(@D)/floorplan.log; exit 1; }
	@grep -E '^FLOORPLAN' $(@D)/floorplan.log

# GLOBAL PLACEMENT, SCAN CHAINS, REPAIR AND DETAILED PLACEMENT
$(PLACE_DB): $(FLOW_BUILD)/place/inputs.sha256
	FLOW_DB=$(FLOORPLAN_DB) FLOW_SDC=$(FLOW_SDC) FLOW_OUT_GLOBAL_DB=$(@D)/global.odb FLOW_OUT_DB=$@ FLOW_OUT_DEF=$(@:.odb=.def) \
	  $(LAYOUT_RUN) flow/place.tcl > $(@D)/place.log 2>&1 || { tail -20 $(@D)/place.log; exit 1; }
	@grep -E '^PLACE' $(@D)/place.log

# CI FLOW
# Synthesis through placement, then the flow's own checks, the floorplan check, equivalence and the early sign-off.
ci-flow: flow-checks check-floorplan flow-equiv flow-early

flow-checks: $(PLACE_DB)
	FLOW_DB=$< FLOW_SDC=$(FLOW_SDC) $(LAYOUT_RUN) flow/checks.tcl > $(FLOW_BUILD)/place/checks.log 2>&1; status=$$?; \
	  grep -E '^(CHECK|FAIL)' $(FLOW_BUILD)/place/checks.log; \
	  $(UNMATCHED_CONSTRAINTS) $(FLOW_BUILD)/place/checks.log $(FLOW_BUILD)/place/place.log && exit $$status

check-floorplan: $(PLACE_DB)
	CHECK_LAYOUT=$< $(LAYOUT_RUN) scripts/check_floorplan.tcl > $(FLOW_BUILD)/place/check_floorplan.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|floorplan)' $(FLOW_BUILD)/place/check_floorplan.log; exit $$status

flow-equiv: $(PLACE_DB)
	$(MAKE) -f tools/equiv.mk FLOW_BUILD=$(FLOW_BUILD) FLOW_RTL="$(FLOW_RTL)" TOP=$(TOP) THREADS=$(THREADS)

flow-early: $(PLACE_DB)
	signoff run signoff/$(TOP).toml --early $(FLOW_BUILD)/place/$(TOP).def

layout-picture: $(PLACE_DB)
	FLOW_DEF=$(FLOW_BUILD)/place/$(TOP).def FLOW_IMAGE=doc/layout.png $(PICTURE_RUN) flow/picture.tcl > $(FLOW_BUILD)/place/picture.log 2>&1
	$(PICTURE_SHRINK) doc/layout.png -resize 800x -colors 16 doc/layout.png
