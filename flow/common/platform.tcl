set platform $::env(PLATFORM_DIR)
set lef_dir $platform/lef
set lib_dir $platform/lib/NLDM

# TECHNOLOGY AND CELLS
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro {fakeram7_64x256 fakeram_256x64} {
  read_lef $lef_dir/$macro.lef
}

# LIBERTY OF ONE CORNER
# Stages run at the slow corner. The slice's timing views take one corner a session, because with
# several loaded every view gets the slow clock-to-output.
set corner slow
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}
set corner_code [dict get {slow SS typical TT fast FF} $corner]
foreach flavor {RVT LVT SLVT} {
  foreach group {AO_%_@_nldm_211120.lib.gz INVBUF_%_@_nldm_220122.lib.gz OA_%_@_nldm_211120.lib.gz
                 SEQ_%_@_nldm_220123.lib SIMPLE_%_@_nldm_211120.lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_[string map [list % $flavor @ $corner_code] $group]
  }
}
# The macros have one typical view, read at every corner.
foreach macro {fakeram7_64x256 fakeram_256x64} {
  read_liberty $lib_dir/$macro.lib
}

# SITES AND CELLS
set site_name asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set row_height 0.27

set_thread_count $::env(PNR_THREADS)

# CELL CHOICE
# Repair keeps to the threshold flavors that synthesis chose.
proc restrict_cells {} {
  set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* SDF* ICG*}
  foreach flavor {R L SL} {
    if {[llength [get_cells -quiet -filter "ref_name =~ *_ASAP7_75t_$flavor"]] == 0} {
      lappend dont_use *_ASAP7_75t_$flavor
    }
  }
  set_dont_use $dont_use
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDefUnits]}]
}

# Timing on extracted wires reads sign-off's own additions to the functional constraints (driving
# cells on the clock ports, scan_en held low), so that the flow's figure is sign-off's.
proc read_signoff_constraints {} {
  read_sdc $::env(SDC_FILE)
  read_sdc [string map {_func.sdc _func_signoff.sdc} $::env(SDC_FILE)]
}

proc load_stage {odb} {
  read_db $odb
  read_sdc $::env(SDC_FILE)
  source flow/common/rc.tcl
  restrict_cells
}
