// Start-up, drain, flush and configuration
//
// After a core reset, rows wait until every bank has finished its valid clear. A
// configuration beat at the head of the intake waits until the pipeline has been
// drained for eight consecutive cycles, flushes the table if the beat asks for it
// or changes the configuration, waits for the last trailer to enter the output
// FIFO, then loads the new masks and set count and releases the beat. Drained
// means lanes empty, every bank's credits home and idle flag up, and the spill
// chains and the collector empty.
module quelea_control
  import quelea_pkg::*;
(
  input  logic                    clk_core,
  input  logic                    rst_n,
  input  logic                    config_held,
  input  logic [CONFIG_WIDTH-1:0] config_word,
  input  logic                    lanes_empty,
  input  logic                    credits_home,
  input  logic [BANKS-1:0]        bank_idle,
  input  logic                    chains_busy_east,
  input  logic                    flush_done_east,
  output logic                    run,
  output logic                    config_release,
  output logic                    flush,
  output logic [MASKS_WIDTH-1:0]  set_masks,
  output logic [SET_WIDTH-1:0]    set_count,
  output logic [SET_WIDTH-1:0]    set_count_next
);

  typedef enum logic [2:0] {
    START,
    RUN,
    DRAIN,
    FLUSH,
    FLUSH_WAIT,
    APPLY
  } state_t;

  // The banks leave reset two cycles after the top and their idle flags come
  // back through two more registers, so START ignores them for a while.
  localparam logic [2:0] START_CYCLES = 3'd7;

  // Eight drained cycles in a row outlast every registered status path from a
  // bank and the chains, so no beat or credit can still be on its way.
  localparam logic [2:0] DRAIN_CYCLES = 3'd7;

  state_t state;
  state_t state_next;
  logic [2:0] timer;
  logic chains_busy;
  logic flush_done;
  logic [CONFIG_WIDTH-1:0] held_word;
  logic drained;
  logic restart;
  logic changed;
  logic flush_needed;

  // status from the east end
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      chains_busy <= 1'b0;
      flush_done <= 1'b0;
    end else begin
      chains_busy <= chains_busy_east;
      flush_done <= flush_done_east;
    end
  end

  // The beat stays in the intake from DRAIN to APPLY, so a registered copy
  // serves every decision on it.
  always_ff @(posedge clk_core) begin
    held_word <= config_word;
  end

  assign drained = lanes_empty && credits_home && (&bank_idle) && !chains_busy;
  assign changed = held_word[CONFIG_FLUSH-1:0] != {set_count, set_masks};
  assign flush_needed = held_word[CONFIG_FLUSH] || (held_word[CONFIG_LOAD] && changed);

  always_comb begin
    state_next = state;
    unique case (state)
      START: begin
        if (timer == START_CYCLES && (&bank_idle)) begin
          state_next = RUN;
        end
      end
      RUN: begin
        if (config_held) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (drained && timer == DRAIN_CYCLES) begin
          state_next = flush_needed ? FLUSH : APPLY;
        end
      end
      FLUSH: begin
        state_next = FLUSH_WAIT;
      end
      FLUSH_WAIT: begin
        if (flush_done) begin
          state_next = APPLY;
        end
      end
      APPLY: begin
        state_next = RUN;
      end
    endcase
  end

  // The timer counts cycles in a state, and in DRAIN only drained ones.
  assign restart = state_next != state || (state == DRAIN && !drained);

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      state <= START;
      timer <= '0;
    end else begin
      state <= state_next;
      if (restart) begin
        timer <= '0;
      end else if (timer != '1) begin
        timer <= timer + 3'd1;
      end
    end
  end

  // configuration registers
  assign set_count_next = (state == APPLY && held_word[CONFIG_LOAD]) ?
                          held_word[CONFIG_FLUSH-1:MASKS_WIDTH] : set_count;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      set_masks <= '1;
      set_count <= '0;
    end else begin
      set_count <= set_count_next;
      if (state == APPLY && held_word[CONFIG_LOAD]) begin
        set_masks <= held_word[MASKS_WIDTH-1:0];
      end
    end
  end

  // row_tready may rise in the cycle that RUN is entered
  assign run = state_next == RUN;
  assign config_release = state == APPLY;
  assign flush = state == FLUSH;

endmodule
