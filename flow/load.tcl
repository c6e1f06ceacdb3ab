# ============================================================================
# load.tcl : kit views, checkpoints and constraints for every stage
# ============================================================================

source flow/settings.tcl

set build   $::env(BUILD_DIR)
set rev     $::env(REV)
set top     $::env(TOP)
set reports $build/reports
file mkdir $reports

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------

proc read_abstracts {} {
  global tech_lef cell_lef platform_dir sram_cells
  read_lef $tech_lef
  read_lef $cell_lef
  foreach cell $sram_cells {
    read_lef $platform_dir/lef/$cell.lef
  }
}

# Stages from the clock tree on read both corners, the others the slow one.
proc read_timing_views {{names slow}} {
  global platform_dir sram_cells corners build
  set ::session_corners $names
  if {[llength $names] > 1} {
    define_corners {*}$names
  }
  foreach name $names {
    set corner {}
    if {[llength $names] > 1} {
      set corner [list -corner $name]
    }
    set cell_view [lindex [dict get $corners $name] 0]
    set sram_view [lindex [dict get $corners $name] 1]
    read_liberty {*}$corner $platform_dir/lib/sg13g2_stdcell_$cell_view.lib
    foreach cell $sram_cells {
      read_liberty {*}$corner $build/kit/${cell}_$sram_view.lib
    }
  }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# A query that matches nothing is only a warning in the timer, so the output
# of read_sdc is captured and any such warning stops the stage. The repair
# stages read the functional constraints with the test controls free.
proc read_constraints {mode {test_controls held}} {
  if {$test_controls eq "free"} {
    set ::satl_free_test_controls 1
  }
  utl::teeStringBegin
  read_sdc constraints/satl_$mode.sdc
  set messages [utl::teeStringEnd]
  if {[regexp {STA-\d+\].*(not found|matches nothing|no .* match)} $messages line]} {
    error "constraints/satl_$mode.sdc: $line"
  }
  set_corner_wire_rc
}

# The platform's wire figures, with each capacitance times the fit to
# extraction and the corner's extraction scale (settings.tcl), for each
# corner of the session. The kit's file is read as it stands and each of
# its commands is run again with the scaled capacitance.
proc set_corner_wire_rc {} {
  global platform_dir wire_cap_fit extraction_scales session_corners
  source $platform_dir/setRC.tcl
  set source [open $platform_dir/setRC.tcl r]
  set commands {}
  while {[gets $source line] >= 0} {
    if {[regexp {^\s*(set_layer_rc|set_wire_rc)\s.*-capacitance\s} $line]} {
      lappend commands $line
    }
  }
  close $source
  if {![llength $commands]} {
    error "no wire capacitance in $platform_dir/setRC.tcl"
  }
  set corners [expr {[info exists session_corners] ? $session_corners : {slow}}]
  foreach corner $corners {
    set scale 1.0
    if {[dict exists $extraction_scales $corner]} {
      set scale [dict get $extraction_scales $corner]
    }
    foreach command $commands {
      set fit [dict get $wire_cap_fit [expr {[lsearch -exact $command -clock] >= 0 ? "clock" : "signal"}]]
      set index [expr {[lsearch -exact $command -capacitance] + 1}]
      set command [lreplace $command $index $index [expr {[lindex $command $index] * $fit * $scale}]]
      if {[llength $corners] > 1} {
        lappend command -corner $corner
      }
      {*}$command
    }
  }
}

# ----------------------------------------------------------------------------
# Pin edges
# ----------------------------------------------------------------------------

# The pin placer keeps no constraints in the database, so every stage that
# places pins sets them again.
proc constrain_pins {} {
  global pin_edges clock_pins
  set block [ord::get_db_block]
  set sides {west left east right north top south bottom}
  foreach {edge patterns span} $pin_edges {
    set names {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      foreach pattern $patterns {
        if {[string match $pattern $name] && ![dict exists $clock_pins $name]} {
          lappend names $name
          break
        }
      }
    }
    lassign $span from to
    set_io_pin_constraint -pin_names $names -region [dict get $sides $edge]:$from-$to
  }
}

# ----------------------------------------------------------------------------
# Checkpoints
# ----------------------------------------------------------------------------

proc load_netlist {name} {
  read_abstracts
  read_timing_views
  read_verilog $::build/$name
  link_design $::top
}

proc load_checkpoint {name {corners slow}} {
  read_db $::build/$name
  read_timing_views $corners
}

# Make moves the new checkpoint over the old one only when they differ.
proc save_checkpoint {name} {
  write_db $::build/$name.new
}
