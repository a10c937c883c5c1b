# ==============================================================================
# report_stages.tcl: worst setup path of each pipeline stage
# ==============================================================================

source $::env(PROJECT_ROOT)/flow/load.tcl
read_stage $::env(REPORT_STAGE)
estimate_parasitics -placement

# Stage and the leaf pins that end it
set stages {
  "schedule read"      {u_schedule.*capture*/D}
  "address generator"  {u_address.*/D}
  "bank address"       {u_bank*.u_ram.u_macro/B_ADDR* u_bank*.u_ram.u_macro/B_REN}
  "bank write"         {u_bank*.u_ram.u_macro/A_*}
  "bank read"          {u_bank*.read_sample*/D u_bank*.bypass*/D u_bank*.write_*/D}
  "bank read data"     {through u_bank*.u_ram.u_macro/B_DOUT*}
  "table read data"    {through u_schedule.u_ram*.u_macro/A_DOUT*}
  "uplink ports"       {from up*}
  "crossbar"           {g_term*.u_multiplier.sample_*/D g_term*.u_multiplier.weight_*/D g_term*.u_multiplier.operand_enable*/D}
  "multiplier"         {g_term*.u_multiplier.partial_*/D g_term*.u_multiplier.product_*/D}
  "tree"               {u_adder_tree.*/D}
  "output"             {u_output.*/D}
  "downlink ports"     {dn_*}
  "uplink input"       {u_uplink*/D}
  "slot timer"         {u_slot_timer.*/D}
  "ring"               {u_ring_slave.*/D u_fifo.*/D u_registers.*/D}
}

set out [open $build/stage_paths.txt w]
puts $out [format "%-18s %8s %8s  %s" stage slack arrival "start -> end"]
foreach {stage patterns} $stages {
  set side -to
  if {[lindex $patterns 0] in {through from}} {
    set side -[lindex $patterns 0]
    set patterns [lrange $patterns 1 end]
  }
  set pins {}
  foreach pattern $patterns {
    if {[string match "*/*" $pattern]} {
      lappend pins {*}[get_pins -quiet $pattern]
    } else {
      lappend pins {*}[get_ports -quiet $pattern]
    }
  }
  if {[llength $pins] == 0} {
    puts $out [format "%-18s %8s" $stage "no pins"]
    continue
  }
  set path [lindex [find_timing_paths $side $pins -path_delay max -group_path_count 1] 0]
  if {$path eq ""} {
    puts $out [format "%-18s %8s" $stage "no path"]
    continue
  }
  puts $out [format "%-18s %8.3f %8.3f  %s -> %s" $stage [get_property $path slack] \
    [get_property [lindex [get_property $path points] end] arrival] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}
close $out
puts [read [open $build/stage_paths.txt]]
