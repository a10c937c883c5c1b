# ==============================================================================
# combiner_interfaces.sdc: ports, resets and clock crossings
# ==============================================================================

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Electrical environment
# ------------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports dn*]
# The kit's cells are characterized for a fanout of 8 at most.
set_max_fanout 8 [current_design]

set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

set core_scan_in  {}
set core_scan_out {}
foreach bit {0 1 2 3 4 5 6} {
  lappend core_scan_in  [get_ports "scan_in\[$bit\]"]
  lappend core_scan_out [get_ports "scan_out\[$bit\]"]
}

# ------------------------------------------------------------------------------
# core_clk: uplinks, downlink, test controls, scan chains 0 to 6
# ------------------------------------------------------------------------------
set_input_delay  {*}$core_outside -max $up_delay [get_ports up*]
set_input_delay  {*}$core_outside -min 0.0       [get_ports up*]

set_output_delay {*}$core_outside -max $dn_delay [get_ports dn*]
set_output_delay {*}$core_outside -min 0.0       [get_ports dn*]

set_input_delay  {*}$core_outside -max $core_test_delay [get_ports {test_mode scan_en}]
set_input_delay  {*}$core_outside -min 0.0              [get_ports {test_mode scan_en}]

set_input_delay  {*}$core_outside -max $core_test_delay $core_scan_in
set_input_delay  {*}$core_outside -min 0.0              $core_scan_in
set_output_delay {*}$core_outside -max $core_test_delay $core_scan_out
set_output_delay {*}$core_outside -min 0.0              $core_scan_out

# ------------------------------------------------------------------------------
# ring_clk: configuration ring, scan chain 7
# ------------------------------------------------------------------------------
set_input_delay  {*}$ring_outside -max $ring_in_delay [get_ports ring_in*]
set_input_delay  {*}$ring_outside -min 0.0            [get_ports ring_in*]

set_output_delay {*}$ring_outside -max $ring_out_delay [get_ports ring_out*]
set_output_delay {*}$ring_outside -min 0.0             [get_ports ring_out*]

set_input_delay  {*}$ring_outside -max $ring_test_delay [get_ports {scan_in[7]}]
set_input_delay  {*}$ring_outside -min 0.0              [get_ports {scan_in[7]}]
set_output_delay {*}$ring_outside -max $ring_test_delay [get_ports {scan_out[7]}]
set_output_delay {*}$ring_outside -min 0.0              [get_ports {scan_out[7]}]

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------
# Every bound below is one functional core period, the shorter of the two
# clock periods, and holds in every mode.
set crossing_bound 7.52

# The reset pins are asynchronous to both clocks. Each is sampled by the reset
# synchronizer of its own domain, and both clear the ring side's refusal flag
# directly, so that the ring side refuses writes from the fall. Each pin must
# reach that first stage and that clear within one core period.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
# Release is retimed by the synchronizers, so the pins have no hold relation.
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# ------------------------------------------------------------------------------
# Taken resets between the clocks
# ------------------------------------------------------------------------------
set core_reset_ring_clears [get_pins u_core_reset_ring.*/RESET_B]
set ring_reset_core_sync   [get_pins u_ring_reset_core.stage1*/D]

# The core's own reset clears the ring side's core reset flag at once, and the
# flag's release passes two ring stages, so its clear pins have no recovery
# relation to ring_clk. The clear must arrive within one core period.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to $core_reset_ring_clears
# The release is retimed by the flag's two stages.
set_false_path -hold -from [get_clocks core_clk] -to $core_reset_ring_clears

# The ring side's own reset crosses to the core domain through its synchronizer.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to $ring_reset_core_sync
# The first stage samples asynchronously, so hold has no meaning here.
set_false_path -hold -from [get_clocks ring_clk] -to $ring_reset_core_sync

# ------------------------------------------------------------------------------
# Write FIFO between ring_clk and core_clk
# ------------------------------------------------------------------------------
set write_pointer_sync [get_pins u_fifo.u_write_sync.stage1*/D]
set read_pointer_sync  [get_pins u_fifo.u_read_sync.stage1*/D]
set fifo_entries       [get_pins u_fifo.g_entry*.data*/CLK]

# The Gray write pointer changes one bit per write. Bounding its skew to one
# core period keeps the synchronized value within one count of the truth.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to $write_pointer_sync
# The first stage samples asynchronously, so hold has no meaning here.
set_false_path -hold -from [get_clocks ring_clk] -to $write_pointer_sync

# The Gray read pointer, bounded as the write pointer.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to $read_pointer_sync
# The first stage samples asynchronously, so hold has no meaning here.
set_false_path -hold -from [get_clocks core_clk] -to $read_pointer_sync

# An entry is read only behind the synchronized write pointer, two core
# cycles after the pointer moved, so it must settle within one core period.
set_max_delay $crossing_bound -ignore_clock_latency -from $fifo_entries -to [get_clocks core_clk]
# The entry is stable for at least two core cycles before it is read.
set_false_path -hold -from $fifo_entries -to [get_clocks core_clk]

# ------------------------------------------------------------------------------
# Status snapshot from core_clk to ring_clk
# ------------------------------------------------------------------------------
set request_sync     [get_pins u_registers.u_request_sync.stage1*/D]
set acknowledge_sync [get_pins u_registers.u_acknowledge_sync.stage1*/D]
set snapshot         [get_pins u_registers.snapshot*/CLK]

# The request toggle crosses to the ring domain through its synchronizer.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to $request_sync
# The first stage samples asynchronously, so hold has no meaning here.
set_false_path -hold -from [get_clocks core_clk] -to $request_sync

# The acknowledge toggle crosses back to the core domain.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to $acknowledge_sync
# The first stage samples asynchronously, so hold has no meaning here.
set_false_path -hold -from [get_clocks ring_clk] -to $acknowledge_sync

# The snapshot is held from the request toggle until the acknowledge returns,
# and the ring side copies it two ring cycles after the toggle.
set_max_delay $crossing_bound -ignore_clock_latency -from $snapshot -to [get_clocks ring_clk]
# The snapshot is stable for the whole handshake.
set_false_path -hold -from $snapshot -to [get_clocks ring_clk]
