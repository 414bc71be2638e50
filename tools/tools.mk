FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

# TOOLS THAT CI NEEDS ON THE MACHINE
CI_TOOLS := gatesyn laypnr eqcheck
.PHONY: tools-check
tools-check:
	@for tool in $(CI_TOOLS); do command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; done

SYNTH_THREADS ?= 4
# EQUIV_THREADS is the thread count that the rest of the repository names.
EQUIV_THREADS ?= 4
EQCHECK_THREADS ?= $(EQUIV_THREADS)
EQCHECK_WALL_S ?= 3600
SIM_THREADS ?= 4
export SYNTH_THREADS

# RTL
# Both levels read every file. Synthesis elaborates only what its top instantiates, and the top
# keeps zvc_slice as a black box.
RTL := rtl/zvc_pkg.sv $(filter-out rtl/zvc_pkg.sv,$(wildcard rtl/*.sv))
SLICE_RTL ?= $(RTL)
TOP_RTL ?= $(RTL)

# LIBRARIES
# RVT goes first: the first library sets the units, and flops and clock buffers stay RVT.
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
SS_GROUPS := SEQ_%_SS_nldm_220123.lib INVBUF_%_SS_nldm_220122.lib.gz SIMPLE_%_SS_nldm_211120.lib.gz \
  AO_%_SS_nldm_211120.lib.gz OA_%_SS_nldm_211120.lib.gz
SS_LIBS := $(foreach flavor,RVT LVT SLVT,$(addprefix $(LIB_DIR)/asap7sc7p5t_,$(subst %,$(flavor),$(SS_GROUPS))))

# MACRO VIEWS
SLICE_MACRO_LIBS ?= $(LIB_DIR)/fakeram7_64x256.lib
TOP_MACRO_LIBS ?= $(LIB_DIR)/fakeram_256x64.lib build/zvc_slice/zvc_slice_slow.lib

# SYNTHESIS
build/zvc_slice/synth.v: $(SLICE_RTL) $(SLICE_MACRO_LIBS) constraints/zvc_slice_func.sdc constraints/zvc_slice_env.sdc constraints/scan_en_flow.sdc tools/synth.tcl
	mkdir -p $(@D)
	gatesyn tools/synth.tcl zvc_slice $(@D) "constraints/zvc_slice_func.sdc constraints/scan_en_flow.sdc" "$(SS_LIBS) $(SLICE_MACRO_LIBS)" "" $(SLICE_RTL) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; false)
	grep -E 'FLOW-04[0-2]|PROOF-001' $(@D)/synth.log || true

build/zvc_top/synth.v: $(TOP_RTL) $(TOP_MACRO_LIBS) constraints/zvc_top_func.sdc constraints/zvc_top_env.sdc constraints/scan_en_flow.sdc tools/synth.tcl
	mkdir -p $(@D)
	gatesyn tools/synth.tcl zvc_top $(@D) "constraints/zvc_top_func.sdc constraints/scan_en_flow.sdc" "$(SS_LIBS) $(TOP_MACRO_LIBS)" zvc_slice $(TOP_RTL) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; false)
	grep -E 'FLOW-04[0-2]|PROOF-001' $(@D)/synth.log || true

# EQUIVALENCE
# The checker refuses paths through links and inputs in its own folder, so it runs in the real
# folder with every input copied one level below.
EQUIV_NETLIST ?= build/zvc_slice/synth.v
EQCHECK_NETLIST = $(EQUIV_NETLIST)
EQCHECK_DIR := build/zvc_slice/eqcheck
EQCHECK_LIBS = $(SS_LIBS) $(SLICE_MACRO_LIBS)

.PHONY: equiv-zvc_slice
equiv-zvc_slice: $(EQCHECK_NETLIST) build/zvc_slice/synth.v
	rm -rf $(EQCHECK_DIR)
	mkdir -p $(EQCHECK_DIR)/in
	gatesyn ref --top zvc_slice $(addprefix --lib ,$(EQCHECK_LIBS)) --remove-port scan_out \
	  --findings $(EQCHECK_DIR)/in/ref.findings -o $(EQCHECK_DIR)/in/ref.v $(SLICE_RTL) > $(EQCHECK_DIR)/ref.log 2>&1
	cp -r build/zvc_slice/stages $(EQCHECK_DIR)/in/stages
	python3 tools/eqcheck_job.py --netlist $(EQCHECK_NETLIST) --folder $(EQCHECK_DIR) --top zvc_slice \
	  --findings $(EQCHECK_DIR)/in/ref.findings \
	  --clock clk --remove scan_out --hold scan_en=0 --threads $(EQCHECK_THREADS) --wall $(EQCHECK_WALL_S) $(EQCHECK_LIBS)
	cd $$(realpath $(EQCHECK_DIR)) && eqcheck --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; tail -5 eqcheck.log; echo "eqcheck exit $$status"; test $$status -eq 0

# SIMULATION
SIM_SEED ?= 1
SIM_TEST ?= workload
SIM_ARGS ?=

.PHONY: sim
sim:
	poppy sim -f tb/zvc_tb.f --top zvc_tb --seed $(SIM_SEED) --threads $(SIM_THREADS) +test=$(SIM_TEST) $(SIM_ARGS)
