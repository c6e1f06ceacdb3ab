# ============================================================================
# views.tcl : hand-off abstract, constraints and timing models
# ============================================================================

source flow/load.tcl

set view  $::env(VIEW)
set views $build/views
file mkdir $views

read_db $build/11_final.odb

# ----------------------------------------------------------------------------
# Abstract and shift constraints
# ----------------------------------------------------------------------------

proc write_abstract {} {
  global build views top
  read_timing_views slow
  set ::clock_tree_built 1
  read_constraints shift

  write_abstract_lef -bloat_occupied_layers $views/$top.lef.new
  write_sdc -no_timestamp $views/${top}_shift.sdc.new
}

# ----------------------------------------------------------------------------
# Timing model of one corner
# ----------------------------------------------------------------------------

# Each corner is written in a session of its own. With several corners
# loaded, the fast model takes the slow corner's clock-to-output, which
# hides hold misses at the chip level.
# corner  cells            SRAMs
set model_corners {
  slow    {slow_1p08V_125C  slow_1p08V_125C}
  typ     {typ_1p20V_25C    typ_1p20V_25C}
  fast    {fast_1p32V_m40C  fast_1p32V_m55C}
}

set corner_parasitics [dict create \
  slow $build/11_final_slow.spef \
  typ  $build/11_final.spef \
  fast $build/11_final_fast.spef]

proc write_model {corner} {
  global build views top platform_dir sram_cells model_corners corner_parasitics
  lassign [dict get $model_corners $corner] cell_view sram_view
  read_liberty $platform_dir/lib/sg13g2_stdcell_$cell_view.lib
  foreach cell $sram_cells {
    read_liberty $build/kit/${cell}_$sram_view.lib
  }

  # The model would count the clock port's driving cell into every arc, so
  # the constraints are read without their driving cells.
  rename set_driving_cell sdc_set_driving_cell
  proc set_driving_cell {args} {}
  set ::clock_tree_built 1
  read_constraints func
  rename set_driving_cell {}
  rename sdc_set_driving_cell set_driving_cell

  read_spef [dict get $corner_parasitics $corner]
  write_timing_model -library_name ${top}_$corner -cell_name $top $views/${top}_$corner.lib.new
  supply_pins_as_pg $views/${top}_$corner.lib.new
}

# The model lists the supply ports as signal inputs without arcs, which a
# chip-level timer would take for unconstrained inputs. They become
# pg_pin groups on a voltage map of the corner's voltage.
proc supply_pins_as_pg {file} {
  set channel [open $file r]
  set text [read $channel]
  close $channel

  if {![regexp -line {^\s*nom_voltage\s*:\s*([0-9.]+)\s*;$} $text line voltage]} {
    error "$file: no nom_voltage"
  }
  set map "$line\n  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);"
  set text [string map [list $line $map] $text]

  foreach {net type} {VDD primary_power VSS primary_ground} {
    set pattern "pin\\(\"$net\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}"
    set group "pg_pin(\"$net\") {\n      voltage_name : $net;\n      pg_type : $type;\n    }"
    if {[regsub $pattern $text $group text] != 1} {
      error "$file: supply pin $net not found as a plain input"
    }
  }

  set channel [open $file w]
  puts -nonewline $channel $text
  close $channel
}

# ----------------------------------------------------------------------------
# View of this session
# ----------------------------------------------------------------------------

if {$view eq "abstract"} {
  write_abstract
} else {
  write_model $view
}
