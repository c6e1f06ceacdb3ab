# ============================================================================
# clock_regions.tcl : clock trees built by region, with a hub west of the pair
# ============================================================================

# The tree of release 1.0 (clock_tree.tcl) with these changes, chosen by
# CLOCK_TREE=regions: sinks are grouped within the regions that the middle
# SRAM pair bounds, so that no leaf or branch net has loads on both sides
# of it; the region heads are joined at a hub west of the pair by chains
# of equal buffer count that pass the pair's west end; leaves are
# sg13g2_buf_4; trims go below the clock gates as well; and a gate that
# arrives late moves up to a net with room above any trims. The procedures
# of clock_tree.tcl that are not defined again here serve both trees.

source flow/clock_tree.tcl

# ----------------------------------------------------------------------------
# Limits and levels
# ----------------------------------------------------------------------------

# A trim buffer adds 0.152 ns at the slow corner (median of the 255 trims
# of A0's tree checkpoint in run N2, 0.104 to 0.381 ns). Planned at
# 0.10 ns (release 1.0), trims overshot, and branches that took two or
# more came out late.
set cts_trim_delay    0.15

# Nets from the third level up take seven loads, so that a clock gate
# that arrives late finds room one level up. With eight, 47 of A0's 122
# gates came out late after the tree (run N1) and some could not move.
set cts_upper_cluster_size 7

# Leaf buffers are sg13g2_buf_4. The leaves are about 1,900 of the tree's
# buffers and drive eight register pins over short wires each, which the
# smaller buffer drives within the clock slew limit. Its input loads the
# net above with 3.5 fF against sg13g2_buf_8's 8.0 fF, and it switches less
# charge of its own every cycle. Its nets are planned to 0.10 pF.
set cts_leaf_buffer          sg13g2_buf_4
set cts_leaf_max_capacitance 0.10

# Leaf nets of sg13g2_buf_4 reach at most 200 um from their centroid, in
# place of the 400 um that flow/settings.tcl gives for sg13g2_buf_8 leaves.
# The mcu_clk registers lie far apart, and with 400 um one of B0's leaves
# reached a register 0.137 ns down its wire, at 262 ps of clock slew at
# typical (run N5). Half the reach has a quarter of the wire's RC delay;
# run N6 still read 262 ps there, so the reach is not that leaf's cause.
set cts_leaf_reach 200

# Gates join two levels above their own tree's top buffer, as in release
# 1.0. Joined one level above it (runs N1 to N4), gates came out up to
# 0.2 ns late, moved up onto long upper nets or trims, and the registers'
# spread rose to 0.49 to 0.85 ns; joined two levels up (runs N5 and N6),
# they come out early and trims make up the difference.
set cts_gate_levels 2

# The trunk and the top-level chains from the hub
set cts_top_buffer  sg13g2_buf_8

# Below a gate, a branch gets a trim only where it is early by 0.8 of a
# trim delay or more (0.12 ns), since a trim on a smaller difference moves
# the branch past the others.
set cts_gated_trim_rounding 0.2

# The hub stands this far west of the middle pair's keep-out (um)
set cts_hub_offset  40.0

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

# Regions that the macros bound. The middle pair stands between the north
# and south banks and runs west from the core's east edge, so the rows
# north of it, the rows south of it and the open part west of it are
# three regions, and a net whose loads lie in two of them runs around the
# pair. Leaf and branch nets keep to one region; only the top level joins
# them, at a hub west of the pair.
set middle_bar {}
set core_height [expr {[$core yMax] - [$core yMin]}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set cy  [expr {([$box yMin] + [$box yMax]) / 2.0}]
  if {$cy < [$core yMin] + 0.25 * $core_height || $cy > [$core yMax] - 0.25 * $core_height} continue
  set keep [expr {round($macro_halo * $dbu)}]
  set grown [list [expr {[$box xMin] - $keep}] [expr {[$box yMin] - $keep}] \
                  [expr {[$box xMax] + $keep}] [expr {[$box yMax] + $keep}]]
  if {![llength $middle_bar]} {
    set middle_bar $grown
  } else {
    lassign $middle_bar x0 y0 x1 y1
    lassign $grown gx0 gy0 gx1 gy1
    set middle_bar [list [expr {min($x0, $gx0)}] [expr {min($y0, $gy0)}] [expr {max($x1, $gx1)}] [expr {max($y1, $gy1)}]]
  }
}
if {![llength $middle_bar]} {
  error "no middle macro pair: the clock regions need one"
}
lassign $middle_bar bar_x0 bar_y0 bar_x1 bar_y1
set bar_yc [expr {($bar_y0 + $bar_y1) / 2.0}]

