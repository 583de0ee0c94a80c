// Longest wait of each set under skewed keys, on either revision of the allocator
module quelea_wait_tb;
  import quelea_tb_pkg::*;

  localparam longint NOC_PERIOD_PS = 1333;
  localparam int ROW_QUEUE_DEPTH = 32;
  localparam int STALL_LIMIT = 20000;
  localparam int POOL_SIZE = 64;

  // run options
  string revision = "base";
  string cases = "1,1h,2";
  int seed = 1;
  int pair_rows = 3000;
  int spill_rows = 800;
  int gap_pct = 0;
  int lane_offset = 0;
  int pair_hot_keys = 1;

  // clocks and resets
  logic clk_core = 1'b0;
  logic clk_noc = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_noc_n = 1'b1;
  bit clocks_ready = 1'b0;
  longint core_start_ps = 0;
  longint noc_start_ps = 0;
  localparam longint CORE_PERIOD_PS = 1111;

  // streams
  logic [127:0] row_tdata = '0;
  logic [0:0] row_tuser = 1'b0;
  logic row_tvalid = 1'b0;
  logic row_tready;
  logic [255:0] res_tdata;
  logic res_tlast;
  logic res_tvalid;
  logic res_tready = 1'b1;
  logic [31:0] scan_out;

  quelea_agg dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .clk_noc    (clk_noc),
    .rst_noc_n  (rst_noc_n),
    .row_tdata  (row_tdata),
    .row_tuser  (row_tuser),
    .row_tvalid (row_tvalid),
    .row_tready (row_tready),
    .res_tdata  (res_tdata),
    .res_tlast  (res_tlast),
    .res_tvalid (res_tvalid),
    .res_tready (res_tready),
    .scan_en    (1'b0),
    .scan_mode  (1'b0),
    .scan_in    ('0),
    .scan_out   (scan_out)
  );

  bind quelea_agg quelea_wait_monitor #(.LANES(LANES)) u_wait_monitor (
    .clk_core        (clk_core),
    .rst_n           (core_rst_n),
    .row_tvalid      (row_tvalid),
    .row_tready      (row_tready),
    .row_tuser       (row_tuser),
    .row_tdata       (row_tdata),
    .lane_push       (lane_push),
    .lane_push_entry (lane_push_entry),
    .oldest          (oldest),
    .second          (second),
    .has_oldest      (has_oldest),
    .pop_oldest      (pop_oldest),
    .pop_second      (pop_second),
    .credit_ok       (u_allocator.credit_ok)
  );

  // options and clock phases
  initial begin
    void'($value$plusargs("revision=%s", revision));
    void'($value$plusargs("cases=%s", cases));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("pair_rows=%d", pair_rows));
    void'($value$plusargs("spill_rows=%d", spill_rows));
    void'($value$plusargs("gap_pct=%d", gap_pct));
    void'($value$plusargs("lane_offset=%d", lane_offset));
    void'($value$plusargs("pair_hot_keys=%d", pair_hot_keys));
    void'($urandom(seed));
    core_start_ps = 1000 + longint'($urandom_range(int'(CORE_PERIOD_PS) - 1));
    noc_start_ps = 1000 + longint'($urandom_range(int'(NOC_PERIOD_PS) - 1));
    clocks_ready = 1'b1;
  end

  initial begin
    wait (clocks_ready);
    #(core_start_ps * 1ps);
    forever begin
      clk_core = 1'b1;
      #(CORE_PERIOD_PS / 2 * 1ps);
      clk_core = 1'b0;
      #((CORE_PERIOD_PS - CORE_PERIOD_PS / 2) * 1ps);
    end
  end

  initial begin
    wait (clocks_ready);
    #(noc_start_ps * 1ps);
    forever begin
      clk_noc = 1'b1;
      #(NOC_PERIOD_PS / 2 * 1ps);
      clk_noc = 1'b0;
      #((NOC_PERIOD_PS - NOC_PERIOD_PS / 2) * 1ps);
    end
  end

  // configuration periods
  period_record periods [int];
  period_record input_period;
  int input_number = 0;
  int output_number = 0;

  function automatic void open_period(setup_t setup);
    input_number++;
    periods[input_number] = new(input_number, setup);
    input_period = periods[input_number];
  endfunction

  function automatic void close_output_period();
    periods[output_number].close();
    periods.delete(output_number);
    output_number++;
  endfunction

  // row driver
  typedef struct {
    logic [127:0] data;
    bit config_beat;
  } row_beat_t;

  row_beat_t row_queue [$];
  int rows_taken = 0;
  longint last_accept_ps = 0;
  int stall_cycles = 0;

  function automatic void take_row_beat(logic [127:0] data, bit config_beat);
    setup_t next;
    if (!config_beat) begin
      input_period.add_row(data);
      rows_taken++;
      return;
    end
    next = '{masks: data[31:0], sets: 4'(data[34:32]) + 4'd1};
    if (data[35] || (data[36] && next != input_period.setup)) begin
      input_period.flush_requested = 1'b1;
      open_period(data[36] ? next : input_period.setup);
    end
  endfunction

  always @(posedge clk_core) begin
    row_beat_t beat;
    bit taken;
    taken = row_tvalid && row_tready;
    if (taken) begin
      take_row_beat(row_tdata, row_tuser[0]);
      last_accept_ps = longint'($realtime / 1ps);
    end

    stall_cycles = row_tvalid && !taken ? stall_cycles + 1 : 0;
    if (stall_cycles == STALL_LIMIT) begin
      bench_fail($sformatf("row_tready low for %0d cycles with a beat offered", STALL_LIMIT));
      $finish;
    end

    if (taken || !row_tvalid) begin
      if (row_queue.size() != 0 && $urandom_range(99) >= gap_pct) begin
        beat = row_queue.pop_front();
        row_tdata <= beat.data;
        row_tuser <= beat.config_beat;
        row_tvalid <= 1'b1;
      end else begin
        row_tdata <= {$urandom, $urandom, $urandom, $urandom};
        row_tuser <= 1'($urandom);
        row_tvalid <= 1'b0;
      end
    end
  end

  task automatic send_row(logic [47:0] key, logic [31:0] measure);
    while (row_queue.size() >= ROW_QUEUE_DEPTH) @(posedge clk_core);
    row_queue.push_back('{data: row_data(key, measure), config_beat: 1'b0});
  endtask

  task automatic send_config(setup_t setup, bit flush, bit load);
    while (row_queue.size() >= ROW_QUEUE_DEPTH) @(posedge clk_core);
    row_queue.push_back('{data: config_data(setup, flush, load), config_beat: 1'b1});
  endtask

  task automatic drain_rows();
    while (row_queue.size() != 0 || row_tvalid) @(posedge clk_core);
  endtask

  // result side
  function automatic void take_result(logic [255:0] data, logic last);
    logic [1:0] kind;
    logic [50:0] key;
    totals_t beat;
    period_record record;
    kind = data[1:0];
    key = {data[7:5], data[55:8]};
    beat = '{sum: data[119:56], count: data[151:120], maximum: data[183:152]};
    record = periods[output_number];
    if (last && kind != KIND_TRAILER) bench_fail($sformatf("res_tlast on a beat of kind %0d", kind));
    case (kind)
      KIND_PARTIAL: record.take_partial(key, beat);
      KIND_ENTRY: record.take_entry(key, beat);
      KIND_TRAILER: if (record.take_trailer(data[4:2], int'(data[16:8]), last) && record.flush_requested) close_output_period();
      default: bench_fail($sformatf("result beat of kind 3: %h", data));
    endcase
  endfunction

  always @(posedge clk_noc) begin
    if (res_tvalid && res_tready && rst_noc_n) take_result(res_tdata, res_tlast);
  end

  // waits
  task automatic wait_flush_done();
    int cycles = 0;
    while (output_number < input_number) begin
      @(posedge clk_noc);
      cycles++;
      if (cycles == 50000) begin
        bench_fail($sformatf("flush of period %0d did not end", output_number));
        $finish;
      end
    end
  endtask

  task automatic flush_table();
    send_config(input_period.setup, 1'b1, 1'b0);
    drain_rows();
    wait_flush_done();
  endtask

  task automatic load_setup(setup_t setup);
    send_config(setup, 1'b0, 1'b1);
    drain_rows();
    wait_flush_done();
  endtask

  task automatic settle();
    int quiet = 0;
    drain_rows();
    while (quiet < 40 || longint'($realtime / 1ps) - last_accept_ps < 60 * CORE_PERIOD_PS) begin
      @(posedge clk_noc);
      quiet = res_tvalid || !row_tready ? 0 : quiet + 1;
    end
  endtask

  // keys
  function automatic logic [47:0] random_key();
    logic [63:0] bits;
    bits = {$urandom, $urandom};
    return bits[47:0];
  endfunction

  function automatic logic [2:0] code_bank(int dim, logic [11:0] code);
    return bank_of({3'd0, 48'(code) << (12 * dim)});
  endfunction

  // another key on the slot of target in one set, with every code different
  function automatic logic [47:0] colliding_key(logic [47:0] target, int set_index, setup_t setup);
    logic [47:0] key;
    bit differs;
    forever begin
      key = random_key();
      differs = 1'b1;
      for (int dim = 0; dim < 4; dim++)
        if (key[12*dim +: 12] == target[12*dim +: 12]) differs = 1'b0;
      if (differs && hash_of(tagged_key(set_index, key, setup)) == hash_of(tagged_key(set_index, target, setup)))
        return key;
    end
  endfunction

  // watched part of a case
  task automatic start_watch(logic [2:0] bank, int sets, bit six_rows);
    dut.u_wait_monitor.clear_case();
    dut.u_wait_monitor.hot_bank = bank;
    dut.u_wait_monitor.active_sets = sets;
    dut.u_wait_monitor.six_row_check = six_rows;
    dut.u_wait_monitor.watch = 1'b1;
  endtask

  task automatic end_watch(string label);
    drain_rows();
    settle();
    dut.u_wait_monitor.watch = 1'b0;
    dut.u_wait_monitor.six_row_check = 1'b0;
    dut.u_wait_monitor.report(label);
    dut.u_wait_monitor.clear_case();
  endtask

  // Case 1. Sets 0 and 7 keep only d0 and d1, which every row holds at one
  // hot code each, and both of their keys hash to one bank. Sets 1 to 6 keep
  // d2 or d3 and see the keys of a pool that fits the table, so about one
  // update in eight of each of them aims at the hot bank. In case 1h only
  // pair_hot_keys pool keys of each of these sets hash to the hot bank, so the
  // pair alone keeps the bank busy and rows come at about half of peak.
  localparam setup_t PAIR_SETUP = '{masks: {4'h2, 4'hd, 4'ha, 4'h5, 4'hc, 4'h8, 4'h4, 4'h1}, sets: 4'd8};

  task automatic case_pair(string name, int hot_keys);
    logic [47:0] hot;
    logic [47:0] pool [$];
    logic [47:0] key;
    int on_slot [logic [9:0]];
    int in_hot_bank [SETS] = '{default: 0};
    logic [9:0] slot;
    logic [2:0] bank;
    bit fits;

    load_setup(PAIR_SETUP);

    do hot = random_key();
    while (bank_of(tagged_key(0, hot, PAIR_SETUP)) != bank_of(tagged_key(SETS - 1, hot, PAIR_SETUP)));
    bank = bank_of(tagged_key(0, hot, PAIR_SETUP));
    on_slot[hash_of(tagged_key(0, hot, PAIR_SETUP))] = 1;
    on_slot[hash_of(tagged_key(SETS - 1, hot, PAIR_SETUP))] = 1;

    // pool of d2 and d3 codes, each used once, at most two keys a slot
    while (pool.size() < POOL_SIZE) begin
      key = hot;
      key[47:24] = 24'(random_key());
      fits = 1'b1;
      foreach (pool[entry])
        if (pool[entry][35:24] == key[35:24] || pool[entry][47:36] == key[47:36]) fits = 1'b0;
      for (int set_index = 1; set_index < SETS - 1; set_index++) begin
        slot = hash_of(tagged_key(set_index, key, PAIR_SETUP));
        if (on_slot.exists(slot) && on_slot[slot] == 2) fits = 1'b0;
        if (slot[2:0] == bank && in_hot_bank[set_index] == hot_keys) fits = 1'b0;
      end
      if (!fits) continue;
      for (int set_index = 1; set_index < SETS - 1; set_index++) begin
        slot = hash_of(tagged_key(set_index, key, PAIR_SETUP));
        on_slot[slot] = on_slot.exists(slot) ? on_slot[slot] + 1 : 1;
        if (slot[2:0] == bank) in_hot_bank[set_index]++;
      end
      pool.push_back(key);
    end
    foreach (pool[entry]) send_row(pool[entry], $urandom);
    settle();

    start_watch(bank, SETS, 1'b0);
    for (int row = 1; row <= pair_rows; row++) send_row(pool[$urandom_range(POOL_SIZE - 1)], row);
    end_watch($sformatf("%s case %s seed %0d", revision, name, seed));
    flush_table();
  endtask

  // whether the dimensions' values reach every bank
  function automatic bit spans_banks(logic [2:0] dim_banks [4]);
    logic [BANKS-1:0] reached;
    logic [2:0] sum;
    reached = '0;
    for (int mask = 0; mask < 16; mask++) begin
      sum = '0;
      for (int dim = 0; dim < 4; dim++) if (mask[dim]) sum ^= dim_banks[dim];
      reached[sum] = 1'b1;
    end
    return &reached;
  endfunction

  // Case 2. Every set's hot key hashes to one bank and is the third key of
  // its index, so every update spills. Each dimension's hot code adds a chosen
  // value to the bank, and each set keeps the dimensions whose values add up
  // to the hot bank with its own set bits.
  task automatic case_spill();
    logic [2:0] bank;
    logic [2:0] dim_banks [4];
    logic [2:0] sum;
    logic [3:0] choices [$];
    setup_t setup;
    logic [47:0] hot;
    logic [47:0] others [2];

    bank = 3'($urandom);
    do begin
      foreach (dim_banks[dim]) dim_banks[dim] = 3'($urandom);
    end while (!spans_banks(dim_banks));
    setup = '{masks: '1, sets: 4'd8};
    for (int set_index = 0; set_index < SETS; set_index++) begin
      choices.delete();
      for (int mask = 1; mask < 16; mask++) begin
        sum = bank_of({3'(set_index), 48'h0});
        for (int dim = 0; dim < 4; dim++) if (mask[dim]) sum ^= dim_banks[dim];
        if (sum == bank) choices.push_back(4'(mask));
      end
      expect_that(choices.size() != 0, $sformatf("no mask puts set %0d into bank %0d", set_index, bank));
      setup.masks[4*set_index +: 4] = choices[$urandom_range(choices.size() - 1)];
    end
    hot = random_key();
    for (int dim = 0; dim < 4; dim++)
      while (code_bank(dim, hot[12*dim +: 12]) != dim_banks[dim]) hot[12*dim +: 12] = 12'($urandom);
    for (int set_index = 0; set_index < SETS; set_index++)
      expect_that(bank_of(tagged_key(set_index, hot, setup)) == bank,
                  $sformatf("hot key of set %0d is not in bank %0d", set_index, bank));
    load_setup(setup);

    for (int set_index = 0; set_index < SETS; set_index++) begin
      others[0] = colliding_key(hot, set_index, setup);
      do others[1] = colliding_key(hot, set_index, setup);
      while (tagged_key(set_index, others[1], setup) == tagged_key(set_index, others[0], setup));
      foreach (others[way]) send_row(others[way], $urandom);
    end
    settle();

    start_watch(bank, SETS, 1'b1);
    for (int row = 1; row <= spill_rows; row++) send_row(hot, row);
    end_watch($sformatf("%s case 2 seed %0d", revision, seed));
    flush_table();
  endtask

  // watchdog
  initial begin
    wait (clocks_ready);
    #(500us);
    bench_fail("watchdog: still running after 500 us");
    $finish;
  end

  // main
  initial begin
    int first;
    wait (clocks_ready);
    open_period(RESET_SETUP);
    output_number = input_number;

    #200ps;
    rst_core_n = 1'b0;
    rst_noc_n = 1'b0;
    fork
      repeat (16) @(posedge clk_core);
      repeat (16) @(posedge clk_noc);
    join
    #300ps;
    rst_noc_n = 1'b1;
    rst_core_n = 1'b1;
    while (!row_tready) @(posedge clk_core);

    // Rows under the reset's one set move the lane of set 0 away from lane 0
    // for every later setup.
    for (int row = 0; row < lane_offset; row++) send_row(random_key(), $urandom);
    settle();

    first = 0;
    for (int position = 0; position <= cases.len(); position++) begin
      if (position < cases.len() && cases[position] != ",") continue;
      case (cases.substr(first, position - 1))
        "1": case_pair("1", POOL_SIZE);
        "1h": case_pair("1h", pair_hot_keys);
        "2": case_spill();
        default: bench_fail($sformatf("unknown case %s", cases.substr(first, position - 1)));
      endcase
      first = position + 1;
    end

    settle();
    flush_table();
    $display("waits %s seed %0d: %0d order faults, %0d rows", revision, seed, dut.u_wait_monitor.order_faults, rows_taken);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d checks failed", failures);
    $finish;
  end

endmodule
