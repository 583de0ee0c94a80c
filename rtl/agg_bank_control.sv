// Valid clear, flush sweep and idle flag of the bank
//
// After reset the bank writes invalid keys into both ways of one index a cycle,
// straight into the key arrays, until all 128 indexes are clear. A flush then
// walks both ways of every index through the pipeline, one way a cycle and only
// while the spill queue has room for every beat already on its way, and ends
// with a trailer. ctl_idle is high when neither walk runs and the pipeline, the
// spill queue and the credit counter are empty.
module agg_bank_control
  import quelea_pkg::*;
(
  input  logic                                  clk_core,
  input  logic                                  reset_n,
  input  logic                                  flush_start,
  input  logic                                  update_valid,
  input  logic                                  lookup_busy,
  input  logic                                  lookup_reserve,
  input  logic                                  accumulate_busy,
  input  logic                                  accumulate_push,
  input  logic [$clog2(SPILL_DEPTH + 1)-1:0]    queue_count,
  input  logic                                  spill_busy,
  input  logic                                  credits_owed,
  output logic                                  clear_write,
  output logic [INDEX_WIDTH-1:0]                walk_index,
  output logic                                  sweep_issue,
  output logic                                  sweep_way,
  output logic                                  trailer_issue,
  output logic                                  ctl_idle
);

  localparam int QUEUE_COUNT_WIDTH = $clog2(SPILL_DEPTH + 1);
  localparam int CLAIM_WIDTH = QUEUE_COUNT_WIDTH + 1;

  typedef enum logic [1:0] {
    CLEAR,
    IDLE,
    SWEEP,
    TRAILER
  } state_t;

  state_t state;
  state_t state_next;
  logic [INDEX_WIDTH:0] position;
  logic [CLAIM_WIDTH-1:0] queue_claimed;
  logic room;
  logic idle_next;

  // queue room
  // Every sweep or trailer in B1 or B2 may still add a beat, so it holds a
  // place in the queue until it has passed.
  assign queue_claimed = CLAIM_WIDTH'(queue_count) + CLAIM_WIDTH'(lookup_reserve) + CLAIM_WIDTH'(accumulate_push);
  assign room = queue_claimed < CLAIM_WIDTH'(SPILL_DEPTH);

  // walk
  always_comb begin
    state_next = state;
    case (state)
      CLEAR: begin
        if (walk_index == '1) begin
          state_next = IDLE;
        end
      end
      IDLE: begin
        if (flush_start) begin
          state_next = SWEEP;
        end
      end
      SWEEP: begin
        if (room && position == '1) begin
          state_next = TRAILER;
        end
      end
      TRAILER: begin
        if (room) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  // The position counts {index, way}. The clear steps over the way bit, and
  // both walks end with the counter back at zero.
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      state <= CLEAR;
      position <= '0;
    end else begin
      state <= state_next;
      if (state == CLEAR) begin
        position <= position + (INDEX_WIDTH + 1)'(2);
      end else if (sweep_issue) begin
        position <= position + (INDEX_WIDTH + 1)'(1);
      end
    end
  end

  assign walk_index = position[INDEX_WIDTH:1];
  assign sweep_way = position[0];
  assign clear_write = state == CLEAR;
  assign sweep_issue = state == SWEEP && room;
  assign trailer_issue = state == TRAILER && room;

  // idle flag
  // The last clear write counts as done in its own cycle, which keeps the
  // release of rows after a core reset within its bound.
  assign idle_next = state_next == IDLE
                     && !update_valid
                     && !lookup_busy
                     && !accumulate_busy
                     && !spill_busy
                     && !credits_owed;

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      ctl_idle <= 1'b0;
    end else begin
      ctl_idle <= idle_next;
    end
  end

endmodule
