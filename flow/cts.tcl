# ==============================================================================
# cts.tcl: clock trees, SRAM clock pins and timing repair
# ==============================================================================

source $::env(PROJECT_ROOT)/flow/load.tcl
source $::env(PROJECT_ROOT)/flow/figures.tcl
read_stage place

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ------------------------------------------------------------------------------
# Tree settings
# ------------------------------------------------------------------------------
# The kit's fanout limit of 8 holds on clock nets too, so leaf clusters stay at
# 8 sinks and the root is buffered along the trunk.
set cluster_size      8
set cluster_diameter  60
set buffer_distance   100
set root_buffer       sg13g2_buf_16
set tree_buffers      {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set fanout_limit      8

# ------------------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------------------
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# apart from the registers. Their clock pins are taken off the clock net here
# and given buffers of their own beside register leaves once the tree is built.
proc macro_clock_pins {clock} {
  set found {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} { lappend found $iterm }
  }
  return $found
}

set sram_pins [macro_clock_pins core_clk]
set expected 0
foreach pattern [list $bank_pattern $table_pattern] {
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} continue
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[regexp {^([AB]_)?CLK$} [$mterm getName]]} { incr expected }
    }
  }
}
if {[llength $sram_pins] != $expected} {
  error "found [llength $sram_pins] SRAM clock pins on core_clk, expected $expected"
}

foreach iterm $sram_pins {
  $iterm disconnect
}
puts "SRAM clock pins taken off the tree: [llength $sram_pins]"

# ------------------------------------------------------------------------------
# Clock gates beside their registers
# ------------------------------------------------------------------------------
# The placer puts a clock gate next to its enable logic, which for the FIFO
# head lies 870 um from the registers it clocks. The tree builder roots the
# gated tree among the registers, so the gate, which comes in one drive
# strength only, would drive that distance. Each gate is moved to the centre
# of its registers, since its enable has over 1.6 ns to spare.
foreach inst [$block getInsts] {
  if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} continue
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm getInst] eq $inst} continue
    lassign [$iterm getAvgXY] ok x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  if {$count == 0} { error "clock gate [$inst getName] drives nothing" }
  lassign [$inst getLocation] old_x old_y
  set x [expr {int($sum_x / $count)}]
  set y [expr {int($sum_y / $count)}]
  $inst setLocation $x $y
  puts [format "clock gate %-44s %4d registers, moved %6.1f um" [$inst getName] $count \
    [expr {(abs($x - $old_x) + abs($y - $old_y)) / double($dbu)}]]
}
detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Clock tree synthesis
# ------------------------------------------------------------------------------
clock_tree_synthesis \
  -sink_clustering_enable \
  -sink_clustering_size $cluster_size \
  -sink_clustering_max_diameter $cluster_diameter \
  -distance_between_buffers $buffer_distance \
  -root_buf $root_buffer \
  -buf_list $tree_buffers \
  -repair_clock_nets \
  -apply_ndr none

# ------------------------------------------------------------------------------
# Gated tree roots beside their gates
# ------------------------------------------------------------------------------
# The tree builder can leave the first buffer of a gated tree far from its gate
# (325 um, with two banks between, for u_uplink2 in run route_channel), and the
# gate's one drive strength took 0.83 ns over that wire. Each such buffer is
# moved onto its gate, and the distance is checked after legalization.
set gate_buffers {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} continue
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    set load [$iterm getInst]
    if {$load eq $inst || ![string match sg13g2_buf* [[$load getMaster] getName]]} continue
    $load setLocation {*}[$inst getLocation]
    lappend gate_buffers [list $inst $load]
  }
}
puts "gated tree roots moved onto their gates: [llength $gate_buffers]"

# ------------------------------------------------------------------------------
# Root on the spine
# ------------------------------------------------------------------------------
# core_clk enters on the north edge at the spine. The tree builder roots each
# tree at the centre of its sinks, which for core_clk lies on the spine between
# the bank column and the schedule column; that is checked here. An entry
# buffer at the pin then drives the trunk down the spine to the roots.
proc macro_span {pattern} {
  set xs {}
  foreach inst [$::block getInsts] {
    if {![string match $pattern [$inst getName]]} continue
    lappend xs [[$inst getBBox] xMin] [[$inst getBBox] xMax]
  }
  list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]
}

