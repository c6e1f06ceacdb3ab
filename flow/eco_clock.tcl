# ============================================================================
# eco_clock.tcl : clock edits on the routed database
# ============================================================================

# After three rounds of eco.tcl (run J5) each revision kept clock nets
# whose loads lie on both sides of the middle SRAM pair. The tree clustered
# a register south of the pair (u_port0.u_sata.pending[3], whose data logic
# lies there) with registers north of it, so one leaf net runs around the
# pair (clock slew over 150 ps at typical), and a tree net above it
# carries that detour (capacitance over 0.3 pF). The rounds' clock step
# leaves such nets, since a copy at a group's centre would make its parent
# net cross the pair (run J2: Metal5 shorts with the pair's straps).
# This round makes the edits named in the revision's list
# (eco_clock_REV.tcl), each with its cause; each edit checks the nets and
# cells that it expects and stops the stage when they differ. It repairs
# nothing: the edited nets are routed and extracted, and the last round
# (eco_final.tcl) times and repairs on that extraction, since latencies
# on estimated clock nets misled repair (a first run with edits and
# repair in one round: B0 read setup -0.454 ns and 175 hold misses on the
# estimates after the edits, where it had read +0.029 / +0.050).

source flow/load.tcl
source flow/extract.tcl
source flow/eco_lib.tcl
eco_open

read_round_parasitics "before the clock edits, extracted"

# Clock edits
# ----------------------------------------------------------------------------

set clock_fanout_limit 8

# A cell pin given as instance/pin.
proc named_pin {name} {
  set slash [string last / $name]
  set inst  [[ord::get_db_block] findInst [string range $name 0 [expr {$slash - 1}]]]
  if {$slash < 0 || $inst eq "NULL"} {
    error "no cell for pin $name"
  }
  set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} {
    error "no pin $name"
  }
  return $iterm
}

proc named_clock_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    error "no clock net $name"
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "net [$net getName] has no driving cell"
}

proc load_count {net} {
  return [expr {[llength [$net getITerms]] - 1}]
}

# The first driver above a clock net that is not a tree buffer (the clock
# gate, or the port), and the number of tree buffers between it and the
# net.
proc clock_source_level {net} {
  set level 0
  while 1 {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return [list [$net getName] $level]
    }
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return [list "[$inst getName]/[[$driver getMTerm] getName]" $level]
    }
    set net [[$inst findITerm A] getNet]
    incr level
  }
}

# The clock net nearest a clock pin that carries the same clock through
# as many tree buffers as the pin's net, has room for one more load, is
# driven by a tree buffer of at least clock_rehome_strength within
# clock_rehome_reach of the pin, and reaches it without crossing a macro.
# Empty when there is none. (Run K1 took the nearest such net at any
# distance: a delay-trim sg13g2_buf_2 484 um from two B0 registers, which
# it then clocked at 208.7 ps of slew at typical.)
set clock_rehome_reach    150.0
set clock_rehome_strength 4

proc nearest_leaf_with_room {pin_name {reach ""}} {
  global clock_fanout_limit clock_rehome_reach clock_rehome_strength dbu
  if {$reach eq ""} {
    set reach $clock_rehome_reach
  }
  set iterm   [named_pin $pin_name]
  set current [$iterm getNet]
  set wanted  [clock_source_level $current]
  lassign [pin_centre $iterm] x y
  set best {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || $net eq $current || [load_count $net] >= $clock_fanout_limit} continue
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL" ||
        ![regexp {^sg13g2_buf_(\d+)$} [[[$driver getInst] getMaster] getName] -> strength] ||
        $strength < $clock_rehome_strength} continue
    lassign [pin_centre $driver] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance > $reach * $dbu} continue
    if {$best ne {} && $distance >= [lindex $best 0]} continue
    if {[detour_path $dx $dy $x $y] ne {}} continue
    if {[clock_source_level $net] ne $wanted} continue
    set best [list $distance $net]
  }
  if {$best eq {}} {
    return {}
  }
  return [[lindex $best 1] getName]
}

