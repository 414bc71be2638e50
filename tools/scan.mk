# SCAN CHECK OF THE SLICE
# The rule itself stands with the simulator's other rules in sims.mk. Capture is compared with the
# synthesized netlist that SCAN_REFERENCE names.
export SCAN_REFERENCE ?= build/zvc_slice/synth.v

# Every case in tests/cases/scan/slice/ must end in SCAN FAIL. Its netlist and chain file are
# written to a folder of its own, where the check then runs. A case that fails to build or run
# does not count as caught.
SCAN_SLICE_CASES := $(basename $(notdir $(wildcard tests/cases/scan/slice/*.case)))
SCAN_SLICE_CASE_DIR := $(SIMS_DIR)/scan_zvc_slice_cases

.PHONY: check-scan-zvc_slice-cases
check-scan-zvc_slice-cases: tests/scan/zvc_scan_mutate.py
	@test -n "$(SCAN_SLICE_CASES)" || { echo "no case in tests/cases/scan/slice"; exit 1; }
	@for case in $(SCAN_SLICE_CASES); do \
	  folder=$(SCAN_SLICE_CASE_DIR)/$$case; rm -rf $$folder && mkdir -p $$folder; \
	  python3 tests/scan/zvc_scan_mutate.py --case tests/cases/scan/slice/$$case.case --netlist $(SCAN_NETLIST) \
	    --chains $(SCAN_CHAINS) --output-dir $$folder > $$folder/mutate.log 2>&1 \
	    || { cat $$folder/mutate.log; echo "$$case: not built"; exit 1; }; \
	  if $(MAKE) --no-print-directory check-scan-zvc_slice SIMS_DIR=$$folder SCAN_NETLIST=$$folder/netlist.v \
	    SCAN_CHAINS=$$folder/scan_chains.txt > $$folder/make.log 2>&1; then echo "$$case: passed, not caught"; exit 1; fi; \
	  grep -q '^SCAN FAIL' $$folder/scan_zvc_slice/scan.log 2>/dev/null || { echo "$$case: no SCAN FAIL line"; exit 1; }; \
	  echo "$$case: $$(grep '^SCAN FAIL' $$folder/scan_zvc_slice/scan.log)"; done

# SCAN CHECK OF THE TOP
# Netlists and chain files are read, never made here: a prerequisite on them would let make start
# the flow stages behind final.v. A missing input fails the check. Capture is compared with the
# top's synthesized netlist, and with the slice's when the slice netlist is simulated.
SCAN_TOP_NETLIST ?= build/zvc_top/3_place.v
SCAN_TOP_CHAINS ?= build/zvc_top/scan_chains.txt
SCAN_TOP_REFERENCE ?= build/zvc_top/synth.v
SCAN_TOP_SLICE ?= standin
SCAN_TOP_SLICE_CHAINS ?= build/zvc_slice/scan_chains.txt
SCAN_TOP_SLICE_REFERENCE ?= build/zvc_slice/synth.v
SCAN_TOP_CASE ?=
SCAN_TOP_ROUNDS ?= 8
SCAN_TOP_DIR := $(SIMS_DIR)/scan_zvc_top
SCAN_TOP_RUN := $(SCAN_TOP_DIR)/$(if $(SCAN_TOP_CASE),case_$(SCAN_TOP_CASE),$(if $(filter standin,$(SCAN_TOP_SLICE)),run,run_slice_netlist))
SCAN_TOP_SOURCES := tests/scan/zvc_scan_top_tb.sv tests/scan/zvc_scan_top_chains.py tests/scan/zvc_scan_chains.py \
  tests/scan/zvc_scan_reference.py tests/scan/zvc_scan_mutate.py tests/scan/zvc_scan_slice_standin.sv

# With SCAN_TOP_SLICE=standin the slices are small models of their scan ports. Any other value
# names the slice netlist, whose chains come from SCAN_TOP_SLICE_CHAINS.
ifeq ($(SCAN_TOP_SLICE),standin)
SCAN_TOP_SLICE_FILES := rtl/zvc_pkg.sv tests/scan/zvc_scan_slice_standin.sv
SCAN_TOP_SLICE_ARGS :=
else
SCAN_TOP_SLICE_FILES := tb/models/fakeram7_64x256.sv $(SCAN_TOP_SLICE)
SCAN_TOP_SLICE_ARGS := --slice-chains $(SCAN_TOP_SLICE_CHAINS) --slice-netlist $(SCAN_TOP_SLICE) \
  --slice-reference $(SCAN_TOP_SLICE_REFERENCE)
endif

# The netlist and chain file are copied to the run folder first, because the flow may rewrite them
# during a run. A case from tests/cases/scan/ changes the copies.
SCAN_TOP_USED_NETLIST := $(SCAN_TOP_RUN)/netlist.v
SCAN_TOP_USED_CHAINS := $(SCAN_TOP_RUN)/scan_chains.txt

.PHONY: check-scan-zvc_top check-scan-zvc_top-cases
check-scan-zvc_top: $(SCAN_TOP_SOURCES) $(SIMS_DIR)/cells_L.v $(SIMS_DIR)/cells_SL.v
	@for input in $(SCAN_TOP_NETLIST) $(SCAN_TOP_CHAINS) $(SCAN_TOP_REFERENCE) \
	  $(if $(SCAN_TOP_SLICE_ARGS),$(SCAN_TOP_SLICE) $(SCAN_TOP_SLICE_CHAINS) $(SCAN_TOP_SLICE_REFERENCE)) \
	  $(if $(SCAN_TOP_CASE),tests/cases/scan/$(SCAN_TOP_CASE).case); do \
	  test -f $$input || { echo "SCAN FAIL: $$input is missing"; exit 1; }; done
	rm -rf $(SCAN_TOP_RUN) && mkdir -p $(SCAN_TOP_RUN)
	$(if $(SCAN_TOP_CASE),python3 tests/scan/zvc_scan_mutate.py --case tests/cases/scan/$(SCAN_TOP_CASE).case \
	  --netlist $(SCAN_TOP_NETLIST) --chains $(SCAN_TOP_CHAINS) --output-dir $(SCAN_TOP_RUN),\
	  cp $(SCAN_TOP_NETLIST) $(SCAN_TOP_USED_NETLIST) && cp $(SCAN_TOP_CHAINS) $(SCAN_TOP_USED_CHAINS))
	python3 tests/scan/zvc_scan_top_chains.py --top-chains $(SCAN_TOP_USED_CHAINS) --netlist $(SCAN_TOP_USED_NETLIST) \
	  --reference $(SCAN_TOP_REFERENCE) $(SCAN_TOP_SLICE_ARGS) --output-dir $(SCAN_TOP_RUN)
	poppy sim -nospecify --timescale 1ns/1ps --seed $(SIM_SEED) --threads $(SIMS_THREADS) --build-threads $(SIMS_THREADS) --top zvc_scan_top_tb \
	  +incdir+$(SCAN_TOP_RUN) $(addprefix -v ,$(CELL_MODELS) $(PHYSICAL_MODELS) $(SIMS_DIR)/cells_L.v $(SIMS_DIR)/cells_SL.v) \
	  tb/models/fakeram_256x64.sv $(SCAN_TOP_SLICE_FILES) $(SCAN_TOP_USED_NETLIST) tests/scan/zvc_scan_top_tb.sv \
	  +rounds=$(SCAN_TOP_ROUNDS) > $(SCAN_TOP_RUN)/scan.log 2>&1; tail -25 $(SCAN_TOP_RUN)/scan.log
	grep -q '^SCAN PASS' $(SCAN_TOP_RUN)/scan.log

# Every case must end in SCAN FAIL. A case that fails to build or run does not count as caught.
SCAN_TOP_CASES := $(basename $(notdir $(wildcard tests/cases/scan/*.case)))
check-scan-zvc_top-cases:
	@test -n "$(SCAN_TOP_CASES)" || { echo "no case in tests/cases/scan"; exit 1; }
	@for case in $(SCAN_TOP_CASES); do \
	  if $(MAKE) --no-print-directory check-scan-zvc_top SCAN_TOP_CASE=$$case > /dev/null 2>&1; then \
	    echo "$$case: passed, not caught"; exit 1; fi; \
	  grep -q '^SCAN FAIL' $(SCAN_TOP_DIR)/case_$$case/scan.log || { echo "$$case: no SCAN FAIL line"; exit 1; }; \
	  echo "$$case: $$(grep '^SCAN FAIL' $(SCAN_TOP_DIR)/case_$$case/scan.log)"; done

# The hand-off description and its checks run no simulator and are kept with the scan tests.
include tests/scan/scan_description.mk