proc clock_region {x y} {
  global bar_x0 bar_yc
  if {$x < $bar_x0} {
    return west
  }
  return [expr {$y >= $bar_yc ? "north" : "south"}]
}

# The hub stands west of the pair, halfway up it, where the three regions
# meet, so that branches to the north and south rows pass the pair's west
# end and never cross it.
set clock_hub [list [expr {$bar_x0 - $cts_hub_offset * $dbu}] $bar_yc]

# The way from the hub to a point: up or down the hub's column to the
# point's lane, which lies outside the pair's band, along it, and then to
# the point.
proc hub_path {x y} {
  global clock_hub bar_y0 bar_y1
  lassign $clock_hub hx hy
  switch [clock_region $x $y] {
    west  { set lane $y }
    north { set lane [expr {max($y, $bar_y1)}] }
    south { set lane [expr {min($y, $bar_y0)}] }
  }
  return [list [list $hx $hy] [list $hx $lane] [list $x $lane] [list $x $y]]
}

proc path_length {points} {
  set length 0.0
  foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
    set length [expr {$length + abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
  }
  return $length
}

# The point at a distance along a path of axis-parallel legs
proc path_point {points distance} {
  foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
    lassign $a ax ay
    lassign $b bx by
    set leg [expr {abs($bx - $ax) + abs($by - $ay)}]
    if {$distance <= $leg && $leg > 0} {
      set share [expr {$distance / $leg}]
      return [list [expr {$ax + $share * ($bx - $ax)}] [expr {$ay + $share * ($by - $ay)}]]
    }
    set distance [expr {$distance - $leg}]
  }
  return [lindex $points end]
}

# A point inside a keep-out moves to the nearest edge that leaves it in
# the same region and the core.
proc clear_point {x y {region ""}} {
  global macro_boxes core
  for {set pass 0} {$pass < 3} {incr pass} {
    set moved 0
    foreach box $macro_boxes {
      lassign $box x0 y0 x1 y1
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
                        [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
        set choice ""
        foreach move [lsort -real -index 0 $moves] {
          lassign $move distance new_x new_y
          if {$new_x < [$core xMin] || $new_x > [$core xMax] || $new_y < [$core yMin] || $new_y > [$core yMax]} continue
          if {$choice eq ""} {
            set choice [list $new_x $new_y]
          }
          if {$region eq "" || [clock_region $new_x $new_y] eq $region} {
            set choice [list $new_x $new_y]
            break
          }
        }
        if {$choice ne ""} {
          lassign $choice x y
          set moved 1
        }
      }
    }
    if {!$moved} break
  }
  return [list $x $y]
}

# ----------------------------------------------------------------------------
# Tree by levels and regions
# ----------------------------------------------------------------------------

