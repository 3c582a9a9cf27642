LATENCY_DIR ?= $(or $(BUILD),build)/checks/latency
LATENCY_LOG = $(LATENCY_DIR)/latency.log
LATENCY_SOURCES = rtl/sed_pkg.sv \
  rtl/sed_range_check.sv \
  rtl/sed_tracker.sv \
  rtl/sed_sram_256x128.sv \
  rtl/models/fakeram_256x128.sv \
  tests/latency/record_latency_tb.sv

.PHONY: check-latency
check-latency:
	$(if $(strip $(CHECKS_SIM)),,$(error CHECKS_SIM is not set, so the latency check cannot run))
	@mkdir -p $(LATENCY_DIR)
	@printf '%s\n' $(abspath $(LATENCY_SOURCES)) > $(LATENCY_DIR)/sources.f
	@status=0; cd $(LATENCY_DIR) && $(CHECKS_SIM) -f sources.f $(CHECKS_SIM_TOP) record_latency_tb > latency.log 2>&1 || status=$$?; \
	  grep -E "^(worst latency|lane record alone|records checked)" latency.log; grep -E "^LATENCY ERROR" latency.log | head -n 5; \
	  figure=$$(sed -n 's/^FIGURE record_latency_cycles \([0-9]*\)$$/\1/p' latency.log); \
	  echo "FIGURE record_latency_cycles $${figure:-none}"; \
	  if [ $$status -eq 0 ] && [ -n "$$figure" ] && grep -q '^LATENCY PASS' latency.log; then \
	    echo "PASS check-latency: every record within the specification's 7 cycles"; \
	  else \
	    tail -n 5 latency.log; echo "FAIL check-latency: simulator status $$status, see $(abspath $(LATENCY_LOG))"; exit 1; \
	  fi
