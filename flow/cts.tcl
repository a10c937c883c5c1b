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
# Capture registers at their SRAM pins
# ------------------------------------------------------------------------------
# The tree is built round the registers' places, so capture registers that the
# placer left far from their SRAM pins, or behind their macro, move to the pin
# side now. The ECO moved them after routing in release 1.1 and in run
# clock_trial, where the move put two of them across schedule macro 1 from
# their clock leaf and the leaf patch then sent a clock net round the macro.
source $::env(PROJECT_ROOT)/flow/capture.tcl
set capture_count 0
foreach move [capture_moves $block] {
  lassign $move inst x y
  lassign [$inst getLocation] old_x old_y
  $inst setLocation $x $y
  incr capture_count
  puts [format "capture register %-44s moved %6.1f um" [$inst getName] \
    [expr {(abs($x - $old_x) + abs($y - $old_y)) / double($dbu)}]]
}
puts "capture registers moved to their SRAM pins: $capture_count"
if {$capture_count > 0} { detailed_placement }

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
# Channels
# ------------------------------------------------------------------------------
# Only Metal5 crosses an SRAM, and it runs east to west, so a clock wire from
# one channel of a macro column to another must leave the column at the spine
# and come back. The tree builder sees no macros: it put branch buffers of the
# FIFO trees under schedule macro 1 for leaves above it, and leaf buffers of
# the bank channels behind banks 1 and 2 (run closure_clean). Each channel
# therefore gets its own trees below buffers at its spine end, and no tree
# that the builder makes holds sinks of two channels or of a channel and the
# spine. A channel is a gap between keep-outs (macro plus halo) of one column.
set halo       [expr {round($macro_halo * $dbu)}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core       [$block getCoreArea]

set keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend keepouts [list [$inst getName] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                         [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

# Columns of macros whose keep-outs overlap in x
set columns {}
foreach keepout [lsort -integer -index 1 $keepouts] {
  lassign $keepout name x0 y0 x1 y1
  set last [lindex $columns end]
  if {[llength $columns] && $x0 < [lindex $last 1]} {
    lset columns end [list [lindex $last 0] [expr {max([lindex $last 1], $x1)}] [concat [lindex $last 2] [list $keepout]]]
  } else {
    lappend columns [list $x0 $x1 [list $keepout]]
  }
}

set channels {}
set core_middle [expr {([$core xMin] + [$core xMax]) / 2}]
foreach column $columns {
  lassign $column x0 x1 members
  set opens_east [expr {($x0 + $x1) / 2 < $core_middle}]
  set low   [$core yMin]
  set below "the core edge"
  foreach keepout [lsort -integer -index 2 $members] {
    lassign $keepout name box_x0 box_y0 box_x1 box_y1
    if {$box_y0 - $low >= 2 * $row_height} {
      lappend channels [list "$below to $name" $x0 $low $x1 $box_y0 $opens_east]
    }
    set low   [expr {max($low, $box_y1)}]
    set below $name
  }
  if {[$core yMax] - $low >= 2 * $row_height} {
    lappend channels [list "$below to the core edge" $x0 $low $x1 [$core yMax] $opens_east]
  }
}
foreach channel $channels {
  lassign $channel name x0 y0 x1 y1 opens_east
  puts [format "channel %-54s x %7.1f to %7.1f, y %7.1f to %7.1f, spine end %s" $name \
    [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$y1 / double($dbu)}] \
    [expr {$opens_east ? "east" : "west"}]]
}
if {[llength $channels] == 0} { error "no channels between the macros" }

# Index of the channel that holds a point, or spine
proc channel_of {x y} {
  set found spine
  set nearest 0
  set index 0
  foreach channel $::channels {
    lassign $channel name x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1} {
      set distance [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0)}]
      if {$found eq "spine" || $distance < $nearest} {
        set found   $index
        set nearest $distance
      }
    }
    incr index
  }
  return $found
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# A load lies across a macro from its driver when both lie within the x span
# of the macro's keep-out, one below it and the other above it. A point inside
# the keep-out and over the macro itself, such as an SRAM's own clock pin,
# takes the side of the macro's nearer edge, as in the clock report; a point in
# the keep-out beside the macro's ends takes no side.
proc keepout_side {keepout x y} {
  lassign $keepout name x0 y0 x1 y1
  if {$y < $y0} { return below }
  if {$y > $y1} { return above }
  if {$x < $x0 + $::halo || $x > $x1 - $::halo} { return none }
  expr {$y - ($y0 + $::halo) < ($y1 - $::halo) - $y ? "below" : "above"}
}

