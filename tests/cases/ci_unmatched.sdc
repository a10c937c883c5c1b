# ==============================================================================
# ci_unmatched.sdc: flow constraints with a stale register name
# ==============================================================================

source [file join [file dirname [info script]] ../../constraints/combiner_flow.sdc]

# A register that the RTL no longer has.
set_false_path -to [get_pins u_fifo.no_such_register*/D]
