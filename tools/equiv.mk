# EQUIVALENCE OF A STAGE'S NETLIST WITH THE RTL
# The checker refuses inputs in its own folder and paths through links, so it runs in the real folder with its inputs one below.
include tools/tools.mk
export PLATFORM_DIR
EQUIV_STAGE ?= place
EQUIV_DIR := $(realpath $(FLOW_BUILD))/equiv$(if $(filter-out place,$(EQUIV_STAGE)),-$(EQUIV_STAGE))
EQUIV_FAULT_DIR := $(EQUIV_DIR)-fault
EQUIV_WORDS := $(FLOW_BUILD)/synth/$(TOP).words.v
EQUIV_BUDGET_S := 900
EQUIV_FAULT_PORT := dmg_valid
LIBERTY_DIR := $(PLATFORM_DIR)/lib/NLDM
LIBERTY := $(foreach vt,LVT RVT SLVT,$(foreach group,AO_$(vt)_SS_nldm_211120 INVBUF_$(vt)_SS_nldm_220122 OA_$(vt)_SS_nldm_211120 SIMPLE_$(vt)_SS_nldm_211120,$(LIBERTY_DIR)/asap7sc7p5t_$(group).lib.gz) $(LIBERTY_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(foreach macro,fakeram_256x128 fakeram7_256x256 fakeregfile_128x64,$(LIBERTY_DIR)/$(macro).lib)
comma := ,
empty :=
space := $(empty) $(empty)

# JOB
# The reference is the RTL as synthesis read it, in word cells, with each flip-flop under its netlist name,
# so registers pair one to one and the proof is combinational. scan_out leaves both designs.
define equiv_job
	rm -rf $(1)
	mkdir -p $(1)/in
	grep -q '^module $(TOP)' $(EQUIV_WORDS) || { echo "EQUIV: no reference in $(EQUIV_WORDS)"; exit 1; }
	test $(EQUIV_WORDS) -nt $(FLOW_BUILD)/synth/inputs.sha256 || { echo "EQUIV: $(EQUIV_WORDS) is older than the synthesis inputs"; exit 1; }
	sed -e '/^ *output \[15:0\] scan_out;$$/d' -e 's/, scan_out);$$/);/' $(EQUIV_WORDS) > $(1)/in/reference.v
	$(if $(2),FLOW_FAULT_PORT=$(2)) FLOW_DB=$(FLOW_BUILD)/$(EQUIV_STAGE)/$(TOP).odb FLOW_OUT_NETLIST=$(1)/in/net.v \
	  $(LAYOUT_RUN) flow/equiv_netlist.tcl > $(1)/netlist.log 2>&1 || { tail -20 $(1)/netlist.log; exit 1; }
	{ echo "input_paths:"; \
	  echo "  - ['in/reference.v']"; \
	  echo "  - ['in/net.v']"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(LIBERTY)))]"; \
	  echo "coarse_cells: words"; \
	  echo "registers: paired"; \
	  echo "clock: [pll_hi, pll_lo, es_clk, hclk, scan_clk]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "ignored_cells: [TAPCELL_ASAP7_75t_L]"; \
	  echo "report_json: 'report.json'"; \
	  echo "budget_wall_s: $(EQUIV_BUDGET_S)"; \
	  echo "threads: $(THREADS)"; } > $(1)/job.yaml
endef

.PHONY: equiv equiv-fault

# Only exit 0 passes. A difference (1), no answer within the budget (2) and a refused input or tool fault (3 to 5) fail the step.
equiv:
	$(call equiv_job,$(EQUIV_DIR))
	cd $(EQUIV_DIR) && $(EQUIV_RUN) job.yaml > eqcheck.log 2>&1; status=$$?; \
	  grep -E 'Verdict|Found difference|diagnosis' eqcheck.log | tail -8; exit $$status

# NEGATIVE RUN
# One output buffer becomes an inverter; this target passes only when the proof reports that difference.
equiv-fault:
	$(call equiv_job,$(EQUIV_FAULT_DIR),$(EQUIV_FAULT_PORT))
	@grep '^EQUIV fault' $(EQUIV_FAULT_DIR)/netlist.log
	cd $(EQUIV_FAULT_DIR) && $(EQUIV_RUN) job.yaml > eqcheck.log 2>&1; status=$$?; \
	  grep -E 'Verdict|Found difference' eqcheck.log | tail -3; \
	  if [ $$status -eq 1 ]; then echo "EQUIV fault found"; else echo "EQUIV fault missed (exit $$status)"; exit 1; fi
