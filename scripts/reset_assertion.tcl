# ==============================================================================
# reset_assertion.tcl: reset pins to the port registers
# ==============================================================================
# Sign-off times no path through a clear pin, so this script does, in mode func
# at the slow corner. No reset pin may reach a D input of ring_out_* or dn_*,
# or those ports, by a path that no clock edge starts, since such a path lets a
# fall just before an edge register part of a word. The one path allowed, from
# each pin, is the ring side's accept decision (Combiner Interface, section
# 8.3), which a single register samples, and it must meet the 7.52 ns bound of
# the constraints. The clears that do start at an edge, from the ring reset
# and from the downlink clear register, are timed to the ports against the
# output delays of the constraints. RESET_TEST_MODE=1 holds test_mode at 1,
# where the pins bypass the synchronizers, and RESET_MARGIN asks more slack;
# the bad run uses both and must fail.

source $::env(PROJECT_ROOT)/flow/load.tcl
set ::flow_sdc $::env(PROJECT_ROOT)/constraints/combiner_func.sdc
set ::clock_tree_built 1
set stage  [expr {[info exists ::env(RESET_STAGE)] ? $::env(RESET_STAGE) : "final"}]
set margin [expr {[info exists ::env(RESET_MARGIN)] ? $::env(RESET_MARGIN) : 0.0}]
read_stage $stage
set_propagated_clock [all_clocks]
if {$stage eq "final"} {
  if {![file exists $build/final_max.spef]} { error "no extraction $build/final_max.spef" }
  read_spef -corner slow $build/final_max.spef
} else {
  estimate_parasitics -placement
}
if {[info exists ::env(RESET_TEST_MODE)] && $::env(RESET_TEST_MODE)} {
  set_case_analysis 1 [get_ports test_mode]
  puts "test_mode held at 1"
}
set sta_preset_clear_arcs_enabled 1

proc register_pins {pattern pin} {
  set pins {}
  foreach cell [get_cells $pattern] {
    set found [get_pins -quiet [get_full_name $cell]/$pin]
    if {[llength $found]} { lappend pins $found }
  }
  if {[llength $pins] == 0} { error "no register matches $pattern with pin $pin" }
  return $pins
}

set failures 0

# ------------------------------------------------------------------------------
# Unclocked paths
# ------------------------------------------------------------------------------
set port_d     [concat [register_pins u_ring_slave.ring_out_* D] [register_pins u_output.dn_* D]]
set port_names [get_ports {ring_out_data* ring_out_valid ring_out_sop dn_i* dn_q* dn_valid dn_sof}]
set decision   {u_ring_slave.ring_out_data\[9\]*}
# Paths are read out before any report, which would end their search.
set found {}
foreach pin {core_rst_n ring_rst_n} {
  set paths [find_timing_paths -path_delay max -scenes slow -from [get_ports $pin] \
    -to [concat $port_d $port_names] -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach path $paths {
    lappend found $pin [get_full_name [get_property $path endpoint]] \
      [get_property [lindex [get_property $path points] end] arrival] [get_property $path slack]
  }
}
set decisions {}
foreach {start end arrival slack} $found {
  if {[string match $decision $end]} {
    lappend decisions $start
    puts [format "reset_assertion decision      %s to %s, arrival %6.3f ns, slack %+6.3f ns, margin %.2f ns" \
      $start $end $arrival $slack $margin]
    if {$slack < $margin} { incr failures }
    continue
  }
  puts [format "reset_assertion unclocked     %s to %s, no clock edge starts it" $start $end]
  set to [get_ports -quiet $end]
  if {[llength $to] == 0} { set to [get_pins $end] }
  report_checks -path_delay max -scenes slow -from [get_ports $start] -to $to
  incr failures
}
# The allowed paths run through the clear pin of the ring side's refusal flag,
# so a search that misses them does not follow clear pins at all.
foreach pin {core_rst_n ring_rst_n} {
  if {[lsearch -exact $decisions $pin] < 0} {
    puts "reset_assertion decision      no path from $pin to the accept decision found"
    incr failures
  }
}

# ------------------------------------------------------------------------------
# Clears started at an edge
# ------------------------------------------------------------------------------
set groups [list \
  ring_output u_ring_reset.stage2* [register_pins u_ring_slave.ring_out_* RESET_B] {ring_out_data* ring_out_valid ring_out_sop} \
  downlink    u_output.clear_stage* [register_pins u_output.dn_* RESET_B]          {dn_i* dn_q* dn_valid dn_sof}]

foreach {name source clears ports} $groups {
  set options [list -path_delay max -scenes slow -from [get_cells $source] -through $clears \
    -to [get_ports $ports] -group_path_count 1]
  set paths [find_timing_paths {*}$options]
  if {[llength $paths] == 0} {
    puts "reset_assertion $name: no path found"
    incr failures
    continue
  }
  set path  [lindex $paths 0]
  set slack [get_property $path slack]
  puts [format "reset_assertion %-14s %s to %-20s arrival %6.3f ns, slack %+6.3f ns, margin %.2f ns" $name \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
    [get_property [lindex [get_property $path points] end] arrival] $slack $margin]
  report_checks {*}$options
  if {$slack < $margin} { incr failures }
}

if {$failures > 0} {
  puts "RESET ASSERTION FAIL: $failures"
  exit 1
}
puts "RESET ASSERTION PASS"
