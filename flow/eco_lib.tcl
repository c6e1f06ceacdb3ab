# ============================================================================
# eco_lib.tcl : procedures of the routed repair rounds
# ============================================================================

# Sourced by eco.tcl, eco_clock.tcl and eco_final.tcl after load.tcl and
# extract.tcl.

source flow/route_lib.tcl

set eco_capacitance_limit 0.27

# Opens the round's routed checkpoint at both corners with the functional
# constraints (test controls free) and the routing layers, reads the macro
# geometry, and keeps each net's pins and each cell's master before the
# round's changes.
proc eco_open {} {
  global block dbu
  load_checkpoint 9_detail_route.odb {slow fast}
  set ::clock_tree_built 1
  # The port budgets count from the register nearest the mean clock
  # arrival, which the constraints choose when they are read
  # (constraints/satl_interface.tcl), and sign-off chooses it on the routed
  # parasitics. So the routed input's parasitics are read first; the round
  # reads them again after the constraints, which set port loads. Run O2's
  # rounds read the constraints first, on no parasitics, and gave B0's USB
  # outputs a register whose clock arrived 81 ps later at the slow corner
  # than sign-off's (usb_din_data[35]: +0.055 ns in the last round,
  # -0.026 ns at sign-off, on the same parasitics).
  read_corner_parasitics $::build/9_detail_route
  read_constraints func free
  # The rounds repair to 90% of the constraints' 0.3 pF limit
  # (constraints/satl_common.tcl), so that no pin ends within 10% of it
  # once the last round's sizing and extraction have moved it: release
  # 1.0's rounds repaired to the limit itself and ended at 299.3 and 299.9
  # fF (run M). Sign-off reads the constraints' limit.
  set_max_capacitance $::eco_capacitance_limit [current_design]

  set_route_layers
  eco_route_layers

  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  macro_geometry
  eco_snapshot
  set ::eco_movable {}
  set ::eco_removed_nets {}
}

# On a routed database the global router counts every detailed wire as an
# obstruction, so the layer reductions of the first route (settings.tcl),
# which hold back tracks for the detailed router, came off a second time
# from what the wires left. The rounds' incremental route then found no
# room in the channels between the macro rows and sent new nets around
# the top macro row: in run S, A0's first round routed nets of 0.5 to 0.8
# mm between their pins over 3.6 to 5 mm (net49807: 4,322 um, 0.96 pF
# extracted), 68 nets were over 0.5 pF against none before the round, and
# the round's -0.062 ns on placement estimates read -3.849 ns extracted.
# The rounds route with the reductions below: Metal2, which carries the
# cells' pin access, keeps a small reserve, and the upper layers none.
set eco_route_reductions {
  Metal2  0.15
  Metal3  0.0
  Metal4  0.0
  Metal5  0.0
}

proc eco_route_layers {} {
  foreach {layer reduction} $::eco_route_reductions {
    set_global_routing_layer_adjustment $layer $reduction
  }
}

# Global routes that leave their pins' bounding box by far are detours,
# which the detailed router follows and extraction then reads as long
# nets. Each net's guide box is compared with its pins' box (cell
# centres, port pins), and the count of nets whose guide box is larger by
# more than detour_limit um in half-perimeter is written with the worst
# ten. The figure is a report: the extracted timing after the round
# judges it.
set detour_limit 200.0

proc guide_detours {net_names} {
  global detour_limit
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set rows  {}
  foreach name $net_names {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set guides [$net getGuides]
    if {![llength $guides]} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [$box xMin]
      lappend ys [$box yMin]
    }
    if {[llength $xs] < 2} continue
    set gx {}
    set gy {}
    foreach guide $guides {
      set box [$guide getBox]
      lappend gx [$box xMin] [$box xMax]
      lappend gy [$box yMin] [$box yMax]
    }
    set pin_span   [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set guide_span [expr {[tcl::mathfunc::max {*}$gx] - [tcl::mathfunc::min {*}$gx] + [tcl::mathfunc::max {*}$gy] - [tcl::mathfunc::min {*}$gy]}]
    set excess [expr {($guide_span - $pin_span) / double($dbu)}]
    if {$excess > $detour_limit} {
      lappend rows [list $name [expr {$pin_span / double($dbu)}] [expr {$guide_span / double($dbu)}]]
    }
  }
  puts "eco: [llength $rows] of [llength $net_names] routed nets with a guide box over $detour_limit um beyond their pins"
  foreach row [lrange [lsort -real -decreasing -index 2 $rows] 0 9] {
    puts [format "eco:   detour %s: pins %.0f um, guides %.0f um (half-perimeter)" {*}$row]
  }
  return [llength $rows]
}

