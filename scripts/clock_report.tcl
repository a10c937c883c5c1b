# ==============================================================================
# clock_report.tcl: clock insertion delay, skew and macro crossings
# ==============================================================================

source $::env(PROJECT_ROOT)/flow/load.tcl
source $::env(PROJECT_ROOT)/scripts/report_load.tcl
set stage  $::env(REPORT_STAGE)
set output $::env(REPORT_OUT)
load_report_stage $stage constraints/combiner_func.sdc

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Sink arrivals
# ------------------------------------------------------------------------------
# Late arrival of the rising clock edge at a clock pin, by corner, from the
# timer's own path tags.
proc rise_arrivals {pin clock} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner name]} continue
    if {$name ne $clock} continue
    dict set found $corner [expr {[$path arrival] * 1e9}]
  }
  $paths finish
  return $found
}

# A register behind a clock gate is reported apart from the free ones, since
# the tree builder balances the two kinds of branch separately.
proc is_gated {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
    }
    if {$driver eq ""} { return 0 }
    if {[string match sg13g2_slgcp* [[$driver getMaster] getName]]} { return 1 }
    set input [$driver findITerm A]
    if {$input eq "NULL"} { return 0 }
    set net [$input getNet]
  }
  return 0
}

proc stats {values} {
  set count [llength $values]
  if {$count == 0} { return [list 0 0 0 0] }
  set sum 0.0
  foreach value $values { set sum [expr {$sum + $value}] }
  list $count [tcl::mathfunc::min {*}$values] [expr {$sum / $count}] [tcl::mathfunc::max {*}$values]
}

sta::worst_slack_cmd max
set corners {slow fast}
set lines {}
set missing 0

foreach clock {core_clk ring_clk} {
  foreach corner $corners {
    set times($corner,free)  {}
    set times($corner,gated) {}
    set times($corner,sram)  {}
  }
  set sram_names {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set arrivals [rise_arrivals $pin $clock]
    if {[dict size $arrivals] != [llength $corners]} {
      lappend lines "no propagated arrival at [get_full_name $pin]"
      incr missing
      continue
    }
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set kind sram
      lappend sram_names [get_full_name $pin]
    } elseif {[is_gated $iterm]} {
      set kind gated
    } else {
      set kind free
    }
    foreach corner $corners {
      lappend times($corner,$kind) [dict get $arrivals $corner]
    }
  }

  foreach corner $corners {
    set registers [concat $times($corner,free) $times($corner,gated)]
    lassign [stats $registers] count low mean high
    lappend lines "" "$clock at $corner, late arrival of the rising edge (ns)"
    lappend lines [format "  %-16s %6s %8s %8s %8s %8s" sinks count min mean max spread]
    foreach {label values} [list registers $registers "  free" $times($corner,free) \
                              "  behind gates" $times($corner,gated) "SRAM pins" $times($corner,sram) \
                              "all sinks" [concat $registers $times($corner,sram)]] {
      lassign [stats $values] n min average max
      if {$n == 0} continue
      lappend lines [format "  %-16s %6d %8.3f %8.3f %8.3f %8.3f" $label $n $min $average $max [expr {$max - $min}]]
    }
    foreach name $sram_names time $times($corner,sram) {
      lappend lines [format "  %-44s %8.3f %+8.3f from the register mean" $name $time [expr {$time - $mean}]]
    }
  }
}

