source flow/common/platform.tcl
set level $::env(LEVEL)
source flow/$level/config.tcl
read_db $::env(BUILD_DIR)/3_place.odb

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc verdict {ok text} {
  puts [format "%-4s %s" [expr {$ok ? "PASS" : "FAIL"}] $text]
  if {!$ok} {
    incr ::failures
  }
}

proc area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# UTILIZATION AND OUTLINE
# Cells from the netlist, scan flops included, count as at the floorplan. Taps and the cells that
# placement added are left out.
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    lappend macros $inst
    set cell_area [expr {$cell_area + [area $master]}]
  } elseif {[$inst getSourceType] eq "NONE"} {
    set cell_area [expr {$cell_area + [area $master]}]
  }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set used [expr {$cell_area / $core_area}]
verdict [expr {abs($used - $utilization) <= 0.02}] \
  [format "utilization %.1f%% at the floorplan, target %.0f%% +- 2" [expr {100 * $used}] [expr {100 * $utilization}]]
set ratio [expr {double([$die dy]) / [$die dx]}]
verdict [expr {abs($ratio - $aspect_ratio) <= 0.02}] \
  [format "outline %.3f x %.3f um, ratio %.3f, target %.2f +- 0.02" [microns [$die dx]] [microns [$die dy]] $ratio $aspect_ratio]

# MACROS
# Each macro must face its pins toward the middle of the die, stand in its expected orientation and
# keep its halo free of rows.
lassign $macro_halo halo_x halo_y
set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
set expected [llength [lsearch -all [lmap inst $macros {[$inst getMaster] getName}] $macro_master]]
verdict [expr {$expected == 4}] "$expected $macro_master macros"
foreach inst $macros {
  if {[[$inst getMaster] getName] ne $macro_master} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  set west [expr {([$box xMin] + [$box xMax]) / 2 < $middle_x}]
  set orientation [$inst getOrient]
  verdict [expr {$orientation eq ($west ? "MY" : "R0")}] "$name orientation $orientation on the [expr {$west ? "west" : "east"}] side"
  set pin_x [[[$inst findITerm clk] getBBox] xMin]
  set facing [expr {$west ? $pin_x >= [$box xMax] - $dbu : $pin_x <= [$box xMin] + $dbu}]
  verdict $facing "$name pins face the middle"
  set low [expr {[microns [$box yMax]] <= $macro_bottom + 2.0 * [microns [$box dy]] + 2.0}]
  verdict $low [format "%s stands low, %.2f to %.2f um" $name [microns [$box yMin]] [microns [$box yMax]]]
  set halo [$inst getHalo]
  verdict [expr {$halo ne "NULL" && [microns [$halo xMin]] >= $halo_x - 0.001 && [microns [$halo yMin]] >= $halo_y - 0.001}] \
    "$name has a halo of at least $halo_x x $halo_y um"
  set keep_out [list [expr {[$box xMin] - round($halo_x * $dbu)}] [expr {[$box yMin] - round($halo_y * $dbu)}] \
    [expr {[$box xMax] + round($halo_x * $dbu)}] [expr {[$box yMax] + round($halo_y * $dbu)}]]
  set crossing 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < [lindex $keep_out 2] && [$row_box xMax] > [lindex $keep_out 0] &&
        [$row_box yMin] < [lindex $keep_out 3] && [$row_box yMax] > [lindex $keep_out 1]} {
      incr crossing
    }
  }
  verdict [expr {$crossing == 0}] "$name keep-out crossed by $crossing rows"
}
set macro_low [tcl::mathfunc::min {*}[lmap inst $macros {[$inst getBBox] yMin}]]
set macro_high [tcl::mathfunc::max {*}[lmap inst $macros {[$inst getBBox] yMax}]]

