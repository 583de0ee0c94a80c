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
# Bank columns step on a 1.728 um grid, where the sites (0.054 um), the M5
# tracks (0.048 um) and the M7 tracks (0.064 um) of both levels meet. Every
# bank pin is then on a top track, and every bank sits at the same place in
# the M7 supply pattern.
set bank_x_grid 1.728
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
# The top draws each bank's current at the middle of the bank's M6 straps,
# so a group of three M7 pairs in each 9.984 um repeat sits at every bank's
# middle, with the nearest VSS and VDD straps 0.308 um to either side of it.
# The offset is the first strap's centre from a bank's middle. A bank column
# is nine repeats wide.
set m7_width 0.544
set m7_spacing 0.072
set m7_pitch 9.984
set m7_group_nets {VSS VDD VSS VDD VSS VDD}
set m7_group_offset -1.54
# The chip feeds the top from M8 straps across the M7 straps: one of each
# net every 5.4 um, VDD from 1.35 um and VSS from 4.05 um above the origin.
set chip_strap_pitch 5.4
set chip_vdd_first 1.35
set chip_vss_first 4.05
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

# spare cells
# About 1% of the placed cells, in two units a cluster. Clusters sit along
# the spine at the registers of each part, and the wide parts (lanes,
# allocator, spill chains) are split by x. The drain's flops are clk_noc
# flops and join that domain's chain.
set spare_clusters {
  intake {anchors {u_intake.* u_control.*} units 2 flops 4 clock clk_core vt R gates {}}
  lanes_west {anchors {g_lane*} window {0 90} units 2 flops 4 clock clk_core vt R gates {}}
  lanes_middle {anchors {g_lane*} window {90 150} units 2 flops 4 clock clk_core vt R gates {}}
  lanes_east {anchors {g_lane*} window {150 400} units 2 flops 4 clock clk_core vt R gates {}}
  allocator_west {anchors {u_allocator.*} window {0 127} units 2 flops 4 clock clk_core vt R gates {}}
  allocator_east {anchors {u_allocator.*} window {127 400} units 2 flops 4 clock clk_core vt R gates {}}
  spine_0 {anchors {g_bank?0?.u_l* g_bank?4?.u_l*} units 2 flops 4 clock clk_core vt R gates {}}
  spine_1 {anchors {g_bank?1?.u_l* g_bank?5?.u_l*} units 2 flops 4 clock clk_core vt R gates {}}
  spine_2 {anchors {g_bank?2?.u_l* g_bank?6?.u_l*} units 2 flops 4 clock clk_core vt R gates {}}
  spine_3 {anchors {g_bank?3?.u_l* g_bank?7?.u_l*} units 2 flops 4 clock clk_core vt R gates {}}
  spill_west {anchors {g_bank*.g_chain*} window {0 260} units 2 flops 4 clock clk_core vt R gates {}}
  spill_east {anchors {g_bank*.g_chain* u_collector.*} window {260 400} units 2 flops 4 clock clk_core vt R gates {}}
  drain {anchors {u_output.* u_output_fifo.*} window {330 400} units 2 flops 4 clock clk_noc vt R gates {}}
}

# routing
set signal_layers M2-M7
set clock_layers M4-M7

# placement
set tap_distance 25
# Spine buses go on M4 to M7 with a repeater at least every 100 um. At 12 to
# 20 ohm and about 0.2 fF an um there, 100 um is 1.2 to 2 kohm and 20 fF,
# which a BUFx4 drives with a sharp edge. M5 to M7 alone left the detailed
# router 414,000 faults in its first pass, since every pin of such a net then
# needs a via stack from M1 to M5 in the spine's dense rows.
set spine_span 50
set spine_layers M4-M7
set spine_repeater_spacing 100
# The allocator ECO puts a gate or two (up to 12 sites) at the input of the
# priority register, so the register keeps 6 free sites on each side in its
# row.
set eco_room_cells {u_allocator.descending*}
set eco_room_padding 6
set place_density 0.60
set place_routability_target 0.9
set setup_margin 0
set bank_input_budget 500

# clock tree
# The slew aim at SS keeps TT under the kit's 60 ps at the registers, and the
# skew aim keeps the port registers inside 30 ps of the mean.
set max_skew 25
set max_slew 50
# As in the bank, low-threshold buffers and clock gates sized for their
# fanout shorten the tree. The top's trunk spans the die, and with BUFx8 in
# the list the builder took it for most stages, which put 60 to 80 ps more
# on every register (mean 427 against 386 ps at SS).
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_gate_cell ICGx5_ASAP7_75t_L
set cts_setup_margin 20
set cts_hold_margin 10

# global routing
# Repair keeps 30 ps in hand on the global routes, which read the row input
# paths about 10 ps slower than the extracted wires. With 10 ps those paths
# came out at +34 ps at SS, with 30 ps at +66 ps and slightly less cell area.
set route_setup_margin 30
set route_hold_margin 10
