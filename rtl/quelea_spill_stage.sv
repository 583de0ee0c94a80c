// Spill chain stage in front of one bank
//
// The bank's beats land in a four-entry buffer for which the bank holds one spill
// credit each, and a credit goes back whenever the stage forwards one of them.
// The output register loads only while empty, alternating between the upstream
// stage and the own buffer when both have a beat, and the own beats are tagged with
// the stage's position in its chain.
module quelea_spill_stage
  import quelea_pkg::*;
#(
  parameter logic [POSITION_WIDTH-1:0] POSITION = '0
) (
  input  logic                    clk_core,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    spl_valid,
  input  logic [SPILL_WIDTH-1:0]  spl_data,
  output logic                    spl_credit,
  input  logic                    up_valid,
  input  logic [CHAIN_WIDTH-1:0]  up_beat,
  input  logic                    up_busy,
  output logic                    up_take,
  output logic                    out_valid,
  output logic [CHAIN_WIDTH-1:0]  out_beat,
  output logic                    busy,
  input  logic                    out_take
);

  localparam int DEPTH = SPILL_CREDITS;
  localparam int POINTER_WIDTH = $clog2(DEPTH);
  localparam int OCCUPANCY_WIDTH = $clog2(DEPTH + 1);

  logic [SPILL_WIDTH-1:0] buffer [DEPTH];
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [OCCUPANCY_WIDTH-1:0] count;
  logic own_valid;
  logic prefer_upstream;
  logic load;
  logic take_own;
  logic [DEPTH-1:0] buffer_clock;
  logic out_clock;

  // input buffer
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    quelea_clock_gate u_gate (
      .clk(clk_core),
      .enable(spl_valid && write_pointer == POINTER_WIDTH'(entry)),
      .test_enable(scan_en),
      .gated_clk(buffer_clock[entry])
    );

    logic [SPILL_WIDTH-1:0] value;

    always_ff @(posedge buffer_clock[entry]) begin
      value <= spl_data;
    end

    assign buffer[entry] = value;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      write_pointer <= write_pointer + POINTER_WIDTH'(spl_valid);
      read_pointer <= read_pointer + POINTER_WIDTH'(take_own);
      count <= count + OCCUPANCY_WIDTH'(spl_valid) - OCCUPANCY_WIDTH'(take_own);
    end
  end

  assign own_valid = count != '0;

  // output choice
  assign load = !out_valid && (up_valid || own_valid);
  assign up_take = load && up_valid && (!own_valid || prefer_upstream);
  assign take_own = load && !up_take;

  quelea_clock_gate u_out_gate (
    .clk(clk_core),
    .enable(load),
    .test_enable(scan_en),
    .gated_clk(out_clock)
  );

  always_ff @(posedge out_clock) begin
    out_beat <= up_take ? up_beat : {POSITION, buffer[read_pointer]};
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      prefer_upstream <= 1'b0;
      spl_credit <= 1'b0;
    end else begin
      out_valid <= load || (out_valid && !out_take);
      spl_credit <= take_own;
      if (load) begin
        prefer_upstream <= take_own;
      end
    end
  end

  assign busy = out_valid || own_valid || up_busy;

  assert property (@(posedge clk_core) disable iff (rst_n !== 1'b1) !(spl_valid && count == OCCUPANCY_WIDTH'(DEPTH)));

endmodule
