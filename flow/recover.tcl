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

# Buffers and delay cells keep their size, and no cell becomes a delay
# cell: only logic is sized down. In run O the pass sized wire buffers of
# long nets down from sg13g2_buf_8 to sg13g2_dlygate4sd3_1 and placement
# buffers from sg13g2_buf_4 to sg13g2_buf_1 on global-route parasitics,
# and their routed nets then read 0.17 to 0.27 pF at 1.1 to 1.7 ns of
# slew (B0: usb_din_data[35] at -0.69 ns after the second routed round).
set recover_kept {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
    lappend recover_kept [$inst getName]
  }
}
set recover_delay_cells [get_lib_cells */sg13g2_dlygate*]

estimate_parasitics -global_routing
recover_report "before"
set_dont_touch [get_cells $recover_kept]
set_dont_use $recover_delay_cells
repair_timing -recover_power $recover_percent -slack_margin $recover_slack_margin
unset_dont_use $recover_delay_cells
unset_dont_touch [get_cells $recover_kept]
puts "recovery: [llength $recover_kept] buffers and delay cells kept"
legalize_and_route_again
estimate_parasitics -global_routing
recover_report "after sizing down"
repair_timing -setup -setup_margin $setup_margin -repair_tns $setup_repair_tns_percent \
  -max_passes $setup_repair_passes
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_max_buffer_percent
legalize_and_route_again
estimate_parasitics -global_routing
recover_report "after"