# ------------------------------------------------------------------------------
# Clock nets across a macro
# ------------------------------------------------------------------------------
# Only Metal5 crosses an SRAM, and it runs east to west. A load lies across a
# macro from its net's driver when both lie within the x span of the macro's
# halo box, one below the box and the other above it, so that its route must
# go round an end of the macro. A point inside the box and over the macro
# itself, such as an SRAM's own clock pin, takes the side of the macro's
# nearer edge: a driver north of a bank that feeds the bank's pin on its south
# edge routes round the bank (design review item K5). A point in the halo
# beside the macro's ends takes no side.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# Every net from a clock pin back to the clock port, gated branches included
proc clock_nets {clock} {
  set nets {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    while {![dict exists $nets $net]} {
      if {$net eq "NULL"} { error "[get_full_name $pin] is not connected to $clock" }
      dict set nets $net $clock
      if {[llength [$net getBTerms]] > 0} break
      set driver [net_driver $net]
      if {$driver eq "NULL"} { error "clock net [$net getName] has no driver" }
      set inst   [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_slgcp* $master]} {
        set input CLK
      } elseif {[regexp {^sg13g2_(buf|inv|dly)} $master]} {
        set input A
      } else {
        error "[$inst getName] ($master) on the $clock tree is neither a buffer nor a clock gate"
      }
      set net [[$inst findITerm $input] getNet]
    }
  }
  return $nets
}

proc pin_point {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} { error "no location for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  list $x $y
}

# Side of a point against a macro's halo box: below, above or none
proc box_side {box macro point} {
  lassign $box x0 y0 x1 y1
  lassign $point x y
  if {$y < $y0} { return below }
  if {$y > $y1} { return above }
  if {$x < [$macro xMin] || $x > [$macro xMax]} { return none }
  expr {$y - [$macro yMin] < [$macro yMax] - $y ? "below" : "above"}
}

proc is_across {box macro driver load} {
  lassign $box x0 y0 x1 y1
  lassign $driver driver_x driver_y
  lassign $load load_x load_y
  if {$driver_x < $x0 || $driver_x > $x1 || $load_x < $x0 || $load_x > $x1} { return 0 }
  set driver_side [box_side $box $macro $driver]
  set load_side   [box_side $box $macro $load]
  expr {$driver_side ne "none" && $load_side ne "none" && $driver_side ne $load_side}
}

# Length in um of the detailed route, or of the global route guides, each
# guide counted from the centre of its first gcell to that of its last
proc route_length {net} {
  set wire [$net getWire]
  set length 0
  if {$wire eq "NULL"} {
    if {[llength [$net getGuides]] == 0} { return - }
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set length [expr {$length + abs([$box dx] - [$box dy])}]
    }
    return [format %.1f [expr {$length / double($::dbu)}]]
  }
  set paths [odb::dbWirePathItr]
  set path  [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    set point [$path cget -point]
    while {[$paths getNextShape $shape]} {
      set next [$shape cget -point]
      set length [expr {$length + abs([$next getX] - [$point getX]) + abs([$next getY] - [$point getY])}]
      set point $next
    }
  }
  format %.1f [expr {$length / double($::dbu)}]
}

