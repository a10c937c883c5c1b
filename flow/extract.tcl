# ==============================================================================
# extract.tcl: parasitics of a routed stage
# ==============================================================================

source $::env(PROJECT_ROOT)/flow/load.tcl
set stage $::env(EXTRACT_STAGE)
read_db $build/$stage.odb

# Extraction drops the router's patches from the session, so this session
# never writes the database.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/$stage.spef.tmp
file rename -force $build/$stage.spef.tmp $build/$stage.spef