set spine_west [lindex [macro_span $bank_pattern] 1]
set spine_east [lindex [macro_span $table_pattern] 0]
foreach iterm [[$block findNet core_clk] getITerms] {
  set root [$iterm getInst]
  lassign [$root getLocation] x y
  puts [format "core_clk root %-26s at %7.1f %7.1f" [$root getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  if {$x < $spine_west || $x > $spine_east} {
    error "core_clk root [$root getName] lies outside the spine"
  }
}

set core_top [expr {[[$block getCoreArea] yMax] / double($dbu)}]
set pin_box  [[$block findBTerm core_clk] getBBox]
set entry_x  [expr {min(max([$pin_box xMin] / double($dbu), $spine_west / double($dbu) + 20.0), $spine_east / double($dbu) - 20.0)}]
insert_buffer -buffer_cell $root_buffer -net [get_nets core_clk] \
  -location [list $entry_x [expr {$core_top - 10.0}]] -buffer_name clock_entry_core -net_name core_clk_trunk

# ------------------------------------------------------------------------------
# SRAM clock pins beside register leaves
# ------------------------------------------------------------------------------
# Each SRAM clock pin gets a buffer of its own, driven by the parent of a
# register leaf, so it sits at the same depth of the tree as that leaf. A leaf
# qualifies when its driver is a tree buffer with no clock gate between it and
# the root and it drives registers only. A parent qualifies when its driver
# lies on the pin side of the macro, since a wire behind the macro must go
# round it. In run freeze_eco2 the buffer stood at the pin, and the 500 um of
# wire that it added to its parent net slowed the edge at two registers on
# that net to 141 and 151 ps at typical.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc is_ungated {inst} {
  while {1} {
    if {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} { return 0 }
    set input [$inst findITerm A]
    if {$input eq "NULL"} { return 0 }
    set net [$input getNet]
    if {[llength [$net getBTerms]] > 0} { return [expr {[[lindex [$net getBTerms] 0] getName] eq "core_clk"}] }
    set driver [driver_of $net]
    if {$driver eq "NULL"} { return 0 }
    set inst [$driver getInst]
  }
}

proc leaf_entry {net} {
  set driver [driver_of $net]
  if {$driver eq "NULL"} { return {} }
  set inst [$driver getInst]
  if {![string match sg13g2_buf* [[$inst getMaster] getName]]} { return {} }
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} continue
    set load [$iterm getInst]
    if {![string match clkload* [$load getName]] && ![string match sg13g2_sdf* [[$load getMaster] getName]]} {
      return {}
    }
  }
  if {![is_ungated $inst]} { return {} }
  list $inst {*}[$inst getLocation]
}

set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set entry [leaf_entry $net]
  if {[llength $entry]} { lappend leaves $entry }
}
puts "ungated register leaves: [llength $leaves]"

# The tree builder leaves its buffers at their clusters' centres, some on a
# macro's edge, so they are legalized before their sides are judged.
detailed_placement

# Each parent of a register leaf is a candidate, keyed by its driver.
set parents {}
foreach leaf $leaves {
  set parent [[[lindex $leaf 0] findITerm A] getNet]
  set driver [driver_of $parent]
  if {$driver ne "NULL"} { dict set parents $parent [$driver getInst] }
}
puts "parents of register leaves: [dict size $parents]"

# One buffer drives the clock pins of one macro, which lie 30 um apart, so
# eight buffers take eight places on parent nets that the kit's fanout limit
# leaves few of. The buffer stands beside the parent's driver, so the parent
# net gains one buffer input and almost no wire, and the long run to the macro
# hangs on the SRAM buffer alone. The parent whose driver lies nearest the
# pins is taken, on the pin side of the macro.
set graft_reach  650.0
set graft_master sg13g2_buf_16
set macro_pins {}
foreach iterm $sram_pins {
  dict lappend macro_pins [$iterm getInst] $iterm
}

