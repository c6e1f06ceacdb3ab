# ============================================================================
# recover.tcl : area and power recovery on the placed database
# ============================================================================

# Sourced by route_repair.tcl once setup and hold are repaired on the
# global routes. Cells on paths with slack to spare are sized down, the
# moved cells are legalized and routed again, and setup and hold are then
# timed at both corners and repaired where the pass lost them.

# Only paths with more than this slack (ns) give up cell size. Run N5
# gave -setup_margin 0.15 alone: A0's total negative slack went from
# -0.64 to -31.36 ns once the moved cells were legalized and routed
# again, so the margin is given as the slack margin, and setup is
# repaired again after the pass.
set recover_slack_margin 0.15
set recover_percent      100

proc recover_report {label} {
  puts "recovery, $label"
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
  report_design_area
}

estimate_parasitics -global_routing
recover_report "before"
repair_timing -recover_power $recover_percent -slack_margin $recover_slack_margin
legalize_and_route_again
estimate_parasitics -global_routing
recover_report "after sizing down"
repair_timing -setup -setup_margin $setup_margin -repair_tns $setup_repair_tns_percent \
  -max_passes $setup_repair_passes
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_max_buffer_percent
legalize_and_route_again
estimate_parasitics -global_routing
recover_report "after"
