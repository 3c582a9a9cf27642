SCAN_BUILD ?= $(or $(FLOW_BUILD),$(BUILD),build)
SCAN_DB ?= $(SCAN_BUILD)/place/propus_sed.odb
SCAN_DIR ?= $(SCAN_BUILD)/checks/scan
SCAN_NETLIST ?= $(SCAN_DIR)/propus_sed_scan.v
SCAN_PLATFORM ?= $(or $(PLATFORM_DIR),$(FLOW_HOME)/platforms/asap7)
SCAN_CELL_MODELS = $(sort $(wildcard $(SCAN_PLATFORM)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v))

# CELL MODELS
# The kit models only its RVT cells; LVT and SLVT copies are made at run time with the names changed, leaving out
# the SLVT cells that rtl/models already models. Tap and fill cells have no function and get empty modules.
$(SCAN_DIR)/cells.v: $(SCAN_CELL_MODELS) rtl/models/asap7_clock_cells.sv
	@mkdir -p $(@D)
	$(if $(strip $(SCAN_CELL_MODELS)),,$(error no cell models in $(SCAN_PLATFORM)/verilog/stdcell))
	@modeled="$$(sed -n 's/^module \([A-Za-z0-9_]*_ASAP7_75t_SL\).*/\1/p' rtl/models/asap7_clock_cells.sv | tr '\n' ' ')"; \
	{ cat $(SCAN_CELL_MODELS); \
	  cat $(SCAN_CELL_MODELS) | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g'; \
	  cat $(SCAN_CELL_MODELS) | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' | \
	    awk -v modeled="$$modeled" 'BEGIN { n = split(modeled, m, " "); for (i = 1; i <= n; i++) skip[m[i]] = 1 } \
	      /^module / { name = $$2; sub(/[ (].*/, "", name); dropping = (name in skip) } \
	      !dropping { print } \
	      /^endmodule/ { dropping = 0 }'; \
	  for vt in L R SL; do \
	    for cell in TAPCELL_ASAP7_75t FILLERxp5_ASAP7_75t DECAPx1_ASAP7_75t DECAPx2_ASAP7_75t DECAPx4_ASAP7_75t DECAPx6_ASAP7_75t DECAPx10_ASAP7_75t; do \
	      echo "module $${cell}_$$vt; endmodule"; \
	    done; \
	  done; \
	} > $@

# STITCHED NETLIST
# Written from the placed database, which holds the chains.
$(SCAN_DIR)/propus_sed_scan.v: $(wildcard $(SCAN_DB))
	@test -f $(SCAN_DB) || { echo "FIGURE scan_chains_passing none"; echo "FAIL check-scan: no placed database $(SCAN_DB)"; exit 1; }
	@mkdir -p $(@D)
	@SCAN_DB=$(SCAN_DB) SCAN_NETLIST=$@ $(CHECKS_TIMER) tests/scan/write_netlist.tcl > $(@D)/netlist.log 2>&1 || \
	  { rm -f $@; tail -n 5 $(@D)/netlist.log; echo "FIGURE scan_chains_passing none"; echo "FAIL check-scan: the stitched netlist could not be written"; exit 1; }

.PHONY: check-scan
check-scan: $(SCAN_DIR)/cells.v $(SCAN_NETLIST)
	$(if $(strip $(CHECKS_TIMER)),,$(error CHECKS_TIMER is not set, so the chain trace cannot run))
	$(if $(strip $(CHECKS_SIM)),,$(error CHECKS_SIM is not set, so the scan shift cannot run))
	@test -f $(SCAN_NETLIST) || { echo "FIGURE scan_chains_passing none"; echo "FAIL check-scan: no stitched netlist $(SCAN_NETLIST)"; exit 1; }
	@status=0; \
	PLATFORM_DIR=$(SCAN_PLATFORM) SCAN_NETLIST=$(SCAN_NETLIST) SCAN_REPORT=$(SCAN_DIR)/chains.rpt SCAN_DELAYS=$(SCAN_DIR)/delays.txt \
	  $(CHECKS_TIMER) tests/scan/scan_chains.tcl > $(SCAN_DIR)/chains.log 2>&1 || status=$$?; \
	grep -E '^(scan|FIGURE|SCAN|FAIL)' $(SCAN_DIR)/chains.log; \
	if [ $$status -ne 0 ] || ! grep -q '^SCAN CHAINS TRACED' $(SCAN_DIR)/chains.log; then \
	  grep -q '^FAIL' $(SCAN_DIR)/chains.log || { tail -n 5 $(SCAN_DIR)/chains.log; echo "FAIL check-scan: the chain trace stopped with status $$status"; }; \
	  echo "FIGURE scan_chains_passing none"; exit 1; \
	fi
	@printf '%s\n' $(abspath $(SCAN_NETLIST)) $(abspath $(sort $(wildcard rtl/models/*.sv))) $(abspath $(SCAN_DIR)/cells.v tests/scan/scan_shift_tb.sv) > $(SCAN_DIR)/sources.f
	@status=0; cd $(SCAN_DIR) && $(CHECKS_SIM) -f sources.f $(CHECKS_SIM_NETLIST) $(CHECKS_SIM_TOP) scan_shift_tb +delays=delays.txt > shift.log 2>&1 || status=$$?; \
	  grep -E '^SCAN chain .* FAIL' shift.log | head -n 16; \
	  figure=$$(sed -n 's/^FIGURE scan_chains_passing \([0-9]*\)$$/\1/p' shift.log); \
	  echo "FIGURE scan_chains_passing $${figure:-none}"; \
	  if [ $$status -eq 0 ] && grep -q '^SCAN PASS' shift.log; then \
	    echo "PASS check-scan: every chain shifts, and every flip-flop off the chains is an allowed synchronizer"; \
	  else \
	    tail -n 5 shift.log; echo "FAIL check-scan: simulator status $$status, see $(abspath $(SCAN_DIR))/shift.log"; exit 1; \
	  fi
