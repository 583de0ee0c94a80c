// Result stream register at the east edge, clk_noc
module quelea_output_register
  import quelea_pkg::*;
(
  input  logic                     clk_noc,
  input  logic                     rst_n,
  input  logic                     rst_noc_n,
  input  logic                     scan_en,
  input  logic                     empty,
  input  logic [WORD_WIDTH-1:0]    read_word,
  output logic                     read,
  output logic [RESULT_WIDTH-1:0]  res_tdata,
  output logic                     res_tlast,
  output logic                     res_tvalid,
  input  logic                     res_tready
);

  logic valid;
  logic [BEAT_WIDTH-1:0] data;
  logic data_clock;

  assign read = !empty && (!valid || res_tready);

  quelea_clock_gate u_gate (
    .clk(clk_noc),
    .enable(read),
    .test_enable(scan_en),
    .gated_clk(data_clock)
  );

  always_ff @(posedge data_clock) begin
    data <= read_word[BEAT_WIDTH-1:0];
  end

  always_ff @(posedge clk_noc) begin
    if (!rst_n) begin
      valid <= 1'b0;
      res_tlast <= 1'b0;
    end else begin
      valid <= read || (valid && !res_tready);
      if (read) begin
        res_tlast <= read_word[BEAT_WIDTH];
      end
    end
  end

  // The reset port clears res_tvalid at once, not at the next edge.
  assign res_tvalid = valid && rst_noc_n;
  assign res_tdata = {(RESULT_WIDTH - BEAT_WIDTH)'(0), data};

endmodule
