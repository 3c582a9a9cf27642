HANDOFF_CHECK_DIR ?= $(FLOW_BUILD)/checks/handoff
HANDOFF_CHECK_DEF ?= $(FINAL_DB:.odb=.def)
HANDOFF_CHECK_LEF ?= $(HANDOFF_DIR)/$(TOP).lef
HANDOFF_CHECK_PLATFORM ?= $(or $(PLATFORM_DIR),$(FLOW_HOME)/platforms/asap7)

.PHONY: check-handoff check-abstract
check-handoff: check-abstract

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
