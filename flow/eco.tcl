# ============================================================================
# eco.tcl : timing and electrical repair on the routed database
# ============================================================================

source flow/load.tcl
source flow/extract.tcl
source flow/eco_lib.tcl
eco_open

# ----------------------------------------------------------------------------
# SRAM tie cells
# ----------------------------------------------------------------------------

# Shared tie cells were grouped by their loads' cell origins, so every tied
# pin of an SRAM fell into the tile at the macro's corner, and one tie cell
# drove pins hundreds of um apart along the macro edge (A_BM over the slew
# limit at the fast corner). Pins farther than tie_reach from their tie
# cell get tie cells of their own, at most tie_fanout pins each along the
# edge, and their antenna diodes follow them.
set tie_reach  50.0
set tie_fanout 8
set reach      [expr {$tie_reach * $dbu}]

# Cells moved or made by the steps below that legalization may move. A
# new tie cell can take the name of one removed in the same round, which
# the list of masters from before the round then holds as unchanged, so
# every new tie cell is listed here (run J5's third round left six such
# cells of A0 and 41 of B0 off the sites).
set eco_movable {}

set tie_count    0
set new_ties     0
set moved_pins   0
set removed_ties 0
foreach tie [$block getInsts] {
  set master [$tie getMaster]
  if {[$master getName] ni {sg13g2_tiehi sg13g2_tielo}} continue
  set port [expr {[$master getName] eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]
  set net  [[$tie findITerm $port] getNet]
  if {$net eq "NULL"} continue
  lassign [$tie getLocation] tie_x tie_y

  set far    {}
  set diodes {}
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {[[$load getMaster] getName] eq "sg13g2_antennanp"} {
      lappend diodes $iterm
    } elseif {[[$load getMaster] isBlock]} {
      lassign [pin_centre $iterm] x y
      if {abs($x - $tie_x) + abs($y - $tie_y) > $reach} {
        lappend far [list $x $y $iterm]
      }
    }
  }
  if {![llength $far]} continue

  set far    [lsort -integer -index 0 [lsort -integer -index 1 $far]]
  set groups   {}
  set group    {}
  set new_nets {}
  foreach load $far {
    lassign $load x y
    if {[llength $group] == $tie_fanout ||
        ([llength $group] && abs($x - [lindex $group 0 0]) + abs($y - [lindex $group 0 1]) > $reach)} {
      lappend groups $group
      set group {}
    }
    lappend group $load
  }
  lappend groups $group

  foreach group $groups {
    while {[$block findInst eco_tie_$tie_count] ne "NULL" || [$block findNet eco_tie_net_$tie_count] ne "NULL"} {
      incr tie_count
    }
    set new_net [odb::dbNet_create $block eco_tie_net_$tie_count]
    set new_tie [odb::dbInst_create $block $master eco_tie_$tie_count]
    [$new_tie findITerm $port] connect $new_net
    lassign [lindex $group 0] x y
    $new_tie setLocation $x $y
    $new_tie setPlacementStatus PLACED
    lappend eco_movable [$new_tie getName]
    incr new_ties
    foreach load $group {
      set iterm [lindex $load 2]
      $iterm disconnect
      $iterm connect $new_net
      incr moved_pins
    }
    lappend new_nets $new_net $group
    incr tie_count
  }

  # Each diode goes to the net of the nearest pin that it may guard.
  set candidates {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend candidates [concat [pin_centre $iterm] $net]
    }
  }
  foreach {new_net group} $new_nets {
    foreach load $group {
      lappend candidates [list [lindex $load 0] [lindex $load 1] $new_net]
    }
  }
  foreach diode $diodes {
    lassign [[$diode getInst] getLocation] diode_x diode_y
    set best     [expr {abs($diode_x - $tie_x) + abs($diode_y - $tie_y)}]
    set best_net $net
    foreach candidate $candidates {
      lassign $candidate x y candidate_net
      set distance [expr {abs($x - $diode_x) + abs($y - $diode_y)}]
      if {$distance < $best} {
        set best     $distance
        set best_net $candidate_net
      }
    }
    if {$best_net ne $net} {
      $diode disconnect
      $diode connect $best_net
    }
  }

  # A tie cell left without loads would be a net of one pin, which stops
  # the detailed router (DRT-0222).
  if {[llength [$net getITerms]] == 1} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
    incr removed_ties
  }
}
puts "eco: $moved_pins SRAM pins moved to $new_ties new tie cells, $removed_ties emptied tie cells removed"