# Level 1 buffers drive the items given, and the buffers of each level feed
# the next. Joining items are added at the level whose buffers are to drive
# them. Items are grouped within their region, level by level in every
# region alike, so that no leaf or branch net has loads on both sides of
# the middle pair and every path keeps one buffer a level. A lone item far
# from the rest of its region gets a repeater toward the region's centre
# above the leaves,
# and a region that is down to its head while others still group gets a
# repeater toward the hub. Returns the region heads once every region is
# down to one; with merge set, the heads are then grouped across regions
# until one is left (a gate's tree, whose registers may lie in two).
proc build_levels {clock items joining {merge 0}} {
  global cts_leaf_buffer cts_tree_buffer cts_max_wire_length cts_leaf_reach dbu
  global cts_leaf_max_capacitance cts_max_capacitance clock_hub cts_cluster_size cts_upper_cluster_size
  set level 1
  set top [expr {[dict size $joining] ? [tcl::mathfunc::max {*}[dict keys $joining]] : 1}]
  while {1} {
    if {[dict exists $joining $level]} {
      set items [concat $items [dict get $joining $level]]
    }
    # A sink takes the region where it stands, and a buffer that of the
    # group it drives, since a carried head may stand at the hub.
    set regions [dict create]
    foreach item $items {
      if {[llength $item] > 4} {
        set region [lindex $item 4]
      } else {
        set region [clock_region [lindex $item 0] [lindex $item 1]]
      }
      dict lappend regions $region $item
    }
    puts "clock $clock level $level: [join [lmap {region region_items} $regions {format %s=%d $region [llength $region_items]}] {, }]"
    set heads 1
    dict for {region region_items} $regions {
      if {[llength $region_items] != 1 || ![string match clock_* [[[lindex $region_items 0 3] getInst] getName]]} {
        set heads 0
      }
    }
    if {$heads && $level > $top} {
      if {[llength $items] == 1 || !$merge} {
        return [lmap item $items {[lindex $item 3] getInst}]
      }
      set regions [dict create all $items]
    }
    set master   [expr {$level == 1 ? $cts_leaf_buffer : $cts_tree_buffer}]
    set cap      [expr {$level == 1 ? $cts_leaf_max_capacitance : $cts_max_capacitance}]
    set reach    [expr {$level == 1 ? $cts_leaf_reach : $cts_max_wire_length}]
    set step     [expr {$cts_max_wire_length * $dbu}]
    set size     [expr {$level >= 3 ? $cts_upper_cluster_size : $cts_cluster_size}]
    set next {}
    dict for {region region_items} $regions {
      set home [expr {$region eq "all" ? "" : $region}]
      set cx [expr {[tcl::mathop::+ {*}[lmap item $region_items {lindex $item 0}]] / [llength $region_items]}]
      set cy [expr {[tcl::mathop::+ {*}[lmap item $region_items {lindex $item 1}]] / [llength $region_items]}]
      set carried [expr {[llength $region_items] == 1 && [string match clock_* [[[lindex $region_items 0 3] getInst] getName]]}]
      foreach group [split_items $region_items $reach $cap $size] {
        lassign [group_load $group] x y
        if {$carried} {
          set path [lreverse [hub_path $x $y]]
          lassign [path_point $path [expr {min($step, [path_length $path])}]] x y
        } elseif {[llength $group] == 1 && $level > 1} {
          # A lone leaf stays at its register: in run N6 a leaf of one
          # mcu_clk register in the west region stood 800 um from it,
          # toward the region's centre, at 262 ps of clock slew at typical.
          set distance [expr {abs($cx - $x) + abs($cy - $y)}]
          set share [expr {$distance > $step ? $step / $distance : 1.0}]
          set x [expr {$x + $share * ($cx - $x)}]
          set y [expr {$y + $share * ($cy - $y)}]
        }
        lappend next [list {*}[buffer_item [add_clock_buffer $clock $master $x $y [lmap item $group {lindex $item 3}] $home]] $region]
      }
    }
    set items $next
    incr level
  }
}

# The top level: from the hub, one chain of buffers to each region head,
# every chain with the same number of buffers, spaced evenly along its own
# way round the pair. The first buffer of every chain stands at the hub.
# Returns the input pins of the first buffers.
proc build_top {clock heads} {
  global cts_max_wire_length cts_top_buffer dbu
  set paths {}
  set longest 0.0
  foreach head $heads {
    set path [hub_path {*}[pin_point [$head findITerm A]]]
    lappend paths $path
    set longest [expr {max($longest, [path_length $path])}]
  }
  set count [expr {max(1, int(ceil($longest / ($cts_max_wire_length * $dbu))))}]
  set inputs {}
  foreach head $heads path $paths {
    set length [path_length $path]
    set load [$head findITerm A]
    for {set index [expr {$count - 1}]} {$index >= 0} {incr index -1} {
      lassign [path_point $path [expr {$length * $index / $count}]] x y
      set region [expr {$index == 0 ? "" : [clock_region $x $y]}]
      set load [[add_clock_buffer $clock $cts_top_buffer $x $y [list $load] $region] findITerm A]
    }
    lappend inputs $load
  }
  puts [format "clock top %-8s %d branches of %d buffers, longest way %.0f um" $clock [llength $heads] $count \
    [expr {$longest / $dbu}]]
  return $inputs
}

# A gate's registers may lie in two regions; their heads are merged.
proc gate_tree_head {clock items} {
  return [lindex [build_levels $clock $items {} 1] 0]
}

proc build_clock_tree {clock} {
  global block clock_buffers cts_top_buffer clock_hub
  set root  [[$block findBTerm $clock] getNet]
  set first [llength $clock_buffers]
  lassign [build_gate_trees $clock $root] joining gates sinks
  set items [main_tree_items $root]
  incr sinks [llength $items]
  set inputs [build_top $clock [build_levels $clock $items $joining]]
  set levels [gate_depth [[lindex $inputs 0] getInst]]

  # Trunk to the hub; its last buffer drives the first buffers of the
  # chains.
  set count [build_trunk $clock $inputs {*}$clock_hub $cts_top_buffer 1]

  puts [format "clock tree %-8s %6d sinks, %d levels, %d trunk buffers, %d buffers, %d clock gates" \
    $clock $sinks $levels $count [expr {[llength $clock_buffers] - $first}] $gates]
}

