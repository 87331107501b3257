# Flow settings for ul_cwm

set design_top ul_cwm
set platform_dir $::env(FLOW_HOME)/platforms/asap7
# Layout runs repeat exactly only at one thread count, so it is pinned. Run 06
# judged the grid and the tree at four threads.
set thread_count 4

# Timing views at SS
# LVT stays first because it gives the flops and clock buffers. SLVT is held
# under a quarter of the cells by scripts/slvt_share.tcl.
set lib_dir $platform_dir/lib/NLDM
set lib_files {}
foreach vt {LVT RVT SLVT} {
  lappend lib_files \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

# Timing views at FF
# Stages after placement repair hold at FF and setup at SS in one session.
set fast_lib_files {}
foreach vt {LVT RVT SLVT} {
  lappend fast_lib_files \
    $lib_dir/asap7sc7p5t_AO_${vt}_FF_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_FF_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_FF_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_FF_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
}

# Macro views
set macro_masters {fakeram7_256x256 fakeram7_256x32 fakeram7_128x64 fakeregfile_64x64}
set macro_lib_files {}
set macro_lef_files {}
foreach master $macro_masters {
  lappend macro_lib_files $lib_dir/$master.lib
  lappend macro_lef_files $platform_dir/lef/$master.lef
}

# Physical views
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lef_files {}
foreach tag {L R SL} {
  lappend cell_lef_files $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}

# Barred cells
# The small-drive cells (xp33, xp5, xp67) may be used: with them barred, as the
# platform's own flow bars them, each register's inverter and enable gate were
# mapped to larger non-inverting cells, and the pipelined header path brought
# utilization to 68.34% at the frozen outline (run 08). With them, synthesis
# maps 2,064 um2 less and placement starts at 65.22%. The HB delay cells stay
# barred, since setup repair takes them as small buffers; hold repair alone
# takes them. DFFHQx4 has no scan twin, and the larger DFFHQN sizes are barred
# so that the scan swap to SDFHx1 changes area by a known amount. SDFH cells
# come only from the swap.
set dont_use_cells {
  *x1p*_ASAP7* HB*_ASAP7*
  DFFHQx4_ASAP7* DFFLQ*_ASAP7* DFFHQNx2_ASAP7* DFFHQNx3_ASAP7*
  SDF*_ASAP7* DHL*_ASAP7* DLL*_ASAP7*
  ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
}

# Floorplan
set target_utilization 0.66
# Core outline frozen at RTL freeze, from 66% utilization of the frozen RTL
set frozen_core {225.180 293.760}
set aspect_preferred 1.25
set aspect_limit 1.4
set die_margin 2.16
set site_name asap7sc7p5t
set band_density 0.6
set north_band_min 5.4

# Macro keep-outs and channels
set macro_halo 2.16
set channel_min_width 10.8
set channel_density 0.6
set hold_buffers_per_input 5
set hold_buffer_master BUFx2_ASAP7_75t_R
set lane_count 4
set pin_channel_width 6.48
set channel_mouth_density 50

# Units in each band, by unit name
set band_units {
  south {g_port u_tod_capture u_tod_rst_sync}
  north {u_config_ctrl u_release_engine u_recompress u_egress_packer}
  lane  {u_combiner}
  gap   {u_tod_sync_core}
}

# ToD capture and synchronizer sites
set tod_zone_width 10.8
set tod_group_size 4.32

# Pins
set pin_layer_vertical M5
set pin_layer_horizontal M4
set pin_depth 0.24

# Taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set row_min_length 5.4

# Power grid straps as width, spacing, pitch and offset in um
set rail_width 0.018
set m5_strap {0.12 0.072 4.32 1.5}
# M6 straps of each rail stand 4.32 um apart: at 8.64 um the elastic-buffer
# files drew their current along M6 to the nearest M7 strap, and VDD dropped
# 3.9% there (run 06).
set m6_strap {0.288 0.096 4.32 2.0}
set macro_grid_halo 0.54

# SRAM straps
# M5 straps cross each SRAM every 1.08 um for each rail, since each SRAM draws up
# to 10 mA at its M4 supply bars: 0.12 um straps every 4.32 um left 36 mV of
# drop at the elastic-buffer files (run 05), 0.504 um ones 32 mV (run 06).
set macro_m5_strap {0.216 0.072 1.08 0.3}

# Power-only top straps
# M7 straps sit under the M9 straps, on the same pitch. Each rail has a strap
# every 12.6 um: at 25.2 um the M6 straps carried the current up to 12.6 um
# sideways to the nearest M7 strap, and the drop reached 7% on VDD and 11% on
# VSS (sign-off run 05).
set top_strap_pitch 12.6
set top_strap_offset 6.3
set m7_strap_width 0.544
set m8_strap_width 1.6
set m9_strap_width 1.6
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# Scan swap
set scan_flop_base SDFHx1
set scan_swap_masters {DFFHQNx*}

# Routing layers
set signal_layers M2-M7
set clock_layers M4-M7

# Wire estimates
set clock_wire_layer M5

# Global placement
set place_density 0.62
set placer_keeps_repairs 0

# Placement repair
# A max_fanout of 0 sets no limit, so that buffers go only where slew, load or
# timing needs them.
set max_fanout 0
set setup_margin 0
set setup_repair_passes 2

# Scan chains by clock domain
set scan_chain_count 10
set scan_domains {
  core_clk {0 1 2 3 4}
  rx_clk0  5
  rx_clk1  6
  rx_clk2  7
  rx_clk3  8
  tod_clk  9
}
set scan_strip_height 8.64
set scan_feed_master BUFx2_ASAP7_75t_R
set scan_out_gate_master AND2x2_ASAP7_75t_R

# Clock trees
# Skew and slew targets are in ps, as in the SDC. The tree is built to 30 ps of
# skew so that routing has 30 ps left of the 60. The SRAM clock pins hang one
# level above the nearest leaf buffer: two levels brought them 35 ps ahead of
# the registers and the skew over all sinks to 60 ps before routing.
set clock_ports {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 tod_clk}
# The tree is built of SLVT buffers: with LVT ones the core_clk insertion came
# to 382 ps after routing, against the limit of 380, and SLVT takes 70 ps off.
set cts_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set cts_root_buffer BUFx24_ASAP7_75t_SL
set cts_max_skew 30
set cts_max_sink_slew 60
set macro_clock_buffer BUFx8_ASAP7_75t_SL
set macro_clock_levels 1
# Tree buffers get this many free sites on each side, so that no group of them
# crowds the supply rails.
set tree_buffer_pattern {clkbuf_* clkmacro*}
set tree_buffer_padding 12
# Cells of the ToD fan-out from the capture register to the five synchronizers
set tod_capture_flops {u_tod_capture.gray_out\[*}
set tod_fanout_buffer BUFx8_ASAP7_75t_SL
# The first synchronizer flops of the five domains that the ToD bus reaches, and
# how far outside the capture region their fan-out buffers stand (um)
set tod_receiver_flops {u_tod_sync_core.u_gray_sync.stage1\\[* g_port\\[*\\].u_tod_sync.u_gray_sync.stage1\\[*}
set tod_receiver_count 80
set tod_fanout_offset 0.5
set tod_fanout_inverter INVx4_ASAP7_75t_SL
set trunk_rule clock_trunk
set trunk_width_factor 2
set trunk_spacing_factor 2

# Repair after the tree
# Slew repair keeps 10% of each limit in hand, because sign-off extracts the
# routes afresh.
set slew_margin 10
set hold_margin 10
# The routed ECO repairs hold to a smaller margin, since its parasitics are
# extracted, but keeps 6 ps because sign-off extracts the routes afresh.
set eco_hold_margin 6
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# Global routing
# Each routing layer keeps a tenth of its tracks back for detailed routing,
# not the platform's quarter. With a quarter the global route overflowed on 968
# gcell edges and its detours cost 170 ps of setup; with a tenth about 25 edges
# overflow, and detailed routing clears them.
set route_layer_adjustment 0.1

# Detailed routing and fill
# Each threshold voltage needs fill of its own implant. Decap cells come first,
# since fill of the narrow cells alone takes over half a million instances.
set fill_cells {}
foreach tag {L R SL} {
  foreach master {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${master}_ASAP7_75t_$tag
  }
}

# GDS merge
# The fakeram and fakeregfile masters have no layout in the platform, so they
# stream as empty cells that keep their name and place.
set klayout_tech $platform_dir/KLayout/asap7.lyt
set cell_gds_files {}
foreach tag {L R SL} {
  lappend cell_gds_files $platform_dir/gds/asap7sc7p5t_28_${tag}_220121a.gds
}
set gds_empty_masters {fakeram7_* fakeregfile_*}
