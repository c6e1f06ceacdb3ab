# ============================================================================
# cts.tcl : clock trees, SRAM clock lead and timing repair
# ============================================================================

source flow/load.tcl

load_checkpoint 6_detail_place.odb {slow fast}
read_constraints func free
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# The tool's tree builder puts the clock gates on a tree of their own and
# pads the register tree to match, which left 2.1 ns of skew. The trees are
# built here instead: by region around the middle SRAM pair (the default,
# CLOCK_TREE=regions), or by level over the whole core (release 1.0,
# CLOCK_TREE=levels).
set clock_tree_style [expr {[info exists ::env(CLOCK_TREE)] ? $::env(CLOCK_TREE) : "regions"}]
switch $clock_tree_style {
  levels  { source flow/clock_tree.tcl;   set clock_gate_rounds 3 }
  regions { source flow/clock_regions.tcl; set clock_gate_rounds 5 }
  default { error "CLOCK_TREE $clock_tree_style: levels or regions" }
}
build_clock_tree clk
build_clock_tree mcu_clk

# The buffers are legalized before they are timed. Legalized after the
# balance, they moved off the planned wires, and the spread between the
# 1st and 99th percentiles rose from 0.15 to 0.28 ns.
detailed_placement -max_displacement $legalize_displacement

# Branches, then gates, balanced on the slow corner's arrivals
set_propagated_clock [all_clocks]
balance_branches clk
balance_branches mcu_clk
if {$clock_tree_style eq "regions"} {
  estimate_parasitics -placement
  balance_gated_trees clk
}
for {set round 1} {$round <= $clock_gate_rounds} {incr round} {
  estimate_parasitics -placement
  if {[balance_clock_gates clk $round] == 0} break
}

# ----------------------------------------------------------------------------
# SRAM clock lead
# ----------------------------------------------------------------------------

source flow/sram_clock.tcl

# ----------------------------------------------------------------------------
# Timing repair with propagated clocks
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_constraints func free
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min

repair_timing -setup -setup_margin $setup_margin -repair_tns $setup_repair_tns_percent \
  -max_passes $setup_repair_passes
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_max_buffer_percent
global_connect

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

detailed_placement -max_displacement $legalize_displacement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_design_area

save_checkpoint 7_cts.odb
