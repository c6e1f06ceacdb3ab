# ============================================================================
# final.tcl : final database, netlists, parasitics and timing
# ============================================================================

source flow/load.tcl
source flow/extract.tcl

load_checkpoint 10_fill.odb {slow fast}
set ::clock_tree_built 1
read_constraints func

# ----------------------------------------------------------------------------
# Database and netlists
# ----------------------------------------------------------------------------

# Extraction drops the router's patches, so the layout is written first.
save_checkpoint 11_final.odb
write_def $build/11_final.def.new

# Fill and other cells without a signal pin are left out of the logical
# netlist and kept, with the supplies, in the physical one.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $build/11_final.v.new
write_verilog -include_pwr_gnd $build/11_final_physical.v.new
write_sdc -no_timestamp $build/11_final.sdc.new

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Nominal, and maximum and minimum RC as sign-off reads them
extract_corners $build/11_final .new
read_corner_parasitics $build/11_final

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

set report $reports/11_timing_func.rpt.new
set channel [open $report w]
puts $channel "mode func, corners slow and fast, extracted parasitics"
close $channel

report_worst_slack -max -digits 3 >> $report
report_tns -max -digits 3         >> $report
report_worst_slack -min -digits 3 >> $report
report_tns -min -digits 3         >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew capacitance fanout} -digits 3 >> $report
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3 >> $report
report_clock_skew -digits 3       >> $report
report_design_area                >> $report
