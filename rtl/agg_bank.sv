// Bank partition of Quelea-AGG
//
// A two-way hash table of 128 indexes that keeps a sum, a count and a maximum
// for every tagged key. An update reads both ways in B0, hits, inserts or
// spills in B1 and is accumulated and written back in B2, with the last two
// writes forwarded so that an update can follow another to the same entry in
// every cycle. Spilled updates, flushed entries and the flush trailer leave
// through the spill queue on credits.
module agg_bank
  import quelea_pkg::*;
(
  input  logic                       clk_core,
  input  logic                       rst_n,
  input  logic                       upd_valid,
  input  logic [TAG_WIDTH-1:0]       upd_key,
  input  logic [INDEX_WIDTH-1:0]     upd_index,
  input  logic [UPD_SUM_WIDTH-1:0]   upd_sum,
  input  logic [UPD_COUNT_WIDTH-1:0] upd_count,
  input  logic [MEASURE_WIDTH-1:0]   upd_max,
  output logic                       upd_credit,
  output logic                       spl_valid,
  output logic [SPILL_WIDTH-1:0]     spl_data,
  input  logic                       spl_credit,
  input  logic                       ctl_flush,
  output logic                       ctl_idle,
  input  logic                       scan_en,
  // Scan chains are stitched in layout.
  input  logic [1:0]                 scan_in,
  output logic [1:0]                 scan_out
);

  localparam int KEY_WORD_WIDTH = TAG_WIDTH + 1;
  localparam int COUNT_MAX_WIDTH = COUNT_WIDTH + MAX_WIDTH;
  localparam int QUEUE_COUNT_WIDTH = $clog2(SPILL_DEPTH + 1);

  // port register
  logic reset_n;
  logic update_valid;
  logic [TAG_WIDTH-1:0] update_key;
  logic [INDEX_WIDTH-1:0] update_index;
  logic [UPD_SUM_WIDTH-1:0] update_sum;
  logic [UPD_COUNT_WIDTH-1:0] update_count;
  logic [MEASURE_WIDTH-1:0] update_max;
  logic spill_credit;
  logic flush_start;

  // walks
  logic clear_write;
  logic [INDEX_WIDTH-1:0] walk_index;
  logic sweep_issue;
  logic sweep_way;
  logic trailer_issue;

  // arrays
  logic read_enable;
  logic [INDEX_WIDTH-1:0] read_index;
  logic [WAYS-1:0][KEY_WORD_WIDTH-1:0] key_word;
  logic [WAYS-1:0][SUM_WIDTH-1:0] sum_word;
  logic [WAYS-1:0][COUNT_MAX_WIDTH-1:0] count_max_word;
  logic [WAYS-1:0] key_write_enable;
  logic [INDEX_WIDTH-1:0] key_write_address;
  logic [KEY_WORD_WIDTH-1:0] key_write_data;
  logic [WAYS-1:0] acc_write_enable;
  logic [INDEX_WIDTH-1:0] acc_write_address;
  logic [SUM_WIDTH-1:0] sum_write_data;
  logic [COUNT_MAX_WIDTH-1:0] count_max_write_data;

  // B1 to B2
  logic next_valid;
  logic next_acc_write;
  logic next_key_write;
  logic next_key_valid;
  logic next_push;
  logic [1:0] next_kind;
  logic next_forward;
  logic [INDEX_WIDTH-1:0] next_index;
  logic next_way;
  logic [TAG_WIDTH-1:0] next_key;
  logic [SUM_WIDTH-1:0] next_operand_sum;
  logic [COUNT_WIDTH-1:0] next_operand_count;
  logic [MAX_WIDTH-1:0] next_operand_max;
  logic [UPD_SUM_WIDTH-1:0] next_addend_sum;
  logic [UPD_COUNT_WIDTH-1:0] next_addend_count;
  logic [MEASURE_WIDTH-1:0] next_addend_max;
  logic lookup_reserve;

  // B2 and history, forwarded into B1
  logic accumulate_key_write;
  logic accumulate_acc_write;
  logic accumulate_way;
  logic [INDEX_WIDTH-1:0] accumulate_index;
  logic [KEY_WORD_WIDTH-1:0] accumulate_key_word;
  logic history_key_write;
  logic history_acc_write;
  logic history_way;
  logic [INDEX_WIDTH-1:0] history_index;
  logic [KEY_WORD_WIDTH-1:0] history_key_word;
  logic [SUM_WIDTH-1:0] history_sum;
  logic [COUNT_WIDTH-1:0] history_count;
  logic [MAX_WIDTH-1:0] history_max;
  logic push;
  logic [SPILL_WIDTH-1:0] push_beat;
  logic accumulate_busy;

  // spill queue and credits
  logic partial_sent;
  logic [QUEUE_COUNT_WIDTH-1:0] queue_count;
  logic spill_busy;
  logic credits_owed;

  agg_bank_port u_port (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .upd_valid(upd_valid),
    .upd_key(upd_key),
    .upd_index(upd_index),
    .upd_sum(upd_sum),
    .upd_count(upd_count),
    .upd_max(upd_max),
    .spl_credit(spl_credit),
    .ctl_flush(ctl_flush),
    .reset_n(reset_n),
    .update_valid(update_valid),
    .update_key(update_key),
    .update_index(update_index),
    .update_sum(update_sum),
    .update_count(update_count),
    .update_max(update_max),
    .spill_credit(spill_credit),
    .flush_start(flush_start)
  );

  agg_bank_control u_control (
    .clk_core(clk_core),
    .reset_n(reset_n),
    .flush_start(flush_start),
    .update_valid(update_valid),
    .lookup_busy(next_valid),
    .lookup_reserve(lookup_reserve),
    .accumulate_busy(accumulate_busy),
    .accumulate_push(push),
    .queue_count(queue_count),
    .spill_busy(spill_busy),
    .credits_owed(credits_owed),
    .clear_write(clear_write),
    .walk_index(walk_index),
    .sweep_issue(sweep_issue),
    .sweep_way(sweep_way),
    .trailer_issue(trailer_issue),
    .ctl_idle(ctl_idle)
  );

  // B0 read
  // Updates and flush steps never meet, because the top sends no update
  // from the flush until the trailer has left.
  assign read_enable = update_valid || sweep_issue;
  assign read_index = update_valid ? update_index : walk_index;

  agg_sram_2p #(
    .WIDTH(KEY_WORD_WIDTH)
  ) u_way0_key (
    .clk(clk_core),
    .read_enable(read_enable),
    .read_address(read_index),
    .read_data(key_word[0]),
    .write_enable(key_write_enable[0]),
    .write_address(key_write_address),
    .write_data(key_write_data)
  );

  agg_sram_2p u_way0_sum (
    .clk(clk_core),
    .read_enable(read_enable),
    .read_address(read_index),
    .read_data(sum_word[0]),
    .write_enable(acc_write_enable[0]),
    .write_address(acc_write_address),
    .write_data(sum_write_data)
  );

  agg_sram_2p u_way0_count_max (
    .clk(clk_core),
    .read_enable(read_enable),
    .read_address(read_index),
    .read_data(count_max_word[0]),
    .write_enable(acc_write_enable[0]),
    .write_address(acc_write_address),
    .write_data(count_max_write_data)
  );

  agg_sram_2p #(
    .WIDTH(KEY_WORD_WIDTH)
  ) u_way1_key (
    .clk(clk_core),
    .read_enable(read_enable),
    .read_address(read_index),
    .read_data(key_word[1]),
    .write_enable(key_write_enable[1]),
    .write_address(key_write_address),
    .write_data(key_write_data)
  );

  agg_sram_2p u_way1_sum (
    .clk(clk_core),
    .read_enable(read_enable),
    .read_address(read_index),
    .read_data(sum_word[1]),
    .write_enable(acc_write_enable[1]),
    .write_address(acc_write_address),
    .write_data(sum_write_data)
  );

  agg_sram_2p u_way1_count_max (
    .clk(clk_core),
    .read_enable(read_enable),
    .read_address(read_index),
    .read_data(count_max_word[1]),
    .write_enable(acc_write_enable[1]),
    .write_address(acc_write_address),
    .write_data(count_max_write_data)
  );

  // B1
  agg_bank_lookup u_lookup (
    .clk_core(clk_core),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .op_update(update_valid),
    .op_sweep(sweep_issue),
    .op_trailer(trailer_issue),
    .op_index(read_index),
    .op_way(sweep_way),
    .op_key(update_key),
    .op_sum(update_sum),
    .op_count(update_count),
    .op_max(update_max),
    .key_word(key_word),
    .sum_word(sum_word),
    .count_max_word(count_max_word),
    .accumulate_key_write(accumulate_key_write),
    .accumulate_acc_write(accumulate_acc_write),
    .accumulate_way(accumulate_way),
    .accumulate_index(accumulate_index),
    .accumulate_key_word(accumulate_key_word),
    .history_key_write(history_key_write),
    .history_acc_write(history_acc_write),
    .history_way(history_way),
    .history_index(history_index),
    .history_key_word(history_key_word),
    .history_sum(history_sum),
    .history_count(history_count),
    .history_max(history_max),
    .next_valid(next_valid),
    .next_acc_write(next_acc_write),
    .next_key_write(next_key_write),
    .next_key_valid(next_key_valid),
    .next_push(next_push),
    .next_kind(next_kind),
    .next_forward(next_forward),
    .next_index(next_index),
    .next_way(next_way),
    .next_key(next_key),
    .next_operand_sum(next_operand_sum),
    .next_operand_count(next_operand_count),
    .next_operand_max(next_operand_max),
    .next_addend_sum(next_addend_sum),
    .next_addend_count(next_addend_count),
    .next_addend_max(next_addend_max),
    .reserve(lookup_reserve)
  );

  // B2
  agg_bank_accumulate u_accumulate (
    .clk_core(clk_core),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .next_valid(next_valid),
    .next_acc_write(next_acc_write),
    .next_key_write(next_key_write),
    .next_key_valid(next_key_valid),
    .next_push(next_push),
    .next_kind(next_kind),
    .next_forward(next_forward),
    .next_index(next_index),
    .next_way(next_way),
    .next_key(next_key),
    .next_operand_sum(next_operand_sum),
    .next_operand_count(next_operand_count),
    .next_operand_max(next_operand_max),
    .next_addend_sum(next_addend_sum),
    .next_addend_count(next_addend_count),
    .next_addend_max(next_addend_max),
    .clear_write(clear_write),
    .clear_index(walk_index),
    .accumulate_key_write(accumulate_key_write),
    .accumulate_acc_write(accumulate_acc_write),
    .accumulate_way(accumulate_way),
    .accumulate_index(accumulate_index),
    .accumulate_key_word(accumulate_key_word),
    .history_key_write(history_key_write),
    .history_acc_write(history_acc_write),
    .history_way(history_way),
    .history_index(history_index),
    .history_key_word(history_key_word),
    .history_sum(history_sum),
    .history_count(history_count),
    .history_max(history_max),
    .key_write_enable(key_write_enable),
    .key_write_address(key_write_address),
    .key_write_data(key_write_data),
    .acc_write_enable(acc_write_enable),
    .acc_write_address(acc_write_address),
    .sum_write_data(sum_write_data),
    .count_max_write_data(count_max_write_data),
    .push(push),
    .push_beat(push_beat),
    .busy(accumulate_busy)
  );

  // spill port
  agg_bank_spill_queue u_spill (
    .clk_core(clk_core),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .push(push),
    .push_beat(push_beat),
    .spill_credit(spill_credit),
    .spl_valid(spl_valid),
    .spl_data(spl_data),
    .partial_sent(partial_sent),
    .count(queue_count),
    .busy(spill_busy)
  );

  // update credits
  agg_bank_credit u_credit (
    .clk_core(clk_core),
    .reset_n(reset_n),
    .placed(next_acc_write),
    .partial_sent(partial_sent),
    .upd_credit(upd_credit),
    .credits_owed(credits_owed)
  );

  assign scan_out = '0;

endmodule
