# ============================================================================
# clock_tree.tcl : clock trees built by level and balanced on timing
# ============================================================================

# Sinks are grouped level by level, at most 8 to a buffer and within the
# capacitance and wire length below, and every sink sees the same number of
# buffers from its own level up. Clock gates and SRAM clock pins join the
# tree as many levels up as they must lead the registers. Branches and
# gates are then trimmed on the arrivals that timing reports.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set clock_buffer_count 0
set clock_buffers      {}

# ----------------------------------------------------------------------------
# Limits and levels
# ----------------------------------------------------------------------------

# Each net is planned to 0.19 pF against the limit of 0.3 pF. The plan
# read up to 13% below the placement estimate, and sign-off's extraction
# read the largest clock net 37% above that estimate. Wire capacitance is
# the platform's clock wire figure (pF/um) times the fit of clock nets to
# extraction and the slow corner's extraction scale (settings.tcl), which
# together account for 29% of that difference.
set cts_max_capacitance   0.19
set cts_wire_capacitance  [expr {1.448e-4 * [dict get $wire_cap_fit clock] * [dict get $extraction_scales slow]}]

# Input capacitance at the slow corner (pF), from the kit's Liberty views
set clock_pin_capacitance {
  sg13g2_buf_2     0.0025
  sg13g2_buf_4     0.0035
  sg13g2_buf_8     0.0080
  sg13g2_buf_16    0.0159
  sg13g2_slgcp_1   0.0046
  RM_*             0.0038
  *                0.0028
}

# An SRAM clock pin joins three levels above the registers, about the
# planned lead. A gate joins where it and its own tree take the place of
# main-tree levels. Its branch is compact and so comes out early, and trim
# buffers make up the difference.
set sram_clock_levels 4
set cts_gate_levels   2
set cts_trim_buffer   sg13g2_buf_2
set cts_trim_delay    0.10

# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

proc pin_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Macro boxes grown by their keep-out, which no clock buffer may enter
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box  [$inst getBBox]
    set keep [expr {round(($macro_halo + 2.0) * $dbu)}]
    lappend macro_boxes [list [expr {[$box xMin] - $keep}] [expr {[$box yMin] - $keep}] \
                              [expr {[$box xMax] + $keep}] [expr {[$box yMax] + $keep}]]
  }
}

# The region is that of flow/clock_regions.tcl, which defines this again;
# this tree has none.
proc clear_point {x y {region ""}} {
  global macro_boxes core
  foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
                      [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
      foreach move [lsort -real -index 0 $moves] {
        lassign $move distance new_x new_y
        if {$new_x >= [$core xMin] && $new_x <= [$core xMax] && $new_y >= [$core yMin] && $new_y <= [$core yMax]} {
          return [list $new_x $new_y]
        }
      }
    }
  }
  return [list $x $y]
}

# ----------------------------------------------------------------------------
# Grouping
# ----------------------------------------------------------------------------

# An item is {x y capacitance iterm}. A group's net is estimated as the
# larger of its half perimeter and 0.6 of the star from the centroid, which
# is near a Steiner tree for eight pins.
proc group_load {items} {
  global dbu cts_wire_capacitance
  set xs {}
  set ys {}
  set pins 0.0
  foreach item $items {
    lappend xs [lindex $item 0]
    lappend ys [lindex $item 1]
    set pins [expr {$pins + [lindex $item 2]}]
  }
  set count [llength $items]
  set cx [expr {[tcl::mathop::+ {*}$xs] / $count}]
  set cy [expr {[tcl::mathop::+ {*}$ys] / $count}]
  set star 0.0
  set reach 0.0
  foreach x $xs y $ys {
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    set star  [expr {$star + $distance}]
    set reach [expr {max($reach, $distance)}]
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set wire [expr {max($span, 0.6 * $star) / $dbu}]
  return [list $cx $cy [expr {$pins + $wire * $cts_wire_capacitance}] [expr {$reach / $dbu}]]
}

# Without limits given, the planned load and cluster size of the settings
proc split_items {items reach_limit {capacitance_limit ""} {cluster_size ""}} {
  global cts_max_capacitance cts_cluster_size
  if {$capacitance_limit eq ""} {
    set capacitance_limit $cts_max_capacitance
  }
  if {$cluster_size eq ""} {
    set cluster_size $cts_cluster_size
  }
  set count [llength $items]
  lassign [group_load $items] cx cy load reach
  if {$count <= $cluster_size && $load <= $capacitance_limit && $reach <= $reach_limit} {
    return [list $items]
  }
  if {$count == 1} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $items]

  # Full groups where the count allows it
  set parts [expr {max(2, ($count + $cluster_size - 1) / $cluster_size)}]
  set low   [expr {max(1, round(double($count) * ($parts / 2) / $parts))}]
  return [concat [split_items [lrange $sorted 0 [expr {$low - 1}]] $reach_limit $capacitance_limit $cluster_size] \
            [split_items [lrange $sorted $low end] $reach_limit $capacitance_limit $cluster_size]]
}