# PIN SIDES
# A pin is on a side when its shape touches that edge of the die.
set misplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set pin [lindex [$bterm getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set side none
  if {[$box yMax] == [$die yMax]} {
    set side north
  } elseif {[$box yMin] == [$die yMin]} {
    set side south
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  } elseif {[$box xMin] == [$die xMin]} {
    set side west
  }
  set wanted [list east $pin_layer_horizontal]
  foreach pattern $north_pins {
    if {[string match $pattern $name]} {
      set wanted [list north $pin_layer_vertical]
    }
  }
  foreach pattern $south_pins {
    if {[string match $pattern $name]} {
      set wanted [list south $pin_layer_vertical]
    }
  }
  set above [expr {[lindex $wanted 0] ne "east" || [$box yMin] >= $macro_high}]
  if {[list $side $layer] ne $wanted || !$above} {
    lappend misplaced "$name ($side $layer)"
  }
}
verdict [expr {[llength $misplaced] == 0}] "pin sides and layers, [llength $misplaced] misplaced [lrange $misplaced 0 4]"

# M6 BANDS
set band_total 0.0
set band_faults {}
set bands 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] ne "M6"} {
    continue
  }
  incr bands
  set height [microns [$box dy]]
  set band_total [expr {$band_total + $height}]
  if {$height < 7.0 || $height > 11.0} {
    lappend band_faults [format "%.2f um tall" $height]
  }
  if {[$box xMin] > [$die xMin] || [$box xMax] < [$die xMax]} {
    lappend band_faults "short of the die"
  }
  if {[$box yMin] < $macro_high + round($halo_y * $dbu) && [$box yMax] > $macro_low - round($halo_y * $dbu)} {
    lappend band_faults [format "over the macro rows at %.2f um" [microns [$box yMin]]]
  }
}
set share [expr {$band_total / [microns [$die dy]]}]
verdict [expr {$bands > 0 && abs($share - $band_share) <= 0.02}] \
  [format "%d M6 bands, %.2f um, %.1f%% of the height" $bands $band_total [expr {100 * $share}]]
verdict [expr {[llength $band_faults] == 0}] "M6 bands narrow, across the die and off the macro rows [lrange $band_faults 0 3]"

# ROUTING LAYERS
set top_layer [[ord::get_db_tech] findRoutingLayer [$block getMaxRoutingLayer]]
verdict [expr {$top_layer ne "NULL" && [$top_layer getName] eq $max_routing_layer}] \
  "routing layers up to [expr {$top_layer eq "NULL" ? "unset" : [$top_layer getName]}], expected $max_routing_layer"
set high_wires 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getRoutingLevel] > [[[ord::get_db_tech] findLayer $max_routing_layer] getRoutingLevel]} {
        incr high_wires
      }
    }
  }
}
verdict [expr {$high_wires == 0}] "$high_wires supply wires above $max_routing_layer"

# SCAN CHAINS
# A chain is traced from its scan input through buffers and inverters to the scan input of the next
# flop, and from the last flop to the scan output. Functional loads on the way are passed over.
proc loads_through_buffers {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend loads {*}[loads_through_buffers [$output getNet]]
      }
    } else {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string first "$::scan_out_port\[" [$bterm getName]] == 0} {
      lappend loads $bterm
    }
  }
  return $loads
}

set scan_flops [lsearch -all -inline -not -exact [lmap inst [$block getInsts] {
  expr {[string match SDFH* [[$inst getMaster] getName]] ? [$inst getName] : "-"}
}] -]
set on_chain {}
set lengths {}
set chain_faults {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[$block findBTerm "$scan_in_port\[$chain\]"] getNet]
  set length 0
  set last ""
  while 1 {
    set next [lsearch -all -inline -not -exact [lmap load [loads_through_buffers $net] {
      expr {[string match *dbBTerm* $load] || [[$load getMTerm] getName] eq "SI" ? $load : "-"}
    }] -]
    if {[llength $next] != 1} {
      lappend chain_faults "chain $chain branches or breaks after [expr {$last eq "" ? "its input" : $last}]"
      break
    }
    if {[string match *dbBTerm* $next]} {
      if {[$next getName] ne "$scan_out_port\[$chain\]"} {
        lappend chain_faults "chain $chain ends at [$next getName]"
      }
      break
    }
    set inst [$next getInst]
    set last [$inst getName]
    if {[dict exists $on_chain $last]} {
      lappend chain_faults "chain $chain meets $last twice"
      break
    }
    dict set on_chain $last $chain
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  lappend lengths $length
  if {[string match $sync_pattern $last]} {
    lappend chain_faults "chain $chain ends on the synchronizer flop $last"
  }
}
set missing [expr {[llength $scan_flops] - [dict size $on_chain]}]
verdict [expr {$missing == 0 && [llength $scan_flops] > 0}] "[llength $scan_flops] scan flops, $missing not on a chain"
verdict [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1}] "chain lengths $lengths"
verdict [expr {[llength $chain_faults] == 0}] "chains run from scan_in to scan_out [lrange $chain_faults 0 3]"

if {$failures > 0} {
  puts "$failures checks failed"
  exit 1
}
puts "all checks passed"
