# ============================================================================
# route_repair.tcl : timing repair with global-route parasitics
# ============================================================================

source flow/load.tcl
source flow/route_lib.tcl

load_checkpoint 7_cts.odb {slow fast}
set ::clock_tree_built 1
read_constraints func free

# The tree stage repairs with placement parasitics, which read a long net
# as shorter than its route. This stage routes the tree's placement
# globally, repairs with those routes' parasitics, and legalizes. Its
# routes are then thrown away: the next stage routes the repaired placement
# afresh, since an incremental route after repair takes no rip-up rounds
# and lays wires over the macros, where no track is free.

set_route_layers
global_route -allow_congestion -congestion_iterations $route_congestion_iterations \
  -congestion_report_file $reports/8_congestion_before_repair.rpt -verbose

estimate_parasitics -global_routing
puts "before repair"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# New and resized cells are connected to the supplies, legalized, and
# their nets routed again on the global routes.
proc legalize_and_route_again {} {
  global legalize_displacement
  global_connect
  global_route -start_incremental
  detailed_placement -max_displacement $legalize_displacement
  global_route -end_incremental -allow_congestion
}

# The layer capacitance of the global routes is fitted to extraction at
# each corner, but one net in ten comes out of detailed routing with 30 to
# 70 % more than its estimate. Slew and capacitance are therefore repaired
# with a margin.
set design_slew_margin 20
set design_cap_margin  20
repair_design -slew_margin $design_slew_margin -cap_margin $design_cap_margin
legalize_and_route_again

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -repair_tns $setup_repair_tns_percent \
  -max_passes $setup_repair_passes
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_max_buffer_percent
legalize_and_route_again
check_placement -verbose

# Release 1.0's tree (CLOCK_TREE=levels) is built without the recovery.
if {![info exists ::env(CLOCK_TREE)] || $::env(CLOCK_TREE) eq "regions"} {
  source flow/recover.tcl
}

# The figures after repair rest on the incremental routes, which the next
# stage replaces.
estimate_parasitics -global_routing
puts "after repair"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_design_area

save_checkpoint 8_repair.odb