# ----------------------------------------------------------------------------
# Net and cell signatures
# ----------------------------------------------------------------------------

# A net is routed again when its pins changed or one of its cells moved, so
# each net's pins and their cells' places are kept before the repair.
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      [$inst getLocation] [$inst getOrient]]
  }
  return [lsort $pins]
}

# The signatures of every net and the master of every cell before the
# round's changes.
proc eco_snapshot {} {
  global signatures cell_masters
  set block [ord::get_db_block]
  set signatures [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set signatures [$net getName] [net_signature $net]
  }

  set cell_masters [dict create]
  foreach inst [$block getInsts] {
    dict set cell_masters [$inst getName] [[$inst getMaster] getName]
  }
}

# The nets of the tie cells.
proc tie_net_names {} {
  set tie_nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni {sg13g2_tiehi sg13g2_tielo}} continue
    foreach port {L_HI L_LO} {
      set iterm [$inst findITerm $port]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend tie_nets [[$iterm getNet] getName]
      }
    }
  }
  return $tie_nets
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Extracted timing at both corners
# ----------------------------------------------------------------------------

# The fanout count is left to sign-off: the timer's fanout check stops
# with a segmentation fault on this database.
proc report_slack {label} {
  puts "eco: $label"
  report_worst_slack -max -digits 3
  report_tns -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -min -digits 3
  puts [format "eco: electrical slew %d capacitance %d" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# Cells moved and nets changed outside the repair commands leave the
# estimator's incremental state out of date, and the next repair command
# stops (EST-0104). Every net is then estimated again from placement, and
# the extracted parasitics are read again, on top of the estimates, for
# each net whose pins and cells are still as they were routed, from copies
# of the corner files without the changed nets.
proc changed_nets {} {
  global signatures eco_removed_nets
  set names [dict create]
  foreach name $eco_removed_nets {
    dict set names [string map {\\ {}} $name] 1
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {[dict exists $signatures $name] && [dict get $signatures $name] eq [net_signature $net]} continue
    dict set names [string map {\\ {}} $name] 1
  }
  return $names
}

proc spef_without {source target names} {
  set in      [open $source r]
  set out     [open $target w]
  set ids     [dict create]
  set in_map  0
  set skip    0
  set dropped 0
  while {[gets $in line] >= 0} {
    if {$skip} {
      if {[string match {[*]END*} $line]} {
        set skip 0
      }
      continue
    }
    if {$line eq "*NAME_MAP"} {
      set in_map 1
    } elseif {$in_map && [regexp {^(\*\d+) (.+)$} $line -> id name]} {
      if {[dict exists $names [string map {\\ {}} $name]]} {
        dict set ids $id 1
      }
    } elseif {[string match {[*]D_NET *} $line]} {
      set in_map 0
      if {![regexp {^\*D_NET (\S+) } $line -> id]} {
        error "unparsed line in $source: $line"
      }
      if {[dict exists $ids $id] || [dict exists $names [string map {\\ {}} $id]]} {
        set skip 1
        incr dropped
        continue
      }
    } elseif {[string match {[*]*} $line]} {
      set in_map 0
    }
    puts $out $line
  }
  close $in
  close $out
  return $dropped
}

proc reload_parasitics {stem label} {
  global extraction_scales build
  set names [changed_nets]
  estimate_parasitics -placement
  foreach corner [dict keys $extraction_scales] {
    set kept $build/9_eco_kept_$corner.spef
    set dropped [spef_without ${stem}_$corner.spef $kept $names]
    read_spef -increment -corner $corner $kept
    file delete $kept
  }
  puts "eco: parasitics $label: [dict size $names] changed nets estimated, $dropped dropped from each corner file"
}

# The round's input parasitics: every net estimated from placement, then
# the extracted parasitics of the routed input at both corners.
proc read_round_parasitics {label} {
  global build
  estimate_parasitics -placement
  read_corner_parasitics $build/9_detail_route
  report_slack $label
}

# ----------------------------------------------------------------------------
# Load groups
# ----------------------------------------------------------------------------

# Parts a list of {x y item} in two groups by location (two-means, seeded
# by the load farthest from the centre and the load farthest from that).
proc two_groups {loads} {
  set count [llength $loads]
  set cx 0.0
  set cy 0.0
  foreach load $loads {
    set cx [expr {$cx + [lindex $load 0]}]
    set cy [expr {$cy + [lindex $load 1]}]
  }
  set centres [list [list [expr {$cx / $count}] [expr {$cy / $count}]]]
  foreach step {0 1} {
    lassign [lindex $centres end] px py
    set best -1.0
    foreach load $loads {
      lassign $load x y
      set distance [expr {abs($x - $px) + abs($y - $py)}]
      if {$distance > $best} {
        set best $distance
        set seed [list $x $y]
      }
    }
    lappend centres $seed
  }
  set centres [lrange $centres 1 2]
  for {set round 0} {$round < 20} {incr round} {
    set groups [list {} {}]
    foreach load $loads {
      lassign $load x y
      set near 0
      set best {}
      foreach centre $centres side {0 1} {
        set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
        if {$best eq {} || $distance < $best} {
          set best $distance
          set near $side
        }
      }
      lset groups $near [concat [lindex $groups $near] [list $load]]
    }
    if {![llength [lindex $groups 0]] || ![llength [lindex $groups 1]]} {
      return {}
    }
    set moved [list]
    foreach group $groups {
      lappend moved [group_centre $group]
    }
    if {$moved eq $centres} break
    set centres $moved
  }
  return $groups
}

proc group_centre {group} {
  set x 0.0
  set y 0.0
  foreach load $group {
    set x [expr {$x + [lindex $load 0]}]
    set y [expr {$y + [lindex $load 1]}]
  }
  return [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
}

# The loads of a net as {x y iterm}, and its driving iterm.
proc net_loads {net} {
  set loads  {}
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
      continue
    }
    lappend loads [concat [pin_centre $iterm] $iterm]
  }
  return [list $driver $loads]
}

# ----------------------------------------------------------------------------
# Connections around the macros
# ----------------------------------------------------------------------------

# The SRAM pairs stand across the block, so a net whose pins lie on both
# sides of one is routed around its end. In run I the clock step and the
# capacitance step placed their cells by load centres alone: on A0 two
# copies of clock drivers went to the far side of an SRAM pair from the
# nets that feed them, and the router left 48 Metal5 shorts of those nets
# with the pair's supply straps; a copy on B0 left its parent at 465 fF;
# and a capacitance buffer went 580 um across a pair from a register that
# then drove it at 3.3 ns of slew. Where the new connection of a
# capacitance buffer would cross a macro, the buffer goes halfway along
# the shortest path around the macros, so that each side carries about
# half the detour; a clock net whose parting would need such a connection
# is left (clock step below).
proc macro_geometry {} {
  global block dbu macro_halo macro_boxes macro_clearance keep_out
  set macro_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set macro_clearance [expr {round(($macro_halo + 5.0) * $dbu)}]

  # Cells may not stand within a macro's keep-out or on a placement
  # blockage (the channels through the middle pair are one).
  set keep_out {}
  foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    lappend keep_out [list [expr {$x0 - $macro_clearance}] [expr {$y0 - $macro_clearance}] \
      [expr {$x1 + $macro_clearance}] [expr {$y1 + $macro_clearance}]]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Whether the rectangle from (xl, yl) to (xh, yh) reaches into one of the
# boxes {x0 y0 x1 y1}; a point or a segment is a rectangle of no width.
proc box_overlap {boxes xl yl xh yh} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$xh > $x0 && $xl < $x1 && $yh > $y0 && $yl < $y1} {
      return 1
    }
  }
  return 0
}

