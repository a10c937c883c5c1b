# ==============================================================================
# global_place.tcl: timing-driven global placement
# ==============================================================================

source $::env(PROJECT_ROOT)/flow/load.tcl
read_stage pdn

global_placement -density $place_density -timing_driven -skip_io

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3

write_stage global_place