# ----------------------------------------------------------------------------
# Buffers
# ----------------------------------------------------------------------------

proc add_clock_buffer {clock master_name x y loads {region ""}} {
  global block core clock_buffer_count clock_buffers
  set master [[ord::get_db] findMaster $master_name]
  lassign [clear_point $x $y $region] x y
  set name [format "clock_%s_%d" $clock [incr clock_buffer_count]]
  set inst [odb::dbInst_create $block $master $name]
  set x [expr {min(max($x - [$master getWidth] / 2.0, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y - [$master getHeight] / 2.0, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  lappend clock_buffers $inst
  return $inst
}

proc buffer_item {inst} {
  set input [$inst findITerm A]
  return [list {*}[pin_point $input] [pin_capacitance [[$inst getMaster] getName]] $input]
}

proc pin_capacitance {master} {
  foreach {pattern capacitance} $::clock_pin_capacitance {
    if {[string match $pattern $master]} {
      return $capacitance
    }
  }
}

proc sink_capacitance {iterm} {
  return [pin_capacitance [[[$iterm getInst] getMaster] getName]]
}

# ----------------------------------------------------------------------------
# Tree by levels
# ----------------------------------------------------------------------------

# Level 1 buffers drive the items given, and the buffers of each level feed
# the next. Joining items are added at the level whose buffers are to drive
# them. A lone item far from the rest gets a repeater toward the centre, so
# that every path keeps one buffer a level. Returns the top buffer.
proc build_levels {clock items joining} {
  global cts_leaf_buffer cts_tree_buffer cts_max_wire_length cts_leaf_reach dbu
  set level 1
  set top [expr {[dict size $joining] ? [tcl::mathfunc::max {*}[dict keys $joining]] : 1}]
  while {1} {
    if {[dict exists $joining $level]} {
      set items [concat $items [dict get $joining $level]]
    }
    if {[llength $items] == 1 && $level > $top && [string match clock_* [[[lindex $items 0 3] getInst] getName]]} {
      return [[lindex $items 0 3] getInst]
    }
    set cx [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 0}]] / [llength $items]}]
    set cy [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 1}]] / [llength $items]}]
    set master [expr {$level == 1 ? $cts_leaf_buffer : $cts_tree_buffer}]
    set next {}
    set reach_limit [expr {$level == 1 ? $cts_leaf_reach : $cts_max_wire_length}]
    foreach group [split_items $items $reach_limit] {
      lassign [group_load $group] x y
      if {[llength $group] == 1} {
        set step [expr {$cts_max_wire_length * $dbu}]
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        set share [expr {$distance > $step ? $step / $distance : 1.0}]
        set x [expr {$x + $share * ($cx - $x)}]
        set y [expr {$y + $share * ($cy - $y)}]
      }
      lappend next [buffer_item [add_clock_buffer $clock $master $x $y [lmap item $group {lindex $item 3}]]]
    }
    set items $next
    incr level
  }
}

proc sink_items {net} {
  set items {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend items [list {*}[pin_point $iterm] [sink_capacitance $iterm] $iterm]
    }
  }
  return $items
}

# The tree below one clock gate; returns its top buffer
proc gate_tree_head {clock items} {
  return [build_levels $clock $items {}]
}

# Gates first, each with a tree below it and placed beside that tree's top
# buffer, since its weak output must not drive a long wire. Returns the
# items that join the main tree by level, the gate count and the sinks.
proc build_gate_trees {clock root} {
  global core sram_clock_levels cts_gate_levels
  set joining [dict create]
  set gates 0
  set sinks 0
  foreach iterm [$root getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_slgcp* $master]} {
      set gated [[$inst findITerm GCLK] getNet]
      set items [sink_items $gated]
      incr sinks [llength $items]
      set head [gate_tree_head $clock $items]
      [$head findITerm A] connect $gated
      set depth [gate_depth $head]
      set box [$head getBBox]
      $inst setLocation [expr {max([$box xMin] - [[$inst getMaster] getWidth], [$core xMin])}] [$box yMin]
      $inst setPlacementStatus PLACED
      dict lappend joining [expr {$depth + $cts_gate_levels}] [list {*}[pin_point $iterm] [sink_capacitance $iterm] $iterm]
      incr gates
    } elseif {[[$inst getMaster] isBlock]} {
      dict lappend joining $sram_clock_levels [list {*}[pin_point $iterm] [sink_capacitance $iterm] $iterm]
      incr sinks
    }
  }
  return [list $joining $gates $sinks]
}