set grafts {}
dict for {macro iterms} $macro_pins {
  set pin_x 0
  set pin_y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] ok x y
    set pin_x [expr {$pin_x + $x / [llength $iterms]}]
    set pin_y [expr {$pin_y + $y / [llength $iterms]}]
  }
  set box [$macro getBBox]
  set pins_down [expr {$pin_y - [$box yMin] < [$box yMax] - $pin_y}]
  set best ""
  set best_distance 0
  dict for {parent driver} $parents {
    lassign [$driver getLocation] x y
    if {($pins_down && $y > [$box yMin]) || (!$pins_down && $y < [$box yMax])} continue
    if {[llength [$parent getITerms]] - 1 >= $fanout_limit} continue
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $parent
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "no register leaf parent for [$macro getName]" }
  set driver [dict get $parents $best]
  if {$best_distance > $graft_reach * $dbu} {
    error [format "%s: nearest leaf parent driver %s lies %.1f um away, over %.1f um" \
      [$macro getName] [$driver getName] [expr {$best_distance / double($dbu)}] $graft_reach]
  }

  set name "clock_sram_[$macro getName]"
  regsub -all {[^A-Za-z0-9_]} $name _ name
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $graft_master] $name]
  set net    [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm X] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  $buffer setLocation {*}[$driver getLocation]
  $buffer setPlacementStatus PLACED
  lappend grafts [list $driver $buffer]
  puts [format "%-28s %d clock pins from %-30s %7.1f um away" [$macro getName] [llength $iterms] \
    [$driver getName] [expr {$best_distance / double($dbu)}]]
}
global_connect

# ------------------------------------------------------------------------------
# Clock fanout and spread
# ------------------------------------------------------------------------------
# Each group of loads moves behind a buffer of its own at the group's centre.
# The edit is made in the database, since get_pins takes the escaped brackets
# of register names as patterns and finds nothing.
proc split_loads {net groups} {
  set master [[ord::get_db] findMaster sg13g2_buf_8]
  foreach group $groups {
    set sum_x 0
    set sum_y 0
    foreach load $group {
      set sum_x [expr {$sum_x + [lindex $load 1]}]
      set sum_y [expr {$sum_y + [lindex $load 2]}]
    }
    set name   "clock_split_[incr ::split_count]"
    set buffer [odb::dbInst_create $::block $master $name]
    set output [odb::dbNet_create $::block ${name}_net]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    foreach load $group {
      [lindex $load 0] disconnect
      [lindex $load 0] connect $output
    }
    $buffer setLocation [expr {int($sum_x / [llength $group])}] [expr {int($sum_y / [llength $group])}]
    $buffer setPlacementStatus PLACED
  }
}
set split_count 0

proc net_loads {net} {
  set driver [driver_of $net]
  set loads {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} continue
    lassign [$iterm getAvgXY] ok x y
    lappend loads [list $iterm $x $y [[$iterm getInst] getMaster]]
  }
  return $loads
}

proc spread {loads} {
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
       [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Halves a group along its longer side until each part spans at most the limit.
proc bisect {loads limit} {
  lassign [spread $loads] width height
  if {[llength $loads] == 1 || $width + $height <= $limit} { return [list $loads] }
  set index [expr {$width >= $height ? 1 : 2}]
  set loads [lsort -integer -index $index $loads]
  set half  [expr {[llength $loads] / 2}]
  concat [bisect [lrange $loads 0 [expr {$half - 1}]] $limit] [bisect [lrange $loads $half end] $limit]
}

# The tree builder can leave a root driving more than 8 branches (16 on the
# ring_clk register tree). Such a net's loads are split, west to east, into
# groups of at most 8, so every load of that net sees the same one extra stage.
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [driver_of $net] eq "NULL"} continue
  set loads [net_loads $net]
  if {[llength $loads] <= $fanout_limit} continue
  set loads [lsort -integer -index 1 $loads]
  set count [expr {int(ceil([llength $loads] / double($fanout_limit)))}]
  set size  [expr {int(ceil([llength $loads] / double($count)))}]
  set groups {}
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    lappend groups [lrange $loads $first [expr {$first + $size - 1}]]
  }
  puts "clock net [$net getName]: [llength $loads] loads split into $count groups"
  split_loads $net $groups
}

