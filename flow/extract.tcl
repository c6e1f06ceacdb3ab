# ============================================================================
# extract.tcl : parasitics of a routed checkpoint
# ============================================================================

source flow/load.tcl

# Extraction drops the router's patches, so this session saves nothing but
# the SPEF.
load_checkpoint $::env(CHECKPOINT)
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $build/[file rootname $::env(CHECKPOINT)].spef.new
