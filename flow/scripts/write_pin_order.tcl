# Pin order of a hardened level for integration: one line per pin with its
# edge, layer and centre, west to east along the south and north edges and
# south to north along the west and east edges.

source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/$::env(PIN_SOURCE).odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

set rows {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] == "POWER" || [$bterm getSigType] == "GROUND" } {
    continue
  }
  set pins [$bterm getBPins]
  if { [llength $pins] != 1 } {
    utl::error FLW 881 "write_pin_order: [$bterm getName] has [llength $pins] pins"
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  if { $y <= [$die yMin] + 500 } {
    set edge south
    set position $x
  } elseif { $y >= [$die yMax] - 500 } {
    set edge north
    set position $x
  } elseif { $x <= [$die xMin] + 500 } {
    set edge west
    set position $y
  } elseif { $x >= [$die xMax] - 500 } {
    set edge east
    set position $y
  } else {
    utl::error FLW 882 "write_pin_order: [$bterm getName] is not on the die edge"
  }
  lappend rows [list $edge $position [$bterm getName] [[$box getTechLayer] getName] \
    [format %.3f [expr { $x / double($dbu) }]] [format %.3f [expr { $y / double($dbu) }]]]
}

set out [open $::env(PIN_FILE) w]
puts $out "edge,pin,layer,x_um,y_um"
foreach edge {south west north east} {
  foreach row [lsort -integer -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
    lassign $row edge position name layer x y
    puts $out "$edge,$name,$layer,$x,$y"
  }
}
close $out
utl::info FLW 883 "write_pin_order: [llength $rows] pins written to $::env(PIN_FILE)"