proc across {driver load} {
  lassign $driver driver_x driver_y
  lassign $load load_x load_y
  foreach keepout $::keepouts {
    lassign $keepout name x0 y0 x1 y1
    if {$driver_x < $x0 || $driver_x > $x1 || $load_x < $x0 || $load_x > $x1} continue
    set driver_side [keepout_side $keepout $driver_x $driver_y]
    set load_side   [keepout_side $keepout $load_x $load_y]
    if {$driver_side ne "none" && $load_side ne "none" && $driver_side ne $load_side} { return 1 }
  }
  return 0
}

proc in_keepout {x y} {
  foreach keepout $::keepouts {
    lassign $keepout name x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { return 1 }
  }
  return 0
}

# Place of a cell at the spine end of a channel, level with y where the
# channel leaves room
proc spine_end {channel y master} {
  lassign [lindex $::channels $channel] name x0 y0 x1 y1 opens_east
  set margin [expr {2 * $::row_height}]
  set y [expr {int(min(max($y, $y0 + $margin), $y1 - $margin - [$master getHeight]))}]
  set x [expr {$opens_east ? $x1 + $margin : $x0 - $margin - [$master getWidth]}]
  list $x $y
}

# The loads of a net that lie in more than one place move, place by place,
# behind a buffer of their own: a channel's at the channel's spine end, level
# with their mean, and the spine's at their centre. Each sub-tree of the net
# then hangs below one buffer, which the balance step can delay or move up.
# Clock gates stay on a clock root net, at the top of the tree beside the
# place buffers, since each drives a tree of its own.
# A buffer of its own in front of loads (iterm, x, y) of a clock net
proc load_buffer {master name net loads x y} {
  set buffer [odb::dbInst_create $::block $master $name]
  set output [odb::dbNet_create $::block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  foreach load $loads {
    [lindex $load 0] disconnect
    [lindex $load 0] connect $output
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

set channel_buffer_count 0
proc channel_buffers {net} {
  set root [llength [$net getBTerms]]
  set groups {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {$root && [string match sg13g2_slgcp* [[[$iterm getInst] getMaster] getName]]} continue
    lassign [$iterm getAvgXY] ok x y
    dict lappend groups [channel_of $x $y] [list $iterm $x $y]
  }
  if {[dict size $groups] < 2} return
  set master [[ord::get_db] findMaster $::root_buffer]
  dict for {channel loads} $groups {
    set sum_x 0
    set sum_y 0
    foreach load $loads {
      set sum_x [expr {$sum_x + [lindex $load 1]}]
      set sum_y [expr {$sum_y + [lindex $load 2]}]
    }
    if {$channel eq "spine"} {
      set name "the spine"
      set x [expr {int($sum_x / [llength $loads])}]
      set y [expr {int($sum_y / [llength $loads])}]
    } else {
      set name [lindex $::channels $channel 0]
      lassign [spine_end $channel [expr {$sum_y / [llength $loads]}] $master] x y
    }
    set buffer_name "clock_channel_[incr ::channel_buffer_count]"
    set buffer [load_buffer $master $buffer_name $net $loads $x $y]
    puts [format "%-24s %4d loads of %-36s %s, at %7.1f %7.1f" $buffer_name [llength $loads] \
      [$net getName] [expr {$channel eq "spine" ? $name : "channel $name"}] [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
  }
}

# ------------------------------------------------------------------------------
# Clock gates beside their loads
# ------------------------------------------------------------------------------
# The placer puts a clock gate next to its enable logic, which for the FIFO
# head lies 870 um from the registers it clocks. The tree builder roots the
# gated tree among the registers, so the gate, which comes in one drive
# strength only, would drive that distance. Each gate's loads are first
# gathered by channel, and the gate is then moved to the centre of its loads,
# since its enable has over 1.6 ns to spare.
#
# A gate whose loads all lie in one channel stands at the channel's spine end
# instead, where a place buffer would. At the centre of its loads it hung
# below the channel's tree, and the sample gates of uplinks 2 and 3 came
# 0.7 ns after the register mean in the first trial of the sub-tree balance.
foreach inst [$block getInsts] {
  if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  channel_buffers $net
  set sum_x 0
  set sum_y 0
  set count 0
  set places {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $inst} continue
    lassign [$iterm getAvgXY] ok x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
    lappend places [channel_of $x $y]
  }
  if {$count == 0} { error "clock gate [$inst getName] drives nothing" }
  lassign [$inst getLocation] old_x old_y
  set places [lsort -unique $places]
  if {[llength $places] == 1 && $places ne "spine"} {
    lassign [spine_end $places [expr {$sum_y / $count}] [$inst getMaster]] x y
  } else {
    set x [expr {int($sum_x / $count)}]
    set y [expr {int($sum_y / $count)}]
  }
  $inst setLocation $x $y
  puts [format "clock gate %-44s %4d loads, moved %6.1f um" [$inst getName] $count \
    [expr {(abs($x - $old_x) + abs($y - $old_y)) / double($dbu)}]]
}

# Clock roots by channel, with the gates in their new places
foreach clock {core_clk ring_clk} {
  channel_buffers [[$block findBTerm $clock] getNet]
}
puts "channel buffers: $channel_buffer_count"
global_connect
detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Clock tree synthesis
# ------------------------------------------------------------------------------
# The builder's latency balancing is off. It treats clock gates and place
# buffers as macros, gives the register sinks a tree of their own and pads
# it to the macro side with delay buffers: 213 of them in the third trial of
# the channel trees, with 0.51 ns more mean insertion delay at the slow
# corner than release 1.0. The sub-trees are balanced once below, by stage.
clock_tree_synthesis \
  -no_insertion_delay \
  -sink_clustering_enable \
  -sink_clustering_size $cluster_size \
  -sink_clustering_max_diameter $cluster_diameter \
  -distance_between_buffers $buffer_distance \
  -root_buf $root_buffer \
  -buf_list $tree_buffers \
  -repair_clock_nets \
  -apply_ndr none

# ------------------------------------------------------------------------------
# Tree buffers beside their loads
# ------------------------------------------------------------------------------
# The builder puts branch buffers on a grid of its own, which leaves the
# channels, and moves a buffer that falls on a macro to the nearest edge of
# the macro, whatever side its loads are on. A tree buffer whose sinks all lie
# in one channel, or all in the spine, is moved to the centre of its loads
# when it stands elsewhere or in a keep-out. Buffers are taken from the leaves
# up, so that each follows its loads. The legalizer can push a buffer out of a
# full channel as far again, so the step also runs after legalization.
proc is_tree_buffer {inst} {
  if {![string match sg13g2_buf* [[$inst getMaster] getName]] || [string match clock_channel_* [$inst getName]]} {
    return 0
  }
  expr {[[$inst findITerm X] getNet] ne "NULL"}
}

# Places of the sinks below a tree buffer, and its height above them
proc sink_places {inst} {
  if {[info exists ::sink_places($inst)]} { return $::sink_places($inst) }
  set places {}
  set height 0
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set load [$iterm getInst]
    if {[is_tree_buffer $load]} {
      set places [concat $places [sink_places $load]]
      set height [expr {max($height, $::tree_height($load) + 1)}]
    } elseif {[string match clock_channel_* [$load getName]]} {
      lappend places spine
    } elseif {![string match clkload* [$load getName]]} {
      lappend places [channel_of {*}[lrange [$iterm getAvgXY] 1 2]]
    }
  }
  set ::tree_height($inst) $height
  set ::sink_places($inst) [lsort -unique $places]
}

# The centre of loads in the spine can lie within a macro column's x span
# when a channel buffer was legalized into its channel. A buffer there sat
# across schedule macro 1 from that load in run release_1_4, so a buffer
# meant for the spine is kept between the columns.
proc spine_x {x master} {
  set margin [expr {2 * $::row_height}]
  set width  [$master getWidth]
  foreach column $::columns {
    lassign $column x0 x1
    if {$x + $width <= $x0 - $margin || $x >= $x1 + $margin} continue
    if {($x0 + $x1) / 2 < $::core_middle} {
      set x [expr {$x1 + $margin}]
    } else {
      set x [expr {$x0 - $margin - $width}]
    }
  }
  return $x
}

proc place_tree_buffers {} {
  array unset ::sink_places
  array unset ::tree_height
  set buffers {}
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![is_tree_buffer [$driver getInst]]} continue
    sink_places [$driver getInst]
    lappend buffers [$driver getInst]
  }
  set moves 0
  foreach inst [lsort -command {apply {{a b} {expr {$::tree_height($a) - $::tree_height($b)}}}} $buffers] {
    set places $::sink_places($inst)
    set dummies {}
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[$iterm isOutputSignal]} continue
      if {[string match clkload* [[$iterm getInst] getName]]} {
        lappend dummies [$iterm getInst]
        continue
      }
      lassign [$iterm getAvgXY] ok load_x load_y
      set sum_x [expr {$sum_x + $load_x}]
      set sum_y [expr {$sum_y + $load_y}]
      incr count
    }
    lassign [[$inst findITerm X] getAvgXY] ok x y
    if {[llength $places] == 1 && $count > 0 && ([in_keepout $x $y] || [channel_of $x $y] ne $places)} {
      set new_x [expr {int($sum_x / $count - [[$inst getMaster] getWidth] / 2)}]
      set new_y [expr {int($sum_y / $count - [[$inst getMaster] getHeight] / 2)}]
      if {$places eq "spine"} { set new_x [spine_x $new_x [$inst getMaster]] }
    } else {
      lassign [$inst getLocation] new_x new_y
    }

    # The builder's dummy loads stay beside their driver.
    foreach dummy $dummies {
      $dummy setLocation $new_x $new_y
    }
    lassign [$inst getLocation] old_x old_y
    if {$new_x == $old_x && $new_y == $old_y} continue
    $inst setLocation $new_x $new_y
    incr moves
    puts [format "tree buffer %-44s moved %6.1f um to its %d loads in %s" [$inst getName] \
      [expr {(abs($new_x - $old_x) + abs($new_y - $old_y)) / double($::dbu)}] $count \
      [expr {$places eq "spine" ? "the spine" : "channel [lindex $::channels $places 0]"}]]
  }
  puts "tree buffers moved: $moves"
}
place_tree_buffers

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
    if {[string match clock_channel_* [$load getName]]} continue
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
# ring_clk enters on the south edge, and its root stood 1,024 um north of the
# pin (run release_1_2_clean), so the pin drove 0.185 pF of wire. A timing
# model lumps that wire at the pin, and its ring outputs came out 33 ps early
# against the flat block. ring_clk gets an entry buffer at its pin as well.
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

