# ==============================================================================
# bank_report.tcl: read-data nets and slack of each skew bank
# ==============================================================================

source $::env(PROJECT_ROOT)/flow/load.tcl
source $::env(PROJECT_ROOT)/scripts/report_load.tcl
set stage  $::env(REPORT_STAGE)
set output $::env(REPORT_OUT)
load_report_stage $stage constraints/combiner_func.sdc

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set slow  [sta::find_scene slow]

# ------------------------------------------------------------------------------
# Net lengths
# ------------------------------------------------------------------------------
# Routed length from the database's wires: the sum of the segments between
# the points of each path, vias and patches aside. A net without wires counts
# by the half perimeter of its pins, and the report says so.
set estimated 0
proc net_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    incr ::estimated
    set box [$net getTermBBox]
    return [expr {([$box dx] + [$box dy]) / double($::dbu)}]
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set total 0
  set last {}
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $::odb::dbWireDecoder_END_DECODE} break
    if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      set last {}
    } elseif {$opcode == $::odb::dbWireDecoder_POINT || $opcode == $::odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
      if {[llength $last]} { incr total [expr {abs($x - [lindex $last 0]) + abs($y - [lindex $last 1])}] }
      set last [list $x $y]
    }
  }
  expr {$total / double($::dbu)}
}

proc longest {nets} {
  set best ""
  set best_length -1.0
  foreach net $nets {
    set length [net_length $net]
    if {$length > $best_length} {
      set best $net
      set best_length $length
    }
  }
  list $best $best_length
}

# Data nets driven along a timing path. The path's pins include the launch
# clock's tree, which is left out.
proc path_nets {path_end} {
  set nets {}
  foreach pin [[$path_end path] pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || ![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ne "CLOCK"} { lappend nets $net }
  }
  return $nets
}

# ------------------------------------------------------------------------------
# Banks
# ------------------------------------------------------------------------------
set operands [get_pins -quiet {g_term*.u_multiplier.sample_i*/D g_term*.u_multiplier.sample_q*/D}]
if {[llength $operands] == 0} { error "no multiplier operand registers found" }

set lines {}
lappend lines "Skew bank read paths of $stage at slow_1p08V_125C"
lappend lines ""
lappend lines [format "%-8s %8s %-30s %8s %-30s %8s %-38s %8s %8s %6s" \
  bank "pin um" "longest pin net" "out um" "longest capture output" "path um" "longest net to the operands" \
  "read ns" "xbar ns" paths]

set failures 0
foreach bank {0 1 2 3 4} {
  set macro [$block findInst u_bank$bank.u_ram.u_macro]
  if {$macro eq "NULL"} { error "no macro u_bank$bank.u_ram.u_macro" }

  # Read data pins to the capture registers
  set pin_nets {}
  foreach iterm [$macro getITerms] {
    if {![string match B_DOUT* [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] < 2} continue
    lappend pin_nets $net
  }
  lassign [longest $pin_nets] pin_net pin_length

  set read_ends [find_timing_paths -from [get_pins u_bank$bank.u_ram.u_macro/B_CLK] \
    -to [get_pins u_bank$bank.read_sample*/D] -path_delay max -scenes slow \
    -group_path_count 1000 -endpoint_path_count 1]
  set read_slack [expr {[llength $read_ends] ? \
    [tcl::mathfunc::min {*}[lmap end $read_ends { $end slack }]] * 1e9 : "nan"}]

  # Capture registers to the multiplier operand registers
  set captures [get_pins -quiet "u_bank$bank.read_sample*/CLK u_bank$bank.bypass_sample*/CLK u_bank$bank.bypass_hit*/CLK"]
  set ends [find_timing_paths -from $captures -to $operands -path_delay max -scenes slow \
    -group_path_count 10000 -endpoint_path_count 1]
  set crossbar_nets {}
  set slacks {}
  foreach end $ends {
    lappend slacks [$end slack]
    lappend crossbar_nets {*}[path_nets $end]
  }
  if {[llength $ends] == 0} {
    incr failures
    lappend lines "u_bank$bank has no timed path to the multiplier operand registers"
    continue
  }
  lassign [longest [lsort -unique $crossbar_nets]] crossbar_net crossbar_length

  set capture_nets {}
  foreach inst [$block getInsts] {
    if {![string match "u_bank$bank.read_sample*" [$inst getName]]} continue
    set net [[$inst findITerm Q] getNet]
    if {$net ne "NULL"} { lappend capture_nets $net }
  }
  lassign [longest $capture_nets] capture_net capture_length
  set crossbar_slack [expr {[tcl::mathfunc::min {*}$slacks] * 1e9}]

  lappend lines [format "%-8s %8.1f %-30s %8.1f %-30s %8.1f %-38s %8.3f %8.3f %6d" \
    u_bank$bank $pin_length [$pin_net getName] $capture_length [$capture_net getName] \
    $crossbar_length [$crossbar_net getName] $read_slack $crossbar_slack [llength $ends]]
}

lappend lines ""
lappend lines "pin um: longest net from the macro's read data pins to the capture registers"
lappend lines "out um: longest net from a capture register's output into the crossbar"
lappend lines "path um: longest net on the worst path from the bank's capture registers to each operand register"
lappend lines "read ns: worst slack from the macro clock to the capture registers"
lappend lines "xbar ns: worst slack from the bank's capture registers to the operand registers"
if {$estimated > 0} { lappend lines "$estimated nets had no wires and were counted by half perimeter" }

set text [join $lines \n]
puts $text
set file [open $output w]
puts $file $text
close $file
if {$failures > 0} { error "$failures banks have no path to the multipliers" }
