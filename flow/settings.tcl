# ==============================================================================
# settings.tcl: floorplan, grid and placement settings
# ==============================================================================

# ------------------------------------------------------------------------------
# Kit
# ------------------------------------------------------------------------------
set platform_dir  $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set bank_master   RM_IHPSG13_2P_256x32_c2_bm_bist
set table_master  RM_IHPSG13_1P_256x64_c2_bm_bist

set tech_lef      $platform_dir/lef/sg13g2_tech.lef
set cell_lef      $platform_dir/lef/sg13g2_stdcell.lef
set macro_lefs    [list $sram_dir/lef/$bank_master.lef $sram_dir/lef/$table_master.lef]

set corner_libs(slow) [list \
  $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $sram_dir/lib/${bank_master}_slow_1p08V_125C.lib \
  $sram_dir/lib/${table_master}_slow_1p08V_125C.lib]
set corner_libs(fast) [list \
  $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $sram_dir/lib/${bank_master}_fast_1p32V_m55C.lib \
  $sram_dir/lib/${table_master}_fast_1p32V_m55C.lib]

set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Corner names of the views, for the sessions that load one corner. The SRAMs'
# fast views are at -55 C.
set cell_corner(slow) slow_1p08V_125C
set cell_corner(typ)  typ_1p20V_25C
set cell_corner(fast) fast_1p32V_m40C
set sram_corner(slow) slow_1p08V_125C
set sram_corner(typ)  typ_1p20V_25C
set sram_corner(fast) fast_1p32V_m55C

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
# The outline was fixed at RTL freeze: (cells + macros) / core = 48 %, with
# the cells of the netlist after buffer removal and every flop counted as its
# scan twin (529,616 um2 and 760,875 um2). The width is rounded up to whole
# sites and the height to whole rows, for 1.477:1.
set utilization    0.48
set core_width     1992.48
set core_height    1349.46
# Four rows between die and core for the pin escapes, and as near 15.12 um
# east and west as keeps the core's corner on the 0.48 um site grid
set core_margin    15.12
set core_margin_west 14.88
set core_margin_east 15.36
# Keep-out around every SRAM, for the escapes of its Metal2 pins
set macro_halo     10.0
# Banks 1 and 2 meet back to back and have no pins there: two rows apart
set back_gap       7.56
# Channel under table macro 0: 24 rows for the capture registers of its
# 58-bit word and their routes to the spine
set table_channel  120.96
# Soft blockages at the spine end of each channel keep half the area free for
# the read data and addresses that leave there
set mouth_depth    40.0
set mouth_density  50

set bank_pattern   {u_bank*.u_ram.u_macro}
set table_pattern  {u_schedule.u_ram*.u_macro}

set pin_layer_horizontal Metal3
set pin_layer_vertical   Metal2
set min_signal_layer     Metal2
set max_signal_layer     Metal5

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------
# Metal5 straps run over the SRAMs only, where Metal5 is the one signal layer
# left, so they are narrow: 2 x 2.0 um in every 45.36 um take 9 % of its
# tracks there.
set rail_width     0.44
set metal5_width   2.0
set metal5_pitch   45.36
set metal5_split   18.90
set metal5_offset  10.34
set top1_width     6.0
set top1_pitch     100.8
set top1_offset    25.2
# The macro grid keeps 2 um around each SRAM, inside the rows' 10 um keep-out.
# At 10 um the first rail beyond the keep-out lost its via stacks along the
# whole macro and was fed at one end (0.69 mA on one rail in a trial grid).
set macro_grid_halo 2.0

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
set place_density  0.55
set setup_margin   0.0
# Routed wires come out longer than the placer's estimate, and sign-off reads
# them at maximum RC, so slew and capacitance are repaired with a margin (%).
set slew_margin    20
set cap_margin     20
set hold_margin    0.05
# Rerouting the nets of an ECO moves their slack by a few tens of ps.
set eco_setup_margin 0.05
# The ECO repairs hold to this margin whenever it reads less, so that no round
# leaves an endpoint below it while other edits reroute its nets. In run
# freeze_eco2 it reached +0.050 ns at fast on its own estimate and sign-off
# read +0.030 ns once the new buffers were routed.
set eco_hold_margin  0.08
set scan_chains    8