set core_bottom [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set pin_box     [[$block findBTerm ring_clk] getBBox]
set entry_x     [expr {min(max([$pin_box xMin] / double($dbu), $spine_west / double($dbu) + 20.0), $spine_east / double($dbu) - 20.0)}]
insert_buffer -buffer_cell $root_buffer -net [get_nets ring_clk] \
  -location [list $entry_x [expr {$core_bottom + 10.0}]] -buffer_name clock_entry_ring -net_name ring_clk_trunk

# ------------------------------------------------------------------------------
# Clock fanout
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
    load_buffer $master "clock_split_[incr ::split_count]" $net $group \
      [expr {int($sum_x / [llength $group])}] [expr {int($sum_y / [llength $group])}]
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
# ring_clk register tree and on the bank 3 channel tree). Such a net's loads
# are split, west to east, into groups of at most 7, so every load of that net
# sees the same one extra stage and each group has a place left for an SRAM
# clock buffer.
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [driver_of $net] eq "NULL"} continue
  set loads [net_loads $net]
  if {[llength $loads] <= $fanout_limit} continue
  set loads [lsort -integer -index 1 $loads]
  set count [expr {int(ceil([llength $loads] / double($fanout_limit - 1)))}]
  set size  [expr {int(ceil([llength $loads] / double($count)))}]
  set groups {}
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    lappend groups [lrange $loads $first [expr {$first + $size - 1}]]
  }
  puts "clock net [$net getName]: [llength $loads] loads split into $count groups"
  split_loads $net $groups
}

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
place_tree_buffers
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
# pins is taken, on the pin side of the macro and not across another macro,
# since the distance in x plus y does not see a route round a macro.
# Schedule macro 0's nearest parent lay 794 um away in the first trial of
# release 1.4, so the reach is 850 um. The reach only stops a choice that has
# gone wrong; the SRAM pin balance below holds every clock pin within 0.1 ns
# of the register mean.
set graft_reach  850.0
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
  set refused 0
  dict for {parent driver} $parents {
    lassign [$driver getLocation] x y
    if {($pins_down && $y > [$box yMin]) || (!$pins_down && $y < [$box yMax])} continue
    if {[llength [$parent getITerms]] - 1 >= $fanout_limit} continue
    if {[across [list $x $y] [list $pin_x $pin_y]]} {
      incr refused
      continue
    }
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
  puts [format "%-28s %d clock pins from %-30s %7.1f um away, %d parents across a macro" [$macro getName] \
    [llength $iterms] [$driver getName] [expr {$best_distance / double($dbu)}] $refused]
}
global_connect

