# ==============================================================================
# figures.tcl: slack and area figures of a back-end stage
# ==============================================================================

# Setup is judged at the slow corner and hold at both, as at sign-off.
proc stage_figures {stage} {
  set slow [sta::find_scene slow]
  set fast [sta::find_scene fast]
  set ns 1e9
  set lines [list \
    [format "%-22s %s" stage $stage] \
    [format "%-22s %8.3f" setup_wns_slow_ns [expr {[sta::worst_slack_scene $slow max] * $ns}]] \
    [format "%-22s %8.3f" setup_tns_slow_ns [expr {[sta::total_negative_slack_scene_cmd $slow max] * $ns}]] \
    [format "%-22s %8.3f" hold_wns_slow_ns  [expr {[sta::worst_slack_scene $slow min] * $ns}]] \
    [format "%-22s %8.3f" hold_tns_slow_ns  [expr {[sta::total_negative_slack_scene_cmd $slow min] * $ns}]] \
    [format "%-22s %8.3f" hold_wns_fast_ns  [expr {[sta::worst_slack_scene $fast min] * $ns}]] \
    [format "%-22s %8.3f" hold_tns_fast_ns  [expr {[sta::total_negative_slack_scene_cmd $fast min] * $ns}]]]

  set block [ord::get_db_block]
  set dbu   [$block getDefUnits]
  set cells 0
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ne "CORE_SPACER"} {
      incr cells
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
  lappend lines \
    [format "%-22s %8d"   cells $cells] \
    [format "%-22s %8.0f" cell_area_um2 $cell_area] \
    [format "%-22s %8.1f" utilization_pct [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

  set text [join $lines \n]
  puts $text
  set file [open $::build/$stage.figures w]
  puts $file $text
  close $file
}
