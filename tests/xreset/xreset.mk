XRESET_DIR ?= $(or $(BUILD),build)/checks/xreset
XRESET_LOG = $(XRESET_DIR)/xreset.log
XRESET_SOURCES = rtl/sed_pkg.sv \
  $(filter-out rtl/sed_pkg.sv,$(sort $(wildcard rtl/*.sv))) \
  $(sort $(wildcard rtl/models/*.sv)) \
  tests/xreset/propus_sed_xreset_tb.sv

# A run that ends without the bench's verdict gives no figure, never a zero.
.PHONY: check-xreset
check-xreset:
	$(if $(strip $(CHECKS_SIM)),,$(error CHECKS_SIM is not set, so the reset check cannot run))
	@mkdir -p $(XRESET_DIR)
	@printf '%s\n' $(abspath $(XRESET_SOURCES)) > $(XRESET_DIR)/sources.f
	@status=0; cd $(XRESET_DIR) && $(CHECKS_SIM) -f sources.f $(CHECKS_SIM_TOP) propus_sed_xreset_tb > xreset.log 2>&1 || status=$$?; \
	  unknown=$$(sed -n 's/^XRESET control outputs unknown in \([0-9]*\) of.*/\1/p' xreset.log | head -n 1); \
	  phases=$$(sed -n 's/^XRESET reset phase failures \([0-9]*\) in.*/\1/p' xreset.log | head -n 1); \
	  echo "FIGURE xreset_unknown_cycles $${unknown:-none}"; \
	  echo "FIGURE xreset_phase_failures $${phases:-none}"; \
	  if [ $$status -eq 0 ] && [ "$$unknown" = 0 ] && [ "$$phases" = 0 ] && grep -q '^XRESET PASS' xreset.log; then \
	    echo "PASS check-xreset: every control output known after reset, and the stream and AHB resets begin at clock edges"; \
	  else \
	    tail -n 8 xreset.log; echo "FAIL check-xreset: simulator status $$status, see $(abspath $(XRESET_LOG))"; exit 1; \
	  fi