# ------------------------------------------------------------------------------
# Leaf spread
# ------------------------------------------------------------------------------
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

# ------------------------------------------------------------------------------
# Lone registers into leaves
# ------------------------------------------------------------------------------
# Sink clustering leaves a register with no neighbour in reach on a branch net
# of the tree. In the first trial of the channel trees two such registers
# hung 275 and 344 um from a branch buffer of the spine tree, one with a
# 151 ps edge at typical. A register more than half the leaf span from its
# branch buffer joins the nearest leaf of its own tree and channel that has
# room, within the leaf span, or gets a buffer of its own beside it.
proc tree_root {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} { return [$inst getName] }
    set net [[$inst findITerm A] getNet]
  }
  [lindex [$net getBTerms] 0] getName
}

set register_leaves {}
set branches {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [driver_of $net]
  if {$driver eq "NULL" || ![is_tree_buffer [$driver getInst]]} continue
  set registers 0
  set others    0
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} continue
    set load [$iterm getInst]
    if {[string match sg13g2_sdf* [[$load getMaster] getName]]} {
      incr registers
    } elseif {![string match clkload* [$load getName]]} {
      incr others
    }
  }
  if {$registers == 0} continue
  if {$others == 0} {
    lassign [$driver getAvgXY] ok x y
    dict set register_leaves $net [list $x $y [expr {[llength [$net getITerms]] - 1}] [tree_root $net] [channel_of $x $y]]
  } else {
    lappend branches $net
  }
}

