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

# THE BENCH AT ANOTHER LANE COUNT
# LANES is a parameter of the package that every unit imports. bench-lanes builds the bench with a
# copy of the package in which LANES is BENCH_LANES (32 by default, the upper end of the
# requirement's range) and runs every bench run that design.json lists, one after another. It fails
# if the package has no LANES line, if the list is empty, if a run does not end in BENCH PASS or if
# the workload run reports another lane count. BENCH_LANES_PKG and BENCH_LANES_RUNS let the target
# be shown failing on a bad package or run.
BENCH_LANES ?= 32
BENCH_LANES_PKG ?= rtl/zvc_pkg.sv
BENCH_LANES_DIR ?= $(SIMS_DIR)/lanes$(BENCH_LANES)
BENCH_LANES_RUNS ?= $(shell python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' | tr ' ' '~')

.PHONY: bench-lanes
bench-lanes: $(BENCH_LANES_PKG) tb/zvc_tb.f design.json
	rm -rf $(BENCH_LANES_DIR) && mkdir -p $(BENCH_LANES_DIR)
	sed 's/^\(  parameter int LANES = \)[0-9][0-9]*;/\1$(BENCH_LANES);/' $(BENCH_LANES_PKG) > $(BENCH_LANES_DIR)/zvc_pkg.sv
	@grep -q '^  parameter int LANES = $(BENCH_LANES);' $(BENCH_LANES_DIR)/zvc_pkg.sv \
	  || { echo "BENCH-LANES FAIL: $(BENCH_LANES_PKG) has no line 'parameter int LANES = N;'"; exit 1; }
	sed -e 's#^rtl/zvc_pkg.sv$$#$(BENCH_LANES_DIR)/zvc_pkg.sv#' -e 's#\$$FLOW_HOME#$(FLOW_HOME)#' tb/zvc_tb.f \
	  > $(BENCH_LANES_DIR)/zvc_tb.f
	@grep -qx '$(BENCH_LANES_DIR)/zvc_pkg.sv' $(BENCH_LANES_DIR)/zvc_tb.f \
	  || { echo "BENCH-LANES FAIL: tb/zvc_tb.f does not name rtl/zvc_pkg.sv"; exit 1; }
	@test -n "$(strip $(BENCH_LANES_RUNS))" || { echo "BENCH-LANES FAIL: design.json lists no bench runs"; exit 1; }
	@failed=0; number=0; \
	for run in $(BENCH_LANES_RUNS); do \
	  number=$$((number + 1)); args=$$(echo $$run | tr '~' ' '); log=$(BENCH_LANES_DIR)/run$$number.log; \
	  poppy sim -f $(BENCH_LANES_DIR)/zvc_tb.f --top zvc_tb --seed $(SIM_SEED) --threads $(SIMS_THREADS) $$args \
	    > $$log 2>&1; \
	  if grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then echo "pass  $$args"; \
	  else echo "FAIL  $$args ($$log)"; failed=$$((failed + 1)); fi; \
	done; \
	if ! grep -qx 'FIGURE lanes $(BENCH_LANES)' $(BENCH_LANES_DIR)/run*.log; then \
	  echo "BENCH-LANES FAIL: no run reports 'FIGURE lanes $(BENCH_LANES)'"; exit 1; fi; \
	if [ $$failed -ne 0 ]; then echo "BENCH-LANES FAIL: $$failed of $$number runs at $(BENCH_LANES) lanes"; exit 1; fi; \
	echo "BENCH-LANES PASS: $$number runs at $(BENCH_LANES) lanes"

# bench-lanes seen failing: a package without the LANES line, a run that ends in BENCH FAIL (an
# unknown test), and runs of which none reports the lane count.
BENCH_LANES_CASES_DIR := $(SIMS_DIR)/lanes_cases
.PHONY: bench-lanes-cases
bench-lanes-cases:
	@mkdir -p $(BENCH_LANES_CASES_DIR)
	@if $(MAKE) --no-print-directory bench-lanes BENCH_LANES_DIR=$(BENCH_LANES_CASES_DIR)/package \
	  BENCH_LANES_PKG=tests/cases/bench_lanes/zvc_pkg_no_lanes.sv > $(BENCH_LANES_CASES_DIR)/package.log 2>&1; \
	  then echo "bench-lanes case package: passed, not caught"; exit 1; fi
	@grep -q "^BENCH-LANES FAIL: .* has no line 'parameter int LANES = N;'" $(BENCH_LANES_CASES_DIR)/package.log \
	  && echo "bench-lanes case package: $$(grep '^BENCH-LANES FAIL' $(BENCH_LANES_CASES_DIR)/package.log)"
	@if $(MAKE) --no-print-directory bench-lanes BENCH_LANES_DIR=$(BENCH_LANES_CASES_DIR)/run \
	  BENCH_LANES_RUNS="+test=workload +test=no_such_test" > $(BENCH_LANES_CASES_DIR)/run.log 2>&1; \
	  then echo "bench-lanes case run: passed, not caught"; exit 1; fi
	@grep -q '^BENCH-LANES FAIL: 1 of 2 runs at $(BENCH_LANES) lanes' $(BENCH_LANES_CASES_DIR)/run.log \
	  && echo "bench-lanes case run: $$(grep '^BENCH-LANES FAIL' $(BENCH_LANES_CASES_DIR)/run.log)"
	@if $(MAKE) --no-print-directory bench-lanes BENCH_LANES_DIR=$(BENCH_LANES_CASES_DIR)/figure \
	  BENCH_LANES_RUNS="+test=latency" > $(BENCH_LANES_CASES_DIR)/figure.log 2>&1; \
	  then echo "bench-lanes case figure: passed, not caught"; exit 1; fi
	@grep -q "^BENCH-LANES FAIL: no run reports 'FIGURE lanes $(BENCH_LANES)'" $(BENCH_LANES_CASES_DIR)/figure.log \
	  && echo "bench-lanes case figure: $$(grep '^BENCH-LANES FAIL' $(BENCH_LANES_CASES_DIR)/figure.log)"
