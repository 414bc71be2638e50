set mode shift
source flow/zvc_slice/handoff_test_lib.tcl
