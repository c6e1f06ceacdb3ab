# ============================================================================
# route_lib.tcl : routing layers, detailed routing and antenna rounds
# ============================================================================

# Sourced after load.tcl by the stages that route: route_repair.tcl,
# global_route.tcl, detail_route.tcl and the routed rounds (eco_lib.tcl).

# Metal1 holds the cells' own pins and rails, so signals route from Metal2.
# The reductions (settings.tcl) hold back part of each layer's tracks, most
# on the crowded lower layers, which keeps detailed routing short. The
# detailed router takes its layers from the same setting.
proc set_route_layers {} {
  global route_bottom_layer signal_top_layer route_reductions
  set_routing_layers -signal $route_bottom_layer-$signal_top_layer
  foreach {layer reduction} $route_reductions {
    set_global_routing_layer_adjustment $layer $reduction
  }
}

# The count is read from the router's own output after its last pass, and a
# run without one fails.
proc route_details {options} {
  utl::teeStringBegin
  detailed_route {*}$options
  set messages [utl::teeStringEnd]
  set counts [regexp -all -inline -line -nocase {Number of violations = (\d+)} $messages]
  if {![llength $counts]} {
    error "no violation count in the router's output"
  }
  set ::route_violations [lindex $counts end]
}

# Antenna rounds: a routed long net can break the antenna rule, and each
# repair is routed again. Each round reruns the router's first passes over
# the whole block, so the rounds are few.
proc antenna_rounds {rounds options label} {
  for {set round 1} {$round <= $rounds} {incr round} {
    set antenna_nets [check_antennas]
    puts "$label: antenna round $round, $antenna_nets nets"
    if {$antenna_nets == 0 || ![repair_antennas sg13g2_antennanp]} {
      break
    }
    route_details $options
  }
}

# How far legalization moved cells from their places, given as a list
# {cell x y ...} in database units: the worst distance in um and the number
# of cells beyond 20 um. A cell pushed far drives a longer wire than repair
# saw, and a diode pushed far protects its pin only once the wire between
# them is drawn.
proc move_distances {places} {
  set dbu   [[ord::get_db_block] getDbUnitsPerMicron]
  set worst 0.0
  set far   0
  foreach {inst x y} $places {
    lassign [$inst getLocation] new_x new_y
    set distance [expr {(abs($new_x - $x) + abs($new_y - $y)) / double($dbu)}]
    set worst [expr {max($worst, $distance)}]
    if {$distance > 20.0} {
      incr far
    }
  }
  return [list $worst $far]
}

# Detailed routing with the antenna rounds after it. The router's count is
# read after its last pass; the count of nets left with antenna violations
# is written with their report. Returns both counts.
proc route_with_antennas {drc_report antenna_report rounds label} {
  set options [list -output_drc $drc_report -verbose 1]
  route_details $options
  antenna_rounds $rounds $options $label
  set antenna_nets [check_antennas -report_file $antenna_report]
  puts "$label: $::route_violations routing violations, $antenna_nets nets with antenna violations"
  report_design_area
  return [list $::route_violations $antenna_nets]
}
