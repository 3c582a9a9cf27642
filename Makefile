# Propus-SED build. Stage targets come from the included files; build/ may be a link.
SHELL := /bin/bash
.DEFAULT_GOAL := help

TOP := propus_sed
BUILD := build
RTL_FILES := rtl/sed_pkg.sv $(filter-out rtl/sed_pkg.sv,$(sort $(wildcard rtl/*.sv)))
MODEL_FILES := $(sort $(wildcard rtl/models/*.sv))

include tools/tools.mk
include tools/checks.mk
include model/model.mk
include tb/bench.mk
include flow/flow.mk
include tests/rate_switch/rate_switch.mk
include tests/latency/latency.mk
include tests/clocks/clocks.mk
include tests/scan/scan.mk
include tests/xreset/xreset.mk
include tests/unit/unit.mk
include tests/handoff/handoff.mk

.PHONY: help test ci signoff own-checks check-slvt

own-checks: check-latency check-clocks check-scan check-xreset check-rate-switch check-slvt final-equiv check-handoff

help:
	@echo "make test      the landing's checks (what CI runs)"
	@echo "make cases     regenerate tests/cases from the reference model"
	@echo "make bench     every run of the testbench on the RTL"
	@echo "make unit      every unit testbench, with the runs that must fail"
	@echo "make ci-flow   synthesis to global placement, equivalence and early sign-off"
	@echo "make signoff   every stage to GDS, then the whole sign-off and the own checks"

# CHECKS OF A LANDING
test: ci

ci:
	bash scripts/ci.sh

# WHOLE SIGN-OFF
# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves the figures
SIGNOFF_FLAGS ?=

signoff: final own-checks
	signoff run signoff/$(TOP).toml $(SIGNOFF_FLAGS)

# SLVT SHARE
check-slvt: $(BUILD)/final/$(TOP).def
	python3 scripts/check_slvt.py $<
