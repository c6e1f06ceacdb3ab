# ============================================================================
# eco.tcl : timing and electrical repair on the routed database
# ============================================================================

source flow/load.tcl
source flow/extract.tcl

load_checkpoint 9_detail_route.odb {slow fast}
set ::clock_tree_built 1
read_constraints func free

set_routing_layers -signal $route_bottom_layer-$signal_top_layer
foreach {layer reduction} $route_reductions {
  set_global_routing_layer_adjustment $layer $reduction
}

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Net and cell signatures
# ----------------------------------------------------------------------------

# A net is routed again when its pins changed or one of its cells moved, so
# each net's pins and their cells' places are kept before the repair.
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      [$inst getLocation] [$inst getOrient]]
  }
  return [lsort $pins]
}

set signatures [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set signatures [$net getName] [net_signature $net]
}

set cell_masters [dict create]
foreach inst [$block getInsts] {
  dict set cell_masters [$inst getName] [[$inst getMaster] getName]
}

# ----------------------------------------------------------------------------
# SRAM tie cells
# ----------------------------------------------------------------------------

# Shared tie cells were grouped by their loads' cell origins, so every tied
# pin of an SRAM fell into the tile at the macro's corner, and one tie cell
# drove pins hundreds of um apart along the macro edge (A_BM over the slew
# limit at the fast corner). Pins farther than tie_reach from their tie
# cell get tie cells of their own, at most tie_fanout pins each along the
# edge, and their antenna diodes follow them.
set tie_reach  50.0
set tie_fanout 8
set dbu        [$block getDbUnitsPerMicron]
set reach      [expr {$tie_reach * $dbu}]

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set tie_count    0
set moved_pins   0
set removed_ties 0
foreach tie [$block getInsts] {
  set master [$tie getMaster]
  if {[$master getName] ni {sg13g2_tiehi sg13g2_tielo}} continue
  set port [expr {[$master getName] eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]
  set net  [[$tie findITerm $port] getNet]
  if {$net eq "NULL"} continue
  lassign [$tie getLocation] tie_x tie_y

  set far    {}
  set diodes {}
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {[[$load getMaster] getName] eq "sg13g2_antennanp"} {
      lappend diodes $iterm
    } elseif {[[$load getMaster] isBlock]} {
      lassign [pin_centre $iterm] x y
      if {abs($x - $tie_x) + abs($y - $tie_y) > $reach} {
        lappend far [list $x $y $iterm]
      }
    }
  }
  if {![llength $far]} continue

  set far    [lsort -integer -index 0 [lsort -integer -index 1 $far]]
  set groups   {}
  set group    {}
  set new_nets {}
  foreach load $far {
    lassign $load x y
    if {[llength $group] == $tie_fanout ||
        ([llength $group] && abs($x - [lindex $group 0 0]) + abs($y - [lindex $group 0 1]) > $reach)} {
      lappend groups $group
      set group {}
    }
    lappend group $load
  }
  lappend groups $group

  foreach group $groups {
    while {[$block findInst eco_tie_$tie_count] ne "NULL" || [$block findNet eco_tie_net_$tie_count] ne "NULL"} {
      incr tie_count
    }
    set new_net [odb::dbNet_create $block eco_tie_net_$tie_count]
    set new_tie [odb::dbInst_create $block $master eco_tie_$tie_count]
    [$new_tie findITerm $port] connect $new_net
    lassign [lindex $group 0] x y
    $new_tie setLocation $x $y
    $new_tie setPlacementStatus PLACED
    foreach load $group {
      set iterm [lindex $load 2]
      $iterm disconnect
      $iterm connect $new_net
      incr moved_pins
    }
    lappend new_nets $new_net $group
    incr tie_count
  }

  # Each diode goes to the net of the nearest pin that it may guard.
  set candidates {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend candidates [concat [pin_centre $iterm] $net]
    }
  }
  foreach {new_net group} $new_nets {
    foreach load $group {
      lappend candidates [list [lindex $load 0] [lindex $load 1] $new_net]
    }
  }
  foreach diode $diodes {
    lassign [[$diode getInst] getLocation] diode_x diode_y
    set best     [expr {abs($diode_x - $tie_x) + abs($diode_y - $tie_y)}]
    set best_net $net
    foreach candidate $candidates {
      lassign $candidate x y candidate_net
      set distance [expr {abs($x - $diode_x) + abs($y - $diode_y)}]
      if {$distance < $best} {
        set best     $distance
        set best_net $candidate_net
      }
    }
    if {$best_net ne $net} {
      $diode disconnect
      $diode connect $best_net
    }
  }

  # A tie cell left without loads would be a net of one pin, which stops
  # the detailed router (DRT-0222).
  if {[llength [$net getITerms]] == 1} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
    incr removed_ties
  }
}
puts "eco: $moved_pins SRAM pins moved to $tie_count new tie cells, $removed_ties emptied tie cells removed"

