# ==============================================================================
# combiner_shift.sdc: scan shift mode
# ==============================================================================

set core_period 40.0
set ring_period 40.0
source [file join [file dirname [info script]] combiner_clocks.sdc]

# Test mode selects the scan path and lets the reset ports drive every register.
set_case_analysis 1 [get_ports test_mode]
# Shift holds every scan mux on its scan input and every clock gate open.
set_case_analysis 1 [get_ports scan_en]

# Port budgets (ns), 40 % of the shift period on every port
set up_delay       [expr {0.4 * $core_period}]
set dn_delay       [expr {0.4 * $core_period}]
set ring_in_delay  [expr {0.4 * $ring_period}]
set ring_out_delay [expr {0.4 * $ring_period}]
set core_test_delay [expr {0.4 * $core_period}]
set ring_test_delay [expr {0.4 * $ring_period}]
source [file join [file dirname [info script]] combiner_interfaces.sdc]
