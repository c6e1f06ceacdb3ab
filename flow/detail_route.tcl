# ============================================================================
# detail_route.tcl : detailed routing and antenna repair
# ============================================================================

source flow/load.tcl
source flow/route_lib.tcl

load_checkpoint 8_global_route.odb {slow fast}
set ::clock_tree_built 1
read_constraints func free

set_route_layers

# ----------------------------------------------------------------------------
# Antenna repair on the global routes
# ----------------------------------------------------------------------------

# The repair reads the SRAM abstracts' gate and diffusion areas but not
# the metal that a macro connects to an input's gate inside it, so it
# passes SRAM inputs that the kit's deck fails. The last routed round
# (eco_antenna.tcl) judges the SRAM inputs with that metal counted
# (sram_antenna.tcl) and repairs them.
if {![grt::have_routes]} {
  error "8_global_route.odb holds no global routes"
}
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
