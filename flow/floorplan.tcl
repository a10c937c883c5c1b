# ==============================================================================
# floorplan.tcl: outline, macros, blockages and pins
# ==============================================================================

source $::env(PROJECT_ROOT)/flow/load.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_verilog $build/1_synth.v
link_design combiner
read_sdc $flow_sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ------------------------------------------------------------------------------
# Netlist clean-up
# ------------------------------------------------------------------------------
# ABC sizes its buffers for a wire-load guess, so they are removed here and
# placement repair buffers the nets again.
remove_buffers
repair_tie_fanout -separation 5 sg13g2_stdcell_slow_1p08V_125C/sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 sg13g2_stdcell_slow_1p08V_125C/sg13g2_tiehi/L_HI

# The SRAMs' BIST, delay and mask inputs are tied, and the repair above gives
# each of those pins (about 1,900) a tie cell of its own in front of the pin edge. One
# tie cell drives up to eight neighbouring tied pins of a macro instead.
set tie_share 8
set tie_span  [expr {20.0 * $dbu}]
set ties_removed 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach tie_master {sg13g2_tielo sg13g2_tiehi} {
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [llength [$net getITerms]] != 2} continue
      foreach other [$net getITerms] {
        if {[[[$other getInst] getMaster] getName] ne $tie_master} continue
        set box [[$iterm getMTerm] getBBox]
        lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}] \
          $iterm [$other getInst]]
      }
    }
    set kept ""
    foreach pin [lsort -real -index 0 [lsort -real -index 1 $pins]] {
      lassign $pin x y iterm tie
      if {$kept ne "" && $members < $tie_share && abs($x - $first_x) + abs($y - $first_y) <= $tie_span} {
        set net [$iterm getNet]
        $iterm disconnect
        $iterm connect $kept
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
        incr members
        incr ties_removed
        continue
      }
      set kept [$iterm getNet]
      set members 1
      set first_x $x
      set first_y $y
    }
  }
}
puts "macro tie cells shared: $ties_removed removed"

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
proc master_area {master} {
  expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}
}

# Every flop becomes its scan twin, so the outline counts the twin's area.
proc scan_twin {name} {
  if {[regexp {^sg13g2_dfrbp(q?)_([12])$} $name -> q drive]} { return sg13g2_sdfrbp${q}_$drive }
  return ""
}

set cell_area  0.0
set macro_area 0.0
set db [ord::get_db]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} { set master [$db findMaster $twin] }
  set cell_area [expr {$cell_area + [master_area $master]}]
}

foreach lib [$db getLibs] {
  set site [$lib findSite CoreSite]
  if {$site ne "NULL"} break
}
set row_height [expr {[$site getHeight] / double($dbu)}]
set site_width [expr {[$site getWidth] / double($dbu)}]

initialize_floorplan -site CoreSite \
  -die_area  [list 0 0 [expr {$core_width + $core_margin_west + $core_margin_east}] [expr {$core_height + 2 * $core_margin}]] \
  -core_area [list $core_margin_west $core_margin [expr {$core_margin_west + $core_width}] [expr {$core_margin + $core_height}]]

set core_box [$block getCoreArea]
set core_lx  [expr {[$core_box xMin] / double($dbu)}]
set core_ly  [expr {[$core_box yMin] / double($dbu)}]
set core_ux  [expr {[$core_box xMax] / double($dbu)}]
set core_uy  [expr {[$core_box yMax] / double($dbu)}]
if {abs($core_ux - $core_lx - $core_width) > 0.001 || abs($core_uy - $core_ly - $core_height) > 0.001} {
  error [format "the core came out %.2f x %.2f um, not the frozen %.2f x %.2f um" \
    [expr {$core_ux - $core_lx}] [expr {$core_uy - $core_ly}] $core_width $core_height]
}

# The outline was fixed at RTL freeze and never grows. A netlist that fills
# more of it than the target utilization is recorded as a miss, which make
# signoff fails on, and the flow goes on in the same outline.
set fill [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "outline: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um (%.3f:1), utilization %.3f %%" \
  $cell_area $macro_area $core_width $core_height [expr {$core_width / $core_height}] [expr {100.0 * $fill}]]
set verdict [expr {$fill > $utilization ? "over" : "within"}]
set report [open $build/utilization.txt w]
puts $report [format "utilization %.3f %% target %.3f %% %s" [expr {100.0 * $fill}] [expr {100.0 * $utilization}] $verdict]
close $report
if {$verdict eq "over"} {
  puts [format "UTILIZATION OVER: the netlist fills %.3f %% of the frozen outline, more than %.0f %%" \
    [expr {100.0 * $fill}] [expr {100.0 * $utilization}]]
}

source $platform_dir/make_tracks.tcl

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
# Every kit SRAM has its pins on the bottom edge: R0 faces them down, MX up.
proc find_macros {pattern} {
  set found [lsort -dictionary [lmap inst [$::block getInsts] {
    if {![string match $pattern [$inst getName]]} continue
    $inst getName
  }]]
  if {[llength $found] == 0} { error "no macro matches $pattern" }
  return $found
}

