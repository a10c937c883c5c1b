# ==============================================================================
# droute.tcl: detailed routing and antenna clean-up
# ==============================================================================

source $::env(PROJECT_ROOT)/flow/load.tcl
set ::clock_tree_built 1
read_stage decap
set_propagated_clock [all_clocks]

if {![grt::have_routes]} { error "decap.odb holds no global routes" }
set_thread_count $::env(THREADS)

# ------------------------------------------------------------------------------
# Detailed routing
# ------------------------------------------------------------------------------
set drc_report $build/droute_drc.rpt
set route_args [list \
  -output_drc $drc_report \
  -output_maze $build/droute_maze.log \
  -drc_report_iter_step 5 \
  -verbose 1]
detailed_route {*}$route_args

# Each diode round reruns the router's first passes, so at most two follow.
for {set round 0} {$round < 2} {incr round} {
  if {![check_antennas]} break
  repair_antennas sg13g2_antennanp -iterations 1
  detailed_route {*}$route_args
}

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
check_antennas -report_file $build/droute_antennas.rpt
set markers 0
if {[file exists $drc_report]} {
  set file [open $drc_report]
  foreach line [split [read $file] \n] {
    if {[string match "violation type:*" [string trim $line]]} { incr markers }
  }
  close $file
}
puts "detailed route: $markers router markers"
set file [open $build/droute.figures w]
puts $file [format "%-22s %s\n%-22s %8d" stage droute router_markers $markers]
close $file
report_design_area

write_stage droute
