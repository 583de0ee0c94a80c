# Top level settings, by stage of the flow

set top quelea_agg
set flow_sdc constraints/quelea_agg_flow.sdc
set func_sdc constraints/quelea_agg_func.sdc
set shift_sdc constraints/quelea_agg_shift.sdc

# bank views
set bank_cell agg_bank
set bank_sdc constraints/agg_bank_views.sdc
set bank_corners {SS FF}

# floorplan
set bank_channel 10.0
# The top came out at twice its planned size, and global routes of a 50 to
# 60 um spine left hot spots at the crossbar.
set spine_height 65.0
set core_margin 1.08
set bank_halo 1.0
# Bank columns step on a 0.432 um grid, where the sites (0.054 um) and the M5
# tracks (0.048 um) of both levels meet, so every bank pin is on a top track.
set bank_x_grid 0.432
set pin_layers {M4 M5}

# ports
set west_ports {clk_core rst_core_n scan_en scan_mode row_tdata* row_tuser* row_tvalid row_tready}
set east_ports {clk_noc rst_noc_n res_tdata* res_tlast res_tvalid res_tready}

# power grid
set rail_width 0.018
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 4.32
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 8.64
set m7_width 0.544
set m7_spacing 0.352
set m7_pitch 10.8
# The rule deck wants 45 nm between V6 cuts, and the default via arrays give 34.
set v6_cut_pitch 0.078

# scan
# The reset synchronizers are the kit's asynchronous-reset flops, so they stay
# out of the chains.
set scan_exclude {u_core_reset_sync.* u_noc_reset_sync.*}
set synchronizer_first {*_sync.first_stage*}
set synchronizer_next {.first_stage .data_out}
set scan_chain_length 2000
set scan_stripe 4.0

# routing
set signal_layers M2-M7
set clock_layers M4-M7

# placement
set tap_distance 25
set place_density 0.60
set place_routability_target 0.9
set setup_margin 0
set bank_input_budget 500

# clock tree
# The slew aim at SS keeps TT under the kit's 60 ps at the registers, and the
# skew aim keeps the port registers inside 30 ps of the mean.
set max_skew 25
set max_slew 50
set cts_setup_margin 20
set cts_hold_margin 10

# global routing
set route_setup_margin 10
set route_hold_margin 10
