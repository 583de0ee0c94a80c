// Input port register of the bank (B0)
module agg_bank_port
  import quelea_pkg::*;
(
  input  logic                       clk_core,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       upd_valid,
  input  logic [TAG_WIDTH-1:0]       upd_key,
  input  logic [INDEX_WIDTH-1:0]     upd_index,
  input  logic [UPD_SUM_WIDTH-1:0]   upd_sum,
  input  logic [UPD_COUNT_WIDTH-1:0] upd_count,
  input  logic [MEASURE_WIDTH-1:0]   upd_max,
  input  logic                       spl_credit,
  input  logic                       ctl_flush,
  output logic                       reset_n,
  output logic                       update_valid,
  output logic [TAG_WIDTH-1:0]       update_key,
  output logic [INDEX_WIDTH-1:0]     update_index,
  output logic [UPD_SUM_WIDTH-1:0]   update_sum,
  output logic [UPD_COUNT_WIDTH-1:0] update_count,
  output logic [MEASURE_WIDTH-1:0]   update_max,
  output logic                       spill_credit,
  output logic                       flush_start
);

  logic update_clock;

  // reset
  // The reset pin is registered like every other port, so the whole bank
  // enters and leaves reset one cycle after the pin.
  always_ff @(posedge clk_core) begin
    reset_n <= rst_n;
  end

  // strobes
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      update_valid <= 1'b0;
      spill_credit <= 1'b0;
      flush_start <= 1'b0;
    end else begin
      update_valid <= upd_valid;
      spill_credit <= spl_credit;
      flush_start <= ctl_flush;
    end
  end

  // update fields
  quelea_clock_gate u_update_gate (
    .clk(clk_core),
    .enable(upd_valid),
    .test_enable(scan_en),
    .gated_clk(update_clock)
  );

  always_ff @(posedge update_clock) begin
    update_key <= upd_key;
    update_index <= upd_index;
    update_sum <= upd_sum;
    update_count <= upd_count;
    update_max <= upd_max;
  end

endmodule
