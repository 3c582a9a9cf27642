# FLOW SETTINGS
FLOW_BUILD ?= $(BUILD)
FLOW_RTL ?= $(RTL_FILES)
FLOW_SDC := constraints/flow.sdc
SDC_FILES := $(sort $(wildcard constraints/*.sdc))
FLOW_SCRIPTS := flow/setup.tcl flow/settings.tcl flow/scan.tcl flow/reports.tcl
SYNTH_NETLIST := $(FLOW_BUILD)/synth/$(TOP).v
FLOORPLAN_DB := $(FLOW_BUILD)/floorplan/$(TOP).odb
PLACE_DB := $(FLOW_BUILD)/place/$(TOP).odb
CTS_DB := $(FLOW_BUILD)/cts/$(TOP).odb
ROUTE_DB := $(FLOW_BUILD)/route/$(TOP).odb
FINAL_DB := $(FLOW_BUILD)/final/$(TOP).odb
FINAL_GDS := $(FLOW_BUILD)/final/$(TOP).gds
HANDOFF_DIR := $(FLOW_BUILD)/handoff
HANDOFF_MODES := func_hi func_lo
HANDOFF_CORNERS := SS TT FF
# Parasitics of the last sign-off timing run, read by the ECO when they are newer than the routed database.
ECO_PARASITICS ?= $(FLOW_BUILD)/signoff-timing/parasitics
GDS_MERGE_PYTHON ?= $(or $(PYTHON_EXE),python3)
export PLATFORM_DIR THREADS

.PHONY: synth floorplan place cts route eco final handoff signoff-timing ci-flow flow-checks check-floorplan flow-equiv final-equiv flow-early layout-picture FORCE

synth: $(SYNTH_NETLIST)
floorplan: $(FLOORPLAN_DB)
place: $(PLACE_DB)
cts: $(CTS_DB)
route: $(ROUTE_DB)
eco: $(FINAL_DB)
final: $(FINAL_GDS)

# CONTENT STAMPS
# A stamp is rewritten only when the sums of its inputs or its command change, so a stage reruns on content, not on dates.
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(FLOW_BUILD)/synth/inputs.sha256: FORCE
	$(call content_stamp,$(FLOW_RTL) tools/synth.tcl tools/synth_choices.txt tools/tools.mk $(SDC_FILES),$(SYNTH_RUN))

$(FLOW_BUILD)/floorplan/inputs.sha256: $(SYNTH_NETLIST) FORCE
	$(call content_stamp,$< $(FLOW_SCRIPTS) flow/floorplan.tcl flow/power_grid.tcl flow/pins.tcl $(SDC_FILES),$(LAYOUT_RUN))

$(FLOW_BUILD)/place/inputs.sha256: $(FLOORPLAN_DB) FORCE
	$(call content_stamp,$< $(FLOW_SCRIPTS) flow/place.tcl $(SDC_FILES),$(LAYOUT_RUN))

$(FLOW_BUILD)/cts/inputs.sha256: $(PLACE_DB) FORCE
	$(call content_stamp,$< $(FLOW_SCRIPTS) flow/cts.tcl $(SDC_FILES),$(LAYOUT_RUN))

$(FLOW_BUILD)/route/inputs.sha256: $(CTS_DB) FORCE
	$(call content_stamp,$< $(FLOW_SCRIPTS) flow/route.tcl $(SDC_FILES),$(LAYOUT_RUN))

$(FLOW_BUILD)/final/inputs.sha256: $(ROUTE_DB) FORCE
	$(call content_stamp,$< $(FLOW_SCRIPTS) flow/eco.tcl $(SDC_FILES) $(wildcard $(ECO_PARASITICS)/*.spef),$(LAYOUT_RUN))

$(FLOW_BUILD)/final/gds.sha256: $(FINAL_DB) FORCE
	$(call content_stamp,$(FINAL_DB:.odb=.def) flow/merge_gds.py,$(GDS_MERGE_PYTHON))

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

# CLOCK TREES, REPAIR AND HOLD
$(CTS_DB): $(FLOW_BUILD)/cts/inputs.sha256
	FLOW_DB=$(PLACE_DB) FLOW_SDC=$(FLOW_SDC) FLOW_OUT_DB=$@ FLOW_OUT_DEF=$(@:.odb=.def) \
	  $(LAYOUT_RUN) flow/cts.tcl > $(@D)/cts.log 2>&1 || { tail -20 $(@D)/cts.log; exit 1; }
	@grep -E '^CTS' $(@D)/cts.log

# GLOBAL AND DETAILED ROUTE, FILLERS
$(ROUTE_DB): $(FLOW_BUILD)/route/inputs.sha256
	FLOW_DB=$(CTS_DB) FLOW_SDC=$(FLOW_SDC) FLOW_OUT_GLOBAL_DB=$(@D)/global.odb FLOW_OUT_DB=$@ FLOW_OUT_DEF=$(@:.odb=.def) FLOW_REPORTS=$(@D) \
	  $(LAYOUT_RUN) flow/route.tcl > $(@D)/route.log 2>&1 || { tail -20 $(@D)/route.log; exit 1; }
	@grep -E '^ROUTE' $(@D)/route.log

# ECO ON THE ROUTED DATABASE, FINAL DATABASE AND NETLIST
# One round a sign-off mode, each on the last one's database, so that every mode's own case analysis is repaired.
ECO_MODES := func_hi func_lo shift
$(FINAL_DB): $(FLOW_BUILD)/final/inputs.sha256
	@in=$(ROUTE_DB); for mode in $(ECO_MODES); do \
	  echo "ECO round $$mode"; \
	  FLOW_DB=$$in FLOW_SDC=constraints/$$mode.sdc FLOW_PARASITICS=$(ECO_PARASITICS) FLOW_OUT_DB=$(@D)/eco_$$mode.odb \
	    FLOW_OUT_DEF=$(@:.odb=.def) FLOW_OUT_NETLIST=$(@:.odb=.v) $(LAYOUT_RUN) flow/eco.tcl > $(@D)/eco_$$mode.log 2>&1 \
	    || { tail -20 $(@D)/eco_$$mode.log; exit 1; }; \
	  grep -E '^ECO (parasitics|threshold|before|after|nothing|final)' $(@D)/eco_$$mode.log; \
	  in=$(@D)/eco_$$mode.odb; \
	done; mv $$in $@; mv $${in%.odb}.spef $(@:.odb=.spef); rm -f $(@D)/eco_*.spef

# GDS
# The kit ships no layout of the fakeram macros, so they stay empty cells in the GDS.
$(FINAL_GDS): $(FLOW_BUILD)/final/gds.sha256
	$(GDS_MERGE_PYTHON) flow/merge_gds.py --def $(FINAL_DB:.odb=.def) --platform $(PLATFORM_DIR) --allow-empty 'fake.*' --out $@ \
	  > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }
	@grep -E '^GDS' $(@D)/gds.log

# HAND-OFF VIEWS
# Each timing view comes from a session with one mode and one corner, and from constraints without the input drivers.
HANDOFF_LIBS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(mode)_$(corner).lib))
HANDOFF_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).spef)
HANDOFF_SDCS := $(foreach mode,$(HANDOFF_MODES) shift,$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(mode)_$(corner).sdc))

handoff: $(HANDOFF_DIR)/$(TOP).gds $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_LIBS) $(HANDOFF_SPEFS) $(HANDOFF_SDCS)

$(HANDOFF_DIR)/$(TOP).gds: $(FINAL_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(TOP).v: $(FINAL_DB)
	@mkdir -p $(@D)
	cp $(FINAL_DB:.odb=.v) $@

$(HANDOFF_DIR)/$(TOP).lef: $(FINAL_DB)
	@mkdir -p $(@D)
	FLOW_DB=$(FINAL_DB) FLOW_OUT_LEF=$@ $(LAYOUT_RUN) flow/abstract.tcl > $(@D)/abstract.log 2>&1 || { tail -20 $(@D)/abstract.log; exit 1; }

# The views are made from working copies kept out of the hand-off folder, because they source sign-off's helper.
VIEW_CONSTRAINTS_DIR := $(FLOW_BUILD)/views/constraints
$(VIEW_CONSTRAINTS_DIR)/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

HANDOFF_CONSTRAINTS := $(addprefix $(VIEW_CONSTRAINTS_DIR)/,$(notdir $(SDC_FILES)))
TIMING_VIEW_RUN = FLOW_DB=$(FINAL_DB) FLOW_CONSTRAINTS=$(VIEW_CONSTRAINTS_DIR) FLOW_MODE=$(1) FLOW_CORNER=$* FLOW_OUT_LIB=$@ \
	  FLOW_OUT_SPEF=$(HANDOFF_DIR)/$(TOP)_$*.spef $(LAYOUT_RUN) flow/timing_view.tcl > $(@:.lib=.log) 2>&1 || { tail -20 $(@:.lib=.log); exit 1; }

# The func_hi session of each corner extracts it and writes its parasitics, which the func_lo session reads.
$(HANDOFF_DIR)/$(TOP)_func_hi_%.lib: $(FINAL_DB) $(HANDOFF_CONSTRAINTS)
	$(call TIMING_VIEW_RUN,func_hi)

$(HANDOFF_DIR)/$(TOP)_%.spef: $(HANDOFF_DIR)/$(TOP)_func_hi_%.lib
	@test -s $@

$(HANDOFF_DIR)/$(TOP)_func_lo_%.lib: $(HANDOFF_DIR)/$(TOP)_%.spef $(HANDOFF_CONSTRAINTS)
	$(call TIMING_VIEW_RUN,func_lo)

# Each mode and corner gets constraints of its own that stand alone, with the port budgets counted from that
# corner's register arrivals, measured on the final layout.
HANDOFF_SDC_RUN = FLOW_DB=$(FINAL_DB) FLOW_CONSTRAINTS=$(VIEW_CONSTRAINTS_DIR) FLOW_MODE=$(1) FLOW_CORNER=$* FLOW_SPEF=$< \
	  FLOW_OUT_SDC=$@ $(LAYOUT_RUN) flow/handoff_constraints.tcl > $(@:.sdc=_sdc.log) 2>&1 || { tail -20 $(@:.sdc=_sdc.log); exit 1; }; \
	  grep -E '^HANDOFF' $(@:.sdc=_sdc.log)

$(HANDOFF_DIR)/$(TOP)_func_hi_%.sdc: $(HANDOFF_DIR)/$(TOP)_%.spef $(HANDOFF_CONSTRAINTS) flow/handoff_constraints.tcl
	$(call HANDOFF_SDC_RUN,func_hi)

$(HANDOFF_DIR)/$(TOP)_func_lo_%.sdc: $(HANDOFF_DIR)/$(TOP)_%.spef $(HANDOFF_CONSTRAINTS) flow/handoff_constraints.tcl
	$(call HANDOFF_SDC_RUN,func_lo)

$(HANDOFF_DIR)/$(TOP)_shift_%.sdc: $(HANDOFF_DIR)/$(TOP)_%.spef $(HANDOFF_CONSTRAINTS) flow/handoff_constraints.tcl
	$(call HANDOFF_SDC_RUN,shift)

# QUICK SIGN-OFF TIMING
signoff-timing: $(FINAL_GDS)
	signoff run signoff/$(TOP).toml --only slack,electrical --out $(FLOW_BUILD)/signoff-timing

# CI FLOW
# Synthesis through placement, then the flow's own checks, the floorplan check, equivalence and the early sign-off.
ci-flow: flow-checks check-floorplan flow-equiv flow-early

flow-checks: $(PLACE_DB)
	FLOW_DB=$< FLOW_SDC=$(FLOW_SDC) $(LAYOUT_RUN) flow/checks.tcl > $(FLOW_BUILD)/place/checks.log 2>&1; status=$$?; \
	  grep -E '^(CHECK|FAIL)' $(FLOW_BUILD)/place/checks.log; \
	  $(UNMATCHED_CONSTRAINTS) $(FLOW_BUILD)/place/checks.log $(FLOW_BUILD)/place/place.log && exit $$status

# A placed DEF can stand in for the database, such as a copy with a fault put in.
FLOORPLAN_CHECK_LAYOUT ?= $(PLACE_DB)
check-floorplan: $(FLOORPLAN_CHECK_LAYOUT)
	CHECK_LAYOUT=$< $(LAYOUT_RUN) scripts/check_floorplan.tcl > $(FLOW_BUILD)/place/check_floorplan.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|floorplan)' $(FLOW_BUILD)/place/check_floorplan.log; exit $$status

flow-equiv: $(PLACE_DB)
	$(MAKE) -f tools/equiv.mk FLOW_BUILD=$(FLOW_BUILD) FLOW_RTL="$(FLOW_RTL)" TOP=$(TOP) THREADS=$(THREADS)

# EQUIVALENCE OF THE FINAL NETLIST WITH THE RTL
# The same proof on the routed database after the ECO, then the run with one gate changed, which must fail.
final-equiv: $(FINAL_DB)
	$(MAKE) -f tools/equiv.mk equiv EQUIV_STAGE=final FLOW_BUILD=$(FLOW_BUILD) FLOW_RTL="$(FLOW_RTL)" TOP=$(TOP) THREADS=$(THREADS)
	$(MAKE) -f tools/equiv.mk equiv-fault EQUIV_STAGE=final FLOW_BUILD=$(FLOW_BUILD) FLOW_RTL="$(FLOW_RTL)" TOP=$(TOP) THREADS=$(THREADS)
	@echo "PASS final-equiv: the final netlist equals the RTL, and a changed gate is found"

flow-early: $(PLACE_DB)
	signoff run signoff/$(TOP).toml --early $(FLOW_BUILD)/place/$(TOP).def

# The picture shows the last stage that has a DEF.
PICTURE_DEF = $(lastword $(wildcard $(foreach stage,place cts route final,$(FLOW_BUILD)/$(stage)/$(TOP).def)))
layout-picture:
	$(if $(PICTURE_DEF),,$(error no stage has written a DEF yet))
	FLOW_DEF=$(PICTURE_DEF) FLOW_IMAGE=doc/layout.png $(PICTURE_RUN) flow/picture.tcl > $(FLOW_BUILD)/picture.log 2>&1
	$(PICTURE_SHRINK) doc/layout.png -resize 800x -colors 16 doc/layout.png