# The ungated registers of the main tree
proc main_tree_items {root} {
  set items {}
  foreach iterm [$root getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match sg13g2_slgcp* [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} continue
    lappend items [list {*}[pin_point $iterm] [sink_capacitance $iterm] $iterm]
  }
  return $items
}

# Trunk from the clock pin to a point: a buffer at the pin and repeaters
# on the way, at least the count given; the last one drives the loads.
# Returns the number of trunk buffers.
proc build_trunk {clock loads head_x head_y master least} {
  global block core cts_max_wire_length dbu
  set root  [[$block findBTerm $clock] getNet]
  set pin   [lindex [[$block findBTerm $clock] getBPins] 0]
  set box   [$pin getBBox]
  set pin_x [expr {min(max(([$box xMin] + [$box xMax]) / 2.0, [$core xMin]), [$core xMax])}]
  set pin_y [expr {min(max(([$box yMin] + [$box yMax]) / 2.0, [$core yMin]), [$core yMax])}]
  set length [expr {abs($head_x - $pin_x) + abs($head_y - $pin_y)}]
  set count  [expr {max($least, int(ceil($length / ($cts_max_wire_length * $dbu))))}]
  for {set index [expr {$count - 1}]} {$index >= 0} {incr index -1} {
    set share [expr {double($index) / $count}]
    set trunk [add_clock_buffer $clock $master [expr {$pin_x + $share * ($head_x - $pin_x)}] \
      [expr {$pin_y + $share * ($head_y - $pin_y)}] $loads]
    set loads [list [$trunk findITerm A]]
  }
  foreach load $loads {
    $load connect $root
  }
  return $count
}

proc build_clock_tree {clock} {
  global block clock_buffers cts_tree_buffer
  set root  [[$block findBTerm $clock] getNet]
  set first [llength $clock_buffers]
  lassign [build_gate_trees $clock $root] joining gates sinks
  set items [main_tree_items $root]
  incr sinks [llength $items]
  set head [build_levels $clock $items $joining]
  set levels [gate_depth $head]

  # Trunk up to the top buffer of the tree
  lassign [pin_point [$head findITerm A]] head_x head_y
  set count [build_trunk $clock [list [$head findITerm A]] $head_x $head_y $cts_tree_buffer 0]

  puts [format "clock tree %-8s %6d sinks, %d levels, %d trunk buffers, %d buffers, %d clock gates" \
    $clock $sinks $levels $count [expr {[llength $clock_buffers] - $first}] $gates]
}

# Buffers from a tree's top buffer down to its first sink
proc gate_depth {inst} {
  set depth 0
  while {$inst ne ""} {
    incr depth
    set next ""
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal] && [string match clock_* [[$iterm getInst] getName]]} {
        set next [$iterm getInst]
        break
      }
    }
    set inst $next
  }
  return $depth
}

# ----------------------------------------------------------------------------
# Balance on timed arrivals
# ----------------------------------------------------------------------------

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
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

# Sink pins below a net, through clock and trim buffers
proc sinks_below {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match clock_* [$inst getName]]} {
      lappend pins {*}[sinks_below [[$inst findITerm X] getNet]]
    } else {
      lappend pins $iterm
    }
  }
  return $pins
}

# Register names hold brackets, which a pin query reads as a pattern, so
# the timer's pins are found once through the database.
proc timer_pin {iterm} {
  global timer_pins
  if {![info exists timer_pins]} {
    set timer_pins [dict create]
    foreach pin [all_registers -clock_pins] {
      dict set timer_pins [sta::sta_to_db_pin $pin] $pin
    }
  }
  if {[dict exists $timer_pins $iterm]} {
    return [dict get $timer_pins $iterm]
  }
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc mean_arrival {iterms} {
  set total 0.0
  foreach iterm $iterms {
    set total [expr {$total + [get_property [timer_pin $iterm] arrival_max_rise]}]
  }
  return [expr {$total / [llength $iterms]}]
}

# Trim buffers in front of a cell's clock input, named prefix_INDEX_suffix
proc add_trims {name pin count prefix suffix} {
  global cts_trim_buffer dbu
  lassign [pin_point [[[ord::get_db_block] findInst $name] findITerm $pin]] x y
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell $cts_trim_buffer -net [get_nets -of_objects [get_pins $name/$pin]] \
      -load_pins [get_pins $name/$pin] -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
      -buffer_name ${prefix}_${index}_$suffix
  }
  return $count
}