proc point_free {x y} {
  return [expr {![box_overlap $::keep_out $x $y $x $y]}]
}

# Whether a path of horizontal and vertical segments, {x y x y ...},
# passes through a macro.
proc path_blocked {path} {
  foreach {x0 y0} [lrange $path 0 end-2] {x1 y1} [lrange $path 2 end] {
    if {$x1 eq ""} break
    if {[box_overlap $::macro_boxes [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] \
           [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]} {
      return 1
    }
  }
  return 0
}

proc path_length {path} {
  set length 0.0
  foreach {x0 y0} [lrange $path 0 end-2] {x1 y1} [lrange $path 2 end] {
    if {$x1 eq ""} break
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  return $length
}

# The point at a fraction of a path's length.
proc path_point {path fraction} {
  set goal [expr {[path_length $path] * $fraction}]
  set done 0.0
  foreach {x0 y0} [lrange $path 0 end-2] {x1 y1} [lrange $path 2 end] {
    if {$x1 eq ""} break
    set step [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$done + $step >= $goal && $step > 0} {
      set t [expr {($goal - $done) / $step}]
      return [list [expr {$x0 + $t * ($x1 - $x0)}] [expr {$y0 + $t * ($y1 - $y0)}]]
    }
    set done [expr {$done + $step}]
  }
  return [lrange $path end-1 end]
}

# The shortest path from a to b around the macros: through a column beside
# a macro's west or east edge, or a row beside its south or north edge.
# Empty when one of the two L-shaped connections is free.
proc detour_path {xa ya xb yb} {
  global macro_boxes macro_clearance
  if {![path_blocked [list $xa $ya $xb $ya $xb $yb]] || ![path_blocked [list $xa $ya $xa $yb $xb $yb]]} {
    return {}
  }
  set best {}
  foreach box $macro_boxes {
    lassign $box bx0 by0 bx1 by1
    set paths {}
    foreach x [list [expr {$bx0 - $macro_clearance}] [expr {$bx1 + $macro_clearance}]] {
      lappend paths [list $xa $ya $x $ya $x $yb $xb $yb]
    }
    foreach y [list [expr {$by0 - $macro_clearance}] [expr {$by1 + $macro_clearance}]] {
      lappend paths [list $xa $ya $xa $y $xb $y $xb $yb]
    }
    foreach path $paths {
      if {[path_blocked $path]} continue
      if {$best eq {} || [path_length $path] < [path_length $best]} {
        set best $path
      }
    }
  }
  return $best
}

# Where a cell that is fed from (xa, ya) and drives loads around (xb, yb)
# goes: at (xb, yb) when a direct connection is free, else at the point
# of the path around the macros nearest its middle where a cell may stand.
# Reports the detours it takes.
proc site_beside_macros {xa ya xb yb what} {
  global dbu
  set path [detour_path $xa $ya $xb $yb]
  if {$path eq {}} {
    return [list $xb $yb]
  }
  set spot [free_point_near_middle $path]
  puts [format "eco: %s placed around the macros at (%.1f, %.1f) um, path %.0f um" $what \
    [expr {[lindex $spot 0] / $dbu}] [expr {[lindex $spot 1] / $dbu}] [expr {[path_length $path] / $dbu}]]
  return $spot
}

# The point of a path nearest its middle where a cell may stand (the
# middle itself when none is free).
proc free_point_near_middle {path} {
  set spot [path_point $path 0.5]
  for {set step 0} {$step <= 50} {incr step} {
    foreach fraction [list [expr {0.5 - $step / 100.0}] [expr {0.5 + $step / 100.0}]] {
      set point [path_point $path $fraction]
      if {[point_free {*}$point]} {
        set spot $point
        break
      }
    }
    if {[point_free {*}$spot]} break
  }
  return $spot
}

# Only new, resized and moved cells may move in legalization, so that every
# other net keeps its detailed wires.
proc master_names {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

proc legalize {before} {
  global eco_movable legalize_displacement
  set block   [ord::get_db_block]
  set locked  {}
  set movable {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName] ||
        $name in $eco_movable} {
      lappend movable $inst {*}[$inst getLocation]
      continue
    }
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  set eco_movable {}
  detailed_placement -max_displacement $legalize_displacement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # The distances are reported, and the nets of moved cells are estimated
  # again.
  lassign [move_distances $movable] worst_move far_moves
  puts [format "eco: %d cells legalized, worst move %.1f um, %d beyond 20 um" \
    [expr {[llength $movable] / 3}] $worst_move $far_moves]
  reload_parasitics $::build/9_detail_route "after legalization"
}

# Repair and legalization alternate, each repair timing the nets of the
# cells that the last legalization moved, until the legalized placement
# keeps half of each margin or the passes end. setup_options are added to
# the setup repair; with design_rules, passes after the first repair the
# design rules first.
proc repair_passes {passes setup_options design_rules} {
  global cell_masters eco_slew_margin eco_cap_margin eco_max_wire_length eco_setup_margin \
    eco_hold_margin setup_repair_tns_percent setup_repair_passes hold_max_buffer_percent
  set before $cell_masters
  for {set pass 1} {$pass <= $passes} {incr pass} {
    if {$pass > 1} {
      set before [master_names]
      if {$design_rules} {
        repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin \
          -max_wire_length $eco_max_wire_length
      }
    }
    repair_timing -setup -setup_margin $eco_setup_margin -repair_tns $setup_repair_tns_percent \
      -max_passes $setup_repair_passes {*}$setup_options
    repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_max_buffer_percent
    global_connect
    report_slack "pass $pass, after repair"
    legalize $before
    report_slack "pass $pass, legalized"
    if {[sta::worst_slack_cmd max] >= $eco_setup_margin / 2 && [sta::worst_slack_cmd min] >= $eco_hold_margin / 2} break
  }
}

# ----------------------------------------------------------------------------
# Buffer chains
# ----------------------------------------------------------------------------

# Setup repair can buffer the same net again in pass after pass, each
# buffer driving only the next. Run P's first round left on A0 33
# sg13g2_buf_1 in series (rebuffer54528 to rebuffer54560, each driving 3
# to 9 fF) between _124729_ and _163919_ on the path to
# u_port1.u_sata.ended_no_drive: 3.9 ns of a path that missed by 0.419 ns,
# and by 0.300 ns after the second round. The rounds' setup repair keeps
# every buffer (-skip_buffer_removal, eco.tcl says why), so no later pass
# takes them out. Every chain of at least min_length such buffers
# (rebuffer* cells of type sg13g2_buf_*, each but the last driving only the
# next, which stands within max_step um) is removed before the round makes
# its global routes, so that the joined nets are routed like any other;
# their old nets read estimates. On run P's A0 after the second round that
# removed the 33 cells alone and, on estimates for the 34 changed nets,
# took the worst setup slack from -0.300 to +0.086 ns (the path +3.659 ns,
# hold on it +0.431 ns). That chain's cells stand 2 to 49 um apart and
# span about 600 um, where one sg13g2_buf_1 drives some 200 um.
set eco_chain_length 4
set eco_chain_step   50

proc remove_buffer_chains {min_length max_step} {
  global eco_removed_nets
  set block [ord::get_db_block]
  set reach [expr {$max_step * [$block getDbUnitsPerMicron]}]
  set members [dict create]
  foreach inst [$block getInsts] {
    if {[string match rebuffer* [$inst getName]] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      dict set members [$inst getName] $inst
    }
  }
  # The next member that each member drives alone, and the members so driven.
  set next   [dict create]
  set driven [dict create]
  dict for {name inst} $members {
    set loads {}
    set net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [[$iterm getInst] getName]
      }
    }
    if {[llength $loads] != 1 || ![dict exists $members [lindex $loads 0]]} continue
    lassign [$inst getLocation] x0 y0
    lassign [[dict get $members [lindex $loads 0]] getLocation] x1 y1
    if {abs($x1 - $x0) + abs($y1 - $y0) > $reach} continue
    dict set next $name [lindex $loads 0]
    dict set driven [lindex $loads 0] 1
  }
  set names {}
  set chains 0
  dict for {name inst} $members {
    if {[dict exists $driven $name] || ![dict exists $next $name]} continue
    set chain [list $name]
    while {[dict exists $next [lindex $chain end]]} {
      lappend chain [dict get $next [lindex $chain end]]
    }
    if {[llength $chain] < $min_length} continue
    incr chains
    foreach member $chain {
      lappend names $member
      foreach iterm [[dict get $members $member] getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
          lappend eco_removed_nets [[$iterm getNet] getName]
        }
      }
    }
  }
  puts "eco: $chains buffer chains of $min_length or more, [llength $names] buffers removed"
  if {![llength $names]} {
    return
  }
  # remove_buffers removes every buffer, the clock tree's too, when it is
  # given no cell or a list that it does not match: given the list of
  # cells as one argument, it removed 18,012 cells on run P's A0. So it
  # takes the names as arguments, after each is found, and the count of
  # cells is checked after it.
  set count [llength [$block getInsts]]
  foreach name $names {
    if {[$block findInst $name] eq "NULL"} {
      error "remove_buffer_chains: no cell $name"
    }
  }
  remove_buffers {*}$names
  set removed [expr {$count - [llength [$block getInsts]]}]
  if {$removed != [llength $names]} {
    error "remove_buffer_chains: $removed cells removed for [llength $names] buffers"
  }
}

