# ============================================================================
# clock_tree.tcl : H-trees of the clocks with clock gates hoisted
# ============================================================================

# Each clock's sinks are split in two at the median of the longer side of
# their box until no group holds more than a leaf cluster. A buffer drives
# each group, and one more every second split above it, at the midpoint of
# the two halves below, so that each buffer drives four at equal distance
# as in an H-tree and every sink sees the same number of stages. A clock
# gate gets a tree of its own and hangs on the main tree as many stages up
# as its own tree is deep.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set clock_buffer_count 0
set clock_stages       [dict create]

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------

proc pin_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc split_depth {count} {
  global cts_cluster_size
  set depth 0
  while {$count > $cts_cluster_size * (1 << $depth)} {
    incr depth
  }
  return $depth
}

# A tree node is {leaf x y items} or {node x y {low high}}; an item is
# {x y iterm}.
proc bisect {items depth} {
  set xs {}
  set ys {}
  foreach item $items {
    lappend xs [lindex $item 0]
    lappend ys [lindex $item 1]
  }
  if {$depth == 0} {
    set count [llength $items]
    return [list leaf [expr {[tcl::mathop::+ {*}$xs] / $count}] [expr {[tcl::mathop::+ {*}$ys] / $count}] $items]
  }
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $items]
  set half   [expr {[llength $sorted] / 2}]
  set low    [bisect [lrange $sorted 0 [expr {$half - 1}]] [expr {$depth - 1}]]
  set high   [bisect [lrange $sorted $half end] [expr {$depth - 1}]]
  return [list node [expr {([lindex $low 1] + [lindex $high 1]) / 2.0}] \
                    [expr {([lindex $low 2] + [lindex $high 2]) / 2.0}] [list $low $high]]
}

