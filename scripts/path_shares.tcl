# ============================================================================
# path_shares.tcl : worst paths split into logic and wire delay
# ============================================================================

source flow/load.tcl

# One corner a session, as at sign-off. With SPEF given, its parasitics
# are read; otherwise those of the checkpoint's global routes.
set corner $::env(CORNER)
load_checkpoint $::env(CHECKPOINT) $corner
set ::clock_tree_built 1
read_constraints $::env(MODE)
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -global_routing
}

set kind [expr {$corner eq "slow" ? "max" : "min"}]
set name [file rootname $::env(CHECKPOINT)]
set path $reports/${name}_paths_$::env(MODE)_$corner.rpt
report_checks -path_delay $kind -group_path_count 1 -fields {input_pins} -digits 3 > $path

# ----------------------------------------------------------------------------
# Shares
# ----------------------------------------------------------------------------

# In the data path an input pin's delay is the wire into it and an output
# pin's delay is its cell's arc. The clock paths are left out.
set stream [open $path]
set lines  [split [read $stream] \n]
close $stream

set summary {}
set in_data 0
set started 0
foreach line $lines {
  if {[regexp {^Startpoint: (\S+)} $line all startpoint]} {
    set logic 0.0
    set wire  0.0
    set levels 0
    set in_data 0
    set started 0
    set launched 0
    continue
  }
  if {[regexp {^Endpoint: (\S+)} $line all endpoint]} {
    continue
  }
  # The capture clock's lines follow the data path and are not counted.
  if {[regexp {clock network delay|input external delay} $line] && !$launched} {
    set in_data 1
    set launched 1
    continue
  }
  if {[regexp {data arrival time} $line] && $in_data} {
    set in_data 0
    set total [expr {$logic + $wire}]
    if {$total <= 0.0} {
      error "no data path read for $startpoint"
    }
    lappend summary [format "%s -> %s: logic %.3f ns (%.0f%%), wire %.3f ns (%.0f%%), %d cells" \
      $startpoint $endpoint $logic [expr {100.0 * $logic / $total}] $wire [expr {100.0 * $wire / $total}] $levels]
    continue
  }
  if {!$in_data || [regexp {external delay} $line]} continue
  if {![regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[v^]\s+(\S+)} $line all delay time pin_name]} continue

  # The launching register's clock pin has no delay of its own.
  if {!$started} {
    set started 1
    if {$delay == 0.0} continue
  }
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    set port [get_ports -quiet $pin_name]
    if {$port eq ""} {
      error "unknown pin $pin_name in the path report"
    }
    set direction [expr {[get_property $port direction] eq "input" ? "output" : "input"}]
  } else {
    set direction [get_property $pin direction]
  }
  if {$direction eq "output"} {
    set logic [expr {$logic + $delay}]
    incr levels
  } else {
    set wire [expr {$wire + $delay}]
  }
}

if {![llength $summary]} {
  error "no path in $path"
}
set channel [open $path a]
puts $channel "\nshares, $::env(MODE) mode, $corner corner, $kind paths"
foreach entry $summary {
  puts $channel $entry
  puts "path_shares: $entry"
}
close $channel
