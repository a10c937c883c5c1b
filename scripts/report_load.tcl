# ==============================================================================
# report_load.tcl: database, constraints and parasitics for a report
# ==============================================================================

# Extracted parasitics are used when the stage has them beside its database,
# otherwise placement estimates.
proc load_report_stage {stage sdc} {
  set database $::build/$stage.odb
  if {![file exists $database]} { error "no database $database" }
  read_db $database
  set ::clock_tree_built 1
  read_sdc $::env(PROJECT_ROOT)/$sdc
  source $::platform_dir/setRC.tcl
  set_propagated_clock [all_clocks]

  set spef $::build/$stage.spef
  if {[file exists $spef]} {
    foreach corner {slow fast} { read_spef -corner $corner $spef }
    puts "parasitics: $spef"
  } else {
    estimate_parasitics -placement
    puts "parasitics: placement estimate"
  }
}