set reach [expr {$leaf_span * $dbu}]
foreach net $branches {
  lassign [[driver_of $net] getAvgXY] ok driver_x driver_y
  set root [tree_root $net]
  foreach iterm [$net getITerms] {
    if {$iterm eq [driver_of $net] || ![string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} continue
    lassign [$iterm getAvgXY] ok x y
    if {abs($x - $driver_x) + abs($y - $driver_y) <= $reach / 2} continue
    set place [channel_of $x $y]
    set best ""
    dict for {leaf entry} $register_leaves {
      lassign $entry leaf_x leaf_y count leaf_root leaf_place
      if {$count >= $fanout_limit || $leaf_root ne $root || $leaf_place ne $place} continue
      set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
      if {$distance <= $reach && ($best eq "" || $distance < $best_distance)} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      split_loads $net [list [list [list $iterm $x $y]]]
      puts [format "register %-48s %6.1f um from %s, given a buffer of its own" [[$iterm getInst] getName] \
        [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}] [$net getName]]
      continue
    }
    $iterm disconnect
    $iterm connect $best
    dict set register_leaves $best [lreplace [dict get $register_leaves $best] 2 2 [expr {[lindex [dict get $register_leaves $best] 2] + 1}]]
    puts [format "register %-48s %6.1f um from %s, joins %s %6.1f um away" [[$iterm getInst] getName] \
      [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}] [$net getName] [$best getName] \
      [expr {$best_distance / double($dbu)}]]
  }
}
global_connect