set tie_nets [tie_net_names]

# The timing that chooses the clock steps below reads placement estimates
# for the nets that have no extracted parasitics.
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Extracted timing at both corners
# ----------------------------------------------------------------------------

# The split tie nets read their old parasitics, which the routes of their
# remaining pins can only overestimate. Their slack is not timed.
read_corner_parasitics $build/9_detail_route
report_slack "before repair, extracted"
report_check_types -max_slew -max_capacitance -violators \
  > $reports/9_eco_electrical_before.rpt

# ----------------------------------------------------------------------------
# Clock nets over the clock slew limit
# ----------------------------------------------------------------------------

# Sign-off holds clock pins to 150 ps at the typical corner, which reads
# 1.45 to 1.7 times slower at the slow corner timed here. A net whose loads
# spread a few hundred um carries about 0.3 pF of wire, which a larger
# driver does not cure (0.280 to 0.240 ns with sg13g2_buf_16). Its loads
# are parted in two groups by location; its driver moves to the centre of
# one, and a copy of the driver, fed by the same parent net, goes to the
# centre of the other. Every register below keeps its number of buffer
# levels: in run H a buffer was put in front of each half instead, on
# trunk nets of the tree (those that drive clock gates and lower tree
# buffers) in both rounds, and the registers behind two such buffers were
# clocked 0.54 ns late (hold -0.071 ns, one port register 0.713 ns from the
# mean, and B0's clock pin at 272.7 ps on a half that spanned 375 um).
# Nets that clock an SRAM are left: on A0 the copy of clock_clk_2318, which
# drives an SRAM clock pin and three tree buffers, stopped the setup repair
# that followed with GRT-0703 (no route segment at a pin), whether or not
# its driver moved, and the cause was not found.
# The copies are made before the global routes are made again, so that
# their nets get routes (a split net made after the global routes and
# before the incremental route had none in run G2, and sign-off found it
# open).

set clock_slew_limit   0.20
set clock_fanout_limit 8

