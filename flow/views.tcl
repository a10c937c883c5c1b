# ==============================================================================
# views.tcl: timing models, constraints, abstract and netlists for hand-off
# ==============================================================================

source $::env(PROJECT_ROOT)/flow/settings.tcl
set build   $::env(PROJECT_ROOT)/$::env(BUILD)
set handoff $build/handoff
set work    $build/views
set view    $::env(VIEW)
if {$view ni {slews model func shift physical}} { error "unknown view $view" }

# Slow at maximum RC, fast at minimum, typical at nominal, as in sign-off.
set spef_name(slow) final_max
set spef_name(typ)  final
set spef_name(fast) final_min

proc read_corner_libraries {corner args} {
  read_liberty {*}$args $::platform_dir/lib/sg13g2_stdcell_$::cell_corner($corner).lib
  foreach master [list $::bank_master $::table_master] {
    read_liberty {*}$args $::sram_dir/lib/${master}_$::sram_corner($corner).lib
  }
}

proc read_corner_block {corner sdc} {
  read_corner_libraries $corner
  read_db $::build/final.odb
  set ::clock_tree_built 1
  read_sdc $sdc
  source $::platform_dir/setRC.tcl
  set_propagated_clock [all_clocks]
  read_spef $::build/$::spef_name($corner).spef
}

proc publish {file} {
  file rename -force $file.tmp $file
}

proc write_lines {file lines} {
  set channel [open $file.tmp w]
  puts $channel [join $lines "\n"]
  close $channel
  publish $file
}

