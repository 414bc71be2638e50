set ::clock_tree_built 1
load_stage $build/6_final.odb
read_sdc constraints/scan_en_flow.sdc
set_propagated_clock [all_clocks]
read_spef $build/6_final.spef
read_signoff_constraints
# A port load set after the parasitics is timed wrongly until they are read again.
read_spef $build/6_final.spef
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/6_setup.txt
report_checks -path_delay min -scenes fast -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/6_hold.txt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# THRESHOLD SWAPS
# The last setup misses on extracted wires are closed by moving cells on the failing paths to a
# faster threshold flavor. The flavors of a cell share its outline and pins, so no wire moves.
# Paths within the margin are taken too, since sign-off extracts the wires again. Cells that drive
# a clock net are left alone: a path from a port counts from a reference register's clock, and at
# the top the swaps reached the tree's buffers there, which also feed the slices' clocks; a port
# path into a slice fell from -3.7 ps to -18.7 ps.
proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

if {![info exists eco_margin]} {
  set eco_margin 5.0                ;# ps
}
set faster {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL}
set swapped 0
for {set round 1} {$round <= 10} {incr round} {
  set ends [find_timing_paths -path_delay max -scenes slow -group_path_count 200 -slack_max $eco_margin]
  if {[llength $ends] == 0} {
    break
  }
  set changed 0
  foreach end $ends {
    foreach pin [[$end path] pins] {
      set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
      if {$inst eq "NULL" || [drives_clock $inst]} {
        continue
      }
      set name [[$inst getMaster] getName]
      if {![regexp {^(\w+?)(_ASAP7_75t_(?:R|L))$} $name -> base flavor]} {
        continue
      }
      set master [[ord::get_db] findMaster $base[dict get $faster $flavor]]
      if {$master ne "NULL" && [$inst swapMaster $master]} {
        incr changed
      }
    }
  }
  puts "ECO round $round: [llength $ends] ends within $eco_margin ps, $changed cells swapped"
  incr swapped $changed
  if {$changed == 0} {
    break
  }
}
puts "ECO $swapped cells moved to a faster flavor"

# TIMING AFTER THE SWAPS
# The swaps move no wire, so the parasitics read above still hold. The final outputs are extracted
# again from the final DEF in a step of their own.
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/7_setup.txt
report_checks -path_delay min -scenes fast -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/7_hold.txt
foreach scene {slow fast} {
  report_clock_skew -scenes $scene -digits 1
  report_clock_latency -scenes $scene -digits 1
}
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_design_area

# OUTPUTS
set physical_cells {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
      lappend physical_cells [$master getName]
    }
  }
}
write_db $build/7_eco.odb
write_def $build/final.def
write_verilog -remove_cells $physical_cells $build/final.v