# ------------------------------------------------------------------------------
# Leaf drivers beside their registers
# ------------------------------------------------------------------------------
# The builder and the legalizer can leave a leaf buffer far from the registers
# it drives (27 over 100 um, up to 342 um, at global route in the third trial
# of the channel trees), and the ECO then moves it after routing. A buffer
# that drives registers only moves here to their centre when it stands more
# than 100 um off, which is the rule of the ECO.
set leaf_reach 100.0
proc far_leaves {} {
  set found {}
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} continue
    set sum_x  0
    set sum_y  0
    set count  0
    set others 0
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver} continue
      set load [$iterm getInst]
      if {[string match sg13g2_sdf* [[$load getMaster] getName]]} {
        lassign [$iterm getAvgXY] ok x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      } elseif {![string match clkload* [$load getName]]} {
        incr others
      }
    }
    if {$count == 0 || $others > 0} continue
    set inst [$driver getInst]
    set x [expr {int($sum_x / $count - [[$inst getMaster] getWidth] / 2)}]
    set y [expr {int($sum_y / $count - [[$inst getMaster] getHeight] / 2)}]
    lassign [$inst getLocation] old_x old_y
    set distance [expr {(abs($x - $old_x) + abs($y - $old_y)) / double($::dbu)}]
    if {$distance > $::leaf_reach} { lappend found [list $inst $x $y $distance] }
  }
  return $found
}

foreach leaf [far_leaves] {
  lassign $leaf inst x y distance
  $inst setLocation $x $y
  puts [format "leaf driver %-44s moved %6.1f um to its registers" [$inst getName] $distance]
}
detailed_placement
puts "leaf drivers over $leaf_reach um from their registers after legalization: [llength [far_leaves]]"
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Sub-trees of each clock balanced to its register mean
# ------------------------------------------------------------------------------
# The registers below one gate in one place form a sub-tree, whose root is
# the nearest gate or place buffer above them. In the third trial of the
# channel trees the builder left such sub-trees from -0.12 to +0.23 ns off
# the mean arrival, and the operand registers of term 0 launched late into
# its partial products. Each sub-tree is taken to the mean arrival of all
# registers at the slow corner, to the nearest whole buffer stage. An early
# one gets buffers in front of its root. A late one has its root moved up,
# one level of the tree above for each stage, or else the nearest root above
# it that can move. The outer sub-trees are taken first and the inner ones
# count the stages put in front of them, and the rounds repeat on new
# arrivals. One sg13g2_buf_8 stage was measured at 0.145 ns at the slow
# corner.
#
# ring_clk is balanced the same way. Left alone in the full build of the
# second attempt (run clock_attempt2_full), its 74 free registers, which hold
# the ring outputs, came at 0.963 to 1.146 ns at slow and its 935 gated ones
# (FIFO entries and ring entries) at 1.131 to 2.362 ns, so the port skew of
# ring_clk rose from 0.101 ns in release 1.1 to 0.917 ns against its 1.2 ns
# bar.
set stage_delay    0.145
set stage_master   sg13g2_buf_8
set balance_bar    0.1
set balance_rounds 8

proc clock_input {inst} {
  expr {[string match sg13g2_slgcp* [[$inst getMaster] getName]] ? "CLK" : "A"}
}

# Gates and place buffers between a net and the clock root, nearest first
proc balance_points {net} {
  set points {}
  while {[llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[string match sg13g2_slgcp* [[$inst getMaster] getName]] || [string match clock_channel_* [$inst getName]]} {
      lappend points $inst
    }
    set input [$inst findITerm [clock_input $inst]]
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return $points
}

proc mean_of {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Mean arrival at slow of all registers of a clock, the arrivals below each
# sub-tree root, and the roots above each one
proc balance_groups {clock} {
  set ::clock_tree_built 1
  read_sdc $::flow_sdc
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set all    {}
  set groups {}
  set outer  {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    set arrival [get_property $pin arrival_max_rise]
    lappend all $arrival
    set points [balance_points [$iterm getNet]]
    if {[llength $points] == 0} continue
    dict lappend groups [lindex $points 0] $arrival
    dict set outer [lindex $points 0] [lrange $points 1 end]
  }
  list [mean_of $all] $groups $outer
}

proc buffers_ahead {input stages} {
  set inst [$input getInst]
  for {set stage 0} {$stage < $stages} {incr stage} {
    set net    [$input getNet]
    set name   "clock_balance_[incr ::balance_count]"
    set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $::stage_master] $name]
    set output [odb::dbNet_create $::block ${name}_net]
    $output setSigType CLOCK
    $input disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    $input connect $output
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    lappend ::balance_buffers [list $inst $buffer]
  }
}

