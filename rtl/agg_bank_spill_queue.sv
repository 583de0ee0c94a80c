// Spill queue and spill port of the bank
//
// Partials, flushed entries and trailers wait here in order, eight at most,
// and leave through the output register while the bank holds a spill credit
// from the chain stage. Each beat sent spends a credit, and each spl_credit
// pulse returns one.
module agg_bank_spill_queue
  import quelea_pkg::*;
(
  input  logic                                clk_core,
  input  logic                                reset_n,
  input  logic                                scan_en,
  input  logic                                push,
  input  logic [SPILL_WIDTH-1:0]              push_beat,
  input  logic                                spill_credit,
  output logic                                spl_valid,
  output logic [SPILL_WIDTH-1:0]              spl_data,
  output logic                                partial_sent,
  output logic [$clog2(SPILL_DEPTH + 1)-1:0]  count,
  output logic                                busy
);

  localparam int POINTER_WIDTH = $clog2(SPILL_DEPTH);
  localparam int QUEUE_COUNT_WIDTH = $clog2(SPILL_DEPTH + 1);
  localparam int CREDIT_WIDTH = $clog2(SPILL_CREDITS + 1);

  logic [SPILL_DEPTH-1:0][SPILL_WIDTH-1:0] entry;
  logic [SPILL_DEPTH-1:0] entry_clock;
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [CREDIT_WIDTH-1:0] credits;
  logic [SPILL_WIDTH-1:0] head;
  logic pop;
  logic output_clock;

  // entries
  for (genvar position = 0; position < SPILL_DEPTH; position++) begin : g_entry
    logic [SPILL_WIDTH-1:0] beat;

    quelea_clock_gate u_gate (
      .clk(clk_core),
      .enable(push && write_pointer == POINTER_WIDTH'(position)),
      .test_enable(scan_en),
      .gated_clk(entry_clock[position])
    );

    always_ff @(posedge entry_clock[position]) begin
      beat <= push_beat;
    end

    assign entry[position] = beat;
  end

  assign head = entry[read_pointer];
  assign pop = count != '0 && credits != '0;

  // pointers and credits
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      credits <= CREDIT_WIDTH'(SPILL_CREDITS);
    end else begin
      write_pointer <= write_pointer + POINTER_WIDTH'(push);
      read_pointer <= read_pointer + POINTER_WIDTH'(pop);
      count <= count + QUEUE_COUNT_WIDTH'(push) - QUEUE_COUNT_WIDTH'(pop);
      credits <= credits + CREDIT_WIDTH'(spill_credit) - CREDIT_WIDTH'(pop);
    end
  end

  // output register
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      spl_valid <= 1'b0;
    end else begin
      spl_valid <= pop;
    end
  end

  quelea_clock_gate u_output_gate (
    .clk(clk_core),
    .enable(pop),
    .test_enable(scan_en),
    .gated_clk(output_clock)
  );

  always_ff @(posedge output_clock) begin
    spl_data <= head;
  end

  assign partial_sent = pop && head[1:0] == KIND_PARTIAL;
  // A beat counts as in flight until the chain stage has passed it on and
  // returned its credit, because the top's drain reads only ctl_idle.
  assign busy = count != '0 || spl_valid || credits != CREDIT_WIDTH'(SPILL_CREDITS);

endmodule
