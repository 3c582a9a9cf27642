# EQUIVALENCE OF THE PLACED NETLIST WITH THE RTL
# The checker refuses inputs in its own folder and paths through links, so it runs in the real folder with its inputs one below.
include tools/tools.mk
EQUIV_DIR := $(realpath $(FLOW_BUILD))/equiv
LIBERTY_DIR := $(PLATFORM_DIR)/lib/NLDM
LIBERTY := $(foreach vt,LVT RVT SLVT,$(foreach group,AO_$(vt)_SS_nldm_211120 INVBUF_$(vt)_SS_nldm_220122 OA_$(vt)_SS_nldm_211120 SIMPLE_$(vt)_SS_nldm_211120,$(LIBERTY_DIR)/asap7sc7p5t_$(group).lib.gz) $(LIBERTY_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(foreach macro,fakeram_256x128 fakeram7_256x256 fakeregfile_128x64,$(LIBERTY_DIR)/$(macro).lib)
comma := ,
empty :=
space := $(empty) $(empty)

.PHONY: equiv
equiv:
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(GATESYN) ref --top $(TOP) --threads $(THREADS) $(addprefix --lib ,$(LIBERTY)) --remove-port scan_out \
	  --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(FLOW_RTL) > $(EQUIV_DIR)/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	FLOW_DB=$(FLOW_BUILD)/place/$(TOP).odb FLOW_OUT_NETLIST=$(EQUIV_DIR)/in/net.v $(LAYOUT_RUN) flow/equiv_netlist.tcl > $(EQUIV_DIR)/netlist.log 2>&1 || { tail -20 $(EQUIV_DIR)/netlist.log; exit 1; }
	cp -r $(realpath $(FLOW_BUILD))/synth/stages $(EQUIV_DIR)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(LIBERTY)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [pll_hi, pll_lo, es_clk, hclk, scan_clk]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "ignored_cells: [TAPCELL_ASAP7_75t_L]"; \
	  echo "hints: ['in/stages']"; \
	  echo "report_json: 'report.json'"; \
	  echo "budget_wall_s: 1200"; \
	  echo "threads: $(THREADS)"; } > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQUIV_RUN) job.yaml > eqcheck.log 2>&1; status=$$?; tail -5 eqcheck.log; exit $$status
