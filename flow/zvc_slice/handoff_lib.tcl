set view_stage 7_eco
source flow/zvc_slice/timing_view.tcl
