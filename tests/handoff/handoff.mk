HANDOFF_CHECK_DIR ?= $(FLOW_BUILD)/checks/handoff
HANDOFF_CHECK_DEF ?= $(FINAL_DB:.odb=.def)
HANDOFF_CHECK_LEF ?= $(HANDOFF_DIR)/$(TOP).lef
HANDOFF_CHECK_SDCS ?= $(HANDOFF_SDCS)
HANDOFF_CHECK_NETLIST ?= $(HANDOFF_DIR)/$(TOP).v
HANDOFF_CHECK_PLATFORM ?= $(or $(PLATFORM_DIR),$(FLOW_HOME)/platforms/asap7)
# OpenROAD's own timer, so that no command of the layout tool helps the constraints along.
HANDOFF_CHECK_STA ?= sta -no_init -exit

.PHONY: check-handoff check-abstract check-handoff-sdc
check-handoff: check-abstract check-handoff-sdc

check-abstract: $(HANDOFF_CHECK_LEF)
	$(if $(strip $(CHECKS_TIMER)),,$(error CHECKS_TIMER is not set, so the abstract check cannot run))
	@mkdir -p $(HANDOFF_CHECK_DIR)
	@status=0; \
	CHECK_DEF=$(HANDOFF_CHECK_DEF) CHECK_LEF=$(HANDOFF_CHECK_LEF) CHECK_WORK=$(HANDOFF_CHECK_DIR) PLATFORM_DIR=$(HANDOFF_CHECK_PLATFORM) \
	  $(CHECKS_TIMER) scripts/check_abstract.tcl > $(HANDOFF_CHECK_DIR)/abstract.log 2>&1 || status=$$?; \
	grep -E '^(PASS|FAIL|abstract)' $(HANDOFF_CHECK_DIR)/abstract.log; \
	if [ $$status -ne 0 ] || ! grep -q '^PASS check-abstract' $(HANDOFF_CHECK_DIR)/abstract.log; then \
	  grep -q '^FAIL check-abstract' $(HANDOFF_CHECK_DIR)/abstract.log || { tail -n 5 $(HANDOFF_CHECK_DIR)/abstract.log; echo "FAIL check-abstract: the layout tool stopped with status $$status"; }; \
	  exit 1; \
	fi

# The corner is the last word of each file's name; a file without one is read at SS.
check-handoff-sdc: $(HANDOFF_CHECK_SDCS) $(HANDOFF_CHECK_NETLIST)
	@mkdir -p $(HANDOFF_CHECK_DIR)
	@failed=0; \
	for sdc in $(abspath $(HANDOFF_CHECK_SDCS)); do \
	  name=$$(basename $$sdc .sdc); \
	  corner=$${name##*_}; \
	  case " $(HANDOFF_CORNERS) " in *" $$corner "*) ;; *) corner=SS ;; esac; \
	  status=0; \
	  CHECK_SDC=$$sdc CHECK_CORNER=$$corner CHECK_NETLIST=$(abspath $(HANDOFF_CHECK_NETLIST)) CHECK_WORK=$(abspath $(HANDOFF_CHECK_DIR)) \
	    PLATFORM_DIR=$(HANDOFF_CHECK_PLATFORM) $(HANDOFF_CHECK_STA) scripts/check_handoff_sdc.tcl > $(HANDOFF_CHECK_DIR)/$$name.log 2>&1 || status=$$?; \
	  grep -E '^(PASS|FAIL) check-handoff-sdc' $(HANDOFF_CHECK_DIR)/$$name.log \
	    || { tail -n 5 $(HANDOFF_CHECK_DIR)/$$name.log; echo "FAIL check-handoff-sdc $$name: the timer stopped with status $$status"; }; \
	  grep -q '^PASS check-handoff-sdc' $(HANDOFF_CHECK_DIR)/$$name.log && [ $$status -eq 0 ] || failed=1; \
	done; \
	if [ $$failed -ne 0 ]; then echo "FAIL check-handoff-sdc: see $(abspath $(HANDOFF_CHECK_DIR))"; exit 1; fi; \
	echo "PASS check-handoff-sdc: every hand-off constraint file reads alone"
