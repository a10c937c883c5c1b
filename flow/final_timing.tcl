# ==============================================================================
# final_timing.tcl: the flow's last reading of setup and hold
# ==============================================================================
# The final database with its own extraction, slow at maximum RC and fast at
# minimum RC, as the ECO rounds read theirs, but under one sign-off mode's
# constraints (FINAL_MODE) in place of the flow's, which leave scan_en and
# test_mode free. Nothing is repaired or written back. The figures go to
# final_<mode>.figures and the worst paths to the log.

source $::env(PROJECT_ROOT)/flow/load.tcl
source $::env(PROJECT_ROOT)/flow/figures.tcl
set mode $::env(FINAL_MODE)
if {$mode ni {func shift}} { error "unknown mode $mode" }
set ::flow_sdc $::env(PROJECT_ROOT)/constraints/combiner_$mode.sdc
set ::clock_tree_built 1
read_stage final
set_propagated_clock [all_clocks]
foreach {corner name} {slow final_max fast final_min} {
  if {![file exists $build/$name.spef]} { error "no extraction $build/$name.spef" }
  read_spef -corner $corner $build/$name.spef
}
set_thread_count $::env(THREADS)

report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay min -scenes slow -group_path_count 5 -format end
report_checks -path_delay min -scenes fast -group_path_count 5 -format end
report_checks -path_delay min -scenes fast -fields {slew cap fanout} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
stage_figures final_$mode
