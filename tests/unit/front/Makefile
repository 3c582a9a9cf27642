HERE := $(dir $(lastword $(MAKEFILE_LIST)))
ROOT := $(abspath $(HERE)/../../..)
BUILD ?= $(ROOT)/build/unit_front
SEEDS ?= 20
VERILATOR ?= verilator
VFLAGS := --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps
PKG := $(ROOT)/rtl/sed_pkg.sv
# The units under test; a broken copy can be given in their place to see a bench fail.
INGRESS_RTL ?= $(ROOT)/rtl/sed_es_ingress.sv
INIT_RTL ?= $(ROOT)/rtl/sed_ctx_init_table.sv

.PHONY: all lint ingress bsbuf init scanner

all: lint ingress bsbuf init scanner

lint:
	$(VERILATOR) --lint-only -Wall -Wno-UNUSEDPARAM --top-module sed_es_ingress $(PKG) $(ROOT)/rtl/sed_sync.sv $(ROOT)/rtl/sed_es_ingress.sv
	$(VERILATOR) --lint-only -Wall -Wno-UNUSEDPARAM --top-module sed_scanner $(PKG) $(ROOT)/rtl/sed_scanner.sv
	$(VERILATOR) --lint-only -Wall -Wno-UNUSEDPARAM --top-module sed_bsbuf $(PKG) $(ROOT)/rtl/sed_sram_256x128.sv $(ROOT)/rtl/models/fakeram_256x128.sv $(ROOT)/rtl/sed_bsbuf.sv
	$(VERILATOR) --lint-only -Wall -Wno-UNUSEDPARAM -Wno-UNUSEDSIGNAL --top-module sed_ctx_init_table $(PKG) $(ROOT)/rtl/sed_sram_256x256.sv $(ROOT)/rtl/models/fakeram7_256x256.sv $(ROOT)/rtl/sed_ctx_init_table.sv

# The ingress runs with a synchronizer model that takes a changed bit one cycle late at random.
ingress:
	mkdir -p $(BUILD)
	$(VERILATOR) $(VFLAGS) --top-module tb_es_ingress -Mdir $(BUILD)/obj_ingress $(PKG) $(HERE)/models/sed_sync.sv $(INGRESS_RTL) $(HERE)/tb_es_ingress.sv > $(BUILD)/build_ingress.log 2>&1
	@fail=0; for seed in $$(seq 1 $(SEEDS)); do \
	  $(BUILD)/obj_ingress/Vtb_es_ingress +verilator+seed+$$seed > $(BUILD)/ingress_$$seed.log 2>&1; \
	  grep -q "^PASS" $(BUILD)/ingress_$$seed.log || { fail=$$((fail + 1)); echo "seed $$seed:"; grep -E "ERROR|FAIL" $(BUILD)/ingress_$$seed.log | head -5; }; \
	done; \
	if [ $$fail -eq 0 ]; then echo "PASS ingress: $(SEEDS) seeds"; else echo "FAIL ingress: $$fail of $(SEEDS) seeds"; exit 1; fi

bsbuf:
	mkdir -p $(BUILD)
	$(VERILATOR) $(VFLAGS) --top-module tb_bsbuf -Mdir $(BUILD)/obj_bsbuf $(PKG) $(ROOT)/rtl/sed_sram_256x128.sv $(ROOT)/rtl/models/fakeram_256x128.sv $(ROOT)/rtl/sed_bsbuf.sv $(HERE)/tb_bsbuf.sv > $(BUILD)/build_bsbuf.log 2>&1
	@fail=0; for seed in $$(seq 1 $(SEEDS)); do \
	  $(BUILD)/obj_bsbuf/Vtb_bsbuf +verilator+seed+$$seed > $(BUILD)/bsbuf_$$seed.log 2>&1; \
	  grep -q "^PASS" $(BUILD)/bsbuf_$$seed.log || { fail=$$((fail + 1)); echo "seed $$seed:"; grep -E "ERROR|FAIL" $(BUILD)/bsbuf_$$seed.log | head -5; }; \
	done; \
	if [ $$fail -eq 0 ]; then echo "PASS bsbuf: $(SEEDS) seeds"; else echo "FAIL bsbuf: $$fail of $(SEEDS) seeds"; exit 1; fi
	@$(BUILD)/obj_bsbuf/Vtb_bsbuf +verilator+seed+1 +corrupt > $(BUILD)/bsbuf_corrupt.log 2>&1; \
	if grep -q "^PASS" $(BUILD)/bsbuf_corrupt.log; then echo "FAIL bsbuf: a late read was not caught"; exit 1; else echo "PASS bsbuf: a late read is caught"; fi

init:
	mkdir -p $(BUILD)
	$(VERILATOR) $(VFLAGS) --top-module tb_ctx_init_table -Mdir $(BUILD)/obj_init $(PKG) $(ROOT)/rtl/sed_sram_256x256.sv $(ROOT)/rtl/models/fakeram7_256x256.sv $(INIT_RTL) $(HERE)/tb_ctx_init_table.sv > $(BUILD)/build_init.log 2>&1
	@fail=0; for seed in $$(seq 1 $(SEEDS)); do \
	  $(BUILD)/obj_init/Vtb_ctx_init_table +verilator+seed+$$seed > $(BUILD)/init_$$seed.log 2>&1; \
	  grep -q "^PASS" $(BUILD)/init_$$seed.log || { fail=$$((fail + 1)); echo "seed $$seed:"; grep -E "ERROR|FAIL" $(BUILD)/init_$$seed.log | head -5; }; \
	done; \
	if [ $$fail -eq 0 ]; then echo "PASS init table: $(SEEDS) seeds"; else echo "FAIL init table: $$fail of $(SEEDS) seeds"; exit 1; fi

scanner:
	$(HERE)/run_scanner.sh $(BUILD) 1 $(SEEDS)