set dbu  [$block getDefUnits]
set halo [expr {round($macro_halo * $dbu)}]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict set boxes $inst [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                             [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
if {[dict size $boxes] == 0} { error "no macros in the database" }

set nets [dict merge [clock_nets core_clk] [clock_nets ring_clk]]

# CLOCK_PLANT names a register that this session alone moves across the macro
# nearest its clock driver, or a macro whose clock pin's driver this session
# alone moves to the far side of that macro, to show the check failing.
if {[info exists ::env(CLOCK_PLANT)] && $::env(CLOCK_PLANT) ne ""} {
  set inst [$block findInst [string map {[ \\[ ] \\]} $::env(CLOCK_PLANT)]]
  if {$inst eq "NULL"} { error "no instance $::env(CLOCK_PLANT) to plant" }
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm A_CLK]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} { error "macro $::env(CLOCK_PLANT) has no connected A_CLK" }
    set net    [$pin getNet]
    set driver [net_driver $net]
    if {$driver eq "NULL"} { error "clock net [$net getName] of $::env(CLOCK_PLANT) has no driver" }
    set buffer [$driver getInst]
    lassign [pin_point $pin] pin_x pin_y
    lassign [dict get $boxes $inst] x0 y0 x1 y1
    set macro_box [$inst getBBox]
    if {$pin_y - [$macro_box yMin] < [$macro_box yMax] - $pin_y} {
      set y [expr {$y1 + $dbu}]
    } else {
      set y [expr {$y0 - $dbu - [[$buffer getMaster] getHeight]}]
    }
    $buffer setLocation [expr {int($pin_x)}] [expr {int($y)}]
    puts [format "planted %s at %.1f %.1f behind %s on net %s" [$buffer getName] [expr {$pin_x / double($dbu)}] \
      [expr {$y / double($dbu)}] [$inst getName] [$net getName]]
  } else {
    set net [[$inst findITerm CLK] getNet]
    lassign [pin_point [net_driver $net]] driver_x driver_y
    set core   [$block getCoreArea]
    set target ""
    dict for {macro box} $boxes {
      lassign $box x0 y0 x1 y1
      if {$driver_x < $x0 + $dbu || $driver_x > $x1 - 20 * $dbu} continue
      if {$driver_y < $y0} {
        set distance [expr {$y0 - $driver_y}]
        set y [expr {$y1 + $dbu}]
      } elseif {$driver_y > $y1} {
        set distance [expr {$driver_y - $y1}]
        set y [expr {$y0 - $dbu - [[$inst getMaster] getHeight]}]
      } else {
        continue
      }
      if {$y < [$core yMin] || $y + [[$inst getMaster] getHeight] > [$core yMax]} continue
      if {$target eq "" || $distance < [lindex $target 0]} { set target [list $distance $macro $y] }
    }
    if {$target eq ""} { error "no macro to plant $::env(CLOCK_PLANT) across" }
    lassign $target distance macro y
    $inst setLocation $driver_x $y
    puts [format "planted %s at %.1f %.1f across %s on net %s" [$inst getName] [expr {$driver_x / double($dbu)}] \
      [expr {$y / double($dbu)}] [$macro getName] [$net getName]]
  }
}

set source "not known before routing"
foreach net [dict keys $nets] {
  if {[llength [$net getGuides]] > 0} { set source "from the global route guides" }
}
foreach net [dict keys $nets] {
  if {[$net getWire] ne "NULL"} { set source "from the detailed routes" }
}
lappend lines "" [format "Clock nets across a macro, halo %.1f um, route length %s" $macro_halo $source]
lappend lines [format "  %-44s %-38s %-26s %6s %6s %10s %9s" net driver macro across loads "route um" "hpwl um"]

set crossing {}
foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict keys $nets]] {
  set driver [net_driver $net]
  if {$driver ne "NULL"} {
    set driver_name [[$driver getInst] getName]
    set driver_point [pin_point $driver]
  } elseif {[llength [$net getBTerms]] > 0} {
    set bterm [lindex [$net getBTerms] 0]
    set box [$bterm getBBox]
    set driver_name "pin [$bterm getName]"
    set driver_point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  } else {
    error "clock net [$net getName] has no driver"
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver || [[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} continue
    lappend loads [pin_point $iterm]
  }
  set xs [lmap point [concat [list $driver_point] $loads] { lindex $point 0 }]
  set ys [lmap point [concat [list $driver_point] $loads] { lindex $point 1 }]
  set hpwl [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  dict for {macro box} $boxes {
    set across 0
    foreach load $loads {
      if {[is_across $box [$macro getBBox] $driver_point $load]} { incr across }
    }
    if {$across == 0} continue
    dict set crossing $net 1
    lappend lines [format "  %-44s %-38s %-26s %6d %6d %10s %9.1f" [$net getName] $driver_name [$macro getName] \
      $across [llength $loads] [route_length $net] [expr {$hpwl / double($dbu)}]]
  }
}
lappend lines [format "clock nets across a macro: %d of %d" [dict size $crossing] [dict size $nets]]

set text [join $lines \n]
puts $text
set file [open $output w]
puts $file $text
close $file
if {$missing > 0} { error "$missing clock pins have no propagated arrival" }
if {[dict size $crossing] > 0} { error "[dict size $crossing] clock nets route round a macro" }