proc add_clock_buffer {clock x y input stage} {
  global block core clock_buffer_count clock_stages cts_leaf_buffer cts_tree_buffer
  set master [[ord::get_db] findMaster [expr {$stage == 1 ? $cts_leaf_buffer : $cts_tree_buffer}]]
  set name   clock_${clock}_[incr clock_buffer_count]
  set inst   [odb::dbInst_create $block $master $name]
  set x [expr {min(max($x - [$master getWidth] / 2.0, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y - [$master getHeight] / 2.0, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  dict lappend clock_stages $clock $stage [list $inst $output]
  return $output
}

# Longest edge from each depth to its parent
proc edge_lengths {tree depth lengths} {
  lassign $tree kind x y content
  if {$kind eq "leaf"} {
    return $lengths
  }
  set child_depth [expr {$depth + 1}]
  foreach child $content {
    set length [expr {abs([lindex $child 1] - $x) + abs([lindex $child 2] - $y)}]
    if {![dict exists $lengths $child_depth] || $length > [dict get $lengths $child_depth]} {
      dict set lengths $child_depth $length
    }
    set lengths [edge_lengths $child $child_depth $lengths]
  }
  return $lengths
}

# Buffers stand on the leaves and on every second depth above them, and on
# the depth between where the wire across it would be long. Wires still
# longer get repeaters. Every choice holds for a whole depth, so that every
# sink sees the same number of stages.
proc plan_levels {tree levels} {
  global cts_max_wire_length dbu
  set limit   [expr {$cts_max_wire_length * $dbu}]
  set lengths [edge_lengths $tree 0 [dict create 0 0.0]]
  set buffered [dict create]
  for {set depth 0} {$depth <= $levels} {incr depth} {
    dict set buffered $depth [expr {($levels - $depth) % 2 == 0 || $depth == 0}]
  }
  for {set depth 1} {$depth < $levels} {incr depth} {
    if {![dict get $buffered $depth] &&
        [dict get $lengths $depth] + [dict get $lengths [expr {$depth + 1}]] > $limit} {
      dict set buffered $depth 1
    }
  }

  # Stages counted from the registers, repeaters included
  set plan    [dict create]
  set stage   0
  set run     0.0
  for {set depth $levels} {$depth >= 0} {incr depth -1} {
    if {[dict get $buffered $depth]} {
      set repeaters [expr {$run > $limit ? int(ceil($run / $limit)) - 1 : 0}]
      incr stage [expr {$repeaters + 1}]
      dict set plan $depth [list $stage 0]
      if {$depth < $levels} {
        dict set plan $below [list [lindex [dict get $plan $below] 0] $repeaters]
      }
      set below $depth
      set run   0.0
    }
    set run [expr {$run + [dict get $lengths $depth]}]
  }
  return $plan
}

# The plan gives each buffered depth its stage and the repeaters on the
# wire into it from the buffered depth above.
proc realize {clock tree depth plan input from_x from_y} {
  lassign $tree kind x y content
  set net $input
  if {[dict exists $plan $depth]} {
    lassign [dict get $plan $depth] stage repeaters
    for {set index 1} {$index <= $repeaters} {incr index} {
      set share [expr {double($index) / ($repeaters + 1)}]
      set net [add_clock_buffer $clock [expr {$from_x + $share * ($x - $from_x)}] \
        [expr {$from_y + $share * ($y - $from_y)}] $net [expr {$stage + $repeaters + 1 - $index}]]
    }
    set net    [add_clock_buffer $clock $x $y $net $stage]
    set from_x $x
    set from_y $y
  }
  if {$kind eq "leaf"} {
    foreach item $content {
      set iterm [lindex $item 2]
      $iterm disconnect
      $iterm connect $net
    }
    return
  }
  foreach child $content {
    realize $clock $child [expr {$depth + 1}] $plan $net $from_x $from_y
  }
}

proc build_tree {clock items input} {
  set levels [split_depth [llength $items]]
  set tree   [bisect $items $levels]
  set plan   [plan_levels $tree $levels]
  realize $clock $tree 0 $plan $input [lindex $tree 1] [lindex $tree 2]
  return [lindex [dict get $plan 0] 0]
}

proc sink_items {net skip} {
  set items {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [lsearch -exact $skip $iterm] >= 0} continue
    lappend items [list {*}[pin_point $iterm] $iterm]
  }
  return $items
}

proc fanout {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# Output of a main-tree buffer of the given stage with a free output near
# a point, or of a new tap buffer there. Far stages are searched without a
# distance limit, since the main tree has few buffers there.
proc tap_net {clock level x y top root first_main} {
  global clock_stages cts_max_wire_length dbu
  if {$level > $top} {
    return $root
  }
  set limit [expr {$level >= $top - 1 ? 1e30 : $cts_max_wire_length * $dbu}]
  set best ""
  set best_distance 0
  foreach {stage entry} [lrange [dict get $clock_stages $clock] $first_main end] {
    if {$stage != $level} continue
    lassign $entry inst output
    if {[fanout $output] >= 8} continue
    set box [$inst getBBox]
    set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
    if {$distance <= $limit && ($best eq "" || $distance < $best_distance)} {
      set best $output
      set best_distance $distance
    }
  }
  if {$best ne ""} {
    return $best
  }
  set input [tap_net $clock [expr {$level + 1}] $x $y $top $root $first_main]
  return [add_clock_buffer $clock $x $y $input $level]
}

proc build_clock_tree {clock} {
  global block dbu core clock_stages cts_max_wire_length
  set root [[$block findBTerm $clock] getNet]

  # Clock gates first, each with a tree of its own below it
  set gates {}
  foreach iterm [$root getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
      set gated [[$inst findITerm GCLK] getNet]
      set depth [build_tree $clock [sink_items $gated {}] $gated]
      lappend gates [list $iterm [expr {$depth + 2}]]

      # The gate drives one buffer. It is moved next to that buffer, since
      # its weak output would otherwise drive the wire to its registers.
      foreach load [$gated getITerms] {
        if {[$load isInputSignal]} {
          set box [[$load getInst] getBBox]
          $inst setLocation [expr {max([$box xMin] - [[$inst getMaster] getWidth], [$core xMin])}] [$box yMin]
        }
      }
    }
  }

  # Main tree over the registers and SRAMs. Only its buffers may drive a
  # gate, since a gate hung on another gate's tree would be enabled by both.
  set first_main [expr {[dict exists $clock_stages $clock] ? [llength [dict get $clock_stages $clock]] : 0}]
  set items [sink_items $root [lmap gate $gates {lindex $gate 0}]]
  set top   [build_tree $clock $items $root]

  # A gate whose own tree is s stages deep takes the place of a buffer of
  # stage s + 1, so it hangs on a buffer of stage s + 2. Where no such
  # buffer of the main tree has a free output nearby, a tap buffer of that
  # stage is added beside the gate, itself hung the same way one stage up.
  # Gates as deep as the main tree hang on the root.
  set hung 0
  foreach gate $gates {
    lassign $gate iterm stage
    lassign [pin_point $iterm] x y
    set net [tap_net $clock [expr {$stage + 1}] $x $y $top $root $first_main]
    $iterm disconnect
    $iterm connect $net
    incr hung
  }

  # Trunk from the clock pin to the root buffer
  set pin   [lindex [[$block findBTerm $clock] getBPins] 0]
  set box   [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set loads {}
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set root_box [[[lindex $loads 0] getInst] getBBox]
  set length   [expr {abs([$root_box xMin] - $pin_x) + abs([$root_box yMin] - $pin_y)}]
  set count    [expr {int(ceil($length / ($cts_max_wire_length * $dbu))) - 1}]
  set net      $root
  for {set index 1} {$index <= $count} {incr index} {
    set share [expr {double($index) / ($count + 1)}]
    set net [add_clock_buffer $clock [expr {$pin_x + $share * ([$root_box xMin] - $pin_x)}] \
      [expr {$pin_y + $share * ([$root_box yMin] - $pin_y)}] $net [expr {$top + $count + 1 - $index}]]
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }

  set buffers [expr {[llength [dict get $clock_stages $clock]] / 2}]
  puts [format "clock tree %-8s %6d sinks, %d stages, %d buffers, %d clock gates" \
    $clock [llength $items] $top $buffers $hung]
}

# ----------------------------------------------------------------------------
# Clock gate balance
# ----------------------------------------------------------------------------

# A gate and its own buffer are slower than two buffers, so a gate whose
# registers arrive late against the ungated ones is moved up the main tree,
# one stage for each stage delay that it is late. It never takes a tree
# output past the fanout limit.
proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc gate_of {iterm} {
  set net [$iterm getNet]
  for {set step 0} {$step < 40} {incr step} {
    set driver [clock_driver $net]
    if {$driver eq ""} {
      return ""
    }
    if {[string match sg13g2_slgcp* [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

proc balance_clock_gates {clock stage_delay} {
  set free    {}
  set by_gate [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[string match RM_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set arrival [get_property $pin arrival_max_rise]
    set gate    [gate_of [sta::sta_to_db_pin $pin]]
    if {$gate eq ""} {
      lappend free $arrival
    } else {
      dict lappend by_gate $gate $arrival
    }
  }
  set target [expr {[tcl::mathop::+ {*}$free] / [llength $free]}]

  set moves 0
  dict for {gate arrivals} $by_gate {
    set late  [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $target}]
    set steps [expr {int(floor($late / $stage_delay + 0.3))}]
    set clock_pin [$gate findITerm CLK]
    while {$steps > 0} {
      set driver [clock_driver [$clock_pin getNet]]
      if {$driver eq "" || ![string match clock_* [$driver getName]]} break
      set upper [[$driver findITerm A] getNet]
      if {[fanout $upper] >= 8} break
      $clock_pin disconnect
      $clock_pin connect $upper
      incr steps -1
      incr moves
    }
  }
  puts [format "clock gates of %s: %d stages moved, ungated registers at %.3f ns" $clock $moves $target]
}
