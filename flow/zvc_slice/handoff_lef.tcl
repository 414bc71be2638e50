set view_stage 7_eco
source flow/zvc_slice/abstract.tcl
