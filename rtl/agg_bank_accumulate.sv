// Accumulate and write-back stage of the bank (B2)
//
// B2 adds the update to the entry's sum and count and keeps the larger
// maximum, and the arrays take the result at the end of the cycle. When B1
// flagged that the operation in front of it wrote the same entry, the
// operands come from the history register instead, which closes the one-cycle
// loop through the 64-bit adder. The same result, with the operation's key,
// forms the spill beat of a partial or a flushed entry.
module agg_bank_accumulate
  import quelea_pkg::*;
(
  input  logic                                   clk_core,
  input  logic                                   reset_n,
  input  logic                                   scan_en,
  input  logic                                   next_valid,
  input  logic                                   next_acc_write,
  input  logic                                   next_key_write,
  input  logic                                   next_key_valid,
  input  logic                                   next_push,
  input  logic [1:0]                             next_kind,
  input  logic                                   next_forward,
  input  logic [INDEX_WIDTH-1:0]                 next_index,
  input  logic                                   next_way,
  input  logic [TAG_WIDTH-1:0]                   next_key,
  input  logic [SUM_WIDTH-1:0]                   next_operand_sum,
  input  logic [COUNT_WIDTH-1:0]                 next_operand_count,
  input  logic [MAX_WIDTH-1:0]                   next_operand_max,
  input  logic [UPD_SUM_WIDTH-1:0]               next_addend_sum,
  input  logic [UPD_COUNT_WIDTH-1:0]             next_addend_count,
  input  logic [MEASURE_WIDTH-1:0]               next_addend_max,
  input  logic                                   clear_write,
  input  logic [INDEX_WIDTH-1:0]                 clear_index,
  output logic                                   accumulate_key_write,
  output logic                                   accumulate_acc_write,
  output logic                                   accumulate_way,
  output logic [INDEX_WIDTH-1:0]                 accumulate_index,
  output logic [TAG_WIDTH:0]                     accumulate_key_word,
  output logic                                   history_key_write,
  output logic                                   history_acc_write,
  output logic                                   history_way,
  output logic [INDEX_WIDTH-1:0]                 history_index,
  output logic [TAG_WIDTH:0]                     history_key_word,
  output logic [SUM_WIDTH-1:0]                   history_sum,
  output logic [COUNT_WIDTH-1:0]                 history_count,
  output logic [MAX_WIDTH-1:0]                   history_max,
  output logic [WAYS-1:0]                        key_write_enable,
  output logic [INDEX_WIDTH-1:0]                 key_write_address,
  output logic [TAG_WIDTH:0]                     key_write_data,
  output logic [WAYS-1:0]                        acc_write_enable,
  output logic [INDEX_WIDTH-1:0]                 acc_write_address,
  output logic [SUM_WIDTH-1:0]                   sum_write_data,
  output logic [COUNT_WIDTH+MAX_WIDTH-1:0]       count_max_write_data,
  output logic                                   push,
  output logic [SPILL_WIDTH-1:0]                 push_beat,
  output logic                                   busy
);

  logic stage_clock;
  logic history_clock;
  logic forward;
  logic key_valid;
  logic [TAG_WIDTH-1:0] key;
  logic [1:0] kind;
  logic [SUM_WIDTH-1:0] stage_operand_sum;
  logic [COUNT_WIDTH-1:0] stage_operand_count;
  logic [MAX_WIDTH-1:0] stage_operand_max;
  logic [UPD_SUM_WIDTH-1:0] addend_sum;
  logic [UPD_COUNT_WIDTH-1:0] addend_count;
  logic [MEASURE_WIDTH-1:0] addend_max;

  logic [SUM_WIDTH-1:0] operand_sum;
  logic [COUNT_WIDTH-1:0] operand_count;
  logic [MAX_WIDTH-1:0] operand_max;
  logic [SUM_WIDTH-1:0] sum_result;
  logic [COUNT_WIDTH-1:0] count_result;
  logic [MAX_WIDTH-1:0] max_result;
  logic sum_overflow;
  logic [ENTRY_COUNT_WIDTH-1:0] entry_count;
  spill_beat_t beat;

  // B2 register
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      accumulate_acc_write <= 1'b0;
      accumulate_key_write <= 1'b0;
      push <= 1'b0;
      forward <= 1'b0;
    end else begin
      accumulate_acc_write <= next_acc_write;
      accumulate_key_write <= next_key_write;
      push <= next_push;
      forward <= next_forward;
    end
  end

  quelea_clock_gate u_stage_gate (
    .clk(clk_core),
    .enable(next_valid),
    .test_enable(scan_en),
    .gated_clk(stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    accumulate_index <= next_index;
    accumulate_way <= next_way;
    key <= next_key;
    key_valid <= next_key_valid;
    kind <= next_kind;
    stage_operand_sum <= next_operand_sum;
    stage_operand_count <= next_operand_count;
    stage_operand_max <= next_operand_max;
    addend_sum <= next_addend_sum;
    addend_count <= next_addend_count;
    addend_max <= next_addend_max;
  end

  assign accumulate_key_word = {key_valid, key};

  // accumulate
  // This is the one-cycle loop: history register, operand select, adder and
  // back into the history register.
  assign operand_sum = forward ? history_sum : stage_operand_sum;
  assign operand_count = forward ? history_count : stage_operand_count;
  assign operand_max = forward ? history_max : stage_operand_max;

  assign sum_result = operand_sum + SUM_WIDTH'(addend_sum);
  assign count_result = operand_count + COUNT_WIDTH'(addend_count);
  assign max_result = operand_max > addend_max ? operand_max : addend_max;

  // write-back
  // The valid clear owns the key arrays' write ports until it ends, and
  // no operation reaches B2 before that.
  for (genvar way = 0; way < WAYS; way++) begin : g_way
    assign key_write_enable[way] = clear_write || (accumulate_key_write && accumulate_way == 1'(way));
    assign acc_write_enable[way] = accumulate_acc_write && accumulate_way == 1'(way);
  end

  assign key_write_address = clear_write ? clear_index : accumulate_index;
  assign key_write_data = clear_write ? '0 : accumulate_key_word;
  assign acc_write_address = accumulate_index;
  assign sum_write_data = sum_result;
  assign count_max_write_data = {max_result, count_result};

  assign busy = accumulate_acc_write || accumulate_key_write || push;

  // history register
  // It holds the last write, which the arrays return only from the next
  // read on.
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      history_acc_write <= 1'b0;
      history_key_write <= 1'b0;
    end else begin
      history_acc_write <= accumulate_acc_write;
      history_key_write <= accumulate_key_write;
    end
  end

  quelea_clock_gate u_history_gate (
    .clk(clk_core),
    .enable(accumulate_acc_write || accumulate_key_write),
    .test_enable(scan_en),
    .gated_clk(history_clock)
  );

  always_ff @(posedge history_clock) begin
    history_index <= accumulate_index;
    history_way <= accumulate_way;
    history_key_word <= accumulate_key_word;
    history_sum <= sum_result;
    history_count <= count_result;
    history_max <= max_result;
  end

  // entries sent in this flush
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      entry_count <= '0;
    end else if (push && kind == KIND_TRAILER) begin
      entry_count <= '0;
    end else if (push && kind == KIND_ENTRY) begin
      entry_count <= entry_count + ENTRY_COUNT_WIDTH'(1);
    end
  end

  // spill beat
  // The sum wraps in this revision and the trailer's overflow flag stays 0.
  // The flag rides on sum bit 0, which carries data in every other beat, so
  // synthesis keeps its path through the queue and the chains.
  assign sum_overflow = 1'b0;

  always_comb begin
    beat.kind = kind;
    beat.set = key[TAG_WIDTH-1:KEY_WIDTH];
    beat.key = key[KEY_WIDTH-1:0];
    beat.sum = sum_result;
    beat.count = count_result;
    beat.max = max_result;
    if (kind == KIND_TRAILER) begin
      beat.key[ENTRY_COUNT_WIDTH-1:0] = entry_count;
      beat.sum[0] = sum_overflow;
    end
  end

  assign push_beat = beat;

endmodule
