# ==============================================================================
# clock_report.tcl: clock insertion delay and skew by sink kind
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

set text [join $lines \n]
puts $text
set file [open $output w]
puts $file $text
close $file
if {$missing > 0} { error "$missing clock pins have no propagated arrival" }
