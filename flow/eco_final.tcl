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

set eco_setup_margin 0.05
set eco_hold_margin  0.05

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
# Weak drivers of long nets on failing paths
# ----------------------------------------------------------------------------

# In run T, B0 kept one path 0.204 ns short after the second round and
# 0.070 ns after the third. On it _147129_, an sg13g2_a22oi_1 (the kit has
# no larger size), drove 0.154 pF over 545 um to the buffer beside its
# register, at 1.98 ns of slew and 1.55 ns of the path. The rounds' repair
# reads a changed net from placement at about 1.4 times less than its
# extraction (eco.tcl), and timed the path at +0.097 ns both times. So each
# driver on a path within the setup margin on the extracted parasitics,
# whose output slew at the slow corner is over weak_slew_limit and which is
# not itself a buffer, gets a buffer beside it that drives all its loads.
set weak_slew_limit  1.0
set weak_buffer_cell sg13g2_buf_4
set weak_path_count  100

proc buffer_weak_drivers {margin slew_limit cell path_count} {
  set block   [ord::get_db_block]
  set dbu     [$block getDbUnitsPerMicron]
  set drivers [dict create]
  foreach path_end [find_timing_paths -path_delay max -group_path_count $path_count \
                      -slack_max $margin -sort_by_slack] {
    foreach pin [[$path_end path] pins] {
      if {[get_property $pin direction] ne "output"} continue
      if {[get_property $pin slew_max] <= $slew_limit} continue
      set inst [get_cells -of_objects $pin]
      if {[string match sg13g2_buf_* [get_property $inst ref_name]]} continue
      dict set drivers [get_full_name $pin] $inst
    }
  }
  set index    0
  set buffered 0
  dict for {pin_name inst} $drivers {
    set net [get_nets -of_objects [get_pins $pin_name]]
    if {[llength [get_ports -quiet -of_objects $net]]} {
      puts "eco: weak driver $pin_name left: its net reaches a port"
      continue
    }
    set loads [get_pins -of_objects $net -filter "direction == input"]
    lassign [[sta::sta_to_db_inst $inst] getLocation] x y
    while {[$block findInst weak_drive_$index] ne "NULL"} {
      incr index
    }
    insert_buffer -buffer_cell $cell -net $net -load_pins $loads \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name weak_drive_$index
    puts "eco: weak driver $pin_name buffered by weak_drive_$index ([llength $loads] loads)"
    incr buffered
  }
  puts "eco: $buffered weak drivers on paths within $margin ns buffered"
  return $buffered
}

if {[buffer_weak_drivers $eco_setup_margin $weak_slew_limit $weak_buffer_cell $weak_path_count]} {
  reload_parasitics $build/9_detail_route "with the weak drivers buffered"
  report_slack "with the weak drivers buffered"
}

# ----------------------------------------------------------------------------
# SRAM inputs over their slew limit
# ----------------------------------------------------------------------------

# In run T, A0 kept two SRAM data inputs over their 0.595 ns slew limit
# through all three rounds (u_port0.u_segbuf.u_bank2.u_sram/A_DIN[26] at
# 0.61 ns and A_DIN[24] at 0.60 ns at the slow corner), each driven by an
# sg13g2_a21oi_1 about 90 um away at 0.45 ns of output slew; the rounds'
# design repair left them. The driver of each macro input over its limit on
# the extracted parasitics gets the next larger size of its cell, or, where
# the kit has none, a buffer beside the pin.
proc slew_violators {report} {
  report_check_types -max_slew -violators > $report
  set pins {}
  set source [open $report r]
  while {[gets $source line] >= 0} {
    if {[regexp {^\s*$|^max slew$|^Pin\s+Limit\s+Slew\s+Slack$|^-+$} $line]} continue
    if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)$} $line -> pin]} {
      close $source
      error "unparsed line in $report: $line"
    }
    lappend pins $pin
  }
  close $source
  return $pins
}

proc larger_size {cell} {
  if {![regexp {^(.*_)(\d+)$} $cell -> stem size]} {
    return {}
  }
  foreach larger {2 4 8 16} {
    if {$larger > $size && [llength [get_lib_cells -quiet $stem$larger]]} {
      return $stem$larger
    }
  }
  return {}
}

