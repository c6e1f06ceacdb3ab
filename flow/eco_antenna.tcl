# ============================================================================
# eco_antenna.tcl : antenna repair at the SRAM inputs on the routed database
# ============================================================================

# Runs on the extracted result of the last repair round (eco_final.tcl).
# The routing stage and the rounds judge SRAM inputs without the metal
# that the macro itself connects to the gate (flow/sram_antenna.tcl), and
# in run U the kit's antenna deck made stricter read address nets of
# three SRAMs at 220.1 to 249.5 against 200. This round gives every SRAM
# input the model of sram_antenna.tcl, then routes and repairs antennas as
# the rounds do: the router's passes over the block, and rounds of
# check_antennas and repair_antennas, each routed again. Only the nets that
# the repair changes lose their wires; nothing is resized or buffered.
# The model stays on the SRAM masters of the saved database, so every
# later check_antennas judges the SRAM inputs the same way.

source flow/load.tcl
source flow/extract.tcl
source flow/eco_lib.tcl
source flow/sram_antenna.tcl
eco_open

read_round_parasitics "before the SRAM antenna repair, extracted"

set tables [lsort [glob -nocomplain $build/kit/*_antenna.csv]]
if {[llength $tables] != [llength $sram_cells]} {
  error "expected one antenna table for each of $sram_cells in $build/kit, found: $tables"
}
apply_sram_antenna_model $tables
set antenna_nets [check_antennas -report_file $reports/9_eco_antennas_before.rpt]
puts "eco: $antenna_nets nets over the antenna limit with the SRAM inner metal counted, before repair"

# The global routes are made again for the incremental route (eco.tcl
# says why); the antenna rounds of eco_finish then repair and route.
global_route -allow_congestion -congestion_iterations $route_congestion_iterations
global_route -start_incremental

eco_finish
