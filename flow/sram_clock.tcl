# ============================================================================
# sram_clock.tcl : SRAM clock pins on an early branch of the tree
# ============================================================================

# The tree builder gives the SRAM clock pins no lead of their own. Each pin
# is moved up the tree, one buffer at a time, until it leads its own
# registers by the low end of the window, and a buffer in front of the pin
# takes back a step that overshoots the high end.

source flow/clock_lead.tcl

set block [ord::get_db_block]
lassign $sram_clock_lead lead_low lead_high

# The stage times both corners together and the clock report one at a
# time, which read the same lead up to 12 ps apart, so the lead is set
# 50 ps inside the window.
set lead_low  [expr {$lead_low + 0.05}]
set lead_high [expr {$lead_high - 0.05}]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc unloaded_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return ""
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc clock_driver_of {pin} {
  foreach iterm [[$pin getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Every SRAM takes its step in the same round, so that the parasitics are
# estimated once a round.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
  }
}
set leads [dict create]
set start [dict create]
foreach sram $srams {
  dict set leads $sram [sram_lead $sram]
  dict set start $sram [dict get $leads $sram]
}

# Up the tree until the lead reaches the window
for {set round 0} {$round < 12} {incr round} {
  set moved 0
  foreach sram $srams {
    if {[dict get $leads $sram] >= $lead_low} continue
    set clock_pin [$sram findITerm A_CLK]
    set net       [$clock_pin getNet]
    set driver    [clock_driver_of $clock_pin]
    if {$driver eq "" || ![string match sg13g2_buf* [[$driver getMaster] getName]]} continue
    if {[fanout [[$driver findITerm A] getNet]] >= $cts_cluster_size} continue
    $clock_pin disconnect
    $clock_pin connect [[$driver findITerm A] getNet]
    set unloaded [unloaded_driver $net]
    if {$unloaded ne ""} {
      odb::dbInst_destroy $unloaded
      odb::dbNet_destroy $net
    }
    incr moved
  }
  if {$moved == 0} break
  estimate_parasitics -placement
  foreach sram $srams {
    dict set leads $sram [sram_lead $sram]
  }
}

# A buffer in front of the pin, below the pin edge's keep-out, takes back a
# step that overshoots the window.
set dbu [$block getDbUnitsPerMicron]
for {set step 1} {$step <= 4} {incr step} {
  set moved 0
  foreach sram $srams {
    if {[dict get $leads $sram] <= $lead_high} continue
    set clock_pin [$sram findITerm A_CLK]
    set pin_box   [$clock_pin getBBox]
    set macro_box [$sram getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
    if {[$pin_box yMin] - [$macro_box yMin] < [$macro_box yMax] - [$pin_box yMax]} {
      set y [expr {[$macro_box yMin] / double($dbu) - $macro_halo - 4.0}]
    } else {
      set y [expr {[$macro_box yMax] / double($dbu) + $macro_halo + 4.0}]
    }
    set name [$sram getName]
    insert_buffer -buffer_cell $sram_clock_buffer -net [get_nets -of_objects [get_pins $name/A_CLK]] \
      -load_pins [get_pins $name/A_CLK] -location [list $x $y] \
      -buffer_name sram_clock_${step}_[string map {. _} $name]
    incr moved
  }
  if {$moved == 0} break
  estimate_parasitics -placement
  foreach sram $srams {
    dict set leads $sram [sram_lead $sram]
  }
}

foreach sram $srams {
  puts [format "SRAM clock %-36s lead %.3f ns, %.3f ns as built" [$sram getName] [dict get $leads $sram] [dict get $start $sram]]
}
