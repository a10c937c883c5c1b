# ==============================================================================
# pdn.tcl: power grid
# ==============================================================================

source $::env(PROJECT_ROOT)/flow/load.tcl
read_stage scan

# ------------------------------------------------------------------------------
# Supply connections
# ------------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*u_macro} -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern {.*u_macro} -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern {.*u_macro} -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------
# TopMetal1 straps are the block's supply pins. TopMetal2 is left to the chip.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal5 -width $metal5_width -pitch $metal5_pitch \
  -offset $metal5_offset -spacing [expr {$metal5_split - $metal5_width}] -starts_with POWER
add_pdn_stripe -grid core -layer TopMetal1 -width $top1_width -pitch $top1_pitch \
  -offset $top1_offset -spacing [expr {$top1_pitch / 2 - $top1_width}] -starts_with POWER

# Metal1 and Metal5 run in parallel, so the rails reach TopMetal1 by via
# stacks. A rail that lies under a Metal5 strap of its own net blocks that
# stack and is joined to the strap itself. The join is one short via array:
# a stack along the whole overlap blocked every vertical track above the
# rail and left global routing with 36,138 overflows.
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal1 Metal5} -max_columns 8
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# ------------------------------------------------------------------------------
# Macro grids
# ------------------------------------------------------------------------------
# The SRAM supply pins run upright on Metal4. Metal5 straps on the core's pitch
# cross them, so the horizontal straps run unbroken over the whole core.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells [list $bank_master $table_master] \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $metal5_width -pitch $metal5_pitch \
  -offset $metal5_offset -spacing [expr {$metal5_split - $metal5_width}] -starts_with POWER
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

write_stage pdn
