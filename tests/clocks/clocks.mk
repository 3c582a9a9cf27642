CLOCKS_BUILD ?= $(or $(FLOW_BUILD),$(BUILD),build)
CLOCKS_DB ?= $(CLOCKS_BUILD)/cts/propus_sed.odb
CLOCKS_SPEF ?= $(wildcard $(CLOCKS_BUILD)/final/propus_sed.spef)
CLOCKS_DIR ?= $(CLOCKS_BUILD)/checks/clocks
CLOCKS_MODES = func_hi func_lo
CLOCKS_SDC_DIR ?= constraints
CLOCKS_PLATFORM ?= $(or $(PLATFORM_DIR),$(FLOW_HOME)/platforms/asap7)

# Both modes run even when the first misses, so every figure is printed.
.PHONY: check-clocks
check-clocks:
	$(if $(strip $(CHECKS_TIMER)),,$(error CHECKS_TIMER is not set, so the clock check cannot run))
	@mkdir -p $(CLOCKS_DIR)
	@failed=0; \
	for mode in $(CLOCKS_MODES); do \
	  status=0; \
	  CLOCKS_MODE=$$mode CLOCKS_DB=$(CLOCKS_DB) CLOCKS_SPEF="$(CLOCKS_SPEF)" CLOCKS_SDC=$(CLOCKS_SDC_DIR)/$$mode.sdc \
	    CLOCKS_REPORT=$(CLOCKS_DIR)/$$mode.rpt PLATFORM_DIR=$(CLOCKS_PLATFORM) \
	    $(CHECKS_TIMER) scripts/check_clocks.tcl > $(CLOCKS_DIR)/$$mode.log 2>&1 || status=$$?; \
	  grep -E '^(clocks|FIGURE|PASS|FAIL)' $(CLOCKS_DIR)/$$mode.log; \
	  if [ $$status -ne 0 ] || ! grep -q "^PASS check-clocks $$mode" $(CLOCKS_DIR)/$$mode.log; then \
	    grep -q '^FAIL' $(CLOCKS_DIR)/$$mode.log || { tail -n 5 $(CLOCKS_DIR)/$$mode.log; echo "FAIL check-clocks $$mode: the timer stopped with status $$status"; }; \
	    failed=1; \
	  fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "FAIL check-clocks: see $(abspath $(CLOCKS_DIR))"; exit 1; fi; \
	echo "PASS check-clocks: skew and insertion within the specification's limits in both modes"
