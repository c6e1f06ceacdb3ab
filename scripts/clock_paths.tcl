# ============================================================================
# clock_paths.tcl : clock arrival histogram, latest paths and stage delays
# ============================================================================

# A report for tree work, not a check. At the slow corner with placement
# estimates, as the clock report, it writes reports/clock_paths_CLOCK.rpt
# (CLOCK clk unless given): the register clock arrivals in 50 ps bins, the cells from the port to
# the latest and earliest registers with the arrival at each cell's output,
# and the delays of the trim buffers and of the tree buffers by cell.
#
#   CHECKPOINT=7_cts.odb REV=a0 BUILD_DIR=build/a0 TOP=satl THREADS=1 \
#     openroad -no_init -no_splash -exit scripts/clock_paths.tcl

source flow/load.tcl
source flow/clock_lead.tcl
load_checkpoint $::env(CHECKPOINT) slow
set ::clock_tree_built 1
read_constraints func
estimate_parasitics -placement
set clock  [expr {[info exists ::env(CLOCK)] ? $::env(CLOCK) : "clk"}]
set report [open $reports/clock_paths_$clock.rpt w]
puts $report "slow corner, $::env(CHECKPOINT), parasitics from placement, ns"

set rows {}
foreach pin [all_registers -clock $clock -clock_pins] {
  if {[string match RM_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  lappend rows [list [clock_arrival $pin] $pin]
}
set rows [lsort -real -index 0 $rows]

# Cells from a register clock pin up to the port, latest first
proc clock_chain {pin} {
  set cells {}
  set net [[sta::sta_to_db_pin $pin] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    set box  [$inst getBBox]
    set output [get_pins [$inst getName]/[[$driver getMTerm] getName]]
    lappend cells [format "%s %s (%.0f, %.0f) %.3f" [$inst getName] [[$inst getMaster] getName] \
      [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] [get_property $output arrival_max_rise]]
    set input [expr {[string match sg13g2_slgcp* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set net [[$inst findITerm $input] getNet]
  }
  return $cells
}

puts $report "\narrivals of $clock registers, 50 ps bins"
set bins [dict create]
foreach row $rows {
  dict incr bins [format %.2f [expr {floor([lindex $row 0] * 20) / 20.0}]]
}
foreach bin [lsort -real [dict keys $bins]] {
  puts $report [format "%6s %6d" $bin [dict get $bins $bin]]
}

foreach {label chosen} [list latest [lreverse [lrange $rows end-2 end]] earliest [lrange $rows 0 2]] {
  puts $report "\n$label registers"
  foreach row $chosen {
    lassign $row arrival pin
    puts $report [format "%.3f %s" $arrival [get_full_name $pin]]
    foreach cell [clock_chain $pin] {
      puts $report "    $cell"
    }
  }
}

puts $report "\ncell delays in the trees, input to output arrival"
set delays [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![string match clock_* $name]} continue
  set kind [expr {[string match clock_trim_* $name] ? "trim" : "tree"}]
  set delay [expr {[get_property [get_pins $name/X] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
  dict lappend delays "$kind [[$inst getMaster] getName]" $delay
}
dict for {kind values} $delays {
  set values [lsort -real $values]
  set count [llength $values]
  puts $report [format "%-22s %5d  median %.3f  90th %.3f  max %.3f" $kind $count \
    [lindex $values [expr {$count / 2}]] [lindex $values [expr {int(0.9 * ($count - 1))}]] [lindex $values end]]
}
close $report