set tie_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni {sg13g2_tiehi sg13g2_tielo}} continue
  foreach port {L_HI L_LO} {
    set iterm [$inst findITerm $port]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend tie_nets [[$iterm getNet] getName]
    }
  }
}

# The antenna diodes of the routing stage joined their nets after global
# routing, so the saved routes miss their pins, and the global routes are
# made again for the incremental route after repair; the detailed wires are
# kept. Repair estimates the nets it creates or changes from placement,
# since on global routes setup repair stopped with a segmentation fault
# (EST-0026) and repair_design on a route that misses a pin (RSZ-0074).
# Every other net keeps its extracted parasitics.
global_route -allow_congestion -congestion_iterations $route_congestion_iterations
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Extracted timing at both corners
# ----------------------------------------------------------------------------

# The fanout count is left to sign-off: the timer's fanout check stops
# with a segmentation fault on this database.
proc report_slack {label} {
  puts "eco: $label"
  report_worst_slack -max -digits 3
  report_tns -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -min -digits 3
  puts [format "eco: electrical slew %d capacitance %d" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# The split tie nets read their old parasitics, which the routes of their
# remaining pins can only overestimate. Their slack is not timed.
read_corner_parasitics $build/9_detail_route
report_slack "before repair, extracted"
report_check_types -max_slew -max_capacitance -violators \
  > $reports/9_eco_electrical_before.rpt

# Tie nets are left out of repair, since their loads were set above.
set_dont_touch [get_nets $tie_nets]
global_route -start_incremental

# ----------------------------------------------------------------------------
# Clock leaf nets over the clock slew limit
# ----------------------------------------------------------------------------

# Sign-off holds clock pins to 150 ps at the typical corner, which reads
# 1.45 to 1.7 times slower at the slow corner timed here. Leaf nets whose
# sinks spread a few hundred um carry about 0.3 pF of wire, which a larger
# driver does not cure (0.280 to 0.240 ns with sg13g2_buf_16). Their sinks
# are split in two along the wider side, and each half gets a buffer of
# its own at its centre, which the old driver then drives. The split comes
# after the incremental global route has started, so that the new nets are
# routed with the repair's (a net made before it had no route, and sign-off
# found it open).
set clock_slew_limit  0.20
set clock_split_cell  sg13g2_buf_8

proc clock_split_nets {limit} {
  set nets [dict create]
  foreach pin [get_pins -quiet -hierarchical {*/CLK */A_CLK}] {
    if {[get_property $pin slew_max_rise] > $limit} {
      dict set nets [get_full_name [get_nets -of_objects $pin]] 1
    }
  }
  return [dict keys $nets]
}

proc clock_split {net_name cell index} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set net   [$block findNet $net_name]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set box [$iterm getBBox]
    lappend loads [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
      [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  if {[llength $loads] < 2} {
    return 0
  }
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >=
                  ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
  set loads  [lsort -integer -index $axis $loads]
  set middle [expr {[llength $loads] / 2}]
  set half 0
  foreach group [list [lrange $loads 0 [expr {$middle - 1}]] [lrange $loads $middle end]] {
    set x 0
    set y 0
    set pins {}
    foreach load $group {
      lassign $load load_x load_y name
      incr x $load_x
      incr y $load_y
      lappend pins [get_pins $name]
    }
    set count [llength $group]
    while {[$block findInst clock_split_${index}_$half] ne "NULL"} {
      incr index
    }
    insert_buffer -buffer_cell $cell -net [get_nets $net_name] -load_pins $pins \
      -location [list [expr {$x / $count / double($dbu)}] [expr {$y / $count / double($dbu)}]] \
      -buffer_name clock_split_${index}_$half
    incr half
  }
  return 1
}

set split 0
foreach net_name [clock_split_nets $clock_slew_limit] {
  incr split [clock_split $net_name $clock_split_cell $split]
}
puts "eco: $split clock nets split for clock slew"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Both corners are timed with sign-off's parasitics, so the margins cover
# only the nets that repair makes or changes, which are estimated from
# placement with the wire figures fitted to extraction.
set eco_slew_margin  10
set eco_cap_margin   10
set eco_setup_margin 0.05
set eco_hold_margin  0.05

# Two-pin nets of 1.1 to 1.3 mm between the macro rows extract at 0.30
# fF/um at the slow corner, 1.4 times their estimate, so their buffers
# stay over 0.3 pF while the estimate reads them within it. No net may
# run longer than 0.27 pF at that figure allows, less the pins.
set eco_max_wire_length 800

repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin \
  -max_wire_length $eco_max_wire_length
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns $setup_repair_tns_percent \
  -max_passes $setup_repair_passes
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_max_buffer_percent
global_connect
unset_dont_touch [get_nets $tie_nets]
report_slack "after repair, before legalization"

# Only new and resized cells may move in legalization, so that every other
# net keeps its detailed wires.
set locked  {}
set movable {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {![dict exists $cell_masters $name] || [dict get $cell_masters $name] ne [[$inst getMaster] getName]} {
    lappend movable $inst {*}[$inst getLocation]
    continue
  }
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
puts "eco: [llength $locked] cells locked"
detailed_placement -max_displacement $legalize_displacement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# A cell that legalization pushed far from where repair put it drives a
# longer wire than repair saw, so the distances are reported.
set worst_move 0.0
set far_moves  0
foreach {inst x y} $movable {
  lassign [$inst getLocation] new_x new_y
  set distance [expr {(abs($new_x - $x) + abs($new_y - $y)) / double($dbu)}]
  set worst_move [expr {max($worst_move, $distance)}]
  if {$distance > 20.0} {
    incr far_moves
  }
}
puts [format "eco: %d cells legalized, worst move %.1f um, %d beyond 20 um" \
  [expr {[llength $movable] / 3}] $worst_move $far_moves]

set touched 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {[dict exists $signatures $name] && [dict get $signatures $name] eq [net_signature $net]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr touched
}
puts "eco: $touched nets to route again"
global_route -end_incremental -congestion_report_file $reports/9_eco_congestion.rpt

# ----------------------------------------------------------------------------
# Detailed routing of the touched nets
# ----------------------------------------------------------------------------

set drc_report    $reports/9_eco_drc.rpt
set route_options [list -output_drc $drc_report -verbose 1]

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

route_details $route_options

# ----------------------------------------------------------------------------
# Antenna rounds
# ----------------------------------------------------------------------------

# Rerouted long nets can break the antenna rule again. Each round reruns
# the router's first passes over the whole block, so the rounds are few.
set antenna_rounds 4
for {set round 1} {$round <= $antenna_rounds} {incr round} {
  set antenna_nets [check_antennas]
  puts "eco: antenna round $round, $antenna_nets nets"
  if {$antenna_nets == 0 || ![repair_antennas sg13g2_antennanp]} {
    break
  }
  route_details $route_options
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

set antenna_nets [check_antennas -report_file $reports/9_eco_antennas.rpt]
set violations   $::route_violations
puts "eco: $violations routing violations, $antenna_nets nets with antenna violations"
report_design_area
save_checkpoint 9_eco.odb

# The slack after repair is read from a fresh extraction once the
# checkpoint is saved, since extraction drops the router's patches.
extract_corners $build/9_eco
read_corner_parasitics $build/9_eco
report_slack "after repair, extracted"
report_check_types -max_slew -max_capacitance -violators \
  > $reports/9_eco_electrical_after.rpt
