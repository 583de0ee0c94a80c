// Key compare and way choice of the bank (B1)
//
// The array words of both ways miss the writes that land at the start and at
// the end of this cycle, so their key and valid bits are forwarded from the
// history register and from B2, and their accumulators from the history
// register. A write of the same entry by B2 is only flagged here and taken in
// B2. An update then hits, takes the first free way or spills, and a sweep step
// reads the way that it names.
module agg_bank_lookup
  import quelea_pkg::*;
(
  input  logic                                   clk_core,
  input  logic                                   reset_n,
  input  logic                                   scan_en,
  input  logic                                   op_update,
  input  logic                                   op_sweep,
  input  logic                                   op_trailer,
  input  logic [INDEX_WIDTH-1:0]                 op_index,
  input  logic                                   op_way,
  input  logic [TAG_WIDTH-1:0]                   op_key,
  input  logic [UPD_SUM_WIDTH-1:0]               op_sum,
  input  logic [UPD_COUNT_WIDTH-1:0]             op_count,
  input  logic [MEASURE_WIDTH-1:0]               op_max,
  input  logic [WAYS-1:0][TAG_WIDTH:0]           key_word,
  input  logic [WAYS-1:0][SUM_WIDTH-1:0]         sum_word,
  input  logic [WAYS-1:0][COUNT_WIDTH+MAX_WIDTH-1:0] count_max_word,
  input  logic                                   accumulate_key_write,
  input  logic                                   accumulate_acc_write,
  input  logic                                   accumulate_way,
  input  logic [INDEX_WIDTH-1:0]                 accumulate_index,
  input  logic [TAG_WIDTH:0]                     accumulate_key_word,
  input  logic                                   history_key_write,
  input  logic                                   history_acc_write,
  input  logic                                   history_way,
  input  logic [INDEX_WIDTH-1:0]                 history_index,
  input  logic [TAG_WIDTH:0]                     history_key_word,
  input  logic [SUM_WIDTH-1:0]                   history_sum,
  input  logic [COUNT_WIDTH-1:0]                 history_count,
  input  logic [MAX_WIDTH-1:0]                   history_max,
  output logic                                   next_valid,
  output logic                                   next_acc_write,
  output logic                                   next_key_write,
  output logic                                   next_key_valid,
  output logic                                   next_push,
  output logic [1:0]                             next_kind,
  output logic                                   next_forward,
  output logic [INDEX_WIDTH-1:0]                 next_index,
  output logic                                   next_way,
  output logic [TAG_WIDTH-1:0]                   next_key,
  output logic [SUM_WIDTH-1:0]                   next_operand_sum,
  output logic [COUNT_WIDTH-1:0]                 next_operand_count,
  output logic [MAX_WIDTH-1:0]                   next_operand_max,
  output logic [UPD_SUM_WIDTH-1:0]               next_addend_sum,
  output logic [UPD_COUNT_WIDTH-1:0]             next_addend_count,
  output logic [MEASURE_WIDTH-1:0]               next_addend_max,
  output logic                                   reserve
);

  logic stage_clock;
  logic update;
  logic sweep;
  logic trailer;
  logic [INDEX_WIDTH-1:0] index;
  logic sweep_way;
  logic [TAG_WIDTH-1:0] key;
  logic [UPD_SUM_WIDTH-1:0] sum;
  logic [UPD_COUNT_WIDTH-1:0] count;
  logic [MEASURE_WIDTH-1:0] max;

  logic accumulate_same_index;
  logic history_same_index;
  logic accumulate_key_equal;
  logic history_key_equal;
  logic [WAYS-1:0] key_from_accumulate;
  logic [WAYS-1:0] key_from_history;
  logic [WAYS-1:0] acc_from_history;
  logic [WAYS-1:0] array_key_equal;
  logic [WAYS-1:0] occupied;
  logic [WAYS-1:0] matched;
  logic [WAYS-1:0][TAG_WIDTH-1:0] stored_key;
  logic [WAYS-1:0][SUM_WIDTH-1:0] way_sum;
  logic [WAYS-1:0][COUNT_WIDTH-1:0] way_count;
  logic [WAYS-1:0][MAX_WIDTH-1:0] way_max;
  logic [WAYS-1:0] take;

  logic hit;
  logic full;
  logic update_way;
  logic chosen_way;
  logic entry_valid;
  logic reads_entry;

  // B1 register
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      update <= 1'b0;
      sweep <= 1'b0;
      trailer <= 1'b0;
    end else begin
      update <= op_update;
      sweep <= op_sweep;
      trailer <= op_trailer;
    end
  end

  quelea_clock_gate u_stage_gate (
    .clk(clk_core),
    .enable(op_update || op_sweep || op_trailer),
    .test_enable(scan_en),
    .gated_clk(stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    index <= op_index;
    sweep_way <= op_way;
    key <= op_key;
    sum <= op_sum;
    count <= op_count;
    max <= op_max;
  end

  // forwarding sources
  // B2 writes at the end of this cycle and the history register holds the
  // write at its start. Both compares against the update key are made from
  // registers, so only the array compare follows the read.
  assign accumulate_same_index = accumulate_index == index;
  assign history_same_index = history_index == index;
  assign accumulate_key_equal = accumulate_key_word[TAG_WIDTH-1:0] == key;
  assign history_key_equal = history_key_word[TAG_WIDTH-1:0] == key;

  for (genvar way = 0; way < WAYS; way++) begin : g_way
    assign key_from_accumulate[way] = accumulate_key_write && accumulate_way == 1'(way) && accumulate_same_index;
    assign key_from_history[way] = history_key_write && history_way == 1'(way) && history_same_index;
    assign acc_from_history[way] = history_acc_write && history_way == 1'(way) && history_same_index;
    assign array_key_equal[way] = key_word[way][TAG_WIDTH-1:0] == key;

    // key and valid, newest write first
    always_comb begin
      if (key_from_accumulate[way]) begin
        occupied[way] = accumulate_key_word[TAG_WIDTH];
        matched[way] = accumulate_key_word[TAG_WIDTH] && accumulate_key_equal;
        stored_key[way] = accumulate_key_word[TAG_WIDTH-1:0];
      end else if (key_from_history[way]) begin
        occupied[way] = history_key_word[TAG_WIDTH];
        matched[way] = history_key_word[TAG_WIDTH] && history_key_equal;
        stored_key[way] = history_key_word[TAG_WIDTH-1:0];
      end else begin
        occupied[way] = key_word[way][TAG_WIDTH];
        matched[way] = key_word[way][TAG_WIDTH] && array_key_equal[way];
        stored_key[way] = key_word[way][TAG_WIDTH-1:0];
      end
    end

    // accumulators
    assign way_sum[way] = acc_from_history[way] ? history_sum : sum_word[way];
    assign way_count[way] = acc_from_history[way] ? history_count : count_max_word[way][COUNT_WIDTH-1:0];
    assign way_max[way] = acc_from_history[way] ? history_max : count_max_word[way][COUNT_WIDTH+:MAX_WIDTH];
    assign take[way] = reads_entry && chosen_way == 1'(way);
  end

  // way choice
  assign hit = |matched;
  assign full = &occupied;
  assign update_way = hit ? !matched[0] : occupied[0];
  assign chosen_way = sweep ? sweep_way : update_way;
  assign entry_valid = occupied[sweep_way];
  assign reads_entry = (update && hit) || sweep;

  // B2 operation
  assign next_valid = update || sweep || trailer;
  assign next_acc_write = update && (hit || !full);
  assign next_key_write = (update && !hit && !full) || (sweep && entry_valid);
  assign next_key_valid = update;
  assign next_push = (update && !hit && full) || (sweep && entry_valid) || trailer;
  assign next_forward = reads_entry && accumulate_acc_write && accumulate_same_index && accumulate_way == chosen_way;
  assign next_index = index;
  assign next_way = chosen_way;

  always_comb begin
    if (trailer) begin
      next_kind = KIND_TRAILER;
    end else if (sweep) begin
      next_kind = KIND_ENTRY;
    end else begin
      next_kind = KIND_PARTIAL;
    end
  end

  always_comb begin
    if (update) begin
      next_key = key;
    end else if (sweep) begin
      next_key = stored_key[sweep_way];
    end else begin
      next_key = '0;
    end
  end

  // B2 operands
  // An insert, a spill and a trailer start from zero, and a sweep step adds
  // nothing, so B2 runs the same add for every operation.
  always_comb begin
    next_operand_sum = '0;
    next_operand_count = '0;
    next_operand_max = '0;
    for (int way = 0; way < WAYS; way++) begin
      next_operand_sum = next_operand_sum | ({SUM_WIDTH{take[way]}} & way_sum[way]);
      next_operand_count = next_operand_count | ({COUNT_WIDTH{take[way]}} & way_count[way]);
      next_operand_max = next_operand_max | ({MAX_WIDTH{take[way]}} & way_max[way]);
    end
  end

  assign next_addend_sum = update ? sum : '0;
  assign next_addend_count = update ? count : '0;
  assign next_addend_max = update ? max : '0;

  assign reserve = sweep || trailer;

endmodule