# A leaf whose registers lie far apart has a slow edge at its far end (340 ps
# at typical on FIFO entries in run route_channel, against 150 ps). Its
# registers are split into compact groups, each with a buffer of its own.
set leaf_span 150.0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [driver_of $net] eq "NULL"} continue
  set loads [net_loads $net]
  if {[llength $loads] < 2} continue
  set registers 1
  foreach load $loads {
    if {![string match sg13g2_sdf* [[lindex $load 3] getName]]} { set registers 0 }
  }
  if {!$registers} continue
  lassign [spread $loads] width height
  if {($width + $height) / double($dbu) <= $leaf_span} continue
  set groups [bisect $loads [expr {$leaf_span / 2 * $dbu}]]
  puts [format "clock leaf %-40s spans %6.1f um, split into %d groups" [$net getName] \
    [expr {($width + $height) / double($dbu)}] [llength $groups]]
  split_loads $net $groups
}
global_connect

detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Gated trees of core_clk balanced to its free registers
# ------------------------------------------------------------------------------
# The tree builder balances a gated tree against the free ones coarsely, and
# the uplink sample gates hang on a shallow branch of the tree. In run
# freeze_eco2 the registers of uplink 3 were clocked 0.48 ns before the mean
# arrival, against the sign-off bar of 0.5 ns on port registers. A gate whose
# registers are on average one buffer stage or more ahead of the free
# registers gets that many buffers in front of its clock pin. One sg13g2_buf_8
# stage was measured at 0.145 ns at the slow corner in a trial of this step.
set stage_delay  0.145
set stage_master sg13g2_buf_8

set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc clock_gate_of {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} { return $inst }
    set input [$inst findITerm A]
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

set free_sum   0.0
set free_count 0
set gated      {}
foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock]} continue
  set arrival [get_property $pin arrival_max_rise]
  set gate [clock_gate_of [$iterm getNet]]
  if {$gate eq ""} {
    set free_sum [expr {$free_sum + $arrival}]
    incr free_count
  } else {
    dict lappend gated $gate $arrival
  }
}
set free_mean [expr {$free_sum / $free_count}]
puts [format "core_clk free registers: %d, mean arrival at slow %.3f ns" $free_count $free_mean]

set balance_buffers {}
set balance_count   0
dict for {gate arrivals} $gated {
  set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$arrivals]] / [llength $arrivals]}]
  set stages [expr {int(floor(($free_mean - $mean) / $stage_delay))}]
  if {$stages <= 0} continue
  puts [format "clock gate %-44s %4d registers at %.3f ns, buffers ahead: %d" [$gate getName] \
    [llength $arrivals] $mean $stages]
  for {set stage 0} {$stage < $stages} {incr stage} {
    set clock_pin [$gate findITerm CLK]
    set input  [$clock_pin getNet]
    set name   "clock_balance_[incr balance_count]"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $stage_master] $name]
    set net    [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    $clock_pin disconnect
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $net
    $clock_pin connect $net
    $buffer setLocation {*}[$gate getLocation]
    $buffer setPlacementStatus PLACED
    lappend balance_buffers [list $gate $buffer]
  }
}
global_connect
detailed_placement

# Gated roots, SRAM buffers and balance buffers must have stayed beside their
# drivers or gates.
set gate_reach 50.0
foreach pair [concat $gate_buffers $grafts $balance_buffers] {
  lassign $pair gate buffer
  lassign [$gate getLocation] gate_x gate_y
  lassign [$buffer getLocation] buffer_x buffer_y
  set distance [expr {(abs($gate_x - $buffer_x) + abs($gate_y - $buffer_y)) / double($dbu)}]
  if {$distance > $gate_reach} {
    error [format "%s lies %.1f um from %s" [$buffer getName] $distance [$gate getName]]
  }
}

# ------------------------------------------------------------------------------
# Propagated clocks and port budgets
# ------------------------------------------------------------------------------
# The port budgets count from the mean register arrival, which exists only
# now, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_skew -setup
report_clock_skew -hold

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------
# The SRAM inputs need about 1 ns of hold at the slow corner, so hold repair
# may add a buffer at several hundred pins.
repair_timing -setup -setup_margin $setup_margin -verbose
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40 -verbose
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_checks -path_delay max -scenes slow -group_path_count 3 -format end
report_checks -path_delay min -scenes slow -group_path_count 3 -format end
report_checks -path_delay min -scenes fast -group_path_count 3 -format end
report_design_area
stage_figures cts

write_stage cts
