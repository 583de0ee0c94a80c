# Bank partition settings, by stage of the flow

set top agg_bank
set flow_sdc constraints/agg_bank_flow.sdc

# floorplan
set utilization 0.45
set aspect 1.5
set core_margin 1.08
set tap_distance 25
set tie_separation 0.5

# register files
# West to east, with the channels that their pins face. Each way's sum and
# count arrays share a channel with their accumulate logic, and the two key
# arrays share the centre one with the compare and way choice.
set sram_row {
  {way0 count MY} channel {way0 sum R0} {way0 key MY}
  channel
  {way1 key R0} {way1 sum MY} channel {way1 count R0}
}
set sram_halo 1.0
# Least channel width: room for about five hold buffers on each of the 160
# inputs that face a channel. The outline widens the channels beyond it.
set sram_channel 8.0

# ports, west to east along the south edge
set pin_layers {M4 M5}
set update_ports {upd_valid upd_key* upd_index* upd_sum* upd_count* upd_max* upd_credit}
set update_end 0.45
set middle_ports {clk_core rst_n ctl_flush ctl_idle scan_en scan_in* scan_out*}
set spill_start 0.55
set spill_ports {spl_valid spl_data* spl_credit}

# power grid
set rail_width 0.018
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 4.32
# The top draws each bank's current at the middle of its M6 straps, so
# there are as many as the M6 above the band can spare, at the widest width
# that the kit allows. Above the band a second set doubles them.
set m6_width 0.544
set m6_spacing 0.096
set m6_pitch 8.64
set sram_m5_pitch 3.6
set sram_m5_offset 0.6
set port_band_share [expr {1.0 / 3}]

# scan
set scan_chains 2
set scan_stripe 4.0
# The bank has no reset synchronizer, so every flop joins a chain.
set scan_exclude {}

# spare cells
# The count cluster sits beside the upper half of the count registers, with
# the cells of the count's saturation (ECO 3) and a few more on top of its
# unit. A count bit's gate takes over the adder's output net with all its
# loads and sits in the count loop, so those are low-threshold. Each other
# cluster is one unit beside its stage.
set spare_clusters {
  count {
    anchors {u_accumulate.history_count?1[6-9]?* u_accumulate.history_count?[23][0-9]?*
      u_accumulate.stage_operand_count?1[6-9]?* u_accumulate.stage_operand_count?[23][0-9]?*}
    units 1 flops 2 clock clk_core vt R
    gates {
      OR2x2/L 34 OR2x4/L 2 AND2x2/L 4 INVx2 4 OR4x1 18 OR3x1 3 AO22x1 3
      NOR3x2 1 NOR3x1 1 BUFx6f 5 AO21x1 2
    }
  }
  accumulate {
    anchors {u_accumulate.history_sum* u_accumulate.stage_operand_sum* u_accumulate.history_max*}
    units 1 flops 2 clock clk_core vt R gates {}
  }
  lookup {
    anchors {u_lookup.* u_port.* u_control.*}
    units 1 flops 2 clock clk_core vt R gates {}
  }
  spill {
    anchors {u_spill.* u_credit.*}
    units 1 flops 2 clock clk_core vt R gates {}
  }
}

# clock tree
# Low-threshold buffers and clock gates sized for their fanout take a level
# and about 40 ps out of the tree, and fewer hold buffers follow.
set clock_buffers {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_gate_cell ICGx5_ASAP7_75t_L
set clock_cluster_size 30
set clock_cluster_diameter 40
set clock_max_skew 15

# placement
set signal_layers M2-M6
set clock_layers M4-M6
set place_density 0.60
set setup_margin 0
