// Update credit return of the bank
//
// A credit falls due when B1 places an update in a way, since from there it
// needs no queue place and B2 never stalls, and when a partial leaves on the
// spill port, so two can fall due in one cycle. The bank counts what it owes
// and sends at most one credit a cycle on upd_credit. Returning it from B1
// rather than after the write keeps the credit loop at eight cycles, so eight
// credits carry one update every cycle.
module agg_bank_credit
  import quelea_pkg::*;
(
  input  logic clk_core,
  input  logic reset_n,
  input  logic placed,
  input  logic partial_sent,
  output logic upd_credit,
  output logic credits_owed
);

  localparam int OWED_WIDTH = $clog2(UPD_CREDITS + 1);

  logic [OWED_WIDTH-1:0] owed;
  logic [OWED_WIDTH-1:0] due;
  logic send;

  // Owed never passes the eight credits that the top holds, so due fits in
  // the same width.
  assign due = owed + OWED_WIDTH'(placed) + OWED_WIDTH'(partial_sent);
  assign send = due != '0;

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      owed <= '0;
      upd_credit <= 1'b0;
    end else begin
      owed <= due - OWED_WIDTH'(send);
      upd_credit <= send;
    end
  end

  assign credits_owed = owed != '0;

endmodule
