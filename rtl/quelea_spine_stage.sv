// Spine register stage for one bank's ports, used at both ends of the spine
module quelea_spine_stage
  import quelea_pkg::*;
(
  input  logic                        clk_core,
  input  logic                        reset_in_n,
  output logic                        reset_out_n,
  input  logic                        upd_valid_in,
  input  logic [TAG_WIDTH-1:0]        upd_key_in,
  input  logic [INDEX_WIDTH-1:0]      upd_index_in,
  input  logic [UPD_SUM_WIDTH-1:0]    upd_sum_in,
  input  logic [UPD_COUNT_WIDTH-1:0]  upd_count_in,
  input  logic [MEASURE_WIDTH-1:0]    upd_max_in,
  input  logic                        flush_in,
  output logic                        upd_valid_out,
  output logic [TAG_WIDTH-1:0]        upd_key_out,
  output logic [INDEX_WIDTH-1:0]      upd_index_out,
  output logic [UPD_SUM_WIDTH-1:0]    upd_sum_out,
  output logic [UPD_COUNT_WIDTH-1:0]  upd_count_out,
  output logic [MEASURE_WIDTH-1:0]    upd_max_out,
  output logic                        flush_out,
  input  logic                        credit_in,
  input  logic                        idle_in,
  output logic                        credit_out,
  output logic                        idle_out
);

  // reset pipeline
  always_ff @(posedge clk_core) begin
    reset_out_n <= reset_in_n;
  end

  // control toward the bank and back
  always_ff @(posedge clk_core) begin
    if (!reset_in_n) begin
      upd_valid_out <= 1'b0;
      flush_out <= 1'b0;
      credit_out <= 1'b0;
      idle_out <= 1'b0;
    end else begin
      upd_valid_out <= upd_valid_in;
      flush_out <= flush_in;
      credit_out <= credit_in;
      idle_out <= idle_in;
    end
  end

  // update bus
  always_ff @(posedge clk_core) begin
    upd_key_out <= upd_key_in;
    upd_index_out <= upd_index_in;
    upd_sum_out <= upd_sum_in;
    upd_count_out <= upd_count_in;
    upd_max_out <= upd_max_in;
  end

endmodule
