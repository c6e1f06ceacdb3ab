# ============================================================================
# global_route.tcl : global routing of the repaired placement, congestion and timing
# ============================================================================

source flow/load.tcl
source flow/route_lib.tcl

load_checkpoint 8_repair.odb {slow fast}
set ::clock_tree_built 1
read_constraints func free

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

set_route_layers

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# The router is allowed to finish with overflow, so that the congestion
# report and the timing are written for every run. The stage fails at the
# end when any overflow is left.
utl::teeStringBegin
global_route -allow_congestion -congestion_iterations $route_congestion_iterations \
  -congestion_report_file $reports/8_congestion.rpt -verbose
set messages [utl::teeStringEnd]

if {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $messages line overflow]} {
  error "no total overflow in the router's final congestion report"
}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_design_area
report_checks -path_delay max -scenes slow -digits 3
report_checks -path_delay min -scenes fast -digits 3

save_checkpoint 8_global_route.odb

if {$overflow > 0} {
  error "global routing left a total overflow of $overflow, see $reports/8_congestion.rpt"
}
