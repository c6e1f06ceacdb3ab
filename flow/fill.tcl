# ============================================================================
# fill.tcl : filler cells in the routed rows
# ============================================================================

source flow/load.tcl

# The repaired checkpoint, by default the first round's
if {[info exists ::env(FILL_INPUT)]} {
  load_checkpoint $::env(FILL_INPUT)
} else {
  load_checkpoint 9_eco.odb
}

# Decap cells break Metal1 spacing beside routed wires here, so the rows get
# plain filler cells only.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

save_checkpoint 10_fill.odb
