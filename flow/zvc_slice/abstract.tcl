source flow/common/platform.tcl
source flow/zvc_slice/config.tcl
set build $::env(BUILD_DIR)
if {![info exists view_stage]} {
  set view_stage 3_place
}
set view_dir [expr {$view_stage eq "7_eco" ? "$build/handoff" : $build}]
file mkdir $view_dir
load_stage $build/$view_stage.odb

# ABSTRACT
# Every layer in use is blocked over the whole slice, then M6 is opened again in the bands, where
# the top's buses cross.
write_abstract_lef -bloat_occupied_layers $view_dir/zvc_slice.lef
set block [ord::get_db_block]
set die [$block getDieArea]
set bands [lsort -integer -index 0 [lmap obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  expr {[[$box getTechLayer] getName] eq "M6" ? [list [$box yMin] [$box yMax]] : [continue]}
}]]
set rects {}
set low [$die yMin]
foreach band $bands {
  lassign $band band_low band_high
  if {$band_low > $low} {
    lappend rects [list $low $band_low]
  }
  set low $band_high
}
if {$low < [$die yMax]} {
  lappend rects [list $low [$die yMax]]
}
set width [format %.3f [expr {double([$die xMax]) / [$block getDefUnits]}]]
set m6_obstruction ""
foreach rect $rects {
  lassign $rect y1 y2
  append m6_obstruction [format "     RECT  0 %.3f %s %.3f ;\n" \
    [expr {double($y1) / [$block getDefUnits]}] $width [expr {double($y2) / [$block getDefUnits]}]]
}
set file [open $view_dir/zvc_slice.lef]
set lef [read $file]
close $file
set pattern {(    LAYER M6 ;\n)     RECT  [-0-9. ]+;\n}
if {![regsub $pattern $lef "\\1$m6_obstruction" lef]} {
  error "no M6 obstruction found in the abstract"
}
set file [open $view_dir/zvc_slice.lef w]
puts -nonewline $file $lef
close $file
