# ============================================================================
# tie_share.tcl : shared tie cells for placed loads
# ============================================================================

# The resizer's tie repair gives every load its own tie cell, about 14,500 in
# all. After the first placement pass the loads are grouped by square tile,
# at most tie_fanout to a tie cell, and each group gets one tie cell at its
# centre. Loads are sorted along x inside a tile, so a group stays compact.
# A load's place is its pin's centre, not its cell's origin: an SRAM's tied
# pins span up to 780 um of the macro's edge, and grouped by the macro's
# origin they shared tie cells across that whole edge.

set tie_tile   50.0
set tie_fanout 8

proc share_ties {master_name port prefix} {
  global tie_tile tie_fanout
  set block  [ord::get_db_block]
  set tile   [expr {$tie_tile * [$block getDbUnitsPerMicron]}]
  set master [[ord::get_db] findMaster $master_name]

  set old_ties {}
  set groups   [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $master} continue
    lappend old_ties $inst
    foreach iterm [[[$inst findITerm $port] getNet] getITerms] {
      if {[$iterm getInst] eq $inst} continue
      set box [$iterm getBBox]
      set x   [expr {([$box xMin] + [$box xMax]) / 2}]
      set y   [expr {([$box yMin] + [$box yMax]) / 2}]
      dict lappend groups "[expr {int($x / $tile)}] [expr {int($y / $tile)}]" [list $x $y $iterm]
    }
  }

  set count 0
  dict for {key loads} $groups {
    set loads [lsort -integer -index 0 $loads]
    for {set first 0} {$first < [llength $loads]} {incr first $tie_fanout} {
      set group [lrange $loads $first [expr {$first + $tie_fanout - 1}]]
      set net   [odb::dbNet_create $block ${prefix}_net_$count]
      set tie   [odb::dbInst_create $block $master ${prefix}_$count]
      [$tie findITerm $port] connect $net
      set sum_x 0
      set sum_y 0
      foreach load $group {
        lassign $load x y iterm
        $iterm disconnect
        $iterm connect $net
        incr sum_x $x
        incr sum_y $y
      }
      $tie setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $tie setPlacementStatus PLACED
      incr count
    }
  }

  foreach inst $old_ties {
    set net [[$inst findITerm $port] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  puts [format "tie cells %s: %d before, %d after" $master_name [llength $old_ties] $count]
}

share_ties sg13g2_tielo L_LO tie_low
share_ties sg13g2_tiehi L_HI tie_high
