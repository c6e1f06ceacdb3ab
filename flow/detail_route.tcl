# ============================================================================
# detail_route.tcl : SRAM antenna diodes, detailed routing and antenna repair
# ============================================================================

source flow/load.tcl
source flow/route_lib.tcl

load_checkpoint 8_global_route.odb {slow fast}
set ::clock_tree_built 1
read_constraints func free

set_route_layers

# ----------------------------------------------------------------------------
# SRAM antenna diodes
# ----------------------------------------------------------------------------

# The diodes join their nets after global routing, so only those nets are
# routed again. The routes of the others are first loaded from the
# checkpoint's guides, because in a fresh session the incremental router
# starts with none.
if {![grt::have_routes]} {
  error "8_global_route.odb holds no global routes"
}
global_route -start_incremental
source flow/antenna.tcl
global_route -end_incremental -congestion_report_file $reports/9_congestion.rpt

# ----------------------------------------------------------------------------
# Antenna repair on the global routes
# ----------------------------------------------------------------------------

repair_antennas sg13g2_antennanp -iterations 5

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

# The router takes its layers from set_route_layers above, Metal2 to
# Metal5, as in global routing.
set drc_report $reports/9_route_drc.rpt
lassign [route_with_antennas $drc_report $reports/9_antennas.rpt 3 detail_route] violations antenna_nets

save_checkpoint 9_detail_route.odb

# A route with violations still goes on to fill and GDS, so that sign-off
# sees every class of violation, and the count stands in the stage's log.
if {$violations > 0 || $antenna_nets > 0} {
  puts "WARNING detailed routing left $violations violations (see $drc_report) and $antenna_nets antenna nets (see $reports/9_antennas.rpt)"
}
