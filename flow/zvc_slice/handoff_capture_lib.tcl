set mode capture
source flow/zvc_slice/handoff_test_lib.tcl
