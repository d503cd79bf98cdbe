# Hazel-CLS layout settings

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# Design and inputs
set design hazel_cls
set rule_slots [setting RULE_SLOTS ""]
if {![string is integer -strict $rule_slots]} {
    error "setup: RULE_SLOTS is not set"
}
set threads [setting THREADS 8]
set build_dir [setting BUILD build]
set platform [setting PLATFORM /opt/orfs/flow/platforms/asap7]
set release [setting RELEASE $build_dir/release]
set netlist [setting NETLIST $build_dir/synth/hazel_cls.v]
set pnr_dir [setting PNR_DIR $build_dir/pnr]
set flow_sdc [setting FLOW_SDC constraints/flow.sdc]
set vt_list {L R SL}
set_thread_count $threads

# Floorplan
set target_utilization 0.52
set aspect_ratio 1.5
set core_margin 2.16
set north_strip 4.32
# Core outline fixed at RTL freeze: RULE_SLOTS, width and height in um
set frozen_outline {6 279.936 186.840}
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set macro_halo 2.0
set lane_channel 22.0
set lane_channel_min 10.0
set column_gap 1.08
# Outline from the lane columns instead of the aspect ratio: the core is as wide as the columns with every channel
# at lane_channel_min, or in the proportions of lane_channels (one width per lane, west to east), and as tall as the
# target utilization needs; the aspect ratio must fall within aspect_range {min max}. Off (0) keeps the outline above.
set outline_from_channels 0
set lane_channels {}
set aspect_range {}
# Halo on the pin side of every macro, which faces its channel, in um; empty keeps macro_halo on every side
set macro_halo_channel ""
# Lane column whose bank row takes the first-level macro; empty keeps it in the centre channel or the south band
set first_level_column ""
# Floorplan check: starting utilization in percent and core aspect ratio, each {least most}, and the least placeable
# width of every lane channel in um (0 leaves the channels unchecked)
set check_utilization {51.0 53.0}
set check_aspect {1.45 1.55}
set check_channel_placeable 0
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set south_pin_layer M5
set side_pin_layer M4

# Scan
set scan_chains 16
set scan_core_chains 14
set scan_first_stage_pattern *sync_stage1*
set scan_restitch 0
set scan_restitch_bin 5

# Power grid
set rail_width 0.018
set strap_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set strap_m8 {width 1.6 spacing 1.0 pitch 10.8 offset 2.0}
set strap_m9 {width 1.6 spacing 1.0 pitch 21.6 offset 4.0}
set cut_pitch_stack 0.08
set stack_rows 6
set cut_pitch_top 0.114

# Placement
set place_density 0.62
set place_timing_options {}
set port_register_rows 0
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}
set repair_dont_use {}
set place_barred_thresholds {}

# Clock tree
set clock_buffers {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_wire_layer M5
set clock_max_skew 30
set macro_clock_balance 0
set macro_clock_reserve 30
set macro_clock_levels 3
set macro_clock_rebalance 0
set macro_clock_setup 0
set macro_clock_slew_limit 80
set macro_clock_step 5
set port_register_window 0
set port_register_levels 2
set macro_clock_earliest 0
set key_padding_aim 0
set key_padding_masters {}
set key_padding_rounds 6
set key_port_buffer ""
set fix_port_registers 0
set hold_margin [setting HOLD_MARGIN 10]
set hold_missed_only 0
# Hold margin of the scan inputs, in ps, padded after the other ends; empty pads every end to hold_margin together
set hold_margin_scan ""
set setup_margin 30
set slew_margin 10

# Routing and repair of the routed design
set eco_start 5_route
set read_constraints_after_parasitics 0
set power_recovery 0
set spares_before_route 0
set spare_error_registers {u_commit.l1_*_d*}
set recovery_setup_reserve 50
set recovery_headroom 20
set recovery_one_by_one 0
set eco_trim 0
set eco_trim_cells {hold* key_pad*}
set key_trim_aim 16
set signal_layers M2-M7
set clock_layers M4-M7
set top_signal_layer M7
set layer_adjustments {M2 0.5 M3 0.35 M4 0.25 M5 0.25 M6 0.2 M7 0.2}
set fill_cells {}
foreach vt $vt_list {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}

# Settings layers of a later release, by stage as above
foreach layer [setting FLOW_LAYER ""] {
    source $layer
}

# Layout tool hooks
source [setting PNR_HOOKS tools/pnr_hooks.tcl]
