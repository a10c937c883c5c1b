# ==============================================================================
# decap.tcl: decoupling cells before detailed routing
# ==============================================================================

source $::env(PROJECT_ROOT)/flow/load.tcl
set ::clock_tree_built 1
read_stage groute
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Cells that draw the switching charge
# ------------------------------------------------------------------------------
# Synthesis names few combinational cells, so a unit's cells are the
# registers named for it and the logic in their data fan-in, back to the
# registers, macros and ports before them. The crossbar is the fan-in of the
# multipliers' sample registers. A cell takes the first class that reaches it,
# and each gap is counted under the first class among the cells on its sides.
set charge_classes {clock capture crossbar multiplier adder_tree other}
set cell_class [dict create]

proc sequential {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential]} { return 1 }
  return [string match sg13g2_slgcp* [$master getName]]
}

proc fan_in {registers class} {
  set work {}
  foreach register $registers {
    set data [$register findITerm D]
    if {$data ne "NULL"} { lappend work $data }
  }
  while {[llength $work]} {
    set work [lassign $work iterm]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set inst [$driver getInst]
      if {[sequential $inst] || [dict exists $::cell_class [$inst getName]]} continue
      dict set ::cell_class [$inst getName] $class
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} { lappend work $input }
      }
    }
  }
}

foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { dict set cell_class [[$iterm getInst] getName] clock }
  }
}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      set register [$load getInst]
      if {$load ne $iterm && [string match sg13g2_sdf* [[$register getMaster] getName]]} {
        dict set cell_class [$register getName] capture
      }
    }
  }
}

set samples  {}
set products {}
set sums     {}
foreach inst [$block getInsts] {
  if {![sequential $inst] || [[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {[string match {*u_multiplier.sample_*} $name]} {
    lappend samples $inst
  } elseif {[string match {*u_multiplier.*} $name]} {
    lappend products $inst
  } elseif {[string match {u_adder_tree.*} $name]} {
    lappend sums $inst
  } else {
    continue
  }
  if {![dict exists $cell_class $name]} {
    dict set cell_class $name [expr {$inst in $samples ? "crossbar" : ($inst in $products ? "multiplier" : "adder_tree")}]
  }
}
fan_in $samples crossbar
fan_in $products multiplier
fan_in $sums adder_tree

proc class_of {inst} {
  if {$inst eq ""} { return other }
  set name [$inst getName]
  if {[dict exists $::cell_class $name]} { return [dict get $::cell_class $name] }
  return other
}

# ------------------------------------------------------------------------------
# Gaps in the rows
# ------------------------------------------------------------------------------
# A row is a list of occupied site spans, each with the instance on it.
set rows [$block getRows]
set row_height [[[lindex $rows 0] getSite] getHeight]
set site_width [[[lindex $rows 0] getSite] getWidth]
set row_base   [lindex [[lindex $rows 0] getOrigin] 1]
foreach row $rows {
  set row_base [expr {min($row_base, [lindex [$row getOrigin] 1])}]
}

set spans [dict create]
proc occupy {x_min y_min x_max y_max inst} {
  set first [expr {($y_min - $::row_base) / $::row_height}]
  set last  [expr {($y_max - $::row_base + $::row_height - 1) / $::row_height - 1}]
  for {set index $first} {$index <= $last} {incr index} {
    dict lappend ::spans $index [list $x_min $x_max $inst]
  }
}

foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax] $inst
}
# The channel mouths' partial blockages served the global placer only, and
# the placement check counts a decap cell inside one as out of its row (2,486
# cells in a first trial), so they go before the decap cells come in.
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}

# Each gap is {row x_start sites left_inst right_inst}.
set gaps {}
foreach row $rows {
  lassign [$row getOrigin] row_x row_y
  set index   [expr {($row_y - $row_base) / $row_height}]
  set row_end [expr {$row_x + [$row getSiteCount] * $site_width}]
  set taken {}
  if {[dict exists $spans $index]} {
    foreach span [dict get $spans $index] {
      lassign $span x_min x_max inst
      if {$x_max <= $row_x || $x_min >= $row_end} continue
      lappend taken $span
    }
  }
  set taken [lsort -integer -index 0 $taken]
  set cursor $row_x
  set left ""
  foreach span [concat $taken [list [list $row_end $row_end ""]]] {
    lassign $span x_min x_max inst
    if {$x_min > $cursor} {
      set start [expr {$row_x + (($cursor - $row_x + $site_width - 1) / $site_width) * $site_width}]
      set sites [expr {($x_min - $start) / $site_width}]
      if {$sites > 0} { lappend gaps [list $row $start $sites $left $inst] }
    }
    if {$x_max > $cursor} {
      set cursor $x_max
      set left $inst
    }
  }
}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
# Each gap takes as many sg13g2_decap_8 (seven sites) as fit, then one
# sg13g2_decap_4 if four sites are left. Up to three sites stay for plain
# filler. Every gap of four sites or more gets decap, so the classes decide
# only how the cells are counted.
set decap8 [[ord::get_db] findMaster sg13g2_decap_8]
set decap4 [[ord::get_db] findMaster sg13g2_decap_4]
set sites8 [expr {[$decap8 getWidth] / $site_width}]
set sites4 [expr {[$decap4 getWidth] / $site_width}]

set placed [dict create]
foreach class $charge_classes {
  dict set placed $class [dict create sg13g2_decap_8 0 sg13g2_decap_4 0]
}
set free_sites  0
set decap_sites 0
set narrow_sites 0
set count 0

foreach gap $gaps {
  lassign $gap row start sites left right
  incr free_sites $sites
  if {$sites < $sites4} {
    incr narrow_sites $sites
    continue
  }

  set class [class_of $left]
  if {[lsearch $charge_classes [class_of $right]] < [lsearch $charge_classes $class]} {
    set class [class_of $right]
  }
  set x $start
  set y [lindex [$row getOrigin] 1]
  while {$sites >= $sites4} {
    set master [expr {$sites >= $sites8 ? $decap8 : $decap4}]
    set inst [odb::dbInst_create $block $master decap_[incr count]]
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set width [expr {[$master getWidth] / $site_width}]
    set x [expr {$x + [$master getWidth]}]
    incr sites -$width
    incr decap_sites $width
    set key [$master getName]
    dict set placed $class $key [expr {[dict get $placed $class $key] + 1}]
  }
}
global_connect

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
set total8 0
set total4 0
puts [format "%-12s %8s %8s" class decap_8 decap_4]
foreach class $charge_classes {
  set eight [dict get $placed $class sg13g2_decap_8]
  set four  [dict get $placed $class sg13g2_decap_4]
  puts [format "%-12s %8d %8d" $class $eight $four]
  incr total8 $eight
  incr total4 $four
}
puts [format "%-12s %8d %8d" total $total8 $total4]
puts [format "free sites %d, in decap %d (%.1f %%), in gaps under four sites %d" \
  $free_sites $decap_sites [expr {100.0 * $decap_sites / $free_sites}] $narrow_sites]

set file [open $build/decap.figures w]
puts $file [format "%-22s %s" stage decap]
puts $file [format "%-22s %8d" decap_8_cells $total8]
puts $file [format "%-22s %8d" decap_4_cells $total4]
puts $file [format "%-22s %8d" free_sites $free_sites]
puts $file [format "%-22s %8d" decap_sites $decap_sites]
puts $file [format "%-22s %8d" narrow_gap_sites $narrow_sites]
close $file

check_placement -verbose

# The access points were found before the decap cells stood beside the pins.
pin_access

write_stage decap
