# ==============================================================================
# decap_evidence.tcl: decap fill on a copy of the routed database
# ==============================================================================

source $::env(PROJECT_ROOT)/flow/load.tcl
set out $::env(EVIDENCE_DIR)
read_db $out/routed.odb

# ------------------------------------------------------------------------------
# Fill as the platform fills
# ------------------------------------------------------------------------------
# The platform's FILL_CELLS, placed after detailed routing by its fill step.
remove_fillers
filler_placement {sg13g2_fill_1 sg13g2_fill_2 sg13g2_decap_4 sg13g2_decap_8}
global_connect
check_placement -verbose

set counts [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_decap_* $master] || [string match sg13g2_fill_* $master]} { dict incr counts $master }
}
dict for {master count} $counts { puts [format "%-16s %6d" $master $count] }

write_def $out/final.def
write_db $out/final.odb
