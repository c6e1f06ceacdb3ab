# ============================================================================
# global_place.tcl : global placement, scan chains, tie cells and pins
# ============================================================================

source flow/load.tcl

load_checkpoint 4_pdn.odb
read_constraints func free

# ----------------------------------------------------------------------------
# Density
# ----------------------------------------------------------------------------

# The outline is an estimate until the RTL is frozen. Where the
# logic outgrows it, the target density is raised above the utilization so
# that placement still runs, and the floorplan check reports the overflow.
set block       [ord::get_db_block]
set cell_area   0.0
set macro_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set free_area   [expr {double([$core dx]) * [$core dy] - $macro_area}]
set utilization [expr {$cell_area / $free_area}]
set density     [expr {max($place_density, $utilization + 0.08)}]
puts [format "utilization %.3f of the core less macros, placement density %.3f" $utilization $density]

# ----------------------------------------------------------------------------
# First pass
# ----------------------------------------------------------------------------

global_placement -skip_io -density $density

# ----------------------------------------------------------------------------
# Scan chains, tie cells and pins
# ----------------------------------------------------------------------------

# B0 keeps A0's chains, tie cells and pins, which its netlist and
# floorplan bring.
if {$rev ne "b0"} {
  source flow/scan_stitch.tcl
  source flow/tie_share.tcl
  global_connect

  constrain_pins
  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
}

# ----------------------------------------------------------------------------
# Final pass
# ----------------------------------------------------------------------------

global_placement -timing_driven -density $density

# The chains are stitched again in the order of the final placement.
if {$rev ne "b0"} {
  source flow/scan_stitch.tcl
  global_connect
}

save_checkpoint 5_global_place.odb

# The scan-stitched netlist of this checkpoint is where B0 starts.
write_verilog $::build/5_global_place.v.new
