# ============================================================================
# antenna.tcl : diodes at the SRAM pins and their loads
# ============================================================================

# The SRAM abstracts give no antenna areas, so check_antennas cannot see a
# long wire that charges an SRAM input, or a gate on an SRAM output before
# its driver joins. Each such pin gets a sg13g2_antennanp beside it. Only
# the new diodes move in legalization, so the routes of every other net stay
# valid for the incremental global route that follows. Sourced by
# detail_route.tcl after route_lib.tcl.

set block  [ord::get_db_block]
set diode  [[ord::get_db] findMaster sg13g2_antennanp]

# ----------------------------------------------------------------------------
# Pins to protect
# ----------------------------------------------------------------------------

# Inputs held by a tie cell are protected after the others, so that the
# diodes of the data, address and control pins take the places nearest to
# their pins in the crowded pin channels.
set driven {}
set tied   {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set direction [[$iterm getMTerm] getIoType]
    if {$direction eq "INPUT"} {
      set tie_cell 0
      foreach other [$net getITerms] {
        if {[string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
          set tie_cell 1
        }
      }
      if {$tie_cell} {
        lappend tied $iterm
      } else {
        lappend driven $iterm
      }
    } elseif {$direction eq "OUTPUT"} {
      foreach load [$net getITerms] {
        if {$load ne $iterm && [[$load getMTerm] getIoType] eq "INPUT"} {
          lappend driven $load
        }
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Diodes
# ----------------------------------------------------------------------------

set fixed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend fixed $inst
  }
}

# A diode that legalization pushed far away protects its pin only once the
# wire between them is drawn, so the distances are reported.
set count 0
foreach {group pins} [list driven $driven tied $tied] {
  set places {}
  foreach iterm $pins {
    set box  [$iterm getBBox]
    set inst [odb::dbInst_create $block $diode sram_antenna_$count]
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect [$iterm getNet]
    lappend places $inst [$box xMin] [$box yMin]
    incr count
  }

  detailed_placement -max_displacement $legalize_displacement

  lassign [move_distances $places] worst far
  foreach {inst x y} $places {
    $inst setPlacementStatus LOCKED
    lappend fixed $inst
  }
  puts [format "antenna: %d diodes at %s pins, worst distance %.1f um, %d beyond 20 um" \
    [llength $pins] $group $worst $far]
}

foreach inst $fixed {
  $inst setPlacementStatus PLACED
}
global_connect
