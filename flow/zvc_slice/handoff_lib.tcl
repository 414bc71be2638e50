set view_stage 6_final
source flow/zvc_slice/timing_view.tcl
