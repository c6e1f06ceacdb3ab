# ============================================================================
# eco.tcl : timing repair on the routed database
# ============================================================================

source flow/load.tcl

load_checkpoint 9_detail_route.odb {slow fast}
set ::clock_tree_built 1
read_constraints func free

set_routing_layers -signal $route_bottom_layer-$signal_top_layer
foreach {layer reduction} $route_reductions {
  set_global_routing_layer_adjustment $layer $reduction
}
# The antenna diodes of the routing stage joined their nets after global
# routing, so the saved routes miss their pins (EST-0026) and setup repair
# on them stopped with a segmentation fault. The routes are made again
# first; the detailed wires are kept.
global_route -allow_congestion -congestion_iterations $route_congestion_iterations

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

proc report_slack {label} {
  puts "eco: $label"
  report_worst_slack -max -digits 3
  report_tns -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -min -digits 3
}

# The routed checkpoint's parasitics come from the extraction stage, since
# extraction in this session would drop the router's patches.
foreach corner {slow fast} {
  read_spef -corner $corner $build/9_detail_route.spef
}
report_slack "before repair, extracted"

# ----------------------------------------------------------------------------
# Net signatures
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

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Repair reads nominal extracted parasitics, while sign-off times the fast
# corner with minimum RC, so hold keeps more margin here than in the
# earlier stages.
set eco_hold_margin 0.05

global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -repair_tns $setup_repair_tns_percent \
  -max_passes $setup_repair_passes
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_max_buffer_percent
global_connect
detailed_placement -max_displacement $legalize_displacement
check_placement -verbose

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

set drc_report $reports/9_eco_drc.rpt
utl::teeStringBegin
detailed_route -output_drc $drc_report -verbose 1
set messages [utl::teeStringEnd]
set counts [regexp -all -inline -line -nocase {Number of violations = (\d+)} $messages]
if {![llength $counts]} {
  error "no violation count in the router's output"
}
set violations [lindex $counts end]
set antenna_nets [check_antennas -report_file $reports/9_eco_antennas.rpt]

puts "eco: $violations routing violations, $antenna_nets nets with antenna violations"
report_design_area
save_checkpoint 9_eco.odb

# The slack after repair is read from a fresh extraction once the
# checkpoint is saved.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $build/9_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/9_eco.spef
}
report_slack "after repair, extracted"