proc put_macro {name x y orientation} {
  set inst   [$::block findInst $name]
  set height [expr {[[$inst getMaster] getHeight] / double($::dbu)}]
  # Snap down to the row grid so that rows around the macro stay whole. The
  # placer then moves the macro by up to one track to the right.
  set y [expr {$::core_ly + floor(($y - $::core_ly) / $::row_height + 1e-6) * $::row_height}]
  set x [expr {$::core_lx + floor(($x - $::core_lx) / $::site_width + 1e-6) * $::site_width}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  puts [format "macro %-28s %8.2f %8.2f %s" $name $x $y $orientation]
}

set banks  [find_macros $bank_pattern]
set tables [find_macros $table_pattern]
if {[llength $banks] != 5 || [llength $tables] != 3} { error "expected 5 banks and 3 table macros" }
set bank_master_db  [[$block findInst [lindex $banks 0]] getMaster]
set table_master_db [[$block findInst [lindex $tables 0]] getMaster]
set bank_width   [expr {[$bank_master_db getWidth] / double($dbu)}]
set bank_height  [expr {[$bank_master_db getHeight] / double($dbu)}]
set table_width  [expr {[$table_master_db getWidth] / double($dbu)}]
set table_height [expr {[$table_master_db getHeight] / double($dbu)}]

# Bank column, south to north: bank 0 up, channel, bank 1 down, back gap,
# bank 2 up, channel, bank 3 down, channel, bank 4 down.
set bank_channel [expr {($core_height - 5 * $bank_height - $back_gap) / 3.0}]
if {$bank_channel < 4 * $macro_halo} { error "bank channels of $bank_channel um are too narrow" }
set y $core_ly
put_macro [lindex $banks 0] $core_lx $y MX
set channel(0) [list [expr {$y + $bank_height}] [expr {$y + $bank_height + $bank_channel}]]
set y [expr {$y + $bank_height + $bank_channel}]
put_macro [lindex $banks 1] $core_lx $y R0
set y [expr {$y + $bank_height + $back_gap}]
put_macro [lindex $banks 2] $core_lx $y MX
set channel(1) [list [expr {$y + $bank_height}] [expr {$y + $bank_height + $bank_channel}]]
set y [expr {$y + $bank_height + $bank_channel}]
put_macro [lindex $banks 3] $core_lx $y R0
set channel(2) [list [expr {$y + $bank_height}] [expr {$core_uy - $bank_height}]]
put_macro [lindex $banks 4] $core_lx [expr {$core_uy - $bank_height}] R0
set bank_edge [expr {$core_lx + $bank_width}]

# Table column, south to north: macro 2 up, datapath band, macro 1 down,
# channel, macro 0 down. The column stands 1 um clear of the east edge, since
# the placer snaps each macro up to one track to the right.
set table_x [expr {$core_ux - $table_width - 1.0}]
put_macro [lindex $tables 2] $table_x $core_ly MX
set band [list [expr {$core_ly + $table_height}] [expr {$core_uy - 2 * $table_height - $table_channel}]]
put_macro [lindex $tables 1] $table_x [lindex $band 1] R0
put_macro [lindex $tables 0] $table_x [expr {$core_uy - $table_height}] R0
set table_channel_y [list [expr {[lindex $band 1] + $table_height}] [expr {$core_uy - $table_height}]]
set spine [list $bank_edge $table_x]
if {$table_x - $bank_edge < 200.0} { error "spine of [expr {$table_x - $bank_edge}] um is too narrow" }

foreach name [concat $banks $tables] {
  [$block findInst $name] setPlacementStatus FIRM
}

# ------------------------------------------------------------------------------
# Rows, halos and blockages
# ------------------------------------------------------------------------------
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

proc soft_blockage {x1 y1 x2 y2 density} {
  set to_dbu {value {expr {round($value * $::dbu)}}}
  set blockage [odb::dbBlockage_create $::block \
    [apply $to_dbu $x1] [apply $to_dbu $y1] [apply $to_dbu $x2] [apply $to_dbu $y2]]
  $blockage setMaxDensity $density
}

# Channel mouths on the spine carry the read data and addresses out of each
# bank channel, so they are kept half empty for routing.
foreach index {0 1 2} {
  lassign $channel($index) y1 y2
  soft_blockage $bank_edge $y1 [expr {$bank_edge + $mouth_depth}] $y2 $mouth_density
}
lassign $table_channel_y y1 y2
soft_blockage [expr {$table_x - $mouth_depth}] $y1 $table_x $y2 $mouth_density

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
proc ports {args} {
  set found {}
  foreach pattern $args {
    foreach term [$::block getBTerms] {
      if {[string match $pattern [$term getName]]} { lappend found [$term getName] }
    }
  }
  if {[llength $found] == 0} { error "no port matches $args" }
  return $found
}

proc span {range} {
  lassign $range low high
  format "%.2f-%.2f" [expr {$low + $::macro_halo}] [expr {$high - $::macro_halo}]
}

set_io_pin_constraint -pin_names [ports up0_* up1_*]       -region left:[span $channel(0)]
set_io_pin_constraint -pin_names [ports up2_* up3_*]       -region left:[span $channel(1)]
set_io_pin_constraint -pin_names [ports up4_* up_frame]    -region left:[span $channel(2)]
set_io_pin_constraint -pin_names [ports dn_*]              -region right:[span $band]
set_io_pin_constraint -pin_names [ports ring_*]            -region bottom:[span $spine]
set_io_pin_constraint -pin_names [ports core_* test_mode scan_*] -region top:[span $spine]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks

write_stage floorplan