# ------------------------------------------------------------------------------
# Input slews of a corner
# ------------------------------------------------------------------------------
# The block's own constraints drive every input from a cell. The slew that the
# cell gives at each pin is recorded here, so that the model sessions can put
# it on the pin without the cell's delay, which the chip's own driver replaces.
if {$view eq "slews"} {
  set corner $::env(VIEW_CORNER)
  read_corner_block $corner $handoff/combiner_func.sdc
  report_worst_slack -max
  set lines [list "corner $corner"]
  foreach port [all_inputs] {
    set pin [sta::get_port_pin $port]
    set values {}
    foreach property {slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {
      lappend values [format %.5f [get_property $pin $property]]
    }
    lappend lines "slew [get_full_name $port] [join $values { }]"
  }
  write_lines $work/slews_$corner.txt $lines
}

# ------------------------------------------------------------------------------
# Timing model of a corner and mode
# ------------------------------------------------------------------------------
# One corner a session: with several loaded, the fast model takes the slow
# clock-to-output. The constraints are the mode's own, without the loads of
# the outputs, which the chip gives, and without the driving cells of the data
# inputs, whose recorded slews are put on the pins instead. The clock inputs
# keep theirs, because the ring clock pin drives a long wire, whose delay
# depends on the driver. Every clock figure of the model counts from the
# arrival at the nearest cell on that wire, since the chip's driver, with the
# wire as the pin's load, comes in front of it.
if {$view eq "model"} {
  set corner $::env(VIEW_CORNER)
  set mode   $::env(VIEW_MODE)

  set channel [open $handoff/combiner_$mode.sdc]
  set sdc_lines [split [read $channel] "\n"]
  close $channel
  set clock_ports {}
  foreach line $sdc_lines {
    if {[regexp {^create_clock .*\[get_ports \{(\w+)\}\]$} $line -> port]} { lappend clock_ports $port }
  }
  set model_sdc {}
  foreach line $sdc_lines {
    if {[regexp {^set_load } $line]} continue
    if {[regexp {^set_driving_cell .*\[get_ports \{([^\}]*)\}\]$} $line -> port] && $port ni $clock_ports} continue
    lappend model_sdc $line
  }
  write_lines $work/combiner_${mode}_${corner}_model.sdc $model_sdc
  read_corner_block $corner $work/combiner_${mode}_${corner}_model.sdc

  set channel [open $work/slews_$corner.txt]
  foreach line [split [read $channel] "\n"] {
    if {![regexp {^slew (\S+) (\S+) (\S+) (\S+) (\S+)$} $line -> name max_rise max_fall min_rise min_fall]} continue
    if {$name in $clock_ports} continue
    set port [get_ports $name]
    set_input_transition -max -rise $max_rise $port
    set_input_transition -max -fall $max_fall $port
    set_input_transition -min -rise $min_rise $port
    set_input_transition -min -fall $min_fall $port
  }
  close $channel
  report_worst_slack -max

  # Nearest cell on each clock pin's wire, antenna diodes aside
  set lines [list "corner $corner" "mode $mode"]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set source [get_full_name [lindex [get_property $clock sources] 0]]
    set entry($name) ""
    foreach iterm [[[[ord::get_db_block] findBTerm $source] getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      set outputs [lmap mterm [[[$iterm getInst] getMaster] getMTerms] {expr {[$mterm getIoType] eq "OUTPUT"}}]
      if {1 ni $outputs} continue
      set pin [get_pins [$iterm getName]]
      set late [get_property $pin arrival_max_rise]
      if {$entry($name) eq "" || $late < $entry_late($name)} {
        set entry($name) $pin
        set entry_early($name) [get_property $pin arrival_min_rise]
        set entry_late($name) $late
      }
    }
    if {$entry($name) eq ""} { error "$source drives no cell" }
    lappend lines [format "clock_pin %s %s %s %.5f %.5f %.5f" $name $source [get_full_name $entry($name)] \
      $entry_early($name) $entry_late($name) [get_property $clock period]]
  }

  # Reference registers of the port budgets
  set references {}
  foreach line $sdc_lines {
    if {[regexp {\-clock \[get_clocks \{(\w+)\}\].* -reference_pin \[get_pins \{([^\}]*)\}\]} $line -> clock pin]} {
      dict set references $clock $pin
    }
  }
  dict for {clock name} $references {
    set pin [get_pins $name]
    set half [expr {[get_property [get_clocks $clock] period] / 2.0}]
    lappend lines [format "reference %s %s %.5f %.5f %.5f %.5f" $clock $name \
      [expr {[get_property $pin arrival_min_rise] - $entry_early($clock)}] \
      [expr {[get_property $pin arrival_max_rise] - $entry_late($clock)}] \
      [expr {[get_property $pin arrival_min_fall] - $half - $entry_early($clock)}] \
      [expr {[get_property $pin arrival_max_fall] - $half - $entry_late($clock)}]]
  }

  # Check arcs from each input pin, with the derates. A setup arc is the data
  # delay less the early capture clock plus the register's setup time; a hold
  # arc is the late capture clock less the data delay plus its hold time. The
  # reset pins are bounded without clock latency, so their arc is the data
  # delay plus the check alone. A bound that ends on a pin without a clock
  # has no arc and is recorded apart.
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} {
      lappend lines "held $name"
      continue
    }
    foreach from_edge {rise fall} {
      set worst {}
      # Each clock is asked apart as well, since in mode shift core_rst_n
      # clears thousands of core_clk registers and the 20 worst paths held
      # none of its ring_clk ones. A search frees the paths of the one before,
      # so each is read before the next.
      set queries [list {}]
      foreach capture_clock [all_clocks] {
        set registers [all_registers -clock $capture_clock]
        if {[llength $registers]} { lappend queries [list -to $registers] }
      }
      foreach query $queries {
      foreach path_end [find_timing_paths -${from_edge}_from $port {*}$query -path_delay min_max \
                          -group_path_count 20 -endpoint_path_count 1] {
        if {[$path_end is_unconstrained]} continue
        set start [get_property [lindex [get_property $path_end points] 0] arrival]
        set data    [expr {[$path_end data_arrival_time] * 1e9 - $start}]
        set capture [expr {[$path_end target_clk_delay] * 1e9}]
        set margin  [expr {[$path_end margin] * 1e9}]
        if {[$path_end target_clk] eq "NULL"} {
          # An antenna diode's pin ends a path but clocks nothing.
          set endpoint_cell [get_cells -of_objects [get_property $path_end endpoint]]
          set outputs [lmap pin [get_pins -of_objects $endpoint_cell] {expr {[get_property $pin direction] eq "output"}}]
          if {1 ni $outputs} {
            puts "bound from $name to antenna diode pin [get_full_name [get_property $path_end endpoint]] left out"
            continue
          }
          lappend lines [format "unclocked %s %s %s %.5f" $name [get_full_name [get_property $path_end endpoint]] \
                           $from_edge [expr {$data + $margin}]]
          continue
        }
        set clock   [get_name [$path_end target_clk]]
        set edge    [expr {[[$path_end target_clk_edge] transition] eq "^" ? "rising" : "falling"}]
        if {[$path_end is_path_delay]} {
          set kind recovery
          set value [expr {$data + $margin}]
        } elseif {[$path_end min_max] eq "max"} {
          set kind setup
          set value [expr {$data - ($capture - $entry_early($clock)) + $margin}]
        } else {
          set kind hold
          set value [expr {$capture - $entry_late($clock) - $data + $margin}]
        }
        set key [list $clock $kind $edge]
        if {![dict exists $worst $key] || $value > [dict get $worst $key]} { dict set worst $key $value }
      }
      }
      dict for {key value} $worst {
        lappend lines [format "check %s %s %s %.5f" $name [join $key { }] $from_edge $value]
      }
    }
  }
  write_lines $work/checks_${corner}_$mode.txt $lines

  # write_timing_model sets the derates aside. Its delay arcs are kept, and
  # its check arcs and insertion delays are replaced from the figures above.
  write_timing_model -library_name combiner_${corner}_$mode -cell_name combiner $work/combiner_${corner}_${mode}_raw.lib.tmp
  publish $work/combiner_${corner}_${mode}_raw.lib
}

