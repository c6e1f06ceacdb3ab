# ============================================================================
# clock_report.tcl : skew, insertion delay, SRAM lead and tree limits
# ============================================================================

source flow/load.tcl
source flow/clock_lead.tcl

# One corner is loaded in a session, as at sign-off, since a second corner's
# views change the first one's clock latencies. The typical corner is the
# one that sign-off holds the clock slew to.
dict set corners typ {typ_1p20V_25C typ_1p20V_25C}
set corner $::env(CORNER)
load_checkpoint $::env(CHECKPOINT) $corner
set ::clock_tree_built 1
read_constraints func
estimate_parasitics -placement

set skew_limit       0.150
set clock_slew_limit 0.150
lassign $sram_clock_lead lead_low lead_high

set report   [open $reports/clock_$corner.rpt w]
set failures {}
puts $report "corner $corner, $::env(CHECKPOINT), parasitics from placement, rising edge, ns"

proc percentile {sorted share} {
  return [lindex $sorted [expr {int(round($share * ([llength $sorted] - 1)))}]]
}

# ----------------------------------------------------------------------------
# Registers by clock
# ----------------------------------------------------------------------------

puts $report [format "\n%-8s %6s %8s %8s %8s %8s %8s %8s %8s %8s" \
  clock sinks earliest 1st mean 99th latest skew 1st-99th slew]
foreach clock {clk mcu_clk} {
  set arrivals {}
  set slew 0.0
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![string match RM_* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend arrivals [clock_arrival $pin]
      set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
  }
  set sorted [lsort -real $arrivals]
  set skew   [expr {[lindex $sorted end] - [lindex $sorted 0]}]
  set middle [expr {[percentile $sorted 0.99] - [percentile $sorted 0.01]}]
  puts $report [format "%-8s %6d %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f" $clock [llength $arrivals] \
    [lindex $sorted 0] [percentile $sorted 0.01] [mean $arrivals] [percentile $sorted 0.99] \
    [lindex $sorted end] $skew $middle $slew]
  if {$corner eq "slow" && $skew > $skew_limit} {
    lappend failures [format "%s skew %.3f ns over %.3f ns" $clock $skew $skew_limit]
  }
  if {$corner eq "typ" && $slew > $clock_slew_limit} {
    lappend failures [format "%s clock pin slew %.3f ns over %.3f ns" $clock $slew $clock_slew_limit]
  }
}

# ----------------------------------------------------------------------------
# SRAM lead over the registers at their pins
# ----------------------------------------------------------------------------

puts $report [format "\n%-36s %8s %8s" SRAM arrival lead]
foreach sram [[ord::get_db_block] getInsts] {
  if {![[$sram getMaster] isBlock]} continue
  set name [$sram getName]
  set lead [sram_lead $sram]
  puts $report [format "%-36s %8.3f %8.3f" $name [clock_arrival [get_pins $name/A_CLK]] $lead]
  if {$corner eq "slow" && ($lead < $lead_low || $lead > $lead_high)} {
    lappend failures [format "%s leads by %.3f ns, outside %.1f to %.1f ns" $name $lead $lead_low $lead_high]
  }
}

# ----------------------------------------------------------------------------
# Tree buffers and net limits
# ----------------------------------------------------------------------------

# Every net of the trees, from each clock pin through buffers and gates
set scene     [sta::cmd_scene]
set buffers   [dict create]
set worst_cap {0.0 none}
set worst_fan {0 none}
set stages    [dict create]
set pending   {}
set trims     0
set leaf_drivers [dict create]
foreach clock {clk mcu_clk} {
  lappend pending [list [[[ord::get_db_block] findBTerm $clock] getNet] 0]
}
while {[llength $pending]} {
  set pending [lassign $pending entry]
  lassign $entry net depth
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr loads
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf* $master] || [string match sg13g2_slgcp* $master]} {
      dict incr buffers $master
      if {[string match clock_trim_* [$inst getName]]} {
        incr trims
      }
      set output [expr {[string match sg13g2_slgcp* $master] ? "GCLK" : "X"}]
      lappend pending [list [[$inst findITerm $output] getNet] [expr {$depth + 1}]]
    } elseif {![[$inst getMaster] isBlock]} {
      dict incr stages $depth
      dict set leaf_drivers [$net getName] 1
    }
  }
  set capacitance [[get_nets [$net getName]] capacitance $scene max]
  if {$capacitance > [lindex $worst_cap 0]} {
    set worst_cap [list $capacitance [$net getName]]
  }
  if {$loads > [lindex $worst_fan 0]} {
    set worst_fan [list $loads [$net getName]]
  }
}
puts $report "\ntree cells"
dict for {master count} $buffers {
  puts $report [format "%-20s %6d" $master $count]
}
puts $report [format "delay trims (clock_trim_*) %6d" $trims]
puts $report [format "nets that drive registers %6d" [dict size $leaf_drivers]]
puts $report "\ncells from clock pin to register, registers"
foreach depth [lsort -integer [dict keys $stages]] {
  puts $report [format "%6d %8d" $depth [dict get $stages $depth]]
}
puts $report [format "largest net capacitance %.3f pF (%s)" [expr {[lindex $worst_cap 0] * 1e12}] [lindex $worst_cap 1]]
puts $report [format "largest net fanout      %d (%s)" {*}$worst_fan]
if {[lindex $worst_cap 0] * 1e12 > 0.3} {
  lappend failures [format "clock net %s at %.3f pF over 0.3 pF" [lindex $worst_cap 1] [expr {[lindex $worst_cap 0] * 1e12}]]
}
if {[lindex $worst_fan 0] > 8} {
  lappend failures [format "clock net %s drives %d loads over 8" {*}[lreverse $worst_fan]]
}

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The flow has no activity from the workload, so data nets take the
# timer's default activity. The clock network's figure follows the clock
# frequency and hardly depends on it.
if {$corner eq "typ"} {
  utl::teeStringBegin
  report_power
  puts $report "\n[utl::teeStringEnd]"
}

foreach failure $failures {
  puts $report "FAIL $failure"
}
close $report

if {[llength $failures]} {
  error "[llength $failures] clock targets missed, first: [lindex $failures 0]"
}
