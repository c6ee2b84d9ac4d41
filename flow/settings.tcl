# Flow settings

set design_name book_engine
set build_dir $::env(BUILD_DIR)
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# Platform
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set platform_copy $build_dir/platform
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set macro_lefs [list $platform_dir/lef/fakeram_256x128.lef]
set macro_liberty $platform_dir/lib/NLDM/fakeram_256x128.lib
set macro_master fakeram_256x128
set site_name asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set row_height 0.270
set site_width 0.054

# Cell libraries at SS (0.63 V, 100 C), one set per threshold flavour
set vt_tags {LVT L RVT R SLVT SL}
foreach {vt tag} $vt_tags {
  set cell_lef($vt) $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  set liberty($vt) [list \
    $platform_copy/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib \
    $platform_copy/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib \
    $platform_copy/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib \
    $platform_copy/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib \
    $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}

# The first flavour gives the flops, ties and buffers of the netlist
set synth_vts {LVT RVT}
set place_vts {LVT RVT SLVT}

# Cells that no tool may pick. DFFHQx4 and the other flops here have no scan twin, and the
# clock gates and scan flops are placed by hand (wrappers, scan swap).
set dont_use_cells {
  *x1p*_ASAP7* *xp*_ASAP7*
  SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
  TAPCELL* FILLER* DECAP* TIEHI* TIELO*
}

# Synthesis
set clock_period_ps 1250
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set buffer_cell {BUFx2_ASAP7_75t_L A Y}
set abc_driver BUFx2_ASAP7_75t_L
set abc_load_ff 3.898
set abc_script {+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c}

# Floorplan
set utilization 0.56
set height_over_width 1.5
set core_margin 2.16
set side_strip_width 4.32
set macro_height 84.0
set macro_width 16.72
# A keep-out of 1.08 um on every side of a macro. r15 kept 3.24 um on the pin side, which left
# 1,360 um2 of each stripe empty while the channels ended at 0.88 to 0.91 of their area in cells
# and were cut to 83% of the width that the target utilization asks for.
set halo_pin_side 1.08
set halo_back_side 1.08
set halo_vertical 1.08
set tap_distance 20

# Outline fixed at RTL freeze (Frozen outline in the specification): core width and the
# heights of the south stripe and the lane-1 stripe. The floorplan still derives them from the
# synthesis and reports the derived figures beside these.
set frozen_core_width 152.28
set frozen_south_height 111.24
set frozen_region_height 119.88
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}

# Power grid
set supply_aon VDD
set supply_lane1 VDD_L1
set supply_ground VSS
set lane1_region PD_LANE1
set lane1_pattern {^u_lane1/}

# Placement
set place_density 0.62
# Channels that global placement holds below the target density: lane, channel (A between the
# first and second level SRAMs, B between the third and fourth), percent of sites left free.
# None since r22: in r18, with the macro halos at 1.08 um, lane 1's held channel B ended at 0.46
# of its area in cells while the free channels reached 0.73 to 0.77.
set channel_max_density {}
set signal_layers M2-M7
# Cell that buffers each signal port
set port_buffer_cell BUFx4_ASAP7_75t_R
set clock_layers M4-M7
set setup_margin_ps 0
set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/flow.sdc"}]
set slvt_share_limit 0.32

# Let the legalizer reach past the narrow macro columns
set legalize_displacement {100 60}

# Clock tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set sram_clock_pin clk
set hold_margin_ps 10

# Cell libraries at FF (0.77 V, 0 C) for repair from the clock tree on
foreach {vt tag} $vt_tags {
  set liberty_fast($vt) [string map {_SS_ _FF_} $liberty($vt)]
}

# Global route
# The estimate after placement (run r11), with no adjustment, left 257 overflows in 5.3 million
# tracks, so the platform's 25% reserve would overflow the busiest channel; 10% is kept.
set route_layer_adjustment 0.10
set route_congestion_iterations 30
set route_repair_tns 20

# Detailed route
set detail_route_bottom_layer M2
set detail_route_top_layer M7

# Final
# The filler fills each flavour's gaps with its own cells, so it needs all three
set fill_cells {}
foreach {vt tag} $vt_tags {
  lappend fill_cells FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
set cell_gds [list \
  $platform_dir/gds/asap7sc7p5t_28_L_220121a.gds \
  $platform_dir/gds/asap7sc7p5t_28_R_220121a.gds \
  $platform_dir/gds/asap7sc7p5t_28_SL_220121a.gds]
set gds_allow_empty {^fakeram_256x128$}
set extraction_rules $platform_dir/rcx_patterns.rules
