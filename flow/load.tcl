# ==============================================================================
# load.tcl: libraries, design and constraints for a stage
# ==============================================================================

source $::env(PROJECT_ROOT)/flow/settings.tcl
set build $::env(PROJECT_ROOT)/$::env(BUILD)
set flow_sdc $::env(PROJECT_ROOT)/constraints/combiner_flow.sdc

define_corners slow fast
foreach corner {slow fast} {
  foreach lib $corner_libs($corner) {
    read_liberty -corner $corner $lib
  }
}

proc read_stage {name} {
  read_db $::build/$name.odb
  read_sdc $::flow_sdc
  source $::platform_dir/setRC.tcl
  set_routing_layers -signal $::min_signal_layer-$::max_signal_layer
  set_dont_use $::dont_use_cells
}

proc write_stage {name} {
  write_db $::build/$name.odb.tmp
  file rename -force $::build/$name.odb.tmp $::build/$name.odb
}
