# STAGE CHECKS
# Each stops the stage with an error, so that make stops too.
proc check_supplies {} {
  set loose {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend loose [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  if {[llength $loose] > 0} {
    error "[llength $loose] supply pins are unconnected, the first [lindex $loose 0]"
  }
  check_power_grid -net VDD
  check_power_grid -net VSS
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros [lsearch -all -inline -exact -index 1 [lmap inst [$block getInsts] {list $inst [[$inst getMaster] getType]}] BLOCK]
  foreach entry $macros {
    set inst [lindex $entry 0]
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    if {![$inst isFixed] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] || $x % $grid || $y % $grid} {
      error "macro [$inst getName] is not fixed on the grid inside the core"
    }
    foreach other $macros {
      set other_box [[lindex $other 0] getBBox]
      if {[lindex $other 0] ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        error "macro [$inst getName] overlaps [[lindex $other 0] getName]"
      }
    }
  }
}

# A hardened block's timing view has no arc for an output that it ties off, so a port that such an
# output drives through buffers alone counts as constant. A synchronizer's first stage takes an
# asynchronous pin under a set_max_delay bound, which check_setup still lists, and so is an input
# that nothing reads.
proc check_constrained {report {block_master ""} {sync_pattern ""}} {
  check_setup -unconstrained_endpoints -verbose > $report
  set file [open $report]
  set lines [split [read $file] "\n"]
  close $file
  set open_ends {}
  foreach line $lines {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
      continue
    }
    if {$sync_pattern ne "" && [string match $sync_pattern $name]} {
      continue
    }
    set port [[ord::get_db_block] findBTerm $name]
    if {$port ne "NULL" && [$port getIoType] eq "INPUT" && [llength [[$port getNet] getITerms]] == 0} {
      continue
    }
    if {$block_master eq "" || $port eq "NULL" || ![driven_by_block [$port getNet] $block_master]} {
      lappend open_ends $name
    }
  }
  if {[llength $open_ends] > 0} {
    error "[llength $open_ends] unconstrained endpoints, the first [lindex $open_ends 0], listed in $report"
  }
}

proc driven_by_block {net master} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $master} {
      return 1
    }
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return [driven_by_block [[lindex [lmap input [$inst getITerms] {expr {[$input isInputSignal] ? $input : [continue]}}] 0] getNet] $master]
    }
  }
  return 0
}
