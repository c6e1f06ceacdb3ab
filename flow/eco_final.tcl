# ============================================================================
# eco_final.tcl : the last routed repair round
# ============================================================================

# Runs on the extracted result of the clock edits (eco_clock.tcl). After
# three rounds of eco.tcl, A0 kept one logic path 0.049 ns short (run J5),
# which the third round had timed at +0.063 ns on the placement estimates
# of the nets it changed. New data buffers are estimated, so this round
# resizes cells and swaps pins for setup on the extracted parasitics of
# every net it keeps, parts nets over the capacitance limit, and repairs
# hold.

source flow/load.tcl
source flow/extract.tcl
source flow/eco_lib.tcl
eco_open
set tie_nets    [tie_net_names]

read_round_parasitics "before the last round, extracted"
report_check_types -max_slew -max_capacitance -violators \
  > $reports/9_eco_electrical_before.rpt

# The global routes are made again for the incremental route (eco.tcl
# says why).
# Chains of setup buffers that the round before left (eco_lib.tcl) go
# before the global routes are made.
remove_buffer_chains $eco_chain_length $eco_chain_step
global_route -allow_congestion -congestion_iterations $route_congestion_iterations
reload_parasitics $build/9_detail_route "with new global routes"
set_dont_touch [get_nets $tie_nets]
global_route -start_incremental

# ----------------------------------------------------------------------------
# Nets over the capacitance limit
# ----------------------------------------------------------------------------

set eco_slew_margin     10
set eco_cap_margin      10
set eco_max_wire_length 800
split_over_capacitance sg13g2_buf_4

# ----------------------------------------------------------------------------
# Setup by sizing, hold, legalization
# ----------------------------------------------------------------------------

set eco_setup_margin 0.05
set eco_hold_margin  0.05
set eco_passes       2

repair_passes $eco_passes {-skip_buffering -skip_gate_cloning -skip_buffer_removal} 0
unset_dont_touch [get_nets $tie_nets]

eco_finish
