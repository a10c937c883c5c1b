# ==============================================================================
# finish.tcl: filler, final checks and final views
# ==============================================================================

source $::env(PROJECT_ROOT)/flow/load.tcl
set ::clock_tree_built 1
read_stage eco3
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Filler
# ------------------------------------------------------------------------------
# Plain filler only: the kit's decap cells break M1.b beside some cells.
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    puts "unrouted net [$net getName]"
    incr unrouted
  }
}
if {$unrouted > 0} { error "$unrouted nets have no wires" }
if {[check_antennas -report_file $build/finish_antennas.rpt]} {
  puts "antenna violations remain: see $build/finish_antennas.rpt"
}
report_design_area

# ------------------------------------------------------------------------------
# Final views
# ------------------------------------------------------------------------------
# The database and the DEF are written before any extraction, which would drop
# the router's patches.
write_def $build/final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2} $build/final.v
write_sdc -no_timestamp $build/final.sdc
write_stage final
