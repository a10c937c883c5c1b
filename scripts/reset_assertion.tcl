# ==============================================================================
# reset_assertion.tcl: reset pins to the registers that act at the fall
# ==============================================================================
# Sign-off times no path through a clear pin, so the registers whose inputs
# change when a reset falls are timed here through the clear of the reset
# flags, against the bound of the constraints (RESET_BOUND, 7.52 ns). A reset
# that reaches them in time acts at the next edge of their clock (Combiner
# Interface, sections 3.1, 3.2 and 8.3). Slow corner at maximum RC, mode func.

source $::env(PROJECT_ROOT)/flow/load.tcl
set ::flow_sdc $::env(PROJECT_ROOT)/constraints/combiner_func.sdc
set ::clock_tree_built 1
set stage [expr {[info exists ::env(RESET_STAGE)] ? $::env(RESET_STAGE) : "final"}]
set bound [expr {[info exists ::env(RESET_BOUND)] ? $::env(RESET_BOUND) : 7.52}]
read_stage $stage
set_propagated_clock [all_clocks]
if {$stage eq "final"} {
  if {![file exists $build/final_max.spef]} { error "no extraction $build/final_max.spef" }
  read_spef -corner slow $build/final_max.spef
} else {
  estimate_parasitics -placement
}
set_max_delay $bound -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]

# Clear arcs count only in the flag registers, so each path is the flag's own
# route to the inputs it clears and not a route through the stages before
# them, which the same reset clears at once.
set sta_preset_clear_arcs_enabled 1
set flag_cells {u_core_reset.* u_core_reset_ring.* u_ring_reset.*}
set others {}
foreach cell [get_cells *] {
  if {[llength [get_pins -quiet [get_full_name $cell]/RESET_B]] == 0} continue
  set name [get_full_name $cell]
  if {[llength [lmap pattern $flag_cells { if {[string match $pattern $name]} { set pattern } else continue }]]} continue
  lappend others $cell
}
if {[llength $others] == 0} { error "no register with a clear found" }
set_disable_timing -from RESET_B -to Q $others
puts "clear arcs disabled in [llength $others] registers"

proc register_pins {pattern pin} {
  set pins {}
  foreach cell [get_cells $pattern] {
    set found [get_pins -quiet [get_full_name $cell]/$pin]
    if {[llength $found]} { lappend pins $found }
  }
  if {[llength $pins] == 0} { error "no register matches $pattern" }
  return $pins
}

# Reset, flag registers, and the registers that act at the fall
set groups [list \
  ring_decision core_rst_n [register_pins u_core_reset_ring.* Q] {} \
  downlink      core_rst_n [register_pins u_core_reset.* Q] [register_pins u_output.dn_* D] \
  ring_output   ring_rst_n [register_pins u_ring_reset.* Q] [register_pins u_ring_slave.ring_out_* D]]

set failures 0
foreach {name port flags ends} $groups {
  set options [list -path_delay max -scenes slow -from [get_ports $port] -through $flags -group_path_count 1]
  if {[llength $ends]} { lappend options -to $ends }
  set paths [find_timing_paths {*}$options]
  if {[llength $paths] == 0} {
    puts "reset_assertion $name: no path found"
    incr failures
    continue
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  puts [format "reset_assertion %-14s %s to %-48s arrival %6.3f ns, slack %+6.3f ns against %.2f ns" $name $port \
    [get_full_name [get_property $path endpoint]] [get_property [lindex [get_property $path points] end] arrival] \
    $slack $bound]
  report_checks {*}$options
  if {$slack < 0} { incr failures }
}
if {$failures > 0} {
  puts "RESET ASSERTION FAIL: $failures groups"
  exit 1
}
puts "RESET ASSERTION PASS"
