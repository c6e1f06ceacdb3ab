# ============================================================================
# sram_antenna.tcl : SRAM input antenna model with the macros' inner metal
# ============================================================================

# The kit's antenna deck counts, at a gate inside an SRAM, the metal that
# the macro itself connects to the gate (the pin's inner wire, up to 74
# times the gate area on an address pin) together with the top's routes.
# OpenROAD's check_antennas and repair_antennas count only the top's
# routes against the limit, and take no account of the abstract's
# ANTENNAMAXAREACAR, so an address net whose top routes stay under the
# limit can break it in the GDS (run U: A_ADDR[7] of an SRAM, 186.4 by
# check_antennas at Metal3, 249.5 by the deck).
#
# Each SRAM input therefore gets an antenna model whose gate area is the
# gate area measured in the kit's GDS (scripts/sram_antenna.py), scaled by
# the share of the limit that the inner metal leaves to the top's routes:
#
#   model gate area = gate area * (limit - margin - inner ratio) / limit
#
# so that check_antennas reads the top's routes over the limit exactly
# when routes and inner metal together are over the limit less the
# margin. The margin allows for the deck's and OpenROAD's small
# differences in measuring the same wires (0.4 on that net).

set sram_antenna_limit  200.0
set sram_antenna_margin 10.0

# Reads the tables written by scripts/sram_antenna.py and gives every
# input pin that they list a new default antenna model. A macro of the
# design that no table lists, a table row for a pin that the macro lacks,
# or a pin whose inner metal leaves no share of the limit stops the stage.
proc apply_sram_antenna_model {tables} {
  global sram_antenna_limit sram_antenna_margin
  set db    [ord::get_db]
  set tech  [$db getTech]
  set layer [$tech findLayer Metal2]
  set rows  [dict create]
  foreach table $tables {
    set in [open $table r]
    while {[gets $in line] >= 0} {
      if {[string match #* $line] || [string match macro,* $line]} continue
      set fields [split $line ,]
      if {[llength $fields] != 7} {
        error "unparsed line in $table: $line"
      }
      lassign $fields macro pin gate_area diffusion_area inner_ratio
      dict set rows $macro $pin [list $gate_area $inner_ratio]
    }
    close $in
  }
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [lsearch -exact $masters $master] < 0} {
      lappend masters $master
    }
  }
  set count 0
  foreach master $masters {
    set macro [$master getName]
    if {![dict exists $rows $macro]} {
      error "no antenna table for $macro"
    }
    dict for {pin values} [dict get $rows $macro] {
      lassign $values gate_area inner_ratio
      set mterm [$master findMTerm $pin]
      if {$mterm eq "NULL" || $mterm eq ""} {
        error "$macro has no pin $pin"
      }
      set share [expr {$sram_antenna_limit - $sram_antenna_margin - $inner_ratio}]
      if {$share <= 0} {
        error "$macro/$pin: inner metal ratio $inner_ratio leaves no share of the limit"
      }
      set model [$mterm createDefaultAntennaModel]
      $model addGateAreaEntry [expr {$gate_area * $share / $sram_antenna_limit}] $layer
      incr count
    }
  }
  puts [format "sram antenna: model gate areas on %d inputs of %d macros (limit %.0f, margin %.0f)" \
    $count [llength $masters] $sram_antenna_limit $sram_antenna_margin]
  return $count
}