# ----------------------------------------------------------------------------
# Violators
# ----------------------------------------------------------------------------

# The pins over the capacitance limit at the session's corners.
proc capacitance_violators {report} {
  report_check_types -max_capacitance -violators > $report
  set pins {}
  set source [open $report r]
  while {[gets $source line] >= 0} {
    if {[regexp {^\s*$|^max capacitance$|^Pin\s+Limit\s+Cap\s+Slack$|^-+$} $line]} continue
    if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)$} $line -> pin]} {
      close $source
      error "unparsed line in $report: $line"
    }
    lappend pins $pin
  }
  close $source
  return $pins
}

# The net of a violator: a cell pin, or a port for the net that an input
# drives (B0 run J: usb_dout_data[29]). A name that does not give one
# object stops the stage.
proc violator_net {name} {
  if {[string first / $name] < 0} {
    set port [[ord::get_db_block] findBTerm $name]
    if {$port eq "NULL"} {
      error "no port $name"
    }
    return [$port getNet]
  }
  set pins [get_pins -quiet $name]
  if {[llength $pins] != 1} {
    error "[llength $pins] pins match $name"
  }
  return [sta::sta_to_db_net [get_nets -of_objects $pins]]
}

# The clock nets that drive a clock pin above a slew limit (ns) at the
# slow corner.
proc clock_slow_nets {limit} {
  set nets [dict create]
  foreach pin [get_pins -quiet -hierarchical {*/CLK */A_CLK}] {
    if {[get_property $pin slew_max_rise] > $limit} {
      dict set nets [get_full_name [get_nets -of_objects $pin]] 1
    }
  }
  return [dict keys $nets]
}

