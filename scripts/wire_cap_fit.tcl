# ============================================================================
# wire_cap_fit.tcl : extracted wire capacitance against the placement estimate
# ============================================================================
#
# Reads a routed checkpoint and its nominal SPEF, estimates a sample of nets
# from placement with the platform's wire figures as they stand (without the
# fit of settings.tcl), and prints, by half-perimeter class, the median and
# the 10th and 90th percentiles of extracted over estimated wire capacitance
# for signal nets, and the median for clock nets. This measured the
# wire_cap_fit of flow/settings.tcl.
#
#   BUILD_DIR=build/a0 REV=a0 TOP=satl THREADS=4 CHECKPOINT=9_eco.odb \
#     openroad -no_init -exit scripts/wire_cap_fit.tcl

source flow/load.tcl
load_checkpoint $::env(CHECKPOINT) slow
set ::clock_tree_built 1
read_constraints func free
# the platform's figures alone
source $platform_dir/setRC.tcl

set stem  [file rootname $::env(CHECKPOINT)]
set block [ord::get_db_block]

# Every third net of over 150 um and every 61st net
set sample {}
set index  0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] < 2} continue
  set box [$net getTermBBox]
  set span [expr {([$box dx] + [$box dy]) / double([$block getDbUnitsPerMicron])}]
  incr index
  if {!(($span > 150 && $index % 3 == 0) || $index % 61 == 0)} continue
  set sta_net [get_nets -quiet [$net getName]]
  if {$sta_net eq ""} continue
  lappend sample [list [get_full_name $sta_net] $span [$net getSigType] [$net getName]]
}
if {[llength $sample] < 100} {
  error "only [llength $sample] nets sampled"
}

proc wire_caps {file} {
  global sample
  file delete $file
  foreach item $sample {
    report_net -digits 5 [lindex $item 3] >> $file
  }
  set caps [dict create]
  set source [open $file r]
  set name {}
  while {[gets $source line] >= 0} {
    if {[regexp {^Net (\S+)} $line -> name]} continue
    if {[regexp {^\s*Wire capacitance: ([0-9.]+(?:[eE][+-]?[0-9]+)?)} $line -> cap]} {
      dict set caps $name $cap
    }
  }
  close $source
  if {[dict size $caps] != [llength $sample]} {
    error "$file: [dict size $caps] wire capacitances for [llength $sample] nets"
  }
  return $caps
}

set reports_dir $build/reports
estimate_parasitics -placement
set estimated [wire_caps $reports_dir/wire_cap_fit_estimate.txt]
read_spef $build/$stem.spef
set extracted [wire_caps $reports_dir/wire_cap_fit_extracted.txt]

proc percentile {values share} {
  set values [lsort -real $values]
  return [lindex $values [expr {int($share * ([llength $values] - 1))}]]
}

puts "wire_cap_fit: [llength $sample] nets of $stem, extracted / estimated wire capacitance"
foreach {low high} {0 50 50 150 150 400 400 800 800 1e9} {
  set ratios {}
  foreach item $sample {
    lassign $item name span type
    if {$type ne "SIGNAL" || $span < $low || $span >= $high} continue
    set estimate [dict get $estimated $name]
    if {$estimate <= 0} continue
    lappend ratios [expr {[dict get $extracted $name] / $estimate}]
  }
  if {![llength $ratios]} continue
  puts [format "wire_cap_fit: signal %5.0f to %5.0f um  %4d nets  median %.3f  p10 %.3f  p90 %.3f" \
    $low [expr {min($high, 99999)}] [llength $ratios] [percentile $ratios 0.5] \
    [percentile $ratios 0.1] [percentile $ratios 0.9]]
}
set ratios {}
foreach item $sample {
  lassign $item name span type
  if {$type ne "CLOCK"} continue
  set estimate [dict get $estimated $name]
  if {$estimate > 0} {
    lappend ratios [expr {[dict get $extracted $name] / $estimate}]
  }
}
if {[llength $ratios]} {
  puts [format "wire_cap_fit: clock %4d nets  median %.3f" [llength $ratios] [percentile $ratios 0.5]]
}
