# ==============================================================================
# ci_faults.tcl: faults planted for make ci-check-bad
# ==============================================================================

set block [ord::get_db_block]

# Table macro 1 lands on table macro 2.
set moved [$block findInst u_schedule.u_ram1.u_macro]
set fixed [$block findInst u_schedule.u_ram2.u_macro]
$moved setPlacementStatus PLACED
$moved setLocation {*}[$fixed getLocation]
$moved setPlacementStatus FIRM

# One flop loses its clock, and moves half a row off its rails.
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    [$inst findITerm CLK] disconnect
    lassign [$inst getLocation] x y
    $inst setLocation $x [expr {$y + 1890}]
    break
  }
}

