set mode capture
source flow/zvc_top/handoff_test_lib.tcl