# The clock gates below a clock, and the clock pins of its ungated registers
proc gates_and_free {clock} {
  global block
  set free  {}
  set gates {}
  foreach iterm [sinks_below [[$block findBTerm $clock] getNet]] {
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    if {[string match sg13g2_slgcp* [$master getName]]} {
      lappend gates $inst
    } elseif {![$master isBlock]} {
      lappend free $iterm
    }
  }
  return [list $gates $free]
}

# The clock gates of a clock are balanced against the mean arrival of its
# ungated registers (move_and_trim_gates). Returns the number of changes.
proc balance_clock_gates {clock round} {
  lassign [gates_and_free $clock] gates free
  if {![llength $gates]} {
    return 0
  }
  set target [mean_arrival $free]
  lassign [move_and_trim_gates $gates $target $round] moves trims
  puts [format "clock gates of %s, round %d: %d moved up, %d trim buffers, ungated registers at %.3f ns" \
    $clock $round $moves $trims $target]
  return [expr {$moves + $trims}]
}

# A gate whose registers arrive late moves one level up where that net
# has room. One that arrives early gets trim buffers in front of its clock
# pin, each worth about one trim delay. Returns the moves and the trims.
proc move_and_trim_gates {gates target round} {
  global cts_trim_delay cts_cluster_size
  set trims 0
  set moves 0
  foreach gate $gates {
    set late [expr {[mean_arrival [sinks_below [[$gate findITerm GCLK] getNet]]] - $target}]
    set clock_pin [$gate findITerm CLK]
    if {$late > 0.6 * $cts_trim_delay} {
      set net    [$clock_pin getNet]
      set driver [clock_driver $net]
      if {$driver eq "" || ![string match clock_* [$driver getName]]} continue
      set upper [[$driver findITerm A] getNet]
      set trim  [string match clock_trim_* [$driver getName]]
      if {!$trim && [fanout $upper] >= $cts_cluster_size} continue
      $clock_pin disconnect
      $clock_pin connect $upper
      if {$trim} {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
      }
      incr moves
    } elseif {$late < -0.6 * $cts_trim_delay} {
      set name [$gate getName]
      incr trims [add_trims $name CLK [expr {max(1, round(-$late / $cts_trim_delay))}] \
        clock_trim_$round [string map {. _} $name]]
    }
  }
  return [list $moves $trims]
}

# ----------------------------------------------------------------------------
# Branch balance
# ----------------------------------------------------------------------------

# Buffers of the main tree, each with its height above the registers and
# the ungated registers below it
proc walk_branches {net} {
  global branch_height branch_registers
  set registers {}
  set height 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match clock_* [$inst getName]]} {
      lassign [walk_branches [[$inst findITerm X] getNet]] below_height below
      dict set branch_height    $inst [expr {$below_height + 1}]
      dict set branch_registers $inst $below
      set height [expr {max($height, $below_height + 1)}]
      lappend registers {*}$below
    } elseif {![string match sg13g2_slgcp* [[$inst getMaster] getName]] && ![[$inst getMaster] isBlock]} {
      lappend registers $iterm
    }
  }
  return [list $height $registers]
}

# The branches of each height are timed from the top down, and a branch
# that arrives early against the latest tenth of its height gets trim
# buffers in front of it, since long and short wires of the upper levels
# make branches of the same depth differ by several buffer delays.
proc balance_branches {clock} {
  global block branch_height branch_registers cts_trim_delay
  set branch_height    [dict create]
  set branch_registers [dict create]
  set top [lindex [walk_branches [[$block findBTerm $clock] getNet]] 0]
  set trims 0
  for {set height [expr {$top - 1}]} {$height >= 2} {incr height -1} {
    set branches {}
    dict for {inst value} $branch_height {
      if {$value == $height && [llength [dict get $branch_registers $inst]]} {
        lappend branches $inst
      }
    }
    if {[llength $branches] < 2} continue
    estimate_parasitics -placement
    set means {}
    foreach inst $branches {
      lappend means [mean_arrival [dict get $branch_registers $inst]]
    }
    set sorted [lsort -real $means]
    set target [lindex $sorted [expr {int(0.9 * ([llength $sorted] - 1))}]]
    set added 0
    foreach inst $branches mean $means {
      set count [expr {round(($target - $mean) / $cts_trim_delay)}]
      if {$count > 0} {
        incr added [add_trims [$inst getName] A $count clock_trim_$height [$inst getName]]
      }
    }
    puts [format "branches of %s at height %d: %d, %.3f to %.3f ns, %d trim buffers" \
      $clock $height [llength $branches] [lindex $sorted 0] [lindex $sorted end] $added]
    incr trims $added
  }
  return $trims
}
