# ==============================================================================
# combiner_func.sdc: functional mode
# ==============================================================================

set core_period 7.52
set ring_period 40.0
source [file join [file dirname [info script]] combiner_clocks.sdc]

# Scan muxes and reset bypasses are held in their functional state.
set_case_analysis 0 [get_ports test_mode]
# Scan shift is off, so clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# Port budgets (ns)
set up_delay       3.0
set dn_delay       3.75
set ring_in_delay  18.0
set ring_out_delay 18.0
set core_test_delay [expr {0.4 * $core_period}]
set ring_test_delay [expr {0.4 * $ring_period}]
source [file join [file dirname [info script]] combiner_interfaces.sdc]
