# ==============================================================================
# stitch.tcl: scan chains in placement order
# ==============================================================================

source $::env(PROJECT_ROOT)/flow/load.tcl
read_stage global_place

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Scan flops by clock
# ------------------------------------------------------------------------------
proc is_scan_flop {inst} {
  string match sg13g2_sdf* [[$inst getMaster] getName]
}

foreach clock {core_clk ring_clk} {
  set members($clock) {}
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[is_scan_flop $inst]} { lappend members($clock) $inst }
  }
}

set assigned [concat $members(core_clk) $members(ring_clk)]
set total 0
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} { incr total }
}
if {[llength [lsort -unique $assigned]] != $total || [llength $assigned] != $total} {
  error "scan flops by clock: [llength $members(core_clk)] core, [llength $members(ring_clk)] ring, $total in all"
}

# A flop whose data comes from the other clock, or is a constant (the first
# stage of a reset synchronizer), is a synchronizer's first stage.
set domain {}
foreach clock {core_clk ring_clk} {
  foreach inst $members($clock) { dict set domain [$inst getName] $clock }
}

# A reset synchronizer samples its pin, which may reach it through buffers.
proc first_stage {inst} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} { return 0 }
  set own [dict get $::domain [$inst getName]]
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return 1 }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      set master [[$driver getMaster] getName]
      if {[string match sg13g2_tie* $master]} { return 1 }
      set name [$driver getName]
      if {[dict exists $::domain $name] && [dict get $::domain $name] ne $own} { return 1 }
      if {[string match sg13g2_buf_* $master]} { set next [[$driver findITerm A] getNet] }
    }
    if {$next eq "NULL"} { return 0 }
    set net $next
  }
  return 0
}

# ------------------------------------------------------------------------------
# Ordering
# ------------------------------------------------------------------------------
proc location {inst} {
  lassign [$inst getLocation] x y
  list $inst $x $y
}

# Each chain covers one vertical strip and runs down its west half and up its
# east half, so that both of its ends lie near the scan pins on the north edge.
proc order_chains {insts count} {
  set placed [lsort -integer -index 1 [lmap inst $insts { location $inst }]]
  set size   [expr {int(ceil([llength $placed] / double($count)))}]
  set chains {}
  for {set index 0} {$index < $count} {incr index} {
    set strip [lrange $placed [expr {$index * $size}] [expr {($index + 1) * $size - 1}]]
    set half  [expr {[llength $strip] / 2}]
    set down  [lsort -integer -decreasing -index 2 [lrange $strip 0 [expr {$half - 1}]]]
    set up    [lsort -integer -index 2 [lrange $strip $half end]]
    set chain [lmap item [concat $down $up] { lindex $item 0 }]
    set last [expr {[llength $chain] - 1}]
    while {$last >= 0 && [first_stage [lindex $chain $last]]} { incr last -1 }
    if {$last < 0} { error "chain $index holds only synchronizer first stages" }
    set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]
    lappend chains $chain
  }
  return $chains
}

set chains [concat \
  [order_chains $members(core_clk) [expr {$scan_chains - 1}]] \
  [order_chains $members(ring_clk) 1]]

# ------------------------------------------------------------------------------
# Connections
# ------------------------------------------------------------------------------
proc port_net {name} {
  set term [$::block findBTerm $name]
  set net  [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $term connect $net
  }
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm Q]
  set net   [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

proc attach {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect $net
}

# scan_out is tied low in the RTL: drop the tie and drive the port from the
# chain's last flop.
proc drive_port {name net} {
  set term [$::block findBTerm $name]
  set old  [$term getNet]
  if {$old ne "NULL"} {
    $term disconnect
    foreach iterm [$old getITerms] {
      set driver [$iterm getInst]
      if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
        $iterm disconnect
        odb::dbInst_destroy $driver
      }
    }
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  $term connect $net
}

set scan_enable [port_net scan_en]
set report [open $build/scan_chains.txt w]
for {set index 0} {$index < [llength $chains]} {incr index} {
  set chain    [lindex $chains $index]
  set previous [port_net "scan_in\[$index\]"]
  foreach inst $chain {
    attach $inst SCE $scan_enable
    attach $inst SCD $previous
    set previous [output_net $inst]
  }
  drive_port "scan_out\[$index\]" $previous
  set clock [dict get $domain [[lindex $chain 0] getName]]
  puts $report [format "chain %d %s %d %s %s" $index $clock [llength $chain] \
    [[lindex $chain 0] getName] [[lindex $chain end] getName]]
}
close $report
puts [read [open $build/scan_chains.txt]]

write_stage stitch
