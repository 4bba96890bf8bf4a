# Flow settings

# Design
set design beaminster_sf
set root [file normalize [file join [file dirname [info script]] ..]]
set build $root/build/flow
if {[info exists ::env(FLOW_BUILD_DIR)]} { set build [file normalize $::env(FLOW_BUILD_DIR)] }
set reports $build/reports
set threads 8
if {[info exists ::env(FLOW_THREADS)]} { set threads $::env(FLOW_THREADS) }

# Platform
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set tracks_tcl $platform/openRoad/make_tracks.tcl
set rc_tcl $platform/setRC.tcl
set site asap7sc7p5t

# Threshold voltages in order of preference; the first gives flops and clock buffers
set vts {L SL}

# Library files for one Vt (L, SL, R) at one corner (SS, FF, TT)
proc corner_liberty {vt corner} {
  set name [dict get {L LVT SL SLVT R RVT} $vt]
  set files {}
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    lappend files $::lib_dir/asap7sc7p5t_${group}_${name}_${corner}_nldm_${date}.lib.gz
  }
  lappend files $::lib_dir/asap7sc7p5t_SEQ_${name}_${corner}_nldm_220123.lib
  return $files
}

# Corners
set corners {SS FF TT}
set corner_role {SS slow FF fast TT typical}
foreach corner $corners {
  set liberty($corner) {}
  foreach vt $vts {
    lappend liberty($corner) {*}[corner_liberty $vt $corner]
  }

  # Add RVT for the clock gate that the RTL instantiates and for the port driver
  lappend liberty($corner) $lib_dir/asap7sc7p5t_SEQ_RVT_${corner}_nldm_220123.lib
  lappend liberty($corner) $lib_dir/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz
}

# Standard cell and macro views
set cell_lefs {}
foreach vt [concat $vts R] {
  lappend cell_lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_masters {fakeram_256x64 fakeram_256x128}
set macro_lefs {}
set macro_liberty {}
foreach master $macro_masters {
  lappend macro_lefs $platform/lef/$master.lef
  lappend macro_liberty $lib_dir/$master.lib
}

# Synthesis
set rtl_dir $root/rtl
set synth_corner SS
set map_liberty {}
foreach vt $vts {
  lappend map_liberty {*}[corner_liberty $vt $synth_corner]
}
set first_vt_liberty [corner_liberty [lindex $vts 0] $synth_corner]

# Spend SLVT only on the tracker loop, the tag compares and the snoop lookup
set slvt_modules {sf_tracker* sf_private_pipe* sf_global_bank* sf_snoop_ctrl*}
set synth_period 1111
set abc_script $root/flow/abc_delay.script
set abc_driver BUFx2_ASAP7_75t_L
set abc_load 3.898
set dff_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set slvt_limit 0.28

# Keep scan-less DFFHQx4 out, so that every flop has an SDFH twin
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}

# Units for the cell count, by instance path
set units {
  cluster_port {g_cluster[*].u_port}
  private_pipe {g_cluster[*].u_pipe}
  global_bank {g_bank[*].u_bank}
  tracker u_tracker
  xbar u_xbar
  snoop_ctrl u_snoop
  biq u_biq
  home_link u_link
  apb_regs u_apb
}

# Floorplan
set utilization 0.53
set utilization_tolerance 0.03
set aspect_ratio 1.4

# Core outline, fixed at RTL freeze from the scan netlist of 16ed8ff at 53% utilization and 1.4 to 1 (run P6).
# Later RTL keeps it, because the specification's die area goal holds the outline.
set core_outline {203.688 287.280}
set channel_width 20.0
set row_min_width 14.0
set macro_halo 2.0
# Put the core origin on the M4 track grid (0.048 um) as well as on the rows, so
# that the SRAMs' M4 pins lie on tracks; at 1.08 um they lay half a pitch off and
# detailed routing stopped with DRT-0255 at an SRAM data input
set core_margin 2.16
set macro_grid {0.008 0.048}
set min_layer M1
set max_layer M7
set pin_hor_layers {M4 M6}
set pin_ver_layers {M5}
set pin_pitch_south 0.2
set pin_margin 1.0
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# SRAM pairs by unit, clusters north to south; the low half of each pair sits
# west and the high half east, and orientation sets the side its pins face
set cluster_units {g_cluster[0].u_pipe g_cluster[1].u_pipe g_cluster[2].u_pipe g_cluster[3].u_pipe}
set bank_units {g_bank[0].u_bank g_bank[1].u_bank g_bank[2].u_bank g_bank[3].u_bank}
set pair_roles {west u_sram_low east u_sram_high}
set facing {west MY east R0}

# Bank rows, west to east
set bank_rows {north {0 1} south {2 3}}

# Pin sides by port pattern, in order along the edge (north to south, west to east)
set pin_groups {
  west {clu0_* clu1_* clu2_* clu3_*}
  east {hn_*}
  south {clk apb_* pclk presetn rst_n scan_en test_mode scan_in* scan_out*}
}

# Power grid
set supply_pin_layer M9
set rail_width 0.018
set rail_pitch 0.54
# M5 straps every 5.4 um: the core grid drops the straps that fall in an SRAM's
# halo, and at 10.8 um the rails of a channel row were fed from one strap up to
# 10 um away, so the SRAM clock buffers at their ends dropped 3.72% (run S6)
set strap(M5) {0.12 0.072 5.4}
set strap(M6) {0.288 0.096 10.8}
set strap(M7) {0.544 0.096 21.6}
set strap(M8) {1.6 0.4 32.0}
set strap(M9) {1.6 0.4 32.0}
set macro_strap(M5) {0.12 0.072 2.16}
set cut_pitch(M6) {0.078 0.078}
set cut_pitch(M8) {0.114 0.114}

# Scan: plain flops and their scan twins, chains by clock port, and the
# synchronizer first stages that must sit directly ahead of their second stage
set scan_flop_pattern {^DFFHQN(x[123])_ASAP7_75t_(L|SL|R)$}
set scan_chains {clk {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14} pclk {15}}
set sync_first_stage {*.stage1*}

# Placement
set keep_out_cells {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* ICG*}
set place_density 0.60
set min_signal_layer M2
set picture_resolution 0.25
set clock_wire_layer M5

# Port buffers, inserted ahead of placement
set port_buffer BUFx4_ASAP7_75t_L

# Repair limits of placement and global routing. A slew margin of 25% repairs
# data pins to 90 ps of the 120 ps limit, which is the limit of revision B.
set max_fanout 24
set slew_margin 25
set cap_margin 10
