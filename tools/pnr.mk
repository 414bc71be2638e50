# PLACE AND ROUTE
# laypnr runs the flow's Tcl stages. A stage finds its level's folder and constraints in the
# environment that the Makefile gives it.
PNR ?= laypnr
PNR_FLAGS ?= -exit -no_splash -threads $(PNR_THREADS)

# A constraint that matches nothing stops a stage (LPN-0300) instead of passing as a warning, and a
# stage ends with the checks that tools/pnr_stage.tcl names. Two messages are expected at the top:
# the slice's timing view has no arc for the outputs that the slice ties off (STA-9716), and the top
# ties the low bits of cfg_base at the slices' inputs (STA-3793).
PNR_STAGE_FLAGS ?= --no-guess --allow STA-9716,STA-3793
# At the top, unconstrained endpoints (STA-9764) are judged by the flow's own check, which knows the
# ports that tied-off slice outputs drive, and the scan clock ports carry no delay in the functional
# mode, where scan_mode deselects them (STA-9760).
PNR_STAGE_FLAGS_zvc_top ?= --no-guess --allow STA-9716,STA-3793,STA-9764,STA-9760

# $(call pnr_stage,LEVEL,STAGE[,CORNER]): the stage loads the slow corner unless another is named. A
# stage whose end checks fail keeps its database as NAME_failed.odb, so that make never takes it for a
# result.
pnr_stage = mkdir -p $($(1)_DIR)/logs && BUILD_DIR=$($(1)_DIR) SLICE_DIR=$(zvc_slice_DIR) SDC_FILE=$($(1)_SDC) \
  CORNER=$(or $(3),slow) PNR_STAGE=flow/$(1)/$(2).tcl \
  $(PNR) $(PNR_FLAGS) $(or $(PNR_STAGE_FLAGS_$(1)),$(PNR_STAGE_FLAGS)) -log $($(1)_DIR)/logs/$(2)$(if $(3),_$(3)).log tools/pnr_stage.tcl \
  > /dev/null || (if [ -f $@ ]; then mv -f $@ $(basename $@)_failed$(suffix $@); fi; tail -20 $($(1)_DIR)/logs/$(2)$(if $(3),_$(3)).log; false)

# $(call pnr_script,LEVEL,SCRIPT): a check or report on the level's databases
pnr_script = BUILD_DIR=$($(1)_DIR) SLICE_DIR=$(zvc_slice_DIR) SDC_FILE=$($(1)_SDC) LEVEL=$(1) PNR_SCRIPT=$(2) \
  $(PNR) $(PNR_FLAGS) tools/pnr_script.tcl
