# ============================================================================
# extract.tcl : parasitics of a routed checkpoint at each corner
# ============================================================================

# The corner scales of the extraction are set in settings.tcl
# (extraction_scales).

# Writes STEM.spef (nominal) and STEM_CORNER.spef. The nominal file goes
# through NOMINAL_SUFFIX, so that make can keep an unchanged one.
proc extract_corners {stem {nominal_suffix ""}} {
  global platform_dir extraction_scales
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
  write_spef $stem.spef$nominal_suffix

  dict for {corner scale} $extraction_scales {
    set source [open $stem.spef$nominal_suffix r]
    set target [open ${stem}_$corner.spef w]
    while {[gets $source line] >= 0} {
      if {[string match {\*C_UNIT *} $line]} {
        lassign $line keyword value unit
        puts $target "*C_UNIT [expr {$value * $scale}] $unit"
        break
      }
      puts $target $line
    }
    fcopy $source $target
    close $source
    close $target
  }
}

# Reads the corner files of a checkpoint into a session with both corners.
proc read_corner_parasitics {stem} {
  global extraction_scales
  foreach corner [dict keys $extraction_scales] {
    read_spef -corner $corner ${stem}_$corner.spef
  }
}

# ----------------------------------------------------------------------------
# Extraction stage
# ----------------------------------------------------------------------------

# Extraction drops the router's patches, so this session saves nothing but
# the SPEF files.
if {[info exists ::env(CHECKPOINT)]} {
  source flow/load.tcl
  load_checkpoint $::env(CHECKPOINT)
  extract_corners $build/[file rootname $::env(CHECKPOINT)] .new
}