# Registers whose leaf net reaches them only around a macro move to a leaf
# of the same clock and level on their own side (nearest_leaf_with_room).
# Those with no such leaf near get a copy of their leaf's driver, fed by
# the same parent net and placed halfway along the way from the parent's
# driver to them, so that the parent net and the copy's net each carry a
# part of the way around the macro and the registers keep their number of
# buffer levels. Run K1 left six A0 and four B0 clock pins over 150 ps at
# typical on such leaves (A0 clock_clk_1586, 1871 and 1915, B0
# clock_clk_1881, whose drivers stand beside the middle SRAM pair and whose
# loads lie on both sides of it).
proc rehome_far_sinks {} {
  global clock_fanout_limit
  set block [ord::get_db_block]
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    lassign [net_loads $net] driver loads
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
    lassign [pin_centre $driver] dx dy
    set far {}
    foreach load $loads {
      lassign $load x y iterm
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || [string match sg13g2_buf_* [$master getName]] ||
          [$master getName] eq "sg13g2_antennanp"} continue
      if {[detour_path $dx $dy $x $y] eq {}} continue
      lappend far "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    if {[llength $far]} {
      lappend leaves [[$driver getInst] getName] $far
    }
  }
  set moved  0
  set copied 0
  foreach {driver_name far} $leaves {
    set left {}
    foreach pin_name $far {
      set target [nearest_leaf_with_room $pin_name]
      if {$target eq {}} {
        lappend left $pin_name
        continue
      }
      clock_move_load $pin_name $target
      incr moved
    }
    if {![llength $left]} continue
    set parent [[[$block findInst $driver_name] findITerm A] getNet]
    if {[load_count $parent] >= $clock_fanout_limit} {
      # With no room on the parent, a leaf twice as far serves.
      set still {}
      foreach pin_name $left {
        set target [nearest_leaf_with_room $pin_name [expr {2 * $::clock_rehome_reach}]]
        if {$target eq {}} {
          lappend still $pin_name
          continue
        }
        clock_move_load $pin_name $target
        incr moved
      }
      # The rest get a buffer of their own on their leaf, halfway along
      # the way: one buffer level more for them, which the last round's
      # repair times on extraction.
      if {[llength $still]} {
        set leaf [[[$block findInst $driver_name] findITerm X] getNet]
        clock_place_middle [clock_copy_driver $driver_name $still [$leaf getName] 0]
        incr copied [llength $still]
      }
      continue
    }
    clock_place_middle [clock_copy_driver $driver_name $left]
    incr copied [llength $left]
  }
  puts "eco: clock pins across a macro from their drivers: $moved moved to leaves near them, $copied to copies of their drivers"
}

# Moves a clock pin to another leaf net of the same gated clock that has
# room for it.
proc clock_move_load {pin_name net_name} {
  global clock_fanout_limit
  set iterm [named_pin $pin_name]
  set from  [$iterm getNet]
  set to    [named_clock_net $net_name]
  if {$from eq "NULL" || [$from getSigType] ne "CLOCK"} {
    error "$pin_name is on no clock net"
  }
  if {[clock_source_level $from] ne [clock_source_level $to]} {
    error "$pin_name: [$from getName] and $net_name are not at one level of one clock"
  }
  if {[load_count $to] >= $clock_fanout_limit} {
    error "$net_name has [load_count $to] loads"
  }
  $iterm disconnect
  $iterm connect $to
  puts "eco: clock pin $pin_name moved from [$from getName] to $net_name"
}

# Makes a copy of a tree buffer, fed by the buffer's own input net or by a
# named net of the same clock at the same level, and moves the named pins
# of the buffer's net to it. The copy stands beside the buffer until it is
# placed otherwise. Returns the copy's name.
proc clock_copy_driver {driver_name pin_names {parent_name ""} {same_level 1}} {
  global clock_fanout_limit eco_movable
  set block  [ord::get_db_block]
  set inst   [$block findInst $driver_name]
  if {$inst eq "NULL" || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    error "no tree buffer $driver_name"
  }
  set net [[$inst findITerm X] getNet]
  if {$parent_name eq ""} {
    set parent [[$inst findITerm A] getNet]
  } else {
    set parent [named_clock_net $parent_name]
    if {$same_level && [clock_source_level $parent] ne [clock_source_level [[$inst findITerm A] getNet]]} {
      error "$parent_name and the input of $driver_name are not at one level of one clock"
    }
  }
  # Fed by the buffer's own net, the copy takes the place of the pins it
  # takes there.
  if {$parent ne $net && [load_count $parent] >= $clock_fanout_limit} {
    error "[$parent getName] has [load_count $parent] loads"
  }
  set index 0
  while {[$block findInst clock_copy_$index] ne "NULL" || [$block findNet clock_copy_${index}_net] ne "NULL"} {
    incr index
  }
  set copy     [odb::dbInst_create $block [$inst getMaster] clock_copy_$index]
  set copy_net [odb::dbNet_create $block clock_copy_${index}_net]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect $parent
  [$copy findITerm X] connect $copy_net
  foreach pin_name $pin_names {
    set iterm [named_pin $pin_name]
    if {[$iterm getNet] ne $net} {
      error "$pin_name is not on [$net getName]"
    }
    $iterm disconnect
    $iterm connect $copy_net
  }
  $copy setLocation {*}[$inst getLocation]
  $copy setPlacementStatus PLACED
  lappend eco_movable [$copy getName]
  puts "eco: [$copy getName] copies $driver_name from [$parent getName], driving $pin_names"
  return [$copy getName]
}

