source flow/common/handoff_sdc.tcl