# Moves an input pin up one level, onto the input net of its driver. A gate,
# a place buffer and the clock entry are not passed, nor is a parent net that
# is full, driven by a gate or driven from across a macro. A gate drives its
# tree root beside it and nothing else. In the second trial of the sub-tree
# balance two place buffers of the FIFO head gate moved onto its output,
# 400 um away, and came 0.7 and 1.1 ns late. A driver left with no load but the builder's
# dummies is removed with them.
proc move_up {input} {
  set net    [$input getNet]
  set driver [driver_of $net]
  if {$driver eq "NULL"} { return 0 }
  set inst [$driver getInst]
  if {![string match sg13g2_buf* [[$inst getMaster] getName]] || [string match clock_channel_* [$inst getName]]} { return 0 }
  set above [[$inst findITerm A] getNet]
  if {$above eq "NULL" || [llength [$above getBTerms]] > 0} { return 0 }
  if {[llength [$above getITerms]] - 1 >= $::fanout_limit} { return 0 }
  set above_driver [driver_of $above]
  if {$above_driver eq "NULL" || [string match sg13g2_slgcp* [[[$above_driver getInst] getMaster] getName]]} { return 0 }
  if {[across [lrange [$above_driver getAvgXY] 1 2] [lrange [$input getAvgXY] 1 2]]} { return 0 }
  $input disconnect
  $input connect $above
  set loads {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} continue
    if {![string match clkload* [[$iterm getInst] getName]]} { return 1 }
    lappend loads [$iterm getInst]
  }
  foreach load $loads { odb::dbInst_destroy $load }
  foreach list {balance_buffers gate_buffers grafts} {
    set pairs [lsearch -all -inline -not -index 0 [set ::$list] $inst]
    set ::$list [lsearch -all -inline -not -index 1 $pairs $inst]
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  return 1
}

set balance_buffers {}
set balance_count   0
foreach clock {core_clk ring_clk} {
  for {set round 1} {$round <= $balance_rounds} {incr round} {
    lassign [balance_groups $clock] register_mean groups outer
    puts [format "balance round %d: %s register mean at slow %.3f ns, %d sub-trees" $round $clock $register_mean [dict size $groups]]
    set shifts  {}
    set changes 0
    set order [lsort -integer -index 0 [lmap point [dict keys $groups] { list [llength [dict get $outer $point]] $point }]]
    foreach entry $order {
      set point  [lindex $entry 1]
      set offset [expr {[mean_of [dict get $groups $point]] - $register_mean}]
      foreach above [dict get $outer $point] {
        if {[dict exists $shifts $above]} { set offset [expr {$offset + [dict get $shifts $above]}] }
      }
      if {$offset <= -$stage_delay / 2} {
        set stages [expr {int(round(-$offset / $stage_delay))}]
        buffers_ahead [$point findITerm [clock_input $point]] $stages
        dict set shifts $point [expr {$stages * $stage_delay}]
        puts [format "  %-48s %+.3f ns, buffers ahead: %d" [$point getName] $offset $stages]
        incr changes
      } elseif {$offset >= $stage_delay / 2} {
        # Nearest root that can move
        set levels [expr {int(round($offset / $stage_delay))}]
        set moved 0
        foreach root [concat [list $point] [dict get $outer $point]] {
          while {$moved < $levels && [move_up [$root findITerm [clock_input $root]]]} { incr moved }
          if {$moved > 0} break
        }
        if {$moved > 0} {
          dict set shifts $root [expr {-$moved * $stage_delay}]
          puts [format "  %-48s %+.3f ns, %s moved up %d levels" [$point getName] $offset [$root getName] $moved]
          incr changes
        } else {
          puts [format "  %-48s %+.3f ns, cannot move up" [$point getName] $offset]
        }
      }
    }
    if {$changes == 0} break
  }
}

