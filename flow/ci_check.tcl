# ==============================================================================
# ci_check.tcl: constraints, macros and supplies after global placement
# ==============================================================================

source $::env(PROJECT_ROOT)/flow/settings.tcl
set build    $::env(PROJECT_ROOT)/$::env(BUILD)
set database $::env(CHECK_DB)
set sdc      $::env(CHECK_SDC)
set failures {}

define_corners slow fast
foreach corner {slow fast} {
  foreach lib $corner_libs($corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $database
if {[info exists ::env(CHECK_FAULTS)] && $::env(CHECK_FAULTS) ne ""} {
  source $::env(CHECK_FAULTS)
}

# ------------------------------------------------------------------------------
# Constraints that match nothing
# ------------------------------------------------------------------------------
# Every object query of the SDC must find something, so an empty match stops
# the read instead of leaving a warning.
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
  rename ::$command ::sdc_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [::sdc_COMMAND {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      error "COMMAND $args matches nothing"
    }
    return $found
  }]
}
if {[catch {read_sdc $sdc} message]} {
  lappend failures "[file tail $sdc]: $message"
}

# ------------------------------------------------------------------------------
# Unconstrained endpoints
# ------------------------------------------------------------------------------
# The reset pins are asynchronous and timed by set_max_delay alone, so their
# missing input delay is expected. An endpoint that only a reset pin reaches
# (the reset bypass in test mode) is bounded by that set_max_delay.
set reset_ports {core_rst_n ring_rst_n}
sta::redirect_string_begin
check_setup -verbose
set report [sta::redirect_string_end]

set section ""
foreach line [split $report "\n"] {
  if {[regexp {^Warning: (.*)} $line -> title]} {
    set section $title
    if {![regexp {missing set_input_delay|unconstrained endpoint} $title]} {
      lappend failures "check_setup: $title"
    }
    continue
  }
  set name [string trim $line]
  if {$name eq ""} continue
  if {[string match "*missing set_input_delay*" $section]} {
    if {$name ni $reset_ports} { lappend failures "input $name has no input delay" }
  } elseif {[string match "*unconstrained endpoint*" $section]} {
    set bounded [find_timing_paths -from [sdc_get_ports $reset_ports] -to [sdc_get_pins $name]]
    if {[llength $bounded] == 0} { lappend failures "unconstrained endpoint $name" }
  }
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
set block [ord::get_db_block]
set grid  [[ord::get_db_tech] getManufacturingGrid]
set core  [$block getCoreArea]
set macros [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set inst
}]
foreach inst $macros {
  set name [$inst getName]
  set outline [$inst getBBox]
  lassign [$inst getLocation] x y
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend failures "$name is not fixed" }
  if {$x % $grid || $y % $grid} { lappend failures "$name is off the manufacturing grid" }
  if {[$outline xMin] < [$core xMin] || [$outline yMin] < [$core yMin] ||
      [$outline xMax] > [$core xMax] || [$outline yMax] > [$core yMax]} {
    lappend failures "$name lies outside the core"
  }
  foreach other $macros {
    if {[$other getName] <= $name} continue
    set box [$other getBBox]
    if {[$outline xMin] < [$box xMax] && [$box xMin] < [$outline xMax] &&
        [$outline yMin] < [$box yMax] && [$box yMin] < [$outline yMax]} {
      lappend failures "$name overlaps [$other getName]"
    }
  }
}

# ------------------------------------------------------------------------------
# Legal placement and supplies
# ------------------------------------------------------------------------------
# Global placement leaves cells off the rows, so they are legalized here, in
# this session only, before the placement and grid checks.
if {$::env(LEGALIZE) ne ""} {
  detailed_placement
  write_db $::env(LEGALIZE)
}
if {[catch {check_placement -verbose} message]} {
  lappend failures "check_placement: $message"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "check_power_grid $net: $message"
  }
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "ci check FAILED on [file tail $database] with [file tail $sdc]"
  exit 1
}
puts "ci check passed on [file tail $database] with [file tail $sdc]"
