set mode shift
source flow/zvc_top/handoff_test_lib.tcl
