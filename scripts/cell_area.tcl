# ============================================================================
# cell_area.tcl : standard-cell area and utilization of a checkpoint
# ============================================================================

# A report, not a check: the area of the standard cells of a database
# (fill, tap and decap cells left out), the macros' area, and the cells'
# share of the core less the macros, for checkpoints that have no DEF.
#
#   DB=build/b0/8_global_route.odb openroad -no_init -no_splash -exit scripts/cell_area.tcl

read_db $::env(DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set cells  0.0
set macros 0.0
set count  0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macros [expr {$macros + $area}]
  } elseif {[$master isCore] && ![regexp {fill|tap|decap} [$master getName]]} {
    set cells [expr {$cells + $area}]
    incr count
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "cells %.0f um2 (%d), macros %.0f um2, core %.0f um2, utilization %.3f%%" \
  $cells $count $macros $core_area [expr {100.0 * $cells / ($core_area - $macros)}]]