# The way from (xa, ya) to (xb, yb): around the macros where both
# L-shaped ways cross one, else the first L-shaped way that is free.
proc way_between {xa ya xb yb} {
  set path [detour_path $xa $ya $xb $yb]
  if {$path eq {}} {
    set path [list $xa $ya $xb $ya $xb $yb]
    if {[path_blocked $path]} {
      set path [list $xa $ya $xa $yb $xb $yb]
    }
  }
  return $path
}

# Places a tree buffer at the middle of the way from the driver of its
# input net to the centre of its loads (below): around the macros where both
# L-shaped ways cross one, else along the L-shaped way that is free.
proc clock_place_middle {inst_name} {
  global eco_movable dbu
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "no cell $inst_name"
  }
  lassign [pin_centre [driver_of [[$inst findITerm A] getNet]]] xa ya
  lassign [net_loads [[$inst findITerm X] getNet]] driver loads
  # The registers and other cells count, or the tree buffers where there
  # are no others: a copy of the buffer placed for registers across a macro
  # does not pull it there.
  set cells {}
  foreach load $loads {
    if {![string match sg13g2_buf_* [[[[lindex $load 2] getInst] getMaster] getName]]} {
      lappend cells $load
    }
  }
  if {[llength $cells]} {
    set loads $cells
  }
  lassign [group_centre $loads] xb yb
  if {[path_blocked [list $xb $yb $xb $yb]]} {
    error "the loads of $inst_name centre on a macro"
  }
  set path [way_between $xa $ya $xb $yb]
  lassign [free_point_near_middle $path] x y
  set master [$inst getMaster]
  $inst setLocation [expr {round($x) - [$master getWidth] / 2}] [expr {round($y) - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  lappend eco_movable $inst_name
  puts [format "eco: %s placed at (%.1f, %.1f) um, halfway along %.0f um" $inst_name \
    [expr {$x / $dbu}] [expr {$y / $dbu}] [expr {[path_length $path] / $dbu}]]
}

# Puts a buffer in front of named loads of one net, at the middle of the
# way to them from the net's driver (around the macros where both
# L-shaped ways cross one). The capacitance step of eco.tcl, which picks
# the group farther from the driver by straight distance, puts its buffer
# beside the near group when the far one lies across a macro.
proc buffer_far_loads {pin_names cell} {
  global dbu
  set block [ord::get_db_block]
  set net   NULL
  set loads {}
  set pins  {}
  foreach pin_name $pin_names {
    set iterm [named_pin $pin_name]
    if {$net ne "NULL" && [$iterm getNet] ne $net} {
      error "$pin_name is not on [$net getName]"
    }
    set net [$iterm getNet]
    lappend loads [concat [pin_centre $iterm] $iterm]
    lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  lassign [pin_centre [driver_of $net]] xa ya
  lassign [group_centre $loads] xb yb
  set path [way_between $xa $ya $xb $yb]
  # The edits before it changed nets outside the repair commands, which
  # leaves the estimator out of date (EST-0104 in insert_buffer on B0), so
  # every net is estimated again; the edited nets are extracted once
  # routed.
  estimate_parasitics -placement
  lassign [free_point_near_middle $path] x y
  set index 0
  while {[$block findInst far_split_$index] ne "NULL"} {
    incr index
  }
  insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] -load_pins $pins \
    -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] -buffer_name far_split_$index
  lappend ::eco_movable far_split_$index
  puts [format "eco: far_split_%d on %s at (%.1f, %.1f) um, halfway along %.0f um" $index [$net getName] \
    [expr {$x / $dbu}] [expr {$y / $dbu}] [expr {[path_length $path] / $dbu}]]
}

# The revision's list of edits, which names nets and cells of release
# 1.0's tree (CLOCK_TREE=levels), then the registers that are still across
# a macro from their leaf's driver. The regions tree keeps every leaf and
# branch net on one side of the middle SRAM pair by construction and has
# no list: only the geometric rule runs.
set clock_tree_style [expr {[info exists ::env(CLOCK_TREE)] ? $::env(CLOCK_TREE) : "regions"}]
if {$clock_tree_style eq "levels"} {
  set edit_list flow/eco_clock_$rev.tcl
  if {![file exists $edit_list]} {
    error "no clock edit list $edit_list"
  }
  source $edit_list
} elseif {$clock_tree_style ne "regions"} {
  error "CLOCK_TREE $clock_tree_style: levels or regions"
}
rehome_far_sinks

# The new and moved cells are legalized and the global routes made again
# before the incremental route, so that the new nets get routes.
legalize $cell_masters
global_route -allow_congestion -congestion_iterations $route_congestion_iterations
reload_parasitics $build/9_detail_route "with the clock edits"
report_slack "after the clock edits, estimated"
global_route -start_incremental

eco_finish
