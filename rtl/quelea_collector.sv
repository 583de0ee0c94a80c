// Collector: joins the two spill chains into the output FIFO
//
// The collector writes one beat a cycle while the FIFO has room, alternating
// between the chains when both offer one, and puts the chain bit and the stage
// position into the bank field. It counts the trailers written and marks the
// eighth one of a flush as last, which also tells the control that the flush is over.
module quelea_collector
  import quelea_pkg::*;
(
  input  logic                    clk_core,
  input  logic                    rst_n,
  input  logic                    north_valid,
  input  logic [CHAIN_WIDTH-1:0]  north_beat,
  input  logic                    north_busy,
  output logic                    north_take,
  input  logic                    south_valid,
  input  logic [CHAIN_WIDTH-1:0]  south_beat,
  input  logic                    south_busy,
  output logic                    south_take,
  input  logic                    full,
  output logic                    write,
  output logic [WORD_WIDTH-1:0]   write_word,
  output logic                    chains_busy,
  output logic                    flush_done
);

  logic prefer_south;
  logic pick_south;
  logic [CHAIN_WIDTH-1:0] beat;
  logic trailer;
  logic last;
  logic [BANK_WIDTH-1:0] trailer_count;

  assign pick_south = south_valid && (!north_valid || prefer_south);
  assign write = !full && (north_valid || south_valid);
  assign north_take = write && !pick_south;
  assign south_take = write && pick_south;

  assign beat = pick_south ? south_beat : north_beat;
  assign trailer = beat[1:0] == KIND_TRAILER;
  assign last = trailer && trailer_count == '1;

  // bank field is the chain bit and the stage position
  assign write_word = {last, beat[SPILL_WIDTH-1:2], pick_south, beat[CHAIN_WIDTH-1:SPILL_WIDTH], beat[1:0]};

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      prefer_south <= 1'b0;
      trailer_count <= '0;
      flush_done <= 1'b0;
      chains_busy <= 1'b0;
    end else begin
      if (write) begin
        prefer_south <= !pick_south;
      end
      if (write && trailer) begin
        trailer_count <= trailer_count + BANK_WIDTH'(1);
      end
      flush_done <= write && last;
      chains_busy <= north_busy || south_busy;
    end
  end

endmodule
