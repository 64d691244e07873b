# Block settings by stage

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# Paths
set design pau
set build_dir [env_or PNR_BUILD build/pnr]
set netlist [env_or SYNTH_NETLIST build/synth/pau.v]
set func_sdc [env_or FUNC_SDC flow/pau_func.sdc]
set shift_sdc [env_or SHIFT_SDC flow/pau_shift.sdc]
set platform_dir [env_or PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

# Libraries (slow corner, SS 0.63 V 100 C); registers and clock gates are RVT only
set vt_list {R L SL}
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs {}
set slow_libs [list $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib]
foreach vt $vt_list {
    lappend cell_lefs $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
    lappend slow_libs \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz
}
# Fast corner (FF 0.77 V 0 C) for hold; the register files have one typical view for every corner
set fast_libs [string map {_SS_ _FF_} $slow_libs]
set macro_masters {fakeregfile_128x64 fakeregfile_64x64}
set macro_lefs {}
set macro_libs {}
foreach master $macro_masters {
    lappend macro_lefs $lef_dir/$master.lef
    lappend macro_libs $lib_dir/$master.lib
}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDFL*}

# Floorplan
set site asap7sc7p5t
set target_utilization 0.53
set aspect_ratio 1.2
set core_margin 1.08
set keepout_size 25.0
set keepout_layers {M1 M2 M3 M4 M5}

# Frozen outline, core width and height in um
# Set at the RTL freeze of release 1.1 from 53% of the core less the keep-out at 1.2:1 (7,763.5 um2 of
# cells and 5,243.4 um2 of macros, 3,215 sites by 536 rows); the die no longer follows the netlist.
set frozen_core {173.610 144.720}

# Macro columns and channels
set macro_halo 1.08
set channel_width 12.0
set link_units {u_egress_l%d u_ingress_l%d}
set link_band_density 0.6
set olt_channel_width 12.0
set olt_bottom_offset 12.0
# Table macros by column, the lower one first
set table_pairs {u_snp_copy_way u_olt_way}

# Pins
set pin_hor_layer M4
set pin_ver_layer M5
set pin_edge_clearance 2.0

# Ports by edge, in order along the edge (south and north from west, west and east from south)
set edge_groups(south) {
    wb_* req_* core_rst_n core_clk scan_clk snp_rsp_* snp_* cpl_* rsp_*
}
set edge_groups(west) {
    l0_rx_* l0_snp_rsp_* l0_snp_* l0_tx_* l0_txd_* lnk01_* l1_txd_* l1_tx_* l1_snp_rsp_* l1_snp_* l1_rx_*
}
set edge_groups(east) {
    l2_rx_* l2_snp_rsp_* l2_snp_* l2_tx_* l2_txd_* lnk23_* l3_txd_* l3_tx_* l3_snp_rsp_* l3_snp_* l3_rx_*
}
set edge_groups(north) {
    scan_in* scan_mode scan_en pclk apb_* scan_out*
}

# Power grid
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set rail_width 0.018
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set m7_strap {width 0.544 spacing 0.544 pitch 10.8 offset 2.0}
set m8_strap {width 1.6 spacing 2.4 pitch 10.0 offset 2.0}
set m9_strap {width 1.6 spacing 2.4 pitch 10.0 offset 2.0}
set macro_m5_strap {width 0.12 spacing 0.36 pitch 2.16 offset 0.6}
set supply_pin_layers {M8 M9}

