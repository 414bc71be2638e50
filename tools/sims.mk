SIMS_DIR := build/sims
SIMS_THREADS ?= 2

# Only the RVT models come with the kit. The LVT and SLVT cells have the same function, so their
# models are renamed copies, without the primitives that the RVT files already define.
CELL_MODELS := $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)
PHYSICAL_MODELS := $(PLATFORM_DIR)/verilog/stdcell/empty.v

$(SIMS_DIR)/cells_%.v: $(CELL_MODELS)
	mkdir -p $(@D)
	cat $(CELL_MODELS) | awk '/^primitive/ { skip = 1 } !skip { print } /^endprimitive/ { skip = 0 }' \
	  | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' > $@

# FOUR-STATE RESET CHECK
# XPROP_CASE names a folder whose RTL files stand in for those of the same name, to see the check
# fail on a bad design.
XPROP_CASE ?=
XPROP_CASE_RTL := $(if $(XPROP_CASE),$(or $(wildcard $(XPROP_CASE)/*.sv),$(error no RTL files in $(XPROP_CASE))))
XPROP_RTL ?= $(filter-out $(addprefix rtl/,$(notdir $(XPROP_CASE_RTL))),$(TOP_RTL)) $(XPROP_CASE_RTL)
XPROP_LOG := $(SIMS_DIR)/xprop.log

.PHONY: check-xprop
check-xprop: $(XPROP_RTL) tests/xprop/zvc_xprop_tb.sv tests/xprop/zvc_xprop_memory.sv
	mkdir -p $(SIMS_DIR)
	poppy sim --timescale 1ns/1ps --seed $(SIM_SEED) --threads $(SIMS_THREADS) --top zvc_xprop_tb \
	  $(addprefix -v ,$(CELL_MODELS)) tb/models/fakeram7_64x256.sv tb/models/fakeram_256x64.sv \
	  $(XPROP_RTL) tests/xprop/zvc_xprop_memory.sv tests/xprop/zvc_xprop_tb.sv > $(XPROP_LOG) 2>&1; \
	  tail -25 $(XPROP_LOG)
	grep -q '^XPROP PASS' $(XPROP_LOG)

# SCAN SHIFT CHECK OF THE SLICE
SCAN_NETLIST ?= build/zvc_slice/final.v
SCAN_CHAINS ?= build/zvc_slice/scan_chains.txt
SCAN_DIR := $(SIMS_DIR)/scan_zvc_slice

.PHONY: check-scan-zvc_slice
check-scan-zvc_slice: $(SCAN_NETLIST) $(SCAN_CHAINS) tests/scan/zvc_scan_tb.sv tests/scan/zvc_scan_chains.py \
  $(SIMS_DIR)/cells_L.v $(SIMS_DIR)/cells_SL.v
	mkdir -p $(SCAN_DIR)
	python3 tests/scan/zvc_scan_chains.py $(SCAN_CHAINS) $(SCAN_DIR)/zvc_scan_chains.svh
	poppy sim -nospecify --timescale 1ns/1ps --seed $(SIM_SEED) --threads $(SIMS_THREADS) --top zvc_scan_tb \
	  +incdir+$(SCAN_DIR) $(addprefix -v ,$(CELL_MODELS) $(PHYSICAL_MODELS) $(SIMS_DIR)/cells_L.v $(SIMS_DIR)/cells_SL.v) \
	  tb/models/fakeram7_64x256.sv $(SCAN_NETLIST) tests/scan/zvc_scan_tb.sv > $(SCAN_DIR)/scan.log 2>&1; \
	  tail -25 $(SCAN_DIR)/scan.log
	grep -q '^SCAN PASS' $(SCAN_DIR)/scan.log
