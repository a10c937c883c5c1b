# ==============================================================================
# capture.tcl: capture registers at their SRAM pins
# ==============================================================================
# The placer can pull a capture register towards its consumers (260 um from
# schedule macro 1 in run freeze_grid), and the SRAM output then drives more
# than its 64 fF. Putting all 298 at their pins crowded the mouth of the
# schedule channel until global routing overflowed (runs freeze_capture and
# freeze_leaf), so only those over 150 um from their pins move, and those on
# the far side of their own macro, whose wire must go round the macro's end
# however near they stand: in run clock_trial weight_low_capture[22] stood
# 144 um from its pin on the bottom edge of schedule macro 1 but above the
# macro, and the pin drove 142.7 fF.
#
# Returns {register x y} for each register to move, with y beside the macro
# on its pin side, clear of the halo.
proc capture_moves {block} {
  set dbu    [$block getDefUnits]
  set reach  [expr {150.0 * $dbu}]
  set halo   [expr {$::macro_halo * $dbu}]
  set offset [expr {($::macro_halo + 2.0) * $dbu}]
  set moves {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set loads {}
      foreach load [[$iterm getNet] getITerms] {
        if {$load ne $iterm} { lappend loads $load }
      }
      if {[llength $loads] != 1} continue
      set register [[lindex $loads 0] getInst]
      if {![string match sg13g2_sdf* [[$register getMaster] getName]]} continue
      lassign [$iterm getAvgXY] ok pin_x pin_y
      lassign [[lindex $loads 0] getAvgXY] ok load_x load_y
      set pins_down [expr {$pin_y - [$box yMin] < [$box yMax] - $pin_y}]
      set behind [expr {$load_x >= [$box xMin] - $halo && $load_x <= [$box xMax] + $halo &&
                        (($pins_down && $load_y > [$box yMax]) || (!$pins_down && $load_y < [$box yMin]))}]
      if {!$behind && abs($pin_x - $load_x) + abs($pin_y - $load_y) <= $reach} continue
      if {$pins_down} {
        set y [expr {[$box yMin] - $offset}]
      } else {
        set y [expr {[$box yMax] + $offset}]
      }
      lappend moves [list $register [expr {int($pin_x)}] [expr {int($y)}]]
    }
  }
  return $moves
}