# Clock trees
set clock_wire_layer M5
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_cluster_size 24
set clock_max_skew 50
# Registers that one clock gate or gate copy drives before the clock tree
set gate_cluster_size 12
# Largest span (width plus height of the registers' bounding box, um) of one gate's or gate copy's registers;
# 0 bounds only the count. With the count alone two gates of release 1.1 drove groups 35 to 65 um across,
# and the tree builder put a buffer of its own beneath each.
set gate_cluster_span 0
# Gate size by the registers it drives, the largest for more: ICGx1 meets the clock slew limit up to about
# 12 flops with no wire at TT, so each size takes about 3.5 flops of load per drive unit with wire
set gate_sizes {3 ICGx1_ASAP7_75t_R 7 ICGx2_ASAP7_75t_R 10 ICGx3_ASAP7_75t_R 14 ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R}
# Largest gate that the clock tree stage keeps; the double-height gates cost over twice its area
set gate_largest_size ICGx5_ASAP7_75t_R
# Leaf feeds that each register-file clock buffer tries
set macro_clock_feed_choices 3
# Options of the router's own for the tree builder, given by the tool settings
set clock_tree_options [env_or CTS_OPTIONS {}]
set setup_margin 0
set hold_margin 10
# Options of the router's own for every hold repair, given by the tool settings
set hold_repair_options [env_or HOLD_REPAIR_OPTIONS {}]

# Routing
set min_signal_layer M2
set max_signal_layer M7
set min_clock_layer M4
set max_clock_layer M7
set power_only_layers {M8 M9}
set route_adjustment 0.25
set filler_masters {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_*}

# ECO after routing, margins in ps on the sign-off extraction
# Setup keeps no margin, because on the r07 layout the ECO read setup 7 ps below the sign-off.
set eco_setup_margin [env_or ECO_SETUP_MARGIN 0]
# Hold keeps 5 ps, because on the r07 layout the ECO read hold up to 1.3 ps above the sign-off.
set eco_hold_margin [env_or ECO_HOLD_MARGIN 5]
# The platform's setRC.tcl gives the cuts V1 to V8; the sign-off's extraction takes V9 as V8, in kilohms
set top_cut_resistance {V9 6.3e-3}
# Options of the router's own for the setup and hold repair, given by the tool settings
set eco_setup_options [env_or ECO_SETUP_OPTIONS {}]
set eco_hold_options [env_or ECO_HOLD_OPTIONS {}]
set eco_route_attempts 3

# Placement
set hand_cells {*.u_mux *.u_icg *.u_first_stage *.u_second_stage}
set place_density 0.62
set first_place_density 0.62
set max_placed_utilization 0.70

# Scan
set scan_chain_count 16
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_lockup_master DLLx1_ASAP7_75t_R
set scan_out_gate AND2x2_ASAP7_75t_R
set scan_enable_buffer BUFx4_ASAP7_75t_R
set scan_enable_root_buffer BUFx12f_ASAP7_75t_R
set scan_enable_cluster 32
set port_buffer BUFx2_ASAP7_75t_R

# Timing
set cell_derate 0.05
set macro_derate 0.10

# Static drop estimate: SS supply, macro power at full rate, feeds along the top straps
set supply_voltage 0.63
set macro_power {fakeregfile_128x64 0.003 fakeregfile_64x64 0.002}
set feed_pitch 40.0
set top_layer_resistance {M8 8.4e-3 M9 8.9e-3}

# Threads
set threads [env_or THREADS 4]

# Settings of another configuration built by the same stages (the 1.0 GHz grade), read last so that they
# replace the block's own
if {[env_or PNR_SETTINGS {}] ne {}} {
    source $::env(PNR_SETTINGS)
}

# Load the libraries in every stage
proc read_libraries {} {
    foreach lib [concat $::slow_libs $::macro_libs] {
        read_liberty $lib
    }
}

proc read_physical_libraries {} {
    read_lef $::tech_lef
    foreach lef [concat $::cell_lefs $::macro_lefs] {
        read_lef $lef
    }
}

proc read_stage {stage} {
    read_libraries
    read_db $::build_dir/$stage.odb
}

# Time both modes at the slow corner for setup and hold, and at the fast corner for hold
proc define_timing_scenes {} {
    foreach lib $::fast_libs {
        read_liberty $lib
    }
    set ::clock_tree_built 1
    read_sdc -mode func $::func_sdc
    read_sdc -mode shift $::shift_sdc
    foreach mode {func shift} {
        define_scene ${mode}_slow -mode $mode -liberty [concat $::slow_libs $::macro_libs]
        define_scene ${mode}_fast -mode $mode -liberty [concat $::fast_libs $::macro_libs]
    }
}