proc clock_clone {net_name fanout_limit} {
  global eco_movable
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set net   [$block findNet $net_name]
  lassign [net_loads $net] driver loads
  if {$driver eq "NULL" || [llength $loads] < 2} {
    puts "eco: clock net $net_name left: [llength $loads] loads"
    return 0
  }
  set inst   [$driver getInst]
  set master [$inst getMaster]
  set input  [$inst findITerm A]
  if {![string match sg13g2_buf_* [$master getName]] || $input eq "NULL" || [$input getNet] eq "NULL"} {
    puts "eco: clock net $net_name left: driven by [$master getName]"
    return 0
  }
  foreach load $loads {
    if {[[[[lindex $load 2] getInst] getMaster] isBlock]} {
      puts "eco: clock net $net_name left: it clocks [[[lindex $load 2] getInst] getName]"
      return 0
    }
  }
  set parent [$input getNet]
  lassign [net_loads $parent] parent_driver parent_loads
  if {[llength $parent_loads] >= $fanout_limit} {
    puts "eco: clock net $net_name left: its parent [$parent getName] has [llength $parent_loads] loads"
    return 0
  }
  # The copy's wire loads the parent's driver, so that driver must be a
  # buffer at least as strong as the net's. B0 run J parted
  # clock_clk_2347_net below a delay-trim sg13g2_buf_2, which then drove
  # 0.18 pF at 0.57 ns of slew, and the registers below launched 0.45 ns
  # late (setup -0.711 ns after routing).
  set strength [regsub {^sg13g2_buf_} [$master getName] {}]
  if {$parent_driver eq "NULL" ||
      ![regexp {^sg13g2_buf_(\d+)$} [[[$parent_driver getInst] getMaster] getName] -> parent_strength] ||
      $parent_strength < $strength} {
    set parent_master [expr {$parent_driver eq "NULL" ? "a port" : [[[$parent_driver getInst] getMaster] getName]}]
    puts "eco: clock net $net_name left: its parent [$parent getName] is driven by $parent_master"
    return 0
  }
  # Antenna diodes are left out of the parting and follow the nearest
  # load that they guard.
  set diodes {}
  set cells  {}
  foreach load $loads {
    if {[[[[lindex $load 2] getInst] getMaster] getName] eq "sg13g2_antennanp"} {
      lappend diodes $load
    } else {
      lappend cells $load
    }
  }
  if {[llength $cells] < 2} {
    puts "eco: clock net $net_name left: [llength $cells] loads"
    return 0
  }
  set groups [two_groups $cells]
  if {![llength $groups]} {
    puts "eco: clock net $net_name left: its loads do not part"
    return 0
  }
  foreach diode $diodes {
    lassign $diode diode_x diode_y
    set best {}
    foreach group $groups side {0 1} {
      foreach load $group {
        set distance [expr {abs([lindex $load 0] - $diode_x) + abs([lindex $load 1] - $diode_y)}]
        if {$best eq {} || $distance < $best} {
          set best $distance
          set near $side
        }
      }
    }
    lset groups $near [concat [lindex $groups $near] [list $diode]]
  }

  # The driver keeps the group nearer to it.
  lassign [$inst getLocation] driver_x driver_y
  set distances {}
  foreach group $groups {
    lassign [group_centre $group] x y
    lappend distances [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
  }
  if {[lindex $distances 1] < [lindex $distances 0]} {
    set groups [lreverse $groups]
  }

  # A group on the far side of a macro from the parent's driver is left
  # on the net that reaches it now. In run J the copies of A0's
  # clock_clk_1871 and clock_clk_1915 went halfway around the bank 3 pair,
  # and the global router still sent their parent nets straight across the
  # pair, where the detailed router left 24 Metal5 shorts with the straps
  # in both rounds, with or without Metal4 capacity over the SRAMs.
  lassign [pin_centre $parent_driver] parent_x parent_y
  foreach group $groups {
    lassign [group_centre $group] x y
    if {[detour_path $parent_x $parent_y $x $y] ne {}} {
      puts "eco: clock net $net_name left: a group of its loads lies across a macro from [$parent getName]"
      return 0
    }
  }

  set index 0
  while {[$block findInst clock_clone_$index] ne "NULL" || [$block findNet clock_clone_${index}_net] ne "NULL"} {
    incr index
  }
  set clone     [odb::dbInst_create $block $master clock_clone_$index]
  set clone_net [odb::dbNet_create $block clock_clone_${index}_net]
  $clone_net setSigType CLOCK
  [$clone findITerm A] connect $parent
  [$clone findITerm X] connect $clone_net
  foreach load [lindex $groups 1] {
    set iterm [lindex $load 2]
    $iterm disconnect
    $iterm connect $clone_net
  }

  set half_width  [expr {[$master getWidth] / 2}]
  set half_height [expr {[$master getHeight] / 2}]
  foreach cell [list $inst $clone] group $groups {
    lassign [group_centre $group] x y
    if {[$cell getPlacementStatus] in {LOCKED FIRM COVER}} continue
    $cell setLocation [expr {round($x) - $half_width}] [expr {round($y) - $half_height}]
    $cell setPlacementStatus PLACED
    lappend eco_movable [$cell getName]
  }
  puts [format "eco: clock net %s parted, %d loads kept, %d to %s" $net_name \
    [llength [lindex $groups 0]] [llength [lindex $groups 1]] [$clone getName]]
  return 1
}

# Clock nets over the capacitance limit are parted the same way: in run I
# they were clock drivers whose nets ran around an SRAM pair (A0
# clock_clk_205 at 520 fF, B0 clock_clk_207 at 465 fF).
set clock_nets [clock_slow_nets $clock_slew_limit]
foreach pin_name [capacitance_violators $reports/9_eco_clock_capacitance.rpt] {
  set db_net [violator_net $pin_name]
  if {[$db_net getSigType] eq "CLOCK" && [$db_net getName] ni $clock_nets} {
    lappend clock_nets [$db_net getName]
  }
}
set cloned 0
foreach net_name $clock_nets {
  incr cloned [clock_clone $net_name $clock_fanout_limit]
}
puts "eco: $cloned clock nets parted for clock slew and capacitance"

# The copies and the drivers that moved are legalized before the global
# routes are made, so that the routes reach their pins where they stay.
if {$cloned} {
  legalize $cell_masters
}

# The antenna diodes of the routing stage joined their nets after global
# routing, so the saved routes miss their pins, and the global routes are
# made again, after the clock steps, for the incremental route after
# repair; the detailed wires are kept. Repair estimates the nets it
# creates or changes from placement,
# since on global routes setup repair stopped with a segmentation fault
# (EST-0026) and repair_design on a route that misses a pin (RSZ-0074).
# Every other net keeps its extracted parasitics.
# Chains of setup buffers that the round before left (eco_lib.tcl) go
# before the global routes are made.
remove_buffer_chains $eco_chain_length $eco_chain_step
global_route -allow_congestion -congestion_iterations $route_congestion_iterations
reload_parasitics $build/9_detail_route "with the clock steps"
report_slack "after the clock steps"
puts "eco: [llength [clock_slow_nets $clock_slew_limit]] clock nets over $clock_slew_limit ns after the clock steps"

# Tie nets are left out of repair, since their loads were set above.
set_dont_touch [get_nets $tie_nets]
global_route -start_incremental

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Both corners are timed with sign-off's parasitics, so the margins cover
# only the nets that repair makes or changes, which are estimated from
# placement with the wire figures fitted to extraction.
set eco_slew_margin  10
set eco_cap_margin   10
set eco_setup_margin 0.05
set eco_hold_margin  0.05

# Two-pin nets of 1.1 to 1.3 mm between the macro rows extract at 0.30
# fF/um at the slow corner, 1.4 times their estimate, so their buffers
# stay over 0.3 pF while the estimate reads them within it. No net may
# run longer than 0.27 pF at that figure allows, less the pins.
set eco_max_wire_length 800

repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin \
  -max_wire_length $eco_max_wire_length

# ----------------------------------------------------------------------------
# Extracted nets over the capacitance limit
# ----------------------------------------------------------------------------

# Nets whose extracted capacitance is over the limit are parted
# (capacitance_split, eco_lib.tcl).
set cap_split_cell sg13g2_buf_4

split_over_capacitance $cap_split_cell

# ----------------------------------------------------------------------------
# Timing repair and legalization
# ----------------------------------------------------------------------------

# Legalization with its neighbours locked moved new cells up to 195 um (run H, 547 of 1,505 beyond 20 um in
# the first round), and the slack of +0.05 ns after repair fell to -0.15
# ns once routed. So repair and legalization alternate, each repair timing
# the nets of the cells that the last legalization moved, until the
# legalized placement keeps half of each margin or the passes end.
set eco_passes 3

# Setup repair keeps every buffer. Removing one joins its two nets' global
# routes, and in run O that join stopped the first repair of both
# revisions (GRT-0703: no segment of the joined route at a pin's position)
# at its first move; the last round (eco_final.tcl) removes none either.
repair_passes $eco_passes {-skip_buffer_removal} 1
unset_dont_touch [get_nets $tie_nets]

# Routing of the touched nets, antenna rounds, checkpoint and extraction
# (eco_lib.tcl).
eco_finish