foreach clock {core_clk ring_clk} {
  lassign [balance_groups $clock] register_mean groups outer
  set worst 0.0
  foreach point [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict keys $groups]] {
    set arrivals [dict get $groups $point]
    set offset   [expr {[mean_of $arrivals] - $register_mean}]
    puts [format "sub-tree %-48s %4d registers %+.3f ns from the %s register mean" [$point getName] [llength $arrivals] $offset $clock]
    if {abs($offset) > abs($worst)} { set worst $offset }
  }
  puts [format "%s register mean at slow %.3f ns, worst sub-tree %+.3f ns" $clock $register_mean $worst]
  if {abs($worst) > $balance_bar} {
    write_db $build/cts_failed.odb
    error [format "a sub-tree of %s lies %+.3f ns from the register mean, over %.2f ns" $clock $worst $balance_bar]
  }
}

# SRAM clock pins to the register mean
# An SRAM buffer with a long run to its pins ends late: schedule macro 0 came
# 0.15 ns after the register mean in the first trial of the channel trees,
# from 410 um away. A buffer over 0.1 ns late moves up one level, beside
# which it stands. One that is early by half a stage or more gets the nearest
# whole number of stages in front of it. Each move changes the arrivals, so
# the pins are timed again until none moves, and the stage stops if a pin is
# still over 0.1 ns off.
set sram_bar    0.1
set sram_rounds 4
proc sram_pin {buffer} {
  foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
    if {![$iterm isOutputSignal]} { return $iterm }
  }
}

for {set round 1} {$round <= $sram_rounds + 1} {incr round} {
  lassign [balance_groups core_clk] register_mean groups outer
  set moves 0
  set worst 0.0
  foreach graft $grafts {
    set buffer  [lindex $graft 1]
    set pin     [sram_pin $buffer]
    set arrival [get_property [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]] arrival_max_rise]
    set offset  [expr {$arrival - $register_mean}]
    if {abs($offset) > abs($worst)} { set worst $offset }
    set label [format "%-28s clock %+.3f ns from the register mean" [[$pin getInst] getName] $offset]
    if {$round > $sram_rounds} {
      puts $label
    } elseif {$offset > $sram_bar && [move_up [$buffer findITerm A]]} {
      puts "$label, moved up to [[[$buffer findITerm A] getNet] getName]"
      incr moves
    } elseif {$offset <= -$stage_delay / 2} {
      set stages [expr {int(round(-$offset / $stage_delay))}]
      buffers_ahead [$buffer findITerm A] $stages
      puts "$label, buffers ahead: $stages"
      incr moves
    } else {
      puts $label
    }
  }
  if {$moves == 0} break
}
if {abs($worst) > $sram_bar} {
  write_db $build/cts_failed.odb
  error [format "an SRAM clock pin lies %+.3f ns from the register mean, over %.2f ns" $worst $sram_bar]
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
# Clock nets round a macro
# ------------------------------------------------------------------------------
# Every net from a clock pin back to its clock port is held to the rule of the
# clock report, and the stage stops if a load lies across a macro from its
# driver.
proc clock_tree_nets {clock} {
  set nets {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    while {$net ne "NULL" && ![dict exists $nets $net]} {
      dict set nets $net 1
      if {[llength [$net getBTerms]] > 0} break
      set driver [driver_of $net]
      if {$driver eq "NULL"} { error "clock net [$net getName] has no driver" }
      set inst  [$driver getInst]
      set input [expr {[string match sg13g2_slgcp* [[$inst getMaster] getName]] ? "CLK" : "A"}]
      set net   [[$inst findITerm $input] getNet]
    }
  }
  dict keys $nets
}

set crossings 0
foreach net [concat [clock_tree_nets core_clk] [clock_tree_nets ring_clk]] {
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    set box [[lindex [$net getBTerms] 0] getBBox]
    set point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  } else {
    set point [lrange [$driver getAvgXY] 1 2]
  }
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} continue
    if {[across $point [lrange [$iterm getAvgXY] 1 2]]} {
      puts [format "clock net %s: %s at %.1f %.1f lies across a macro from its driver at %.1f %.1f" [$net getName] \
        [[$iterm getInst] getName] {*}[lmap value [lrange [$iterm getAvgXY] 1 2] { expr {$value / double($dbu)} }] \
        {*}[lmap value $point { expr {$value / double($dbu)} }]]
      incr crossings
    }
  }
}
puts "clock loads across a macro: $crossings"
if {$crossings > 0} {
  write_db $build/cts_failed.odb
  error "$crossings clock loads would need a route round a macro"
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
