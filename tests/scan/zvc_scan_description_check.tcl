source flow/common/platform.tcl
if {$::env(LEVEL) eq "zvc_top"} {
  read_lef $::env(SLICE_DIR)/zvc_slice.lef
}

# LAYOUT WITH ITS SCAN DESCRIPTION
# The reader stops on a flop or pin of the description that the layout lacks.
read_def $::env(SCAN_LAYOUT)
set block [ord::get_db_block]
set errors 0
proc fail {message} {
  global errors
  incr errors
  if {$errors <= 20} {
    puts "SCAN DESCRIPTION mismatch: $message"
  }
}

# DESCRIPTION TEXT
# An element's own ( IN pin ) and ( OUT pin ) stand before the chain's common scan pins.
set chains {}
set elements {}
set current {}
set inside 0
set text [open $::env(SCAN_DEF)]
while {[gets $text line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  if {[lindex $words 0] eq "SCANCHAINS"} {
    set declared [lindex $words 1]
    set inside 1
  } elseif {!$inside || [llength $words] == 0} {
    continue
  } elseif {[lindex $words 0] eq "END"} {
    set inside 0
  } elseif {[lindex $words 0] eq "-"} {
    set current [lindex $words 1]
    dict set chains $current {in {} out {}}
    dict set elements $current {}
  } elseif {[lrange $words 0 1] eq {+ COMMONSCANPINS}} {
    regexp {\( IN (\S+) \)} $line -> common_in
    regexp {\( OUT (\S+) \)} $line -> common_out
    dict set chains $current in $common_in
    dict set chains $current out $common_out
  } elseif {[lrange $words 0 2] eq {+ START PIN}} {
    dict set chains $current start [lindex $words 3]
  } elseif {[lrange $words 0 2] eq {+ STOP PIN}} {
    dict set chains $current stop [lindex $words 3]
  } elseif {[lindex $words 0] ne "+"} {
    set in [dict get $chains $current in]
    set out [dict get $chains $current out]
    regexp {\( IN (\S+) \)} $line -> in
    regexp {\( OUT (\S+) \)} $line -> out
    dict lappend elements $current [list [lindex $words 0] $in $out]
  }
}
close $text
set read_back [lmap chain [[$block getDft] getScanChains] {$chain getName}]
if {[lsort $read_back] ne [lsort [dict keys $chains]] || [llength $read_back] != $declared} {
  fail "the layout holds chains {$read_back}, the description {[dict keys $chains]} of $declared"
}

# SCAN PATH
# A scan input is followed back through buffers and inverters, as the Liberty functions name them,
# to the flop or port that drives it. Repair splits long chain links with inverter pairs and hold
# fixing adds delay buffers, and an odd count of inverters would break the stated inversion at
# every flop.
proc cell_kind {master} {
  global kinds
  if {![info exists kinds($master)]} {
    set cell [get_lib_cells -quiet $master]
    set kinds($master) other
    if {$cell ne {} && [get_property $cell is_buffer]} {
      set kinds($master) buffer
    } elseif {$cell ne {} && [get_property $cell is_inverter]} {
      set kinds($master) inverter
    }
  }
  return $kinds($master)
}

proc driver {net} {
  set inverters 0
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list "port [$bterm getName]" $inverters]
      }
    }
    set source {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set source $iterm
      }
    }
    if {$source eq {}} {
      return [list nothing $inverters]
    }
    set inst [$source getInst]
    set kind [cell_kind [[$inst getMaster] getName]]
    if {$kind eq "other"} {
      return [list "[$inst getName]/[[$source getMTerm] getName]" $inverters]
    }
    if {$kind eq "inverter"} {
      incr inverters
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
}

proc check_link {chain what net expected} {
  lassign [driver $net] found inverters
  if {$expected ne {} && $found ne $expected} {
    fail "$chain: $what comes from $found, not from $expected"
  } elseif {$inverters % 2} {
    fail "$chain: $what comes from $found through $inverters inverters"
  }
}

set count 0
dict for {chain description} $chains {
  set expected "port [dict get $description start]"
  foreach element [dict get $elements $chain] {
    lassign $element name in out
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      fail "$chain: no instance $name"
      set expected {}
      continue
    }
    check_link $chain "$in of $name" [[$inst findITerm $in] getNet] $expected
    set expected "[$inst getName]/$out"
    incr count
  }
  set port [$block findBTerm [dict get $description stop]]
  if {$port eq "NULL"} {
    fail "$chain: no port [dict get $description stop]"
  } else {
    check_link $chain [$port getName] [$port getNet] $expected
  }
}

if {$errors == 0} {
  puts "SCAN DESCRIPTION PASS: [dict size $chains] chains, $count elements, read back and traced in $::env(SCAN_LAYOUT)"
} else {
  puts "SCAN DESCRIPTION FAIL: $errors mismatches in [dict size $chains] chains"
  exit 1
}