# ----------------------------------------------------------------------------
# Balance on timed arrivals
# ----------------------------------------------------------------------------

# A gate whose registers arrive late moves one level up where that net
# has room. One that arrives early gets trim buffers in front of its clock
# pin, each worth about one trim delay. Returns the moves and the trims.
proc move_and_trim_gates {gates target round} {
  global cts_trim_delay cts_cluster_size
  set trims 0
  set moves 0
  set early {}
  # Every gate is timed before the first change (see balance_gated_trees)
  set lates [lmap gate $gates {expr {[mean_arrival [sinks_below [[$gate findITerm GCLK] getNet]]] - $target}}]
  foreach gate $gates late $lates {
    set clock_pin [$gate findITerm CLK]
    if {$late > 0.6 * $cts_trim_delay} {
      set net    [$clock_pin getNet]
      set driver [clock_driver $net]
      if {$driver eq "" || ![string match clock_* [$driver getName]]} continue
      # A gate behind a trim of an earlier round stays there.
      if {[string match clock_trim_* [$driver getName]]} continue
      # The net above the driver's trims, so that a buf_2 trim never
      # drives a moved gate: in run N3 gates moved onto a trim's output,
      # which then took 0.57 ns, and their registers came out 0.6 ns late.
      set upper [[$driver findITerm A] getNet]
      while {[set above [clock_driver $upper]] ne "" && [string match clock_trim_* [$above getName]]} {
        set upper [[$above findITerm A] getNet]
      }
      if {[fanout $upper] >= $cts_cluster_size} continue
      $clock_pin disconnect
      $clock_pin connect $upper
      incr moves
    } elseif {$late < -0.6 * $cts_trim_delay} {
      lappend early $gate [expr {max(1, round(-$late / $cts_trim_delay))}]
    }
  }

  # Trims go in once the moves are estimated: a buffer inserted on a net
  # that a move has changed since the last estimate stops the estimator
  # (EST-0104).
  if {$moves && [llength $early]} {
    estimate_parasitics -placement
  }
  foreach {gate count} $early {
    incr trims [add_trims [$gate getName] CLK $count clock_trim_$round [string map {. _} [$gate getName]]]
  }
  return [list $moves $trims]
}

# Below each clock gate as well, down to the leaf buffers, since a gate's
# registers spread by up to 0.18 ns with the gate balanced only above.
# Every gate's branches of one height are timed on one estimate and then
# trimmed, since a timing query between buffer insertions and the next
# full estimate left the estimator inconsistent (EST-0104).
proc balance_gated_trees {clock} {
  global block branch_height branch_registers cts_gated_trim_rounding cts_trim_delay
  set trees {}
  set top 0
  foreach iterm [sinks_below [[$block findBTerm $clock] getNet]] {
    set inst [$iterm getInst]
    if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} continue
    set branch_height    [dict create]
    set branch_registers [dict create]
    set height [lindex [walk_branches [[$inst findITerm GCLK] getNet]] 0]
    lappend trees [list $height $branch_height $branch_registers]
    set top [expr {max($top, $height)}]
  }
  set trims 0
  for {set height [expr {$top - 1}]} {$height >= 1} {incr height -1} {
    estimate_parasitics -placement
    set plan {}
    foreach tree $trees {
      lassign $tree tree_top heights registers
      set branches {}
      dict for {inst value} $heights {
        if {$value == $height && [llength [dict get $registers $inst]]} {
          lappend branches $inst
        }
      }
      if {[llength $branches] < 2} continue
      set means [lmap inst $branches {mean_arrival [dict get $registers $inst]}]
      set sorted [lsort -real $means]
      set target [lindex $sorted [expr {int(0.9 * ([llength $sorted] - 1))}]]
      foreach inst $branches mean $means {
        set count [expr {int(($target - $mean) / $cts_trim_delay + $cts_gated_trim_rounding)}]
        if {$count > 0} {
          lappend plan $inst $count
        }
      }
    }
    set added 0
    foreach {inst count} $plan {
      incr added [add_trims [$inst getName] A $count clock_trim_$height [$inst getName]]
    }
    puts [format "trees below the gates of %s at height %d: %d trim buffers" $clock $height $added]
    incr trims $added
  }
  return $trims
}
