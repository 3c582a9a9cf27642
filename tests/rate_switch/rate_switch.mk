RATE_SWITCH_SOURCES = \
  rtl/sed_sync.sv \
  rtl/sed_sync_fall.sv \
  rtl/sed_clk_gate.sv \
  rtl/sed_clk_mux2.sv \
  rtl/sed_clk_or2.sv \
  rtl/sed_clk_buf.sv \
  rtl/sed_clk_rst.sv \
  rtl/sed_reset_mux.sv \
  rtl/models/asap7_clock_cells.sv \
  tests/rate_switch/rate_switch_tb.sv
RATE_SWITCH_DIR ?= build/rate_switch
RATE_SWITCH_LOG = $(RATE_SWITCH_DIR)/rate_switch.log

# The simulator command comes from the tool include and is run from RATE_SWITCH_DIR.
.PHONY: check-rate-switch
check-rate-switch: SIM_TOP = rate_switch_tb
check-rate-switch: $(RATE_SWITCH_SOURCES)
	$(if $(strip $(SIM_RUN)),,$(error SIM_RUN is not set, so the rate-switch check cannot run))
	mkdir -p $(RATE_SWITCH_DIR)
	cd $(RATE_SWITCH_DIR) && $(SIM_RUN) $(abspath $(RATE_SWITCH_SOURCES)) > $(abspath $(RATE_SWITCH_LOG)) 2>&1 \
	  || { tail -n 20 $(abspath $(RATE_SWITCH_LOG)); exit 1; }
	grep '^FIGURE rate_switch_shortest_pulse_ps' $(RATE_SWITCH_LOG)
	grep -q '^RATE SWITCH PASS' $(RATE_SWITCH_LOG) || { tail -n 20 $(RATE_SWITCH_LOG); exit 1; }
