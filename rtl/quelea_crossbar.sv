// Crossbar: one merge slice per bank over the lanes' selected entries
module quelea_crossbar
  import quelea_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic [BANKS-1:0][LANES-1:0]          bank_mask,
  input  logic [LANES-1:0][TAG_WIDTH-1:0]      lane_key,
  input  logic [LANES-1:0][INDEX_WIDTH-1:0]    lane_index,
  input  logic [LANES-1:0][MEASURE_WIDTH-1:0]  lane_measure,
  input  logic [LANES-1:0]                     group_max,
  output logic [BANKS-1:0]                     upd_valid,
  output logic [BANKS-1:0][TAG_WIDTH-1:0]      upd_key,
  output logic [BANKS-1:0][INDEX_WIDTH-1:0]    upd_index,
  output logic [BANKS-1:0][UPD_SUM_WIDTH-1:0]  upd_sum,
  output logic [BANKS-1:0][UPD_COUNT_WIDTH-1:0] upd_count,
  output logic [BANKS-1:0][MEASURE_WIDTH-1:0]  upd_max
);

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_slice
    quelea_merge_slice #(
      .LANES(LANES)
    ) u_slice (
      .mask(bank_mask[bank]),
      .group_max(group_max),
      .lane_key(lane_key),
      .lane_index(lane_index),
      .lane_measure(lane_measure),
      .upd_valid(upd_valid[bank]),
      .upd_key(upd_key[bank]),
      .upd_index(upd_index[bank]),
      .upd_sum(upd_sum[bank]),
      .upd_count(upd_count[bank]),
      .upd_max(upd_max[bank])
    );
  end

endmodule
