# ==============================================================================
# scan.tcl: replace flops by scan flops
# ==============================================================================

source $::env(PROJECT_ROOT)/flow/load.tcl
read_stage floorplan

# The swap must come before the power grid: scan_replace crashes on IHP once
# the grid exists. Chains are stitched after global placement.
set_dft_config -max_chains $scan_chains -clock_mixing no_mix
scan_replace

set plain 0
set scan  0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match sg13g2_dfrbp* $name]} { incr plain }
  if {[string match sg13g2_sdfrbp* $name]} { incr scan }
}
puts "scan flops $scan, plain flops left $plain"
if {$plain > 0} { error "$plain flops have no scan twin" }

write_stage scan
