# ==============================================================================
# eco_sizing.tcl: last ECO round, by sizing alone
# ==============================================================================
# Each round of eco.tcl adds buffers in repair_design without the parasitics of
# the nets that it makes (design review item L2). In run release_1_4 every
# round left such a buffer on the FIFO head select: the third round's
# sg13g2_buf_1 drove 0.20 pF of routed wire, and the final database came out
# at -0.93 ns of setup. This round runs eco.tcl once more on the third round's
# extraction, with repair_design left out and setup repaired by sizing and pin
# swaps alone, so that no signal net is new and the parasitics it reads are
# those of the routed wires. Hold buffers are still added beside their pins.

rename repair_design repair_design_with_buffers
proc repair_design {args} {
  puts "sizing round: repair_design left out"
}

rename repair_timing repair_timing_all_moves
proc repair_timing {args} {
  if {"-setup" in $args} { lappend args -sequence "sizeup,swap" }
  repair_timing_all_moves {*}$args
}

source $::env(PROJECT_ROOT)/flow/eco.tcl