proc size_macro_input_drivers {report cell} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set mended 0
  set index  0
  foreach pin_name [slew_violators $report] {
    set pin [get_pins -quiet $pin_name]
    if {[llength $pin] != 1 || [get_property $pin direction] ne "input"} continue
    set load [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {![[$load getMaster] isBlock]} continue
    set net    [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      puts "eco: macro input $pin_name left: [llength $driver] cell drivers"
      continue
    }
    set inst   [get_cells -of_objects $driver]
    set master [get_property $inst ref_name]
    set larger [larger_size $master]
    if {$larger ne {}} {
      replace_cell $inst $larger
      puts "eco: macro input $pin_name: driver [get_full_name $inst] from $master to $larger"
    } else {
      lassign [pin_centre [$load findITerm [get_property $pin lib_pin_name]]] x y
      while {[$block findInst macro_input_$index] ne "NULL"} {
        incr index
      }
      insert_buffer -buffer_cell $cell -net $net -load_pins $pin \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name macro_input_$index
      puts "eco: macro input $pin_name: buffered by macro_input_$index"
    }
    incr mended
  }
  puts "eco: $mended macro inputs over their slew limit mended"
  return $mended
}

if {[size_macro_input_drivers $reports/9_eco_macro_slew.rpt sg13g2_buf_4]} {
  reload_parasitics $build/9_detail_route "with the macro inputs mended"
  report_slack "with the macro inputs mended"
}

# ----------------------------------------------------------------------------
# Other cell outputs over their slew limit
# ----------------------------------------------------------------------------

# In run U, B0 kept one net over the slew limit through every round:
# _192777_, an sg13g2_a22oi_1, drove _192781_ about 430 um away across the
# middle macro row at 3.12 ns against 2.51 ns. Its path had slack, so
# neither the rounds' design repair nor the weak drivers above took it.
# Each logic output over its slew limit on the extracted parasitics gets a
# buffer beside it that drives all its loads. Buffers, delay cells and
# clock gates are left, so no clock net is touched here.
proc buffer_slew_drivers {report cell} {
  set block    [ord::get_db_block]
  set dbu      [$block getDbUnitsPerMicron]
  set index    0
  set buffered 0
  foreach pin_name [slew_violators $report] {
    set pin [get_pins -quiet $pin_name]
    if {[llength $pin] != 1 || [get_property $pin direction] ne "output"} continue
    set inst   [get_cells -of_objects $pin]
    set master [get_property $inst ref_name]
    if {[regexp {^sg13g2_(buf|dly|slgcp|lgcp)} $master] || [[[sta::sta_to_db_inst $inst] getMaster] isBlock]} continue
    set net [get_nets -of_objects $pin]
    if {[llength [get_ports -quiet -of_objects $net]]} {
      puts "eco: driver $pin_name left: its net reaches a port"
      continue
    }
    set loads [get_pins -of_objects $net -filter "direction == input"]
    lassign [[sta::sta_to_db_inst $inst] getLocation] x y
    while {[$block findInst slew_drive_$index] ne "NULL"} {
      incr index
    }
    insert_buffer -buffer_cell $cell -net $net -load_pins $loads \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name slew_drive_$index
    puts "eco: driver $pin_name ($master) over its slew limit buffered by slew_drive_$index ([llength $loads] loads)"
    incr buffered
  }
  puts "eco: $buffered logic outputs over their slew limit buffered"
  return $buffered
}

if {[buffer_slew_drivers $reports/9_eco_driver_slew.rpt sg13g2_buf_4]} {
  reload_parasitics $build/9_detail_route "with the slow outputs buffered"
  report_slack "with the slow outputs buffered"
}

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

set eco_passes       2

repair_passes $eco_passes {-skip_buffering -skip_gate_cloning -skip_buffer_removal} 0
unset_dont_touch [get_nets $tie_nets]

# The incremental global route of this round's few nets may stop on
# overflow where the routed wires fill a pin's gcell: in run T, A0's 13
# nets, among them those of the two SRAM data inputs whose drivers were
# sized up, stopped it (GRT-0116). This round's incremental route accepts
# congestion and leaves it to the detailed router, whose violation count
# eco_finish reads and sign-off's routing check judges.
rename global_route global_route_strict
proc global_route {args} {
  if {"-end_incremental" in $args} {
    lappend args -allow_congestion
  }
  global_route_strict {*}$args
}

eco_finish
