# PIN SIDES
# SerDes side on the south edge, core side and test pins on the north edge.
# Each lane's outputs and credit stay together, lane 0 to the west, so that
# they line up with the lane's path in the top.

set block [ord::get_db_block]

proc ports_matching { args } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $args {
      if { [string match $pattern [$bterm getName]] } {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

# CLOCK PINS
# Each clock enters in the middle of its edge, over or under its own tree.
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set middle [expr { ([$die xMin] + [$die xMax]) / 2.0 / $dbu }]
place_pin -pin_name rx_clk -layer M5 -location [list $middle [expr { [$die yMin] / double($dbu) }]] \
  -pin_size {0.024 0.288} -force_to_die_boundary
place_pin -pin_name core_clk -layer M5 -location [list $middle [expr { [$die yMax] / double($dbu) }]] \
  -pin_size {0.024 0.288} -force_to_die_boundary

# SOUTH EDGE
set_io_pin_constraint -region bottom:* -pin_names [ports_matching rx_rst_n rx_data*]

# NORTH EDGE
set_io_pin_constraint -region top:* \
  -pin_names [ports_matching core_rst_n lane_* cfg_* sts_* test_mode scan_*]
for { set lane 0 } { $lane < 5 } { incr lane } {
  set lane_pins [list "lane_valid\[$lane\]" "lane_marker\[$lane\]" "lane_credit\[$lane\]"]
  for { set bit [expr { 66 * $lane }] } { $bit < 66 * ($lane + 1) } { incr bit } {
    lappend lane_pins "lane_block\[$bit\]"
  }
  set_io_pin_constraint -group -order -pin_names $lane_pins
}