# ----------------------------------------------------------------------------
# Nets over the capacitance limit
# ----------------------------------------------------------------------------

# repair_design buffers a net by the length of its Steiner tree, so a net
# that the router detoured reads within the limit to it while its extracted
# capacitance is over (run H: 46 pins before the second round and 40 after
# it, up to 491 fF). Such a net's loads are parted in two groups, and the
# group farther from the driver gets a buffer at its centre; a net of one
# load gets a buffer halfway. Where the way to the far group crosses a
# macro, the buffer goes halfway around it instead. Where the way to the
# near group crosses a macro as well, that group gets a buffer halfway
# around too: run O2's last round left B0's load_slew38148/X at 381 fF and
# place30772/X at 333 fF, each driving a split buffer 420 to 480 um along
# one side of a macro and a gate straight across it. Clock nets are parted
# above, and tie nets keep the loads that were set for them.
proc capacitance_split {pin_name cell index} {
  global tie_nets
  set block [ord::get_db_block]
  set db_net [violator_net $pin_name]
  set name   [$db_net getName]
  set net    [get_nets $name]
  if {[get_full_name $net] in $tie_nets} {
    return 0
  }
  if {[$db_net getSigType] eq "CLOCK"} {
    puts "eco: capacitance at $pin_name left to the clock steps"
    return 0
  }
  lassign [net_loads $db_net] driver loads
  if {$driver eq "NULL" || ![llength $loads]} {
    puts "eco: capacitance at $pin_name left: no driver or load on $name"
    return 0
  }
  lassign [pin_centre $driver] driver_x driver_y
  if {[llength $loads] == 1} {
    lassign [lindex $loads 0] x y
    set far  $loads
    if {[detour_path $driver_x $driver_y $x $y] eq {}} {
      set spot [list [expr {($x + $driver_x) / 2.0}] [expr {($y + $driver_y) / 2.0}]]
    } else {
      set spot [site_beside_macros $driver_x $driver_y $x $y "capacitance buffer on $name"]
    }
  } else {
    set groups [two_groups $loads]
    if {![llength $groups]} {
      puts "eco: capacitance at $pin_name left: its loads do not part"
      return 0
    }
    set distances {}
    foreach group $groups {
      lassign [group_centre $group] x y
      lappend distances [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    }
    set far_side [expr {[lindex $distances 1] > [lindex $distances 0] ? 1 : 0}]
    set far  [lindex $groups $far_side]
    lassign [group_centre $far] x y
    set spot [site_beside_macros $driver_x $driver_y $x $y "capacitance buffer on $name"]
    set near [lindex $groups [expr {1 - $far_side}]]
    lassign [group_centre $near] x y
    if {[detour_path $driver_x $driver_y $x $y] ne {}} {
      set near_spot [site_beside_macros $driver_x $driver_y $x $y \
        "capacitance buffer on $name, near loads"]
      split_buffer $net $near $near_spot $cell $index
    }
  }
  split_buffer $net $far $spot $cell $index
  return 1
}

# Moves the loads {x y iterm} of net behind a new buffer of type cell at
# spot (database units), named capacitance_split_ and the first free
# number from index.
proc split_buffer {net loads spot cell index} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set pins {}
  foreach load $loads {
    set iterm [lindex $load 2]
    lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  while {[$block findInst capacitance_split_$index] ne "NULL"} {
    incr index
  }
  insert_buffer -buffer_cell $cell -net $net -load_pins $pins \
    -location [list [expr {[lindex $spot 0] / $dbu}] [expr {[lindex $spot 1] / $dbu}]] \
    -buffer_name capacitance_split_$index
}

# Parts every net over the capacitance limit. The cells that drive the
# new buffers were sized for their nets before the split (run I, A0: a
# buffer's input at 3.3 ns of slew behind a register of the smallest
# size), so the design rules are repaired again after any split.
proc split_over_capacitance {cell} {
  global reports eco_slew_margin eco_cap_margin eco_max_wire_length
  set cap_split 0
  foreach pin_name [capacitance_violators $reports/9_eco_capacitance.rpt] {
    incr cap_split [capacitance_split $pin_name $cell $cap_split]
  }
  puts "eco: $cap_split nets over the capacitance limit parted"
  if {$cap_split} {
    repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin \
      -max_wire_length $eco_max_wire_length
  }
}

# ----------------------------------------------------------------------------
# Routing of the touched nets, antenna rounds and the saved checkpoint
# ----------------------------------------------------------------------------

# The nets whose pins changed or whose cells moved lose their detailed
# wires and are routed again; the round's checkpoint is saved, extracted
# and timed.
proc eco_finish {} {
  global block signatures reports build
  set touched {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {[dict exists $signatures $name] && [dict get $signatures $name] eq [net_signature $net]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend touched $name
  }
  puts "eco: [llength $touched] nets to route again"
  global_route -end_incremental -congestion_report_file $reports/9_eco_congestion.rpt
  guide_detours $touched

  # Detailed routing of the touched nets
  route_with_antennas $reports/9_eco_drc.rpt $reports/9_eco_antennas.rpt 4 eco
  save_checkpoint 9_eco.odb

  # The slack after repair is read from a fresh extraction once the
  # checkpoint is saved, since extraction drops the router's patches.
  extract_corners $build/9_eco
  read_corner_parasitics $build/9_eco
  report_slack "after repair, extracted"
  report_check_types -max_slew -max_capacitance -violators \
    > $reports/9_eco_electrical_after.rpt
}

