// Self-checking testbench of the bank partition at its own ports

module agg_bank_tb;

  localparam int INDEXES = 128;
  localparam int WAYS = 2;
  localparam int UPDATE_CREDITS = 8;
  localparam int SPILL_CREDITS = 4;
  localparam int SPILL_QUEUE_DEPTH = 8;

  localparam logic [1:0] KIND_PARTIAL = 2'd0;
  localparam logic [1:0] KIND_ENTRY = 2'd1;
  localparam logic [1:0] KIND_TRAILER = 2'd2;

  // valid clear after rst_n rises
  localparam int IDLE_EDGES_AFTER_RESET = 129;

  // shortest rst_n pulse, in clk_core edges
  localparam int RESET_MIN_EDGES = 1;

  // workload mix delivered to one bank
  // Bank 0 in the top's workload run takes 0.55 updates a cycle over 62 keys,
  // two of which find both ways taken, and every update carries one row.
  localparam int WORKLOAD_CYCLES = 20000;
  localparam int WORKLOAD_RATE_PERCENT = 55;
  localparam int WORKLOAD_KEYS = 62;
  localparam int WORKLOAD_SPILL_KEYS = 2;
  localparam int WORKLOAD_COUNT_WEIGHTS [8] = '{100, 0, 0, 0, 0, 0, 0, 0};

  localparam int ACCUMULATE_UPDATES = 40000;

  localparam int STALL_LIMIT = 5000;
  localparam real WATCHDOG_CYCLES = 400000.0;
  localparam int FAILURE_LIMIT = 20;

  // run options
  string test_name = "workload";
  int seed = 1;
  real period_ns = 1.111;
  bit trace = 1'b0;

  // rising edges of clk_core since the start
  int unsigned cycle = 0;

  // bank ports
  logic clk_core = 1'b0;
  logic rst_n = 1'b0;
  logic upd_valid = 1'b0;
  logic [50:0] upd_key = '0;
  logic [6:0] upd_index = '0;
  logic [34:0] upd_sum = '0;
  logic [3:0] upd_count = '0;
  logic [31:0] upd_max = '0;
  logic upd_credit;
  logic spl_valid;
  logic [180:0] spl_data;
  logic spl_credit = 1'b0;
  logic ctl_flush = 1'b0;
  logic ctl_idle;
  logic scan_en = 1'b0;
  logic [1:0] scan_in = '0;
  logic [1:0] scan_out;

  agg_bank dut (
    .clk_core   (clk_core),
    .rst_n      (rst_n),
    .upd_valid  (upd_valid),
    .upd_key    (upd_key),
    .upd_index  (upd_index),
    .upd_sum    (upd_sum),
    .upd_count  (upd_count),
    .upd_max    (upd_max),
    .upd_credit (upd_credit),
    .spl_valid  (spl_valid),
    .spl_data   (spl_data),
    .spl_credit (spl_credit),
    .ctl_flush  (ctl_flush),
    .ctl_idle   (ctl_idle),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // failures
  int failures = 0;

  function automatic void bench_fail(string reason);
    failures++;
    $display("BENCH FAIL %s (cycle %0d, %0t)", reason, cycle, $realtime);
    if (failures >= FAILURE_LIMIT) begin
      $display("BENCH FAIL stopped after %0d failures", failures);
      $finish;
    end
  endfunction

  function automatic void abort_run(string reason);
    bench_fail(reason);
    $display("BENCH FAIL run stopped");
    $finish;
  endfunction

  // random numbers
  logic [63:0] random_state = 64'h9e37_79b9_7f4a_7c15;

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % limit);
  endfunction

  function automatic int random_range(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  // reference table
  typedef struct packed {
    logic valid;
    logic [50:0] key;
    logic [63:0] sum;
    logic [31:0] count;
    logic [31:0] maximum;
  } entry_t;

  entry_t table_model [INDEXES][WAYS];

  function automatic logic [180:0] beat_of(logic [1:0] kind, logic [50:0] key, logic [63:0] sum,
                                           logic [31:0] count, logic [31:0] maximum);
    return {maximum, count, sum, key[47:0], key[50:48], kind};
  endfunction

  function automatic logic [180:0] trailer_of(int entries);
    logic [180:0] beat = '0;
    beat[1:0] = KIND_TRAILER;
    beat[13:5] = entries[8:0];
    return beat;
  endfunction

  function automatic int entries_held();
    int total = 0;
    for (int index = 0; index < INDEXES; index++) begin
      for (int way = 0; way < WAYS; way++) total += table_model[index][way].valid;
    end
    return total;
  endfunction

  function automatic void clear_table();
    for (int index = 0; index < INDEXES; index++) begin
      for (int way = 0; way < WAYS; way++) table_model[index][way] = '0;
    end
  endfunction

  int placed_updates = 0;
  int spilled_updates = 0;
  int hit_updates = 0;

  // Returns 1 when the update is written into a way, 0 when it spills.
  function automatic bit apply_update();
    int index = int'(upd_index);
    for (int way = 0; way < WAYS; way++) begin
      if (table_model[index][way].valid && table_model[index][way].key == upd_key) begin
        table_model[index][way].sum += 64'(upd_sum);
        table_model[index][way].count += 32'(upd_count);
        if (upd_max > table_model[index][way].maximum) table_model[index][way].maximum = upd_max;
        hit_updates++;
        return 1'b1;
      end
    end
    for (int way = 0; way < WAYS; way++) begin
      if (!table_model[index][way].valid) begin
        table_model[index][way] = '{valid: 1'b1, key: upd_key, sum: 64'(upd_sum),
                                    count: 32'(upd_count), maximum: upd_max};
        placed_updates++;
        return 1'b1;
      end
    end
    spilled_updates++;
    return 1'b0;
  endfunction

  // Port model of the bank, one step per rising edge. A suffix _1 or _2
  // marks the value at the previous edge or the one before.
  typedef struct {
    int edge_number;
    logic [180:0] beat;
  } arrival_t;

  logic [180:0] queue_model [$];
  arrival_t arrivals [$];
  entry_t sweep_table [INDEXES * WAYS];
  int bank_spill_credits = SPILL_CREDITS;
  int credits_owed = 0;
  bit placed_1 = 1'b0;
  bit placed_2 = 1'b0;
  bit update_1 = 1'b0;
  bit update_2 = 1'b0;
  bit update_3 = 1'b0;
  bit spill_credit_1 = 1'b0;
  int spill_credits_to_1 = 0;
  int spill_credits_to_2 = 0;
  int beats_to_1 = 0;
  bit flush_open_model = 1'b0;
  bit flush_open_1 = 1'b0;
  bit trailer_sent = 1'b0;
  bit sweep_active = 1'b0;
  int sweep_first_edge = 0;
  int sweep_position = 0;
  int sweep_entries = 0;
  bit issued_1 = 1'b0;
  bit beat_issued_1 = 1'b0;
  bit beat_issued_2 = 1'b0;
  bit model_valid = 1'b0;

  bit expected_upd_credit = 1'b0;
  bit expected_spl_valid = 1'b0;
  logic [180:0] expected_beat = '0;
  bit expected_ctl_idle = 1'b0;

  function automatic void reset_model();
    clear_table();
    queue_model.delete();
    arrivals.delete();
    bank_spill_credits = SPILL_CREDITS;
    credits_owed = 0;
    placed_1 = 1'b0;
    placed_2 = 1'b0;
    update_1 = 1'b0;
    update_2 = 1'b0;
    update_3 = 1'b0;
    spill_credit_1 = 1'b0;
    spill_credits_to_1 = 0;
    spill_credits_to_2 = 0;
    beats_to_1 = 0;
    flush_open_model = 1'b0;
    flush_open_1 = 1'b0;
    trailer_sent = 1'b0;
    sweep_active = 1'b0;
    issued_1 = 1'b0;
    beat_issued_1 = 1'b0;
    beat_issued_2 = 1'b0;
  endfunction

  // Outputs after edge e from the state after e - 1.
  function automatic void model_outputs(int edges_after_rise);
    bit sent;
    bit issued = 1'b0;
    bit beat_issued = 1'b0;

    expected_spl_valid = queue_model.size() > 0 && bank_spill_credits > 0;
    sent = expected_spl_valid;
    if (sent) begin
      expected_beat = queue_model.pop_front();
      bank_spill_credits--;
    end
    if (spill_credit_1) bank_spill_credits++;
    while (arrivals.size() > 0 && arrivals[0].edge_number <= cycle) queue_model.push_back(arrivals.pop_front().beat);
    if (queue_model.size() > SPILL_QUEUE_DEPTH) bench_fail("more beats waiting than the spill queue holds");

    // sweep step after this edge
    if (sweep_active && int'(cycle) >= sweep_first_edge
        && queue_model.size() + int'(issued_1) + int'(beat_issued_2) < SPILL_QUEUE_DEPTH) begin
      issued = 1'b1;
      if (sweep_position < INDEXES * WAYS) begin
        if (sweep_table[sweep_position].valid) begin
          entry_t entry = sweep_table[sweep_position];
          arrivals.push_back('{cycle + 3, beat_of(KIND_ENTRY, entry.key, entry.sum, entry.count, entry.maximum)});
          sweep_entries++;
          beat_issued = 1'b1;
        end
        sweep_position++;
      end else begin
        arrivals.push_back('{cycle + 3, trailer_of(sweep_entries)});
        beat_issued = 1'b1;
        sweep_active = 1'b0;
      end
    end
    beat_issued_2 = beat_issued_1;
    beat_issued_1 = beat_issued;
    issued_1 = issued;

    credits_owed += int'(placed_2) + int'(sent && expected_beat[1:0] == KIND_PARTIAL);
    expected_upd_credit = credits_owed > 0;
    if (expected_upd_credit) credits_owed--;

    expected_ctl_idle = edges_after_rise >= IDLE_EDGES_AFTER_RESET && !update_1 && !update_2 && !update_3
                        && !flush_open_1 && spill_credits_to_2 >= beats_to_1 && !sent && !expected_upd_credit;

    trailer_sent = sent && expected_beat[1:0] == KIND_TRAILER;
    beats_to_1 += int'(sent);
    spill_credits_to_2 = spill_credits_to_1;
  endfunction

  // Inputs sampled at edge e.
  function automatic void model_inputs();
    bit placed = 1'b0;
    if (upd_valid) begin
      placed = apply_update();
      if (!placed) arrivals.push_back('{cycle + 3, beat_of(KIND_PARTIAL, upd_key, 64'(upd_sum), 32'(upd_count), upd_max)});
    end
    update_3 = update_2;
    update_2 = update_1;
    update_1 = upd_valid;
    placed_2 = placed_1;
    placed_1 = upd_valid && placed;

    spill_credit_1 = spl_credit;
    spill_credits_to_1 += int'(spl_credit);

    // A flush is open from its ctl_flush up to the edge of its trailer.
    flush_open_1 = ctl_flush || flush_open_model;
    flush_open_model = flush_open_1 && !trailer_sent;

    if (ctl_flush) begin
      for (int index = 0; index < INDEXES; index++) begin
        for (int way = 0; way < WAYS; way++) sweep_table[WAYS * index + way] = table_model[index][way];
      end
      clear_table();
      sweep_active = 1'b1;
      sweep_first_edge = cycle + 1;
      sweep_position = 0;
      sweep_entries = 0;
    end
  endfunction

  // bench state, as the top and the chain stage see the bank
  int update_credits = UPDATE_CREDITS;
  int spill_outstanding = 0;
  int chain_buffer [$];
  bit spill_hold = 1'b0;
  int spill_delay_low = 0;
  int spill_delay_high = 3;
  bit flush_open = 1'b0;
  bit bank_ready = 1'b0;
  int edges_in_reset = 0;
  int edges_after_rise = 0;
  int flushes = 0;
  int trailers = 0;
  int beats_seen = 0;
  int updates_sent = 0;
  int credits_seen = 0;
  int flush_edge = 0;
  int trailer_edge = 0;

  function automatic void forget_traffic();
    chain_buffer.delete();
    update_credits = UPDATE_CREDITS;
    spill_outstanding = 0;
    flush_open = 1'b0;
    bank_ready = 1'b0;
  endfunction

  function automatic void compare_outputs();
    if (upd_credit !== 1'(expected_upd_credit)) begin
      bench_fail($sformatf("upd_credit %b, expected %b", upd_credit, expected_upd_credit));
    end
    if (spl_valid !== 1'(expected_spl_valid)) begin
      bench_fail($sformatf("spl_valid %b, expected %b", spl_valid, expected_spl_valid));
    end else if (spl_valid && spl_data !== expected_beat) begin
      bench_fail($sformatf("spill beat kind %0d set %0d key %h sum %h count %0d max %h, expected kind %0d set %0d key %h sum %h count %0d max %h",
                           spl_data[1:0], spl_data[4:2], spl_data[52:5], spl_data[116:53], spl_data[148:117], spl_data[180:149],
                           expected_beat[1:0], expected_beat[4:2], expected_beat[52:5], expected_beat[116:53],
                           expected_beat[148:117], expected_beat[180:149]));
    end
    if (ctl_idle !== 1'(expected_ctl_idle)) begin
      bench_fail($sformatf("ctl_idle %b, expected %b", ctl_idle, expected_ctl_idle));
    end
  endfunction

  // credits as the top counts them
  function automatic void top_outputs();
    if (upd_credit === 1'b1) begin
      credits_seen++;
      if (update_credits >= UPDATE_CREDITS) bench_fail("update credit returned with none outstanding");
      else update_credits++;
    end
    if (spl_valid === 1'b1) begin
      beats_seen++;
      if (spill_outstanding >= SPILL_CREDITS) bench_fail("spill beat sent without a spill credit");
      spill_outstanding++;
      chain_buffer.push_back(random_range(spill_delay_low, spill_delay_high));
      if (spl_data[1:0] == KIND_TRAILER) begin
        trailers++;
        trailer_edge = cycle;
        if (spl_data[53] !== 1'b0) bench_fail("trailer carries the overflow flag");
        flush_open = 1'b0;
      end
    end
    if (ctl_idle === 1'b1 && edges_after_rise >= IDLE_EDGES_AFTER_RESET) bank_ready = 1'b1;
  endfunction

  function automatic void top_inputs();
    if (upd_valid) begin
      if (update_credits == 0) bench_fail("bench sent an update without a credit");
      if (!bank_ready || flush_open) bench_fail("bench sent an update in a closed window");
      update_credits--;
      updates_sent++;
    end
    if (ctl_flush) begin
      if (update_credits != UPDATE_CREDITS || flush_open || !bank_ready || upd_valid) begin
        bench_fail("bench sent ctl_flush while not allowed");
      end
      flushes++;
      flush_edge = cycle;
      flush_open = 1'b1;
    end
    if (spl_credit) begin
      if (spill_outstanding == 0) bench_fail("bench returned a spill credit for no beat");
      spill_outstanding--;
    end
  endfunction

  // Outputs as they stand after edge e, inputs as the bank sampled them at e.
  // The bank ignores its inputs from edge 1 after rst_n falls to edge 1 after
  // it rises, and its outputs are low from edge 2 after the fall.
  function automatic void observe();
    cycle++;

    if (!rst_n) begin
      edges_in_reset++;
      if (edges_in_reset == 1 && model_valid) begin
        model_outputs(edges_after_rise + 1);
        compare_outputs();
      end else if (edges_in_reset > 1) begin
        expected_upd_credit = 1'b0;
        expected_spl_valid = 1'b0;
        expected_ctl_idle = 1'b0;
        compare_outputs();
      end
      edges_after_rise = 0;
      reset_model();
      forget_traffic();
      return;
    end
    if (edges_in_reset == 0 && edges_after_rise == 0) return;
    edges_in_reset = 0;
    edges_after_rise++;
    if (edges_after_rise == 1) begin
      expected_upd_credit = 1'b0;
      expected_spl_valid = 1'b0;
      expected_ctl_idle = 1'b0;
      compare_outputs();
      reset_model();
      forget_traffic();
      model_valid = 1'b1;
      return;
    end

    model_outputs(edges_after_rise);
    if (trace) begin
      $display("edge %0d: upd %b flush %b credit_in %b | upd_credit %b/%b spl_valid %b/%b kind %0d ctl_idle %b/%b queue %0d spill credits %0d",
               cycle, upd_valid, ctl_flush, spl_credit, upd_credit, expected_upd_credit, spl_valid, expected_spl_valid,
               spl_data[1:0], ctl_idle, expected_ctl_idle, queue_model.size(), bank_spill_credits);
    end
    compare_outputs();
    top_inputs();
    model_inputs();
    top_outputs();
  endfunction

  // The chain stage forwards a beat of its buffer after a random delay and
  // returns its credit at the same time.
  function automatic void chain_step();
    spl_credit = 1'b0;
    if (rst_n && !spill_hold && chain_buffer.size() > 0 && chain_buffer[0] == 0) begin
      void'(chain_buffer.pop_front());
      spl_credit = 1'b1;
    end
    for (int position = 0; position < chain_buffer.size(); position++) begin
      if (chain_buffer[position] > 0) chain_buffer[position]--;
    end
  endfunction

  // One clock cycle. The test sets its inputs after this returns.
  task automatic tick();
    @(negedge clk_core);
    observe();
    upd_valid = 1'b0;
    ctl_flush = 1'b0;
    chain_step();
  endtask

  task automatic ticks(int count);
    repeat (count) tick();
  endtask

  // updates
  function automatic bit can_send();
    return rst_n && bank_ready && !flush_open && update_credits > 0 && !ctl_flush;
  endfunction

  function automatic int workload_count();
    int total = 0;
    int pick;
    foreach (WORKLOAD_COUNT_WEIGHTS[position]) total += WORKLOAD_COUNT_WEIGHTS[position];
    pick = random_below(total);
    foreach (WORKLOAD_COUNT_WEIGHTS[position]) begin
      if (pick < WORKLOAD_COUNT_WEIGHTS[position]) return position + 1;
      pick -= WORKLOAD_COUNT_WEIGHTS[position];
    end
    return 1;
  endfunction

  // Measures are mostly small, sometimes all ones to carry through every
  // adder bit.
  function automatic logic [31:0] random_measure();
    case (random_below(8))
      0: return 32'hffff_ffff;
      1: return 32'h0;
      2, 3: return random_word();
      default: return random_word() & 32'h0000_ffff;
    endcase
  endfunction

  function automatic void offer_update(logic [50:0] key, logic [6:0] index, int count);
    logic [34:0] sum = '0;
    logic [31:0] maximum = '0;
    for (int row = 0; row < count; row++) begin
      logic [31:0] measure = random_measure();
      sum += 35'(measure);
      if (measure > maximum) maximum = measure;
    end
    upd_valid = 1'b1;
    upd_key = key;
    upd_index = index;
    upd_sum = sum;
    upd_count = 4'(count);
    upd_max = maximum;
  endfunction

  function automatic logic [50:0] random_key();
    logic [50:0] key = 51'(random_word());
    key[50:32] = random_word()[18:0];
    return key;
  endfunction

  task automatic send_update(logic [50:0] key, logic [6:0] index, int count);
    int waited = 0;
    while (!can_send()) begin
      tick();
      waited++;
      if (waited > STALL_LIMIT) abort_run("no update credit came back");
    end
    offer_update(key, index, count);
    tick();
  endtask

  // waits
  task automatic wait_credits_home();
    int waited = 0;
    while (update_credits != UPDATE_CREDITS) begin
      tick();
      waited++;
      if (waited > STALL_LIMIT) abort_run($sformatf("update credits stay out (%0d home)", update_credits));
    end
  endtask

  task automatic wait_flush_done();
    int waited = 0;
    while (flush_open) begin
      tick();
      waited++;
      if (waited > STALL_LIMIT) abort_run("flush trailer never came");
    end
  endtask

  task automatic wait_idle();
    int waited = 0;
    while (ctl_idle !== 1'b1 || !bank_ready) begin
      tick();
      waited++;
      if (waited > STALL_LIMIT) abort_run("ctl_idle stays low");
    end
  endtask

  task automatic flush_table();
    wait_credits_home();
    ctl_flush = 1'b1;
    tick();
    wait_flush_done();
  endtask

  // end of every run
  task automatic finish_run();
    spill_hold = 1'b0;
    if (bank_ready) begin
      flush_table();
      wait_idle();
      ticks(20);
      if (queue_model.size() + arrivals.size() != 0) bench_fail("beats left in the spill queue at the end");
      if (entries_held() != 0) bench_fail("reference table not empty after the final flush");
      if (ctl_idle !== 1'b1) bench_fail("bank not idle at the end");
      if (update_credits != UPDATE_CREDITS) bench_fail("update credits missing at the end");
      if (spill_outstanding != 0) bench_fail("spill credits missing at the end");
    end else begin
      bench_fail("bank never became ready");
    end
    $display("updates %0d (placed %0d, hits %0d, spilled %0d), update credits %0d, beats %0d, flushes %0d, trailers %0d, cycles %0d",
             updates_sent, placed_updates, hit_updates, spilled_updates, credits_seen, beats_seen, flushes, trailers, cycle);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d failures", failures);
    $finish;
  endtask

  // key pools
  logic [50:0] pool_key [$];
  logic [6:0] pool_index [$];

  function automatic void fill_pool(int keys, int spill_keys, int index_low, int index_high);
    int holders [INDEXES];
    pool_key.delete();
    pool_index.delete();
    foreach (holders[index]) holders[index] = 0;
    for (int slot = 0; slot < keys; slot++) begin
      int index;
      if (slot < keys - spill_keys && slot < WAYS * (index_high - index_low + 1)) begin
        do index = random_range(index_low, index_high); while (holders[index] >= WAYS);
      end else begin
        int full [$];
        foreach (holders[candidate]) if (holders[candidate] >= WAYS) full.push_back(candidate);
        if (full.size() == 0) foreach (holders[candidate]) if (holders[candidate] > 0) full.push_back(candidate);
        index = full.size() > 0 ? full[random_below(full.size())] : random_range(index_low, index_high);
      end
      holders[index]++;
      pool_key.push_back(random_key());
      pool_index.push_back(7'(index));
    end
  endfunction

  // tests
  task automatic test_workload();
    int cycles_at_start;
    fill_pool(WORKLOAD_KEYS, WORKLOAD_SPILL_KEYS, 0, INDEXES - 1);

    // resident keys first, so that the spill keys find both ways taken
    for (int slot = 0; slot < WORKLOAD_KEYS - WORKLOAD_SPILL_KEYS; slot++) begin
      send_update(pool_key[slot], pool_index[slot], workload_count());
    end

    cycles_at_start = cycle;
    spill_delay_low = 0;
    spill_delay_high = 4;
    for (int step = 0; step < WORKLOAD_CYCLES; step++) begin
      if (can_send() && chance(WORKLOAD_RATE_PERCENT)) begin
        int slot = random_below(WORKLOAD_KEYS);
        offer_update(pool_key[slot], pool_index[slot], workload_count());
      end
      tick();
    end
    $display("FIGURE cycles %0d", cycle - cycles_at_start);
  endtask

  // Edge counts of one update on an idle bank, and of one flush whose spill
  // credits come back at the next edge.
  function automatic void expect_edge(int offset, logic actual, logic expected, string what);
    if (actual !== expected) bench_fail($sformatf("%s is %b at t + %0d", what, actual, offset));
  endfunction

  task automatic check_edge_counts();
    logic [6:0] index;
    spill_delay_low = 0;
    spill_delay_high = 0;
    index = 7'(random_below(INDEXES));
    while (table_model[index][0].valid) index = 7'(random_below(INDEXES));

    for (int round = 0; round < 3; round++) begin
      bit spills = round == 2;
      wait_idle();
      ticks(3);
      offer_update(random_key(), index, random_range(1, 8));
      tick();
      for (int offset = 1; offset <= 8; offset++) begin
        tick();
        expect_edge(offset, upd_credit, offset == (spills ? 4 : 2), "upd_credit");
        expect_edge(offset, spl_valid, spills && offset == 4, "spl_valid");
        expect_edge(offset, ctl_idle, spills ? offset >= 7 : offset >= 4, "ctl_idle");
      end
    end

    flush_table();
    if (trailer_edge != flush_edge + 261) bench_fail($sformatf("trailer at f + %0d", trailer_edge - flush_edge));
  endtask

  // Back-to-back updates of one entry, of two entries on one index, and of
  // new keys that meet in the pipeline.
  task automatic test_forward();
    logic [50:0] first_key;
    logic [50:0] second_key;
    logic [50:0] third_key;
    logic [6:0] index;

    check_edge_counts();

    spill_delay_low = 0;
    spill_delay_high = 1;
    for (int round = 0; round < 6; round++) begin
      index = 7'(random_below(INDEXES));
      first_key = random_key();
      for (int step = 0; step < 40; step++) send_update(first_key, index, random_range(1, 8));
    end

    for (int round = 0; round < 6; round++) begin
      index = 7'(random_below(INDEXES));
      first_key = random_key();
      second_key = random_key();
      for (int step = 0; step < 40; step++) send_update((step % 2 == 1) ? second_key : first_key, index, random_range(1, 8));
    end

    // three new keys on one empty index in consecutive cycles
    for (int round = 0; round < 12; round++) begin
      index = 7'(random_below(INDEXES));
      while (table_model[index][0].valid) index = 7'(random_below(INDEXES));
      first_key = random_key();
      second_key = random_key();
      third_key = random_key();
      send_update(first_key, index, random_range(1, 8));
      send_update(second_key, index, random_range(1, 8));
      send_update(third_key, index, random_range(1, 8));
      send_update(first_key, index, random_range(1, 8));
      send_update(third_key, index, random_range(1, 8));
      send_update(second_key, index, random_range(1, 8));
    end
    flush_table();

    // three keys on two indexes, random gaps
    for (int round = 0; round < 8; round++) begin
      logic [50:0] keys [3];
      logic [6:0] indexes [3];
      index = 7'(random_below(INDEXES));
      foreach (keys[slot]) keys[slot] = random_key();
      indexes[0] = index;
      indexes[1] = index;
      indexes[2] = (round % 2 == 1) ? index : index + 7'd1;
      for (int step = 0; step < 60; step++) begin
        int slot = random_below(3);
        send_update(keys[slot], indexes[slot], random_range(1, 8));
        if (chance(25)) ticks(random_range(1, 3));
      end
    end
  endtask

  // Both ways taken, further keys spill while the chain stage holds its credits.
  task automatic test_spill();
    logic [6:0] index;
    logic [50:0] resident [2];
    int spills_before;
    int held;

    for (int round = 0; round < 6; round++) begin
      index = 7'(random_below(INDEXES));
      while (table_model[index][0].valid) index = 7'(random_below(INDEXES));
      foreach (resident[way]) begin
        resident[way] = random_key();
        send_update(resident[way], index, random_range(1, 8));
      end
      wait_credits_home();

      spill_hold = 1'b1;
      spills_before = spilled_updates;
      for (int step = 0; step < 80; step++) begin
        if (can_send()) begin
          if (chance(20)) offer_update(resident[random_below(2)], index, random_range(1, 8));
          else offer_update(random_key(), index, random_range(1, 8));
        end
        tick();
      end
      ticks(10);
      held = spilled_updates - spills_before;
      if (held < SPILL_CREDITS + UPDATE_CREDITS) bench_fail($sformatf("only %0d partials sent with spill credits held", held));
      if (spill_outstanding != SPILL_CREDITS) bench_fail($sformatf("%0d spill beats out with credits held", spill_outstanding));
      if (update_credits != 0) bench_fail($sformatf("%0d update credits home with a full spill queue", update_credits));

      spill_delay_low = 3 + round;
      spill_delay_high = 10 + 2 * round;
      spill_hold = 1'b0;
      wait_credits_home();
      ticks(40);
    end
    spill_delay_low = 0;
    spill_delay_high = 2;
  endtask

  task automatic test_flush();
    logic [6:0] index;
    logic [50:0] resident [2];

    // partials gone from the bank, their spill credits still out
    for (int round = 0; round < 3; round++) begin
      for (int step = 0; step < 40; step++) send_update(random_key(), 7'(random_below(INDEXES)), random_range(1, 8));
      index = 7'(random_below(INDEXES));
      while (table_model[index][1].valid) index = 7'(random_below(INDEXES));
      foreach (resident[way]) begin
        resident[way] = random_key();
        send_update(resident[way], index, 1);
      end
      spill_hold = 1'b1;
      for (int step = 0; step <= round; step++) send_update(random_key(), index, random_range(1, 8));
      wait_credits_home();
      ctl_flush = 1'b1;
      tick();
      ticks(20 + 100 * round);
      spill_hold = 1'b0;
      wait_flush_done();
    end

    // no partials
    for (int step = 0; step < 200; step++) send_update(random_key(), 7'(random_below(INDEXES)), random_range(1, 8));
    flush_table();

    // empty table
    flush_table();
    flush_table();

    // every entry taken
    for (int position = 0; position < INDEXES; position++) begin
      send_update(random_key(), 7'(position), random_range(1, 8));
      send_update(random_key(), 7'(position), random_range(1, 8));
    end
    flush_table();
  endtask

  task automatic random_traffic(int cycles, int rate);
    for (int step = 0; step < cycles; step++) begin
      if (can_send() && chance(rate)) begin
        int slot = random_below(pool_key.size());
        if (chance(5)) offer_update(random_key(), 7'(random_below(INDEXES)), random_range(1, 8));
        else offer_update(pool_key[slot], pool_index[slot], random_range(1, 8));
      end
      tick();
    end
  endtask

  // Random inputs at every edge that the bank ignores, up to edge 1 after the rise.
  task automatic pulse_reset(int edges, bit offer);
    for (int edge_number = 0; edge_number <= edges; edge_number++) begin
      rst_n = edge_number == edges;
      upd_valid = offer && chance(70);
      upd_key = random_key();
      upd_index = 7'(random_below(INDEXES));
      upd_sum = 35'(random_word());
      upd_count = 4'(random_range(1, 8));
      upd_max = random_word();
      ctl_flush = offer && chance(30);
      spl_credit = offer && chance(70);
      @(negedge clk_core);
      observe();
    end
    upd_valid = 1'b0;
    ctl_flush = 1'b0;
    spl_credit = 1'b0;
    spill_hold = 1'b0;
    wait_idle();
  endtask

  // Two entries of one index take near-full merged updates back to back,
  // so that the sums reach bit 49 and the counts bit 17.
  task automatic test_accumulate();
    logic [50:0] keys [2];
    logic [6:0] index = 7'(random_below(INDEXES));
    foreach (keys[way]) keys[way] = random_key();
    spill_delay_low = 0;
    spill_delay_high = 1;
    for (int step = 0; step < ACCUMULATE_UPDATES; step++) begin
      logic [31:0] maximum = 32'hffff_ffff - 32'(random_below(16));
      while (!can_send()) tick();
      offer_update(keys[step % 2], index, 8);
      upd_max = maximum;
      upd_sum = 35'(8) * 35'(maximum) - 35'(random_below(256));
      if (step % 1000 == 999) offer_update(random_key(), index, random_range(1, 8));
      tick();
    end
  endtask

  // rst_n in mid traffic, in a flush and with a full spill queue
  task automatic test_reset(bit shortest);
    spill_delay_low = 0;
    spill_delay_high = 6;

    for (int round = 0; round < 6; round++) begin
      fill_pool(48, 8, 0, 31);
      random_traffic(300 + random_below(200), 80);
      case (round % 3)
        0: random_traffic(random_below(20), 80);
        1: begin
          wait_credits_home();
          ctl_flush = 1'b1;
          tick();
          ticks(random_below(120));
        end
        default: begin
          spill_hold = 1'b1;
          random_traffic(30, 100);
        end
      endcase
      pulse_reset(shortest ? RESET_MIN_EDGES : RESET_MIN_EDGES + random_below(40), 1'b1);

      // The first update goes in the cycle after ctl_idle rises, and with the
      // chain stage holding its credits at most four partials may leave.
      fill_pool(48, 8, 0, 31);
      spill_hold = 1'b1;
      send_update(pool_key[0], pool_index[0], random_range(1, 8));
      if (edges_after_rise != IDLE_EDGES_AFTER_RESET + 1) bench_fail("first update after the reset not at edge 130");
      for (int slot = 1; slot < 48; slot++) send_update(pool_key[slot], pool_index[slot], random_range(1, 8));
      ticks(40);
      if (spill_outstanding != SPILL_CREDITS) bench_fail($sformatf("%0d spill beats out after the reset", spill_outstanding));
      spill_hold = 1'b0;
    end
  endtask

  task automatic test_random();
    int index_high = seed % 3 == 0 ? 7 : (seed % 3 == 1 ? 31 : INDEXES - 1);
    for (int phase = 0; phase < 30; phase++) begin
      fill_pool(random_range(4, 40), random_below(6), 0, index_high);
      spill_delay_low = random_below(3);
      spill_delay_high = spill_delay_low + random_below(12);
      spill_hold = chance(10);
      random_traffic(random_range(50, 400), random_range(20, 100));
      spill_hold = 1'b0;
      case (random_below(8))
        0, 1: flush_table();
        2: pulse_reset(RESET_MIN_EDGES + random_below(4), chance(50));
        default: ;
      endcase
    end
  endtask

  // main
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    trace = $test$plusargs("trace");
    random_state ^= 64'(seed) * 64'h2545_f491_4f6c_dd1d;
    fork
      forever begin
        #(period_ns / 2.0);
        clk_core = ~clk_core;
      end
    join_none
    fork
      begin
        #(period_ns * WATCHDOG_CYCLES);
        abort_run("watchdog");
      end
    join_none

    rst_n = 1'b0;
    ticks(test_name == "reset_min" ? RESET_MIN_EDGES : 4);
    rst_n = 1'b1;
    tick();
    wait_idle();

    case (test_name)
      "workload": test_workload();
      "forward": test_forward();
      "spill": test_spill();
      "flush": test_flush();
      "reset": test_reset(1'b0);
      "reset_min": test_reset(1'b1);
      "random": test_random();
      "accumulate": test_accumulate();
      default: bench_fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