# ------------------------------------------------------------------------------
# Constraints of a mode
# ------------------------------------------------------------------------------
# All three corners and their parasitics are loaded before the constraints are
# read, so that each port budget refers to the register nearest the mean
# clock arrival at every corner. A load set after the parasitics is timed
# wrongly, but only the output nets carry one and no clock arrival passes
# through them. The make rule checks the file before it is published.
if {$view in {func shift}} {
  define_corners slow typ fast
  foreach corner {slow typ fast} {
    read_corner_libraries $corner -corner $corner
  }
  read_db $build/final.odb
  source $platform_dir/setRC.tcl
  foreach corner {slow typ fast} {
    read_spef -corner $corner $build/$spef_name($corner).spef
  }
  set ::clock_tree_built 1
  read_sdc $::env(PROJECT_ROOT)/constraints/combiner_$view.sdc
  write_sdc -no_timestamp $handoff/combiner_$view.sdc.tmp
}

# ------------------------------------------------------------------------------
# Abstract and netlists
# ------------------------------------------------------------------------------
# The LVS netlist keeps every instance with its supply pins. The other drops
# the cells without a signal pin, found by their LEF class. Antenna diodes
# stay in it, because the SPEF loads their pins, and without them those nets
# are only partly annotated.
if {$view eq "physical"} {
  read_db $build/final.odb
  write_abstract_lef -bloat_occupied_layers $handoff/combiner.lef.tmp
  publish $handoff/combiner.lef

  write_verilog -include_pwr_gnd $handoff/combiner_lvs.v.tmp
  publish $handoff/combiner_lvs.v

  set physical_only {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
        lappend physical_only [$master getName]
      }
    }
  }
  puts "cells left out of combiner.v: $physical_only"
  write_verilog -remove_cells $physical_only $handoff/combiner.v.tmp
  publish $handoff/combiner.v
}
