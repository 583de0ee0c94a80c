// Self-checking top-level testbench of quelea_agg
module quelea_tb;
  import quelea_tb_pkg::*;

  localparam longint NOC_PERIOD_PS = 1333;
  localparam int ROW_QUEUE_DEPTH = 32;
  localparam int STALL_LIMIT = 20000;

  // recovery after a reset
  localparam int CORE_READY_EDGES = 136;
  localparam int RESET_QUIET_CORE_CYCLES = 40;

  // eight masks, none of them empty
  localparam setup_t WORK_SETUP = '{masks: 32'h5c37_bdef, sets: 4'd8};

  // run options
  string test_name = "workload";
  string revision = "base";
  int seed = 1;
  int lanes = 8;
  real period_ns = 1.111;

  // tests of the run, separated by commas
  string tests [$];

  function automatic void split_tests();
    int first = 0;
    for (int position = 0; position <= test_name.len(); position++) begin
      if (position == test_name.len() || test_name[position] == ",") begin
        tests.push_back(test_name.substr(first, position - 1));
        first = position + 1;
      end
    end
  endfunction

  // clocks and resets
  logic clk_core = 1'b0;
  logic clk_noc = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_noc_n = 1'b1;
  bit clocks_ready = 1'b0;
  longint core_period_ps = 0;
  longint core_start_ps = 0;
  longint noc_start_ps = 0;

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

  // options and clock phases
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("revision=%s", revision));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("lanes=%d", lanes));
    void'($value$plusargs("period_ns=%f", period_ns));
    split_tests();
    if (!(revision inside {"base", "eco", "eco3"})) bench_fail($sformatf("unknown revision %s", revision));
    void'($urandom(seed));
    core_period_ps = longint'(period_ns * 1000.0);
    core_start_ps = 1000 + longint'($urandom_range(int'(core_period_ps) - 1));
    noc_start_ps = 1000 + longint'($urandom_range(int'(NOC_PERIOD_PS) - 1));
    clocks_ready = 1'b1;
  end

  initial begin
    wait (clocks_ready);
    #(core_start_ps * 1ps);
    forever begin
      clk_core = 1'b1;
      #(core_period_ps / 2 * 1ps);
      clk_core = 1'b0;
      #((core_period_ps - core_period_ps / 2) * 1ps);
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

  function automatic longint now_ps();
    return longint'($realtime / 1ps);
  endfunction

  function automatic bit near_edge(longint time_ps, longint start_ps, longint period_ps);
    longint phase;
    if (time_ps < start_ps) return 1'b0;
    phase = (time_ps - start_ps) % period_ps;
    return phase < 4 || phase > period_ps - 4;
  endfunction

  // A reset that moves in the same picosecond as a clock edge races the
  // flops against the bench's own sampling, so resets move between edges.
  task automatic step_off_edges();
    while (near_edge(now_ps(), core_start_ps, core_period_ps) || near_edge(now_ps(), noc_start_ps, NOC_PERIOD_PS))
      #3ps;
  endtask

  // configuration periods, filled by rows and emptied by results
  period_record periods [int];
  period_record input_period;
  int input_number = 0;
  int output_number = 0;
  bit close_after_beat = 1'b0;
  int last_flush_counts [BANKS] = '{default: 0};

  function automatic void open_period(setup_t setup);
    input_number++;
    periods[input_number] = new(input_number, setup);
    input_period = periods[input_number];
  endfunction

  function automatic void close_output_period();
    periods[output_number].close();
    last_flush_counts = periods[output_number].trailer_count;
    periods.delete(output_number);
    output_number++;
  endfunction

  function automatic void drop_cut_periods();
    while (output_number < input_number) close_output_period();
    close_after_beat = 1'b0;
  endfunction

  // row driver
  typedef struct {
    logic [127:0] data;
    bit config_beat;
  } row_beat_t;

  row_beat_t row_queue [$];
  int row_gap_pct = 0;
  int rows_taken = 0;
  int configs_taken = 0;
  int updates_to_bank [BANKS] = '{default: 0};
  longint last_accept_ps = 0;
  int stall_cycles = 0;
  bit measuring = 1'b0;
  int measure_cycles = 0;
  int measure_rows = 0;

  function automatic void take_row_beat(logic [127:0] data, bit config_beat);
    setup_t next;
    if (!config_beat) begin
      input_period.add_row(data);
      for (int set_index = 0; set_index < int'(input_period.setup.sets); set_index++)
        updates_to_bank[bank_of(tagged_key(set_index, data[47:0], input_period.setup))]++;
      rows_taken++;
      return;
    end
    configs_taken++;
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
    if (!rst_core_n && row_tready) bench_fail("row_tready high during core reset");
    if (taken) begin
      take_row_beat(row_tdata, row_tuser[0]);
      last_accept_ps = now_ps();
    end

    if (measuring) begin
      measure_cycles++;
      if (taken && !row_tuser[0]) measure_rows++;
    end

    stall_cycles = row_tvalid && !taken ? stall_cycles + 1 : 0;
    if (stall_cycles == STALL_LIMIT) begin
      bench_fail($sformatf("row_tready low for %0d cycles with a beat offered", STALL_LIMIT));
      $finish;
    end

    if (taken || !row_tvalid) begin
      if (row_queue.size() != 0 && $urandom_range(99) >= row_gap_pct) begin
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
  typedef enum {READY_ALWAYS, READY_RANDOM, READY_STRETCH} ready_mode_t;
  ready_mode_t ready_mode = READY_ALWAYS;
  int ready_pct = 100;
  int stretch_low_min = 1;
  int stretch_low_max = 1;
  int stretch_high_max = 1;
  int stretch_left = 0;
  bit stretch_high = 1'b0;
  int results_taken = 0;
  int entries_taken = 0;
  int partials_taken = 0;
  int partials_of_count [9] = '{default: 0};
  bit result_checks = 1'b0;
  bit result_held = 1'b0;
  logic [255:0] held_data = '0;
  logic held_last = 1'b0;

  // partials of the hot key in the skewed run, in order of arrival
  bit hot_watch = 1'b0;
  logic [50:0] hot_keys [SETS];
  int hot_sets [$];
  int hot_rows [$];

  function automatic bit next_ready();
    case (ready_mode)
      READY_RANDOM: return $urandom_range(99) < ready_pct;
      READY_STRETCH: begin
        if (stretch_left == 0) begin
          stretch_high = !stretch_high;
          stretch_left = stretch_high ? $urandom_range(1, stretch_high_max)
                                      : $urandom_range(stretch_low_min, stretch_low_max);
        end
        stretch_left--;
        return stretch_high;
      end
      default: return 1'b1;
    endcase
  endfunction

  function automatic void take_result(logic [255:0] data, logic last);
    logic [1:0] kind;
    logic [2:0] bank;
    logic [50:0] key;
    totals_t beat;
    period_record record;
    kind = data[1:0];
    bank = data[4:2];
    key = {data[7:5], data[55:8]};
    beat = '{sum: data[119:56], count: data[151:120], maximum: data[183:152]};
    record = periods[output_number];
    results_taken++;

    if (data[255:184] != '0) bench_fail($sformatf("result beat with bits 255:184 set: %h", data));
    if (last && kind != KIND_TRAILER) bench_fail($sformatf("res_tlast on a beat of kind %0d", kind));
    case (kind)
      KIND_PARTIAL, KIND_ENTRY: begin
        if (bank != bank_of(key))
          bench_fail($sformatf("key %h in bank field %0d, hashes to %0d", key, bank, bank_of(key)));
        if (kind == KIND_PARTIAL) begin
          partials_taken++;
          if (beat.count <= 8) partials_of_count[beat.count]++;
          if (hot_watch && key == hot_keys[key[50:48]]) begin
            expect_that(beat.count == 1, $sformatf("hot key %h merged %0d rows", key, beat.count));
            hot_sets.push_back(int'(key[50:48]));
            hot_rows.push_back(int'(beat.sum));
          end
          // a partial after a flush that a NoC reset cut means its last trailer was lost
          if (record.flushing && !record.exact() && output_number < input_number) begin
            close_output_period();
            record = periods[output_number];
          end
          record.take_partial(key, beat);
        end else begin
          entries_taken++;
          record.take_entry(key, beat);
        end
      end
      KIND_TRAILER: begin
        if (data[7:5] != 3'd0 || data[55:17] != '0 || data[183:57] != '0 || data[16:8] > 9'd256)
          bench_fail($sformatf("malformed trailer %h", data));
        expect_that(data[56] == record.overflow[bank],
                    $sformatf("trailer of bank %0d in period %0d has overflow flag %0d", bank, record.number, data[56]));
        if (record.take_trailer(bank, int'(data[16:8]), last) && record.flush_requested) close_output_period();
      end
      default: bench_fail($sformatf("result beat of kind 3: %h", data));
    endcase
  endfunction

  always @(posedge clk_noc) begin
    if (result_checks) begin
      if (!rst_noc_n && res_tvalid) bench_fail("res_tvalid high during NoC reset");
      if (result_held && rst_noc_n && !(res_tvalid && res_tdata == held_data && res_tlast == held_last))
        bench_fail("res_ beat changed or withdrawn before it was taken");
      if (res_tvalid && res_tready && rst_noc_n) begin
        take_result(res_tdata, res_tlast);
        if (close_after_beat) drop_cut_periods();
        if (old_beat_held) old_beat_held = 1'b0;
        else fifo_reads++;
      end
    end
    result_held = result_checks && rst_noc_n && res_tvalid && !res_tready;
    held_data = res_tdata;
    held_last = res_tlast;
    res_tready <= next_ready();
  end

  // clock edges
  // The bench's clocks never stop, so the count-th rising edge after a time
  // follows from their phases. An earliest bound takes a margin of -4 ps, so
  // that an edge racing the event counts as after it, and a latest bound +4 ps.
  function automatic longint edge_after(longint time_ps, bit core_clock, int count, int margin_ps);
    longint start_ps;
    longint period_ps;
    longint first_ps;
    start_ps = core_clock ? core_start_ps : noc_start_ps;
    period_ps = core_clock ? core_period_ps : NOC_PERIOD_PS;
    time_ps += margin_ps;
    if (time_ps < start_ps) first_ps = start_ps;
    else first_ps = start_ps + ((time_ps - start_ps) / period_ps + 1) * period_ps;
    return first_ps + (count - 1) * period_ps;
  endfunction

  // reset bookkeeping
  // fifo_reads counts the beats that the read side has taken from the FIFO
  // since it was last emptied. A beat still on res_ when a core reset ends was
  // taken before that and is not counted.
  int fifo_reads = 0;
  bit old_beat_held = 1'b0;
  longint core_fall_ps = 0;
  longint core_release_ps = 0;
  longint noc_fall_ps = 0;
  int noc_reset_reads = 0;
  bit noc_recovery_exact = 1'b0;

  // Once the core side's request has crossed, the read side takes no more
  // words, so only the beat then in the output register can still leave.
  task automatic check_core_reset_output();
    longint blocked_ps;
    int taken_before;
    int allowed;
    blocked_ps = edge_after(edge_after(core_fall_ps, 1'b1, 1, 4), 1'b0, 3, 4);
    #((blocked_ps - now_ps() + 1) * 1ps);
    if (rst_core_n || !rst_noc_n) return;
    allowed = res_tvalid ? 1 : 0;
    taken_before = results_taken;
    while (!rst_core_n) begin
      @(posedge clk_noc);
      #1ps;
      if (!rst_noc_n) return;
    end
    expect_that(results_taken - taken_before <= allowed,
                $sformatf("%0d beats left on res_ during the core reset, %0d was on offer", results_taken - taken_before, allowed));
  endtask

  task automatic check_core_recovery();
    int edges = 0;
    while (!row_tready && edges <= CORE_READY_EDGES) begin
      @(posedge clk_core);
      #1ps;
      if (!rst_core_n) return;
      edges++;
    end
    expect_that(edges == CORE_READY_EDGES,
                $sformatf("row_tready rose %0d clk_core edges after rst_core_n, %0d expected", edges, CORE_READY_EDGES));
  endtask

  // The read side withdraws its request an edge later when its pointer is not
  // zero yet. It may take one more word in the first edge of the reset, so the
  // pointer is known only when the FIFO was empty then, and only such a reset,
  // with a beat waiting, is also held to the latest bound.
  task automatic check_noc_recovery(longint release_ps, int reads, bit exact);
    int withdraw_edge;
    longint earliest_ps;
    longint latest_ps;
    bit risen = 1'b0;
    withdraw_edge = exact && reads % 16 != 0 ? 6 : 5;
    earliest_ps = edge_after(edge_after(edge_after(release_ps, 1'b0, withdraw_edge, -4), 1'b1, 4, -4), 1'b0, 3, -4);
    latest_ps = edge_after(edge_after(edge_after(release_ps, 1'b0, withdraw_edge + 2, 4), 1'b1, 5, 4), 1'b0, 4, 4);
    while (!risen && now_ps() < latest_ps) begin
      @(posedge clk_noc);
      #1ps;
      if (!rst_noc_n || !rst_core_n) return;
      if (res_tvalid) begin
        risen = 1'b1;
        expect_that(now_ps() > earliest_ps,
                    $sformatf("res_tvalid rose %0d ps after rst_noc_n, before the earliest %0d ps (%0d beats read)",
                              now_ps() - release_ps, earliest_ps - release_ps, reads));
      end
    end
    if (exact)
      expect_that(risen, $sformatf("no beat on res_ within %0d ps of the NoC reset with one waiting", latest_ps - release_ps));
  endtask

  // resets
  task automatic assert_core_reset();
    step_off_edges();
    rst_core_n = 1'b0;
    core_fall_ps = now_ps();
    foreach (periods[number]) periods[number].cut = 1'b1;
    open_period(RESET_SETUP);
    fork
      check_core_reset_output();
    join_none
    #1ps;
    expect_that(!row_tready, "row_tready still high after rst_core_n fell");
  endtask

  // Only the beat in the NoC output register can outlive a core reset, since the
  // FIFO is emptied while the reset is held. Once it is taken, everything on
  // res_ belongs to the new period.
  task automatic release_core_reset();
    step_off_edges();
    rst_core_n = 1'b1;
    core_release_ps = now_ps();
    fifo_reads = 0;
    old_beat_held = res_tvalid && rst_noc_n;
    if (res_tvalid && rst_noc_n) close_after_beat = 1'b1;
    else drop_cut_periods();
    fork
      check_core_recovery();
    join_none
  endtask

  task automatic assert_noc_reset();
    step_off_edges();
    noc_reset_reads = fifo_reads + (res_tvalid && !old_beat_held ? 1 : 0);
    fifo_reads = 0;
    old_beat_held = 1'b0;
    noc_fall_ps = now_ps();
    rst_noc_n = 1'b0;
    foreach (periods[number]) periods[number].loss_budget += NOC_RESET_LOSS;
    if (close_after_beat) drop_cut_periods();
    #1ps;
    expect_that(!res_tvalid, "res_tvalid still high after rst_noc_n fell");
  endtask

  // The recovery is checked only for a NoC reset alone, with the last core
  // reset's handshake long closed.
  task automatic release_noc_reset();
    step_off_edges();
    rst_noc_n = 1'b1;
    if (rst_core_n && noc_fall_ps - core_release_ps > RESET_QUIET_CORE_CYCLES * core_period_ps)
      fork
        automatic longint release_ps = now_ps();
        automatic int reads = noc_reset_reads;
        automatic bit exact = noc_recovery_exact;
        check_noc_recovery(release_ps, reads, exact);
      join_none
    noc_recovery_exact = 1'b0;
  endtask

  // the specification's minimum: 16 cycles of each clock
  task automatic hold_minimum();
    fork
      repeat (16) @(posedge clk_core);
      repeat (16) @(posedge clk_noc);
    join
    #($urandom_range(100, 400) * 1ps);
  endtask

  task automatic pulse_core_reset(int extra_cycles);
    assert_core_reset();
    hold_minimum();
    repeat (extra_cycles) @(posedge clk_core);
    release_core_reset();
  endtask

  task automatic pulse_noc_reset(int extra_cycles);
    assert_noc_reset();
    hold_minimum();
    repeat (extra_cycles) @(posedge clk_noc);
    release_noc_reset();
  endtask

  // both resets, in either order and with any overlap
  task automatic pulse_both_resets(int core_delay_ps, int noc_delay_ps);
    fork
      begin
        #(core_delay_ps * 1ps);
        pulse_core_reset(0);
      end
      begin
        #(noc_delay_ps * 1ps);
        pulse_noc_reset(0);
      end
    join
  endtask

  task automatic wait_ready();
    while (!row_tready) @(posedge clk_core);
  endtask

  task automatic check_row_offered();
    @(posedge clk_core);
    #1ps;
    expect_that(row_tvalid, "bench offered no row in the first cycle after the reset");
  endtask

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

  // Waits until nothing moves on either stream, then closes every period whose
  // flush can no longer end because a reset took its last trailer. A flush
  // sweep can run for a hundred cycles without a beat, but row_tready stays
  // low until its last trailer is in the FIFO.
  task automatic settle();
    ready_mode_t saved_mode;
    int quiet = 0;
    saved_mode = ready_mode;
    ready_mode = READY_ALWAYS;
    drain_rows();
    while (quiet < 40 || now_ps() - last_accept_ps < 60 * core_period_ps) begin
      @(posedge clk_noc);
      quiet = res_tvalid || !rst_noc_n || !rst_core_n || !row_tready ? 0 : quiet + 1;
    end
    while (output_number < input_number) begin
      expect_that(!periods[output_number].exact(), $sformatf("flush of period %0d ended without res_tlast", output_number));
      close_output_period();
    end
    ready_mode = saved_mode;
  endtask

  // keys
  function automatic logic [47:0] random_key();
    logic [63:0] bits;
    bits = {$urandom, $urandom};
    return bits[47:0];
  endfunction

  function automatic logic [31:0] random_measure();
    return $urandom;
  endfunction

  // bank of a set from the banks of its codes
  function automatic logic [2:0] pattern_bank(int set_index, logic [2:0] code_banks [4], setup_t setup);
    logic [2:0] bank;
    bank = bank_of({3'(set_index), 48'h0});
    for (int dim = 0; dim < 4; dim++)
      if (setup.masks[4*set_index + dim]) bank ^= code_banks[dim];
    return bank;
  endfunction

  function automatic bit pattern_is_permutation(logic [2:0] code_banks [4], setup_t setup);
    logic [BANKS-1:0] hit;
    logic [2:0] bank;
    hit = '0;
    for (int set_index = 0; set_index < int'(setup.sets); set_index++) begin
      bank = pattern_bank(set_index, code_banks, setup);
      if (hit[bank]) return 1'b0;
      hit[bank] = 1'b1;
    end
    return 1'b1;
  endfunction

  // Row keys whose codes differ in every dimension, so every set sees distinct
  // keys. In a peak pool every code of a dimension has the same bank bits, so
  // every row sends set s to the same bank and any run of eight updates in a
  // row stream hits eight banks, also across rows. Its keys fit the table.
  task automatic make_pool(int size, bit peak, setup_t setup, ref logic [47:0] pool [$]);
    bit used [logic [13:0]];
    int on_slot [logic [9:0]];
    logic [2:0] code_banks [4];
    logic [9:0] slot;
    logic [47:0] key;
    bit fresh;
    if (peak) begin
      do begin
        foreach (code_banks[dim]) code_banks[dim] = 3'($urandom);
      end while (!pattern_is_permutation(code_banks, setup));
    end
    pool.delete();
    while (pool.size() < size) begin
      key = random_key();
      fresh = 1'b1;
      for (int dim = 0; dim < 4; dim++) begin
        if (peak)
          while (bank_of({3'd0, key & (48'hfff << (12*dim))}) != code_banks[dim]) key[12*dim +: 12] = 12'($urandom);
        if (used.exists({2'(dim), key[12*dim +: 12]})) fresh = 1'b0;
      end
      if (peak) begin
        for (int set_index = 0; set_index < int'(setup.sets); set_index++) begin
          slot = hash_of(tagged_key(set_index, key, setup));
          if (on_slot.exists(slot) && on_slot[slot] == 2) fresh = 1'b0;
        end
      end
      if (!fresh) continue;
      for (int dim = 0; dim < 4; dim++) used[{2'(dim), key[12*dim +: 12]}] = 1'b1;
      for (int set_index = 0; set_index < int'(setup.sets); set_index++) begin
        slot = hash_of(tagged_key(set_index, key, setup));
        if (on_slot.exists(slot)) on_slot[slot] = on_slot[slot] + 1;
        else on_slot[slot] = 1;
      end
      pool.push_back(key);
    end
  endtask

  // another key on the same slot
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

  // Keys base ^ j for j below 2048 fill every slot of a one-set table exactly
  // twice, because bits 10:0 of the key reach all ten hash bits. Keys with bit
  // 11 set land on the same slots again and spill.
  function automatic logic [47:0] full_table_base();
    logic [47:0] base;
    int on_slot [logic [9:0]];
    base = random_key();
    base[11:0] = '0;
    for (int j = 0; j < 2048; j++) begin
      logic [9:0] slot;
      slot = hash_of({3'd0, base ^ 48'(j)});
      if (on_slot.exists(slot)) on_slot[slot] = on_slot[slot] + 1;
        else on_slot[slot] = 1;
    end
    expect_that(on_slot.size() == 1024, "bench key plan does not reach every slot");
    foreach (on_slot[slot]) expect_that(on_slot[slot] == 2, "bench key plan does not fill every slot twice");
    return base;
  endfunction

  task automatic fill_table(logic [47:0] base, int spills);
    int order [$];
    for (int j = 0; j < 2048 + spills; j++) order.push_back(j);
    order.shuffle();
    foreach (order[position]) send_row(base ^ 48'(order[position]), random_measure());
  endtask

  // random rows from a pool
  bit stream_stop = 1'b0;

  task automatic stream_rows(ref logic [47:0] pool [$], input int count);
    for (int row = 0; row < count && !stream_stop; row++)
      send_row(pool[$urandom_range(pool.size() - 1)], random_measure());
  endtask

  // rows taken per cycle, in percent
  task automatic measure_rate(ref logic [47:0] pool [$], input int warm_cycles, input int window_cycles, output real percent);
    stream_stop = 1'b0;
    fork
      stream_rows(pool, 1 << 30);
      begin
        repeat (warm_cycles) @(posedge clk_core);
        measure_cycles = 0;
        measure_rows = 0;
        measuring = 1'b1;
        repeat (window_cycles) @(posedge clk_core);
        measuring = 1'b0;
        stream_stop = 1'b1;
      end
    join
    percent = 100.0 * measure_rows / measure_cycles;
  endtask

  function automatic real peak_percent();
    return lanes >= SETS ? 100.0 : 100.0 * lanes / SETS;
  endfunction

  // worked hash examples
  task automatic check_hash_examples();
    setup_t setup;
    setup = '{masks: 32'haf3f_ff0f, sets: 4'd8};
    expect_that(hash_of(tagged_key(0, 48'h000000000001, setup)) == {7'd21, 3'd5}, "hash example 1");
    expect_that(hash_of(tagged_key(0, 48'h123456789abc, setup)) == {7'd38, 3'd2}, "hash example 2");
    expect_that(tagged_key(5, 48'h123456789abc, setup) == 51'h5000000789abc, "tagged key example 3");
    expect_that(hash_of(tagged_key(5, 48'h123456789abc, setup)) == {7'd69, 3'd6}, "hash example 3");
    expect_that(tagged_key(7, 48'hfff000fff000, setup) == 51'h7fff000fff000, "tagged key example 4");
    expect_that(hash_of(tagged_key(7, 48'hfff000fff000, setup)) == {7'd88, 3'd0}, "hash example 4");
    expect_that(hash_of(tagged_key(1, 48'h000000000000, setup)) == {7'd6, 3'd6}, "hash example 5");
  endtask

  // tests

  task automatic test_workload();
    logic [47:0] pool [$];
    real percent;
    load_setup(WORK_SETUP);
    make_pool(64, 1'b0, WORK_SETUP, pool);
    foreach (pool[row]) send_row(pool[row], random_measure());
    drain_rows();
    measure_rate(pool, 1000, 15000, percent);
    $display("FIGURE sustained_rows_pct %0.1f", percent);
    expect_that(percent >= peak_percent() / 2.0,
                $sformatf("sustained rate %0.1f%% is below half of peak", percent));
    flush_table();
  endtask

  task automatic test_peak();
    logic [47:0] pool [$];
    real percent;
    load_setup(WORK_SETUP);
    make_pool(64, 1'b1, WORK_SETUP, pool);
    foreach (pool[row]) send_row(pool[row], random_measure());
    drain_rows();
    measure_rate(pool, 500, 6000, percent);
    $display("FIGURE peak_rows_pct %0.1f", percent);
    expect_that(percent >= peak_percent() - 0.1,
                $sformatf("peak rate %0.1f%% is below %0.1f%%", percent, peak_percent()));
    flush_table();
  endtask

  // Inactive sets always keep mask F, so two setups never differ in an
  // inactive mask alone.
  function automatic setup_t changed_setup(setup_t current);
    setup_t next;
    do begin
      next = '{masks: '1, sets: 4'($urandom_range(1, SETS))};
      for (int set_index = 0; set_index < int'(next.sets); set_index++)
        next.masks[4*set_index +: 4] = $urandom_range(99) < 10 ? 4'h0 : 4'($urandom);
    end while (next == current);
    return next;
  endfunction

  task automatic test_config();
    logic [47:0] pool [$];
    logic [11:0] shared_codes [4];
    logic [47:0] base;
    int choice = 0;

    // empty table
    flush_table();
    foreach (last_flush_counts[bank]) expect_that(last_flush_counts[bank] == 0, "flush of an empty table sent entries");

    // new keys in every bank, flushed at once
    load_setup(WORK_SETUP);
    make_pool(16, 1'b1, WORK_SETUP, pool);
    for (int round = 0; round < 8; round++) begin
      for (int row = 0; row < 2; row++) send_row(pool[2*round + row], random_measure());
      send_config(WORK_SETUP, 1'b1, 1'b0);
      drain_rows();
      wait_flush_done();
      foreach (last_flush_counts[bank])
        expect_that(last_flush_counts[bank] >= 1, $sformatf("bank %0d flushed no new key", bank));
    end

    // setups and masks changing in mid-stream
    make_pool(48, 1'b0, WORK_SETUP, pool);
    foreach (shared_codes[dim]) shared_codes[dim] = 12'($urandom);
    ready_mode = READY_RANDOM;
    ready_pct = 70;
    for (int segment = 0; segment < 30; segment++) begin
      row_gap_pct = $urandom_range(0, 30);
      repeat ($urandom_range(10, 150)) begin
        logic [47:0] key;
        int dim;
        key = pool[$urandom_range(pool.size() - 1)];
        dim = $urandom_range(3);
        // codes shared between rows make keys meet under narrow masks
        if ($urandom_range(1) == 1) key[12*dim +: 12] = shared_codes[$urandom_range(3)];
        send_row(key, random_measure());
      end
      choice = $urandom_range(4);
      case (choice)
        0, 1: send_config(changed_setup(input_period.setup), 1'($urandom), 1'b1);
        2: send_config(input_period.setup, 1'($urandom), 1'b1);
        3: send_config(changed_setup(input_period.setup), 1'b1, 1'b0);
        default: send_config(changed_setup(input_period.setup), 1'b0, 1'b0);
      endcase
    end
    row_gap_pct = 0;
    ready_mode = READY_ALWAYS;
    settle();
    flush_table();

    // full table
    load_setup(RESET_SETUP);
    base = full_table_base();
    fill_table(base, 0);
    flush_table();
    foreach (last_flush_counts[bank])
      expect_that(last_flush_counts[bank] == 2 * INDEXES, $sformatf("full table: bank %0d flushed %0d entries", bank, last_flush_counts[bank]));
  endtask

  task automatic test_spill();
    logic [47:0] pool [$];
    int fewest = 0;
    real percent;
    load_setup(WORK_SETUP);
    make_pool(200, 1'b0, WORK_SETUP, pool);
    updates_to_bank = '{default: 0};
    partials_taken = 0;
    stream_stop = 1'b0;
    fork
      stream_rows(pool, 1 << 30);
      begin
        do begin
          repeat (100) @(posedge clk_core);
          fewest = updates_to_bank[0];
          foreach (updates_to_bank[bank]) if (updates_to_bank[bank] < fewest) fewest = updates_to_bank[bank];
        end while (fewest < 20000);
        stream_stop = 1'b1;
      end
    join
    drain_rows();
    $display("spill stream: %0d rows, fewest updates in one bank %0d", rows_taken, fewest);
    flush_table();
    $display("spill stream: %0d partials", partials_taken);
    expect_that(partials_taken > 20000, "spill stream spilled too little");

    // Lost credits would stall the flush above or slow the peak rate here.
    make_pool(64, 1'b1, WORK_SETUP, pool);
    foreach (pool[row]) send_row(pool[row], random_measure());
    drain_rows();
    measure_rate(pool, 200, 2000, percent);
    $display("spill stream: peak rate afterwards %0.1f%%", percent);
    expect_that(percent >= peak_percent() - 0.1, $sformatf("peak rate after the spill stream is %0.1f%%", percent));
    flush_table();
  endtask

  task automatic test_backpressure();
    logic [47:0] base;
    logic [47:0] pool [$];
    load_setup(RESET_SETUP);
    base = full_table_base();
    ready_mode = READY_RANDOM;
    ready_pct = 50;
    fill_table(base, 1024);
    drain_rows();

    // long stalls of res_tready in the flush of a full table
    ready_mode = READY_STRETCH;
    stretch_low_min = 20;
    stretch_low_max = 200;
    stretch_high_max = 60;
    flush_table();
    foreach (last_flush_counts[bank])
      expect_that(last_flush_counts[bank] == 2 * INDEXES, $sformatf("full table: bank %0d flushed %0d entries", bank, last_flush_counts[bank]));

    // partials under the same stalls
    load_setup(WORK_SETUP);
    make_pool(256, 1'b0, WORK_SETUP, pool);
    stream_stop = 1'b0;
    stretch_low_max = 100;
    stream_rows(pool, 1000);
    flush_table();
    ready_mode = READY_ALWAYS;
  endtask

  task automatic test_reset_core();
    logic [47:0] pool [$];
    logic [47:0] base;
    logic [47:0] target;
    make_pool(512, 1'b0, WORK_SETUP, pool);

    // in mid-traffic
    for (int round = 0; round < 2; round++) begin
      load_setup(WORK_SETUP);
      stream_stop = 1'b0;
      fork
        stream_rows(pool, 1 << 30);
        begin
          repeat ($urandom_range(300, 1500)) @(posedge clk_core);
          #($urandom_range(1, 1000) * 1ps);
          pulse_core_reset($urandom_range(0, 100));
          fork
            check_row_offered();
            wait_ready();
          join
          repeat (200) @(posedge clk_core);
          stream_stop = 1'b1;
        end
      join
      settle();
      load_setup(WORK_SETUP);
      stream_rows(pool, 500);
      flush_table();
    end

    // in mid-flush, with res_tready high and with it stalled
    for (int round = 0; round < 4; round++) begin
      load_setup(RESET_SETUP);
      base = full_table_base();
      fill_table(base, 256);
      drain_rows();
      if (round % 2 == 1) begin
        ready_mode = READY_STRETCH;
        stretch_low_min = 20;
        stretch_low_max = 100;
        stretch_high_max = 40;
      end
      send_config(RESET_SETUP, 1'b1, 1'b0);
      drain_rows();
      begin
        int target;
        target = entries_taken + $urandom_range(50, 1500);
        while (entries_taken < target) @(posedge clk_noc);
      end
      // keep a row on offer through the reset
      send_row(pool[0], random_measure());
      #($urandom_range(1, 1000) * 1ps);
      pulse_core_reset($urandom_range(0, 40));
      ready_mode = READY_ALWAYS;
      fork
        check_row_offered();
        wait_ready();
      join
      settle();
      stream_rows(pool, 300);
      flush_table();
    end

    // The FIFO's handshake has closed long before row_tready rises, so the
    // first partial after a core reset keeps to the usual latency.
    pulse_core_reset($urandom_range(0, 40));
    target = random_key();
    send_row(colliding_key(target, 0, RESET_SETUP), random_measure());
    send_row(colliding_key(target, 0, RESET_SETUP), random_measure());
    settle();
    check_partial_latency(target);
  endtask

  task automatic test_reset_noc();
    logic [47:0] pool [$];
    logic [47:0] base;
    logic [47:0] target;
    real percent;
    make_pool(512, 1'b0, WORK_SETUP, pool);

    // in mid-traffic, one of them for 1 us
    for (int round = 0; round < 2; round++) begin
      load_setup(WORK_SETUP);
      stream_stop = 1'b0;
      fork
        stream_rows(pool, 1 << 30);
        begin
          repeat ($urandom_range(300, 1500)) @(posedge clk_core);
          #($urandom_range(1, 1000) * 1ps);
          pulse_noc_reset(round == 0 ? 734 : $urandom_range(0, 100));
          check_row_offered();
          repeat (500) @(posedge clk_core);
          stream_stop = 1'b1;
        end
      join
      settle();
      flush_table();
      stream_rows(pool, 500);
      flush_table();
    end

    // in mid-flush
    for (int round = 0; round < 4; round++) begin
      load_setup(RESET_SETUP);
      base = full_table_base();
      fill_table(base, 256);
      drain_rows();
      if (round % 2 == 1) begin
        ready_mode = READY_STRETCH;
        stretch_low_min = 20;
        stretch_low_max = 100;
        stretch_high_max = 40;
      end
      send_config(RESET_SETUP, 1'b1, 1'b0);
      drain_rows();
      begin
        int target;
        target = entries_taken + $urandom_range(50, 1500);
        while (entries_taken < target) @(posedge clk_noc);
      end
      send_row(base ^ 48'($urandom_range(2047)), random_measure());
      #($urandom_range(1, 1000) * 1ps);
      pulse_noc_reset(round == 0 ? 734 : $urandom_range(0, 40));
      ready_mode = READY_ALWAYS;
      check_row_offered();
      settle();
      flush_table();
    end

    // recovery with a partial waiting, after a varying number of beats
    for (int round = 0; round < 8; round++) begin
      target = random_key();
      send_row(colliding_key(target, 0, RESET_SETUP), random_measure());
      send_row(colliding_key(target, 0, RESET_SETUP), random_measure());
      repeat ($urandom_range(0, 12)) send_row(target, random_measure());
      settle();
      #($urandom_range(1, 1000) * 1ps);
      assert_noc_reset();
      send_row(target, random_measure());
      hold_minimum();
      repeat ($urandom_range(30, 60)) @(posedge clk_noc);
      noc_recovery_exact = 1'b1;
      release_noc_reset();
      settle();
      if (round % 4 == 3) flush_table();
    end

    // rows that spill nothing keep the peak rate through a NoC reset
    load_setup(WORK_SETUP);
    make_pool(64, 1'b1, WORK_SETUP, pool);
    foreach (pool[row]) send_row(pool[row], random_measure());
    drain_rows();
    assert_noc_reset();
    fork
      measure_rate(pool, 100, 600, percent);
      begin
        repeat (750) @(posedge clk_core);
        release_noc_reset();
      end
    join
    expect_that(percent >= peak_percent() - 0.1, $sformatf("row rate %0.1f%% during a NoC reset", percent));
    settle();
  endtask

  // Random traffic whose last configuration beat comes early enough that its
  // flush has shown on res_ before the reset; the bench could not tell the
  // flush apart from the next one if a NoC reset took all of its beats.
  task automatic random_traffic(ref logic [47:0] pool [$], input int cycles);
    longint stop_ps;
    int waited = 0;
    stop_ps = now_ps() + cycles * core_period_ps;
    ready_mode = READY_RANDOM;
    ready_pct = $urandom_range(30, 100);
    row_gap_pct = $urandom_range(0, 20);
    while (now_ps() < stop_ps) begin
      if ($urandom_range(99) < 2 && now_ps() < stop_ps - 200 * core_period_ps)
        case ($urandom_range(2))
          0: send_config(changed_setup(input_period.setup), 1'($urandom), 1'b1);
          1: send_config(input_period.setup, 1'b1, 1'b0);
          default: send_config(input_period.setup, 1'b0, 1'b0);
        endcase
      else
        send_row(pool[$urandom_range(pool.size() - 1)], random_measure());
      if (row_queue.size() > 8) @(posedge clk_core);
    end
    drain_rows();
    while (output_number < input_number && !periods[output_number].flushing && waited < 20000) begin
      send_row(pool[$urandom_range(pool.size() - 1)], random_measure());
      @(posedge clk_core);
      waited++;
    end
    row_gap_pct = 0;
  endtask

  task automatic test_reset_min();
    logic [47:0] pool [$];
    int kind = 0;
    make_pool(256, 1'b0, WORK_SETUP, pool);
    for (int round = 0; round < 9; round++) begin
      random_traffic(pool, $urandom_range(200, 1500));
      #($urandom_range(1, 1000) * 1ps);
      kind = round % 3;
      case (kind)
        0: pulse_core_reset(0);
        1: pulse_noc_reset(0);
        default: pulse_both_resets($urandom_range(0, 25000), $urandom_range(0, 25000));
      endcase
      send_row(pool[0], random_measure());
      send_row(pool[1], random_measure());
      check_row_offered();
      ready_mode = READY_ALWAYS;
      settle();
      load_setup(WORK_SETUP);
      stream_rows(pool, 400);
      flush_table();
    end
  endtask

  // resets along the path of one partial
  task automatic test_reset_sweep();
    logic [47:0] target;
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset <= 40; offset++) begin
        int rows_before;
        flush_table();
        target = random_key();
        send_row(colliding_key(target, 0, RESET_SETUP), random_measure());
        send_row(colliding_key(target, 0, RESET_SETUP), random_measure());
        settle();
        rows_before = rows_taken;
        send_row(target, random_measure());
        wait (rows_taken != rows_before);
        repeat (offset) @(posedge clk_core);
        #($urandom_range(1, int'(core_period_ps) - 1) * 1ps);
        case (kind)
          0: pulse_core_reset(0);
          1: pulse_noc_reset(0);
          default: pulse_both_resets($urandom_range(0, 2000), $urandom_range(0, 2000));
        endcase
        settle();
      end
    end
    flush_table();
  endtask

  // The ten-cycle accumulate latency cannot be seen at the ports, so only the
  // partial's way out is timed: into the FIFO by core cycle t + 24 and on res_
  // within five clk_noc cycles after that.
  task automatic check_partial_latency(logic [47:0] row_key);
    int before_rows;
    int before_results;
    before_rows = rows_taken;
    before_results = results_taken;
    send_row(row_key, random_measure());
    wait (rows_taken != before_rows);
    repeat (24) @(posedge clk_core);
    repeat (5) @(posedge clk_noc);
    #1ps;
    expect_that(res_tvalid || results_taken != before_results,
                $sformatf("partial of row %h not on res_ by t + 24 core and 5 NoC cycles", row_key));
  endtask

  task automatic test_latency();
    logic [47:0] target;

    // one set
    load_setup(RESET_SETUP);
    for (int round = 0; round < 12; round++) begin
      target = random_key();
      send_row(colliding_key(target, 0, RESET_SETUP), random_measure());
      send_row(colliding_key(target, 0, RESET_SETUP), random_measure());
      settle();
      check_partial_latency(target);
      settle();
      if (round % 5 == 4) flush_table();
    end
    flush_table();

    // eight sets, every update of the row spilling
    load_setup(WORK_SETUP);
    for (int round = 0; round < 4; round++) begin
      target = random_key();
      for (int set_index = 0; set_index < SETS; set_index++) begin
        send_row(colliding_key(target, set_index, WORK_SETUP), random_measure());
        send_row(colliding_key(target, set_index, WORK_SETUP), random_measure());
      end
      settle();
      check_partial_latency(target);
      settle();
      flush_table();
    end
  endtask

  // Rows of one key that queue behind a bank without credits reach the heads
  // of all eight lanes together, so with one set they leave as updates of
  // eight rows, and so do their partials.
  task automatic test_merge();
    logic [47:0] target;
    logic [47:0] other_keys [2];
    int merged;
    load_setup(RESET_SETUP);
    for (int round = 0; round < 4; round++) begin
      target = random_key();
      other_keys[0] = colliding_key(target, 0, RESET_SETUP);
      do other_keys[1] = colliding_key(target, 0, RESET_SETUP);
      while (other_keys[1] == other_keys[0]);
      foreach (other_keys[way]) send_row(other_keys[way], random_measure());
      settle();

      // results held back until the rows stall
      partials_of_count = '{default: 0};
      ready_mode = READY_RANDOM;
      ready_pct = 0;
      fork
        repeat (256) send_row(target, random_measure());
        begin
          wait (stall_cycles >= 200);
          ready_mode = round % 2 == 0 ? READY_ALWAYS : READY_STRETCH;
          stretch_low_min = 1;
          stretch_low_max = 30;
          stretch_high_max = 30;
        end
      join
      settle();
      merged = partials_of_count[8];
      $display("merge round %0d: %0d partials, %0d of them of eight rows", round, partials_of_count.sum(), merged);
      expect_that(merged >= 1, $sformatf("no partial merges eight rows of key %h", target));
      ready_mode = READY_ALWAYS;
      flush_table();
    end
  endtask

  // Sums near the top of their 64 bits
  // Rows raise a sum by less than 2^32 a cycle, so no bench run could carry
  // one across bit 58 through the ports. The test writes whole entries into
  // the register file models instead, and the scoreboard starts their keys
  // from the same totals. In round 0 every bank's way 0 sum crosses bit 58,
  // in round 1 bit 63. The way 1 sum passes 2^64 - 1 in four banks in round 0
  // and in the other four in round 1. The base revision wraps it, and the ECO
  // revision holds it there and flags that bank's next trailer.
  localparam int REGISTER_FILES = BANKS * 2 * 3;
  localparam string ARRAY_NAMES [3] = '{"key", "sum", "count_max"};

  typedef struct {
    logic [47:0] key;
    int bank;
    int way;
    totals_t start;
  } wide_entry_t;

  // number of each register file model by bank, way and array
  int register_file_number [BANKS][2][3];

  function automatic int text_position(string text, string part, int from);
    for (int position = from; position + part.len() <= text.len(); position++)
      if (text.substr(position, position + part.len() - 1) == part) return position;
    return -1;
  endfunction

  // Paths differ by build: g_bank[6].u_bank.u_way1_sum.u_macro in the RTL,
  // under the escaped bank instance u_g_bank[6].u_bank of a netlist, and as
  // one escaped name in the flattened design of the mutant runs. Each holds
  // the bank's number and the array's name.
  function automatic bit place_register_file(string path, output int bank, output int way, output int array);
    int at;
    string name;
    bank = -1;
    way = -1;
    array = -1;
    at = text_position(path, "g_bank[", 0);
    if (at < 0 || at + 8 >= path.len() || path[at + 8] != "]") return 1'b0;
    bank = path[at + 7] - "0";
    at = text_position(path, ".u_way", at);
    if (at < 0 || at + 8 >= path.len() || path[at + 7] != "_") return 1'b0;
    way = path[at + 6] - "0";
    name = "";
    for (int position = at + 8; position < path.len() && path[position] != "." && path[position] != " "; position++)
      name = {name, path.substr(position, position)};
    foreach (ARRAY_NAMES[index]) if (name == ARRAY_NAMES[index]) array = index;
    return bank >= 0 && bank < BANKS && way >= 0 && way < 2 && array >= 0;
  endfunction

  function automatic bit find_register_files();
    int bank;
    int way;
    int array;
    int placed = 0;
    foreach (register_file_number[bank_index, way_index, array_index])
      register_file_number[bank_index][way_index][array_index] = -1;
    foreach (register_files[number]) begin
      if (!place_register_file(register_files[number], bank, way, array))
        bench_fail($sformatf("register file %s is no array of a bank", register_files[number]));
      else if (register_file_number[bank][way][array] >= 0)
        bench_fail($sformatf("two register files for bank %0d way %0d %s", bank, way, ARRAY_NAMES[array]));
      else begin
        register_file_number[bank][way][array] = number;
        placed++;
      end
    end
    expect_that(placed == REGISTER_FILES && register_files.size() == REGISTER_FILES,
                $sformatf("%0d register file models answer the bench, %0d placed, %0d expected",
                          register_files.size(), placed, REGISTER_FILES));
    return placed == REGISTER_FILES && register_files.size() == REGISTER_FILES;
  endfunction

  task automatic access_word(int bank, int way, int array, int address, bit write, inout logic [63:0] word);
    @(negedge clk_core);
    word_file = register_file_number[bank][way][array];
    word_address = address;
    word_write = write;
    word_data = word;
    -> word_request;
    #1ps;
    word = word_data;
  endtask

  // Both keys of a slot among base ^ j, j below 2048 (see full_table_base)
  function automatic void slot_keys(logic [47:0] base, logic [9:0] slot, ref logic [47:0] keys [$]);
    keys.delete();
    for (int j = 0; j < 2048; j++)
      if (hash_of({3'd0, base ^ 48'(j)}) == slot) keys.push_back(base ^ 48'(j));
  endfunction

  // Entries go in while the bank is idle, and each is read back, so that a
  // model that ignores the bench fails here and not later.
  task automatic preload_entries(int index, ref wide_entry_t entries [$]);
    logic [63:0] words [3];
    logic [63:0] word;
    for (int pass = 0; pass < 2; pass++) begin
      foreach (entries[number]) begin
        words[0] = 64'({1'b1, 3'd0, entries[number].key});
        words[1] = entries[number].start.sum;
        words[2] = {entries[number].start.maximum, entries[number].start.count};
        for (int array = 0; array < 3; array++) begin
          word = pass == 0 ? words[array] : '0;
          access_word(entries[number].bank, entries[number].way, array, index, pass == 0, word);
          if (pass == 1)
            expect_that(word == words[array], $sformatf("bank %0d way %0d %s word %0d reads %h after a preload of %h",
                                                        entries[number].bank, entries[number].way, ARRAY_NAMES[array],
                                                        index, word, words[array]));
        end
      end
    end
    foreach (entries[number]) input_period.expected[{3'd0, entries[number].key}] = entries[number].start;
  endtask

  task automatic test_wide_sums();
    logic [47:0] base;
    logic [47:0] keys [$];
    logic [47:0] paired [$];
    logic [47:0] single [$];
    int indexes [3];
    int banks [BANKS];
    logic [BANKS-1:0] saturating;
    logic [63:0] below;
    wide_entry_t entry;
    wide_entry_t entries [$];

    if (!find_register_files()) return;
    sums_saturate = revision == "eco" || revision == "eco3";
    counts_saturate = revision == "eco3";
    load_setup(RESET_SETUP);
    base = full_table_base();
    indexes[0] = $urandom_range(INDEXES - 1);
    do indexes[1] = $urandom_range(INDEXES - 1);
    while (indexes[1] == indexes[0]);
    do indexes[2] = $urandom_range(INDEXES - 1);
    while (indexes[2] == indexes[0] || indexes[2] == indexes[1]);
    foreach (banks[bank]) banks[bank] = bank;
    banks.shuffle();

    // fence
    // The history register stands in for the array at the entry of the last
    // write. One swept entry per bank at index indexes[0] keeps it away from
    // the preloaded ones.
    for (int bank = 0; bank < BANKS; bank++) begin
      slot_keys(base, {7'(indexes[0]), 3'(bank)}, keys);
      send_row(keys[0], random_measure());
    end
    flush_table();

    for (int round = 0; round < 2; round++) begin
      saturating = '0;
      for (int position = 4 * round; position < 4 * round + 4; position++) saturating[banks[position]] = 1'b1;
      below = round == 0 ? 64'h0400_0000_0000_0000 : 64'h8000_0000_0000_0000;
      entries.delete();
      for (int bank = 0; bank < BANKS; bank++) begin
        slot_keys(base, {7'(indexes[round + 1]), 3'(bank)}, keys);
        for (int way = 0; way < 2; way++) begin
          entry.key = keys[way];
          entry.bank = bank;
          entry.way = way;
          entry.start.maximum = $urandom;
          if (way == 0) begin
            entry.start.sum = below - 64'($urandom_range(1, 1 << 20));
            entry.start.count = 32'hffff_0000 | 32'($urandom_range(16'hffff));
          end else begin
            if (saturating[bank]) begin
              entry.start.sum = '1 - 64'($urandom_range(1 << 20));
            end else begin
              entry.start.sum = {$urandom, $urandom};
              entry.start.sum[58] = 1'b1;
              entry.start.sum[60] = 1'b0;
            end
            // the count wraps too, to 1
            entry.start.count = 32'hffff_fffe;
          end
          entries.push_back(entry);
        end
      end
      preload_entries(indexes[round + 1], entries);
      $display("wide_sums round %0d: index %0d, banks %b pass 2^64 - 1", round, indexes[round + 1], saturating);

      // Two rows of a key in a row take the second sum from the history
      // register, and the third, sent later, from the array.
      paired.delete();
      single.delete();
      foreach (entries[number]) begin
        paired.push_back(entries[number].key);
        single.push_back(entries[number].key);
      end
      paired.shuffle();
      single.shuffle();
      foreach (paired[row]) repeat (2) send_row(paired[row], $urandom_range(32'hffff_ffff, 32'h0100_0000));
      foreach (single[row]) send_row(single[row], $urandom_range(32'hffff_ffff, 32'h0100_0000));
      flush_table();
      foreach (last_flush_counts[bank])
        expect_that(last_flush_counts[bank] == 2, $sformatf("bank %0d flushed %0d entries of the preloaded two", bank, last_flush_counts[bank]));
    end

    // Every flag that round 1 set must be clear in the next trailer.
    flush_table();

    test_wide_counts(base, indexes);
  endtask

  // Counts near the top of their 32 bits
  // Each entry starts its count a distance below 2^32 - 1. A pair is two
  // rows in consecutive beats, so the second reaches the bank right behind
  // the first and takes its count from the history register. A later row
  // comes after every pair and reads the array. The base and ECO revisions
  // wrap the count, and ECO 3 holds it at 2^32 - 1 and flags the bank.
  typedef struct {
    wide_entry_t entry;
    int pairs;
    int later;
  } count_entry_t;

  localparam int MERGE_SPILL_ROWS = 64;
  localparam int MERGE_ROWS = 64;

  function automatic count_entry_t count_entry(logic [47:0] key, int bank, int way, logic [31:0] distance,
                                               int pairs, int later);
    count_entry_t entry;
    entry.entry.key = key;
    entry.entry.bank = bank;
    entry.entry.way = way;
    entry.entry.start.sum = 64'($urandom);
    entry.entry.start.count = 32'hffff_ffff - distance;
    entry.entry.start.maximum = $urandom;
    entry.pairs = pairs;
    entry.later = later;
    return entry;
  endfunction

  // entries whose rows carry the count past 2^32 - 1
  function automatic count_entry_t flagging_entry(int choice, logic [47:0] key, int bank, int way);
    case (choice)
      // pair, the forwarded row carries
      0: return count_entry(key, bank, way, 1, 1, 0);
      // pair from the bound, written then forwarded
      1: return count_entry(key, bank, way, 0, 1, 0);
      // one later row from the bound
      2: return count_entry(key, bank, way, 0, 0, 1);
      // pair, then a later row on the held count
      default: return count_entry(key, bank, way, 1, 1, 1);
    endcase
  endfunction

  // entries that end at 2^32 - 1 or below it
  function automatic count_entry_t clean_entry(int choice, logic [47:0] key, int bank, int way);
    case (choice)
      // one later row lands on the bound
      0: return count_entry(key, bank, way, 1, 0, 1);
      // the forwarded row of a pair lands on the bound
      1: return count_entry(key, bank, way, 2, 1, 0);
      default: return count_entry(key, bank, way, $urandom_range(16, 255), 1, 1);
    endcase
  endfunction

  function automatic logic [31:0] wide_measure();
    return $urandom_range(32'hffff_ffff, 32'h0100_0000);
  endfunction

  task automatic preload_count_entries(int index, ref count_entry_t entries [$]);
    wide_entry_t words [$];
    foreach (entries[number]) words.push_back(entries[number].entry);
    preload_entries(index, words);
  endtask

  // Pairs first, then the later rows. A row that carries goes last, right
  // in front of the flush beat.
  task automatic send_count_rows(ref count_entry_t entries [$]);
    logic [47:0] paired [$];
    logic [47:0] later [$];
    logic [47:0] last_key;
    bit last_found = 1'b0;
    foreach (entries[number]) begin
      repeat (entries[number].pairs) paired.push_back(entries[number].entry.key);
      if (entries[number].later != 0 && entries[number].entry.start.count == '1 && !last_found) begin
        last_key = entries[number].entry.key;
        last_found = 1'b1;
      end else begin
        repeat (entries[number].later) later.push_back(entries[number].entry.key);
      end
    end
    paired.shuffle();
    later.shuffle();
    if (last_found) later.push_back(last_key);
    foreach (paired[row]) repeat (2) send_row(paired[row], wide_measure());
    foreach (later[row]) send_row(later[row], wide_measure());
  endtask

  task automatic check_two_entries();
    foreach (last_flush_counts[bank])
      expect_that(last_flush_counts[bank] == 2, $sformatf("bank %0d flushed %0d entries of the preloaded two", bank, last_flush_counts[bank]));
  endtask

  // single rows
  // Four banks carry a count, one a sum alone, and three carry nothing. The
  // flush then hands over to the merged round.
  task automatic count_round_single(logic [47:0] base, int index, int next_index, output int early_bank);
    logic [47:0] keys [$];
    int banks [BANKS];
    int flagging [4] = '{0, 1, 2, 3};
    int clean [$];
    int way;
    count_entry_t entries [$];
    count_entry_t entry;

    foreach (banks[bank]) banks[bank] = bank;
    banks.shuffle();
    flagging.shuffle();
    for (int choice = 0; choice < 11; choice++) clean.push_back(choice % 3);
    clean.shuffle();
    for (int position = 0; position < BANKS; position++) begin
      slot_keys(base, {7'(index), 3'(banks[position])}, keys);
      way = $urandom_range(1);
      if (position < 4) begin
        entries.push_back(flagging_entry(flagging[position], keys[way], banks[position], way));
      end else if (position == 4) begin
        entry = count_entry(keys[way], banks[position], way, $urandom_range(16, 1 << 20), 0, 1);
        entry.entry.start.sum = '1 - 64'($urandom_range(1 << 20));
        entries.push_back(entry);
      end else begin
        entries.push_back(clean_entry(clean.pop_front(), keys[way], banks[position], way));
      end
      entries.push_back(clean_entry(clean.pop_front(), keys[1 - way], banks[position], 1 - way));
    end
    preload_count_entries(index, entries);
    $display("wide_counts single rows: index %0d, banks %0d %0d %0d %0d carry the count, bank %0d the sum",
             index, banks[0], banks[1], banks[2], banks[3], banks[4]);
    send_count_rows(entries);
    flush_then_carry(base, next_index, early_bank);
    check_two_entries();
  endtask

  // A bank whose trailer is on res_ has ended its sweep, so the bench writes
  // an entry at 2^32 - 1 into it while the other banks may still sweep, and
  // queues one row for it. The bank takes that row as soon as rows resume,
  // and its flag belongs to the next flush.
  task automatic flush_then_carry(logic [47:0] base, int index, output int bank);
    int number;
    period_record record;
    logic [47:0] keys [$];
    count_entry_t entries [$];
    number = input_number;
    send_config(input_period.setup, 1'b1, 1'b0);
    bank = -1;
    while (bank < 0) begin
      @(posedge clk_noc);
      if (output_number != number) begin
        bank = $urandom_range(BANKS - 1);
      end else begin
        record = periods[number];
        for (int seen = 0; seen < BANKS; seen++) if (bank < 0 && record.trailer_seen[seen]) bank = seen;
      end
    end
    slot_keys(base, {7'(index), 3'(bank)}, keys);
    entries.push_back(flagging_entry(2, keys[0], bank, 0));
    preload_count_entries(index, entries);
    send_count_rows(entries);
    wait_flush_done();
  endtask

  // merged updates
  // Rows of a spilling key, sent with res_tready held low, use up a bank's
  // credits, and rows of the preloaded key queue behind them in all eight
  // lanes. Once res_tready rises they leave as updates of up to eight rows,
  // in consecutive cycles whenever the credits come home in consecutive
  // cycles, so later ones take a forwarded count. The seven other banks take
  // turns. In the first the count crosses in the first merged update, in the
  // next five about 30 rows on, and in the seventh it lands on 2^32 - 1
  // exactly.
  task automatic count_round_merged(logic [47:0] base, int index, int early_bank);
    logic [47:0] keys [$];
    logic [47:0] spill;
    int banks [$];
    logic [31:0] distances [BANKS - 1];
    int way;
    count_entry_t entries [$];

    for (int bank = 0; bank < BANKS; bank++) if (bank != early_bank) banks.push_back(bank);
    banks.shuffle();
    distances[0] = 1;
    for (int position = 1; position < BANKS - 2; position++) distances[position] = $urandom_range(30, 32);
    distances[BANKS - 2] = MERGE_ROWS;
    foreach (banks[position]) begin
      slot_keys(base, {7'(index), 3'(banks[position])}, keys);
      way = $urandom_range(1);
      entries.push_back(count_entry(keys[way], banks[position], way, distances[position], 0, 0));
      entries.push_back(count_entry(keys[1 - way], banks[position], 1 - way, $urandom_range(16, 255), 0, 0));
    end
    slot_keys(base, {7'(index), 3'(early_bank)}, keys);
    entries.push_back(count_entry(keys[1], early_bank, 1, $urandom_range(16, 255), 0, 0));
    preload_count_entries(index, entries);
    $display("wide_counts merged updates: index %0d, banks %p, distances %p, bank %0d carried after the flush",
             index, banks, distances, early_bank);

    foreach (banks[position]) begin
      do spill = colliding_key(entries[2 * position].entry.key, 0, RESET_SETUP);
      while (spill == entries[2 * position + 1].entry.key);
      ready_mode = READY_RANDOM;
      ready_pct = 0;
      fork
        begin
          repeat (MERGE_SPILL_ROWS) send_row(spill, wide_measure());
          repeat (MERGE_ROWS) send_row(entries[2 * position].entry.key, wide_measure());
        end
        begin
          wait (stall_cycles >= 200);
          ready_mode = READY_ALWAYS;
        end
      join
      settle();
    end
    flush_table();
    check_two_entries();
  endtask

  // A core reset clears the flag, so counts carried in every bank before it
  // leave no flag in the next trailer.
  task automatic count_round_reset(logic [47:0] base, int index);
    logic [47:0] keys [$];
    count_entry_t entries [$];
    for (int bank = 0; bank < BANKS; bank++) begin
      slot_keys(base, {7'(index), 3'(bank)}, keys);
      entries.push_back(flagging_entry($urandom_range(3), keys[0], bank, 0));
      entries.push_back(clean_entry($urandom_range(2), keys[1], bank, 1));
    end
    preload_count_entries(index, entries);
    $display("wide_counts core reset: index %0d", index);
    send_count_rows(entries);
    settle();
    pulse_core_reset(0);
    wait_ready();
    flush_table();
    foreach (last_flush_counts[bank])
      expect_that(last_flush_counts[bank] == 0, $sformatf("bank %0d flushed %0d entries after a core reset", bank, last_flush_counts[bank]));
  endtask

  task automatic test_wide_counts(logic [47:0] base, int used [3]);
    int indexes [$];
    int index;
    int early_bank;
    while (indexes.size() < 3) begin
      index = $urandom_range(INDEXES - 1);
      if (!(index inside {used, indexes})) indexes.push_back(index);
    end
    count_round_single(base, indexes[0], indexes[1], early_bank);
    count_round_merged(base, indexes[1], early_bank);
    count_round_reset(base, indexes[2]);
  endtask

  // A partial can still be on its way to its chain stage when its credit is
  // home. A flush beat right behind spilling rows, with the chains filled by
  // res_tready stalls, must still see every partial leave before the flush.
  task automatic test_drain();
    logic [47:0] target;
    logic [47:0] others [$];
    logic [47:0] targets [$];
    logic [2:0] banks [BANKS];
    int groups;
    setup_t setup;
    setup = RESET_SETUP;
    foreach (banks[bank]) banks[bank] = 3'(bank);
    ready_mode = READY_STRETCH;
    stretch_low_min = 10;
    stretch_low_max = 120;
    stretch_high_max = 12;
    for (int round = 0; round < 16; round++) begin
      if (round == 12) begin
        setup = WORK_SETUP;
        load_setup(setup);
      end
      others.delete();
      targets.delete();

      // three new keys on one index, in several banks or sets
      groups = setup.sets == 1 ? $urandom_range(3, BANKS) : 1;
      banks.shuffle();
      for (int group = 0; group < groups; group++) begin
        do target = random_key();
        while (setup.sets == 1 && bank_of(tagged_key(0, target, setup)) != banks[group]);
        for (int set_index = 0; set_index < int'(setup.sets); set_index++) begin
          others.push_back(colliding_key(target, set_index, setup));
          others.push_back(colliding_key(target, set_index, setup));
        end
        repeat ($urandom_range(1, 4)) targets.push_back(target);
      end
      others.shuffle();
      targets.shuffle();
      foreach (others[row]) send_row(others[row], random_measure());
      foreach (targets[row]) send_row(targets[row], random_measure());
      send_config(setup, 1'b1, 1'($urandom));
      drain_rows();
      wait_flush_done();
    end
    ready_mode = READY_ALWAYS;
  endtask

  // Rows of one hot key, whose updates of all eight sets meet in bank 0. Set s
  // keeps the dimensions whose code banks cancel the bank bits of its set
  // number. A set whose index is full of other keys spills every update, so its
  // partials show the order in which it reaches the bank, and each row's
  // measure is its number.
  localparam setup_t HOT_SETUP = '{masks: 32'h1a69_4b7c, sets: 4'd8};
  localparam logic [2:0] HOT_CODE_BANKS [4] = '{3'd2, 3'd4, 3'd0, 3'd0};
  localparam int HOT_ROWS = 240;
  localparam int SHARE_WINDOW = 48;
  localparam int LAG_LIMIT = 5;
  localparam int END_OVERTAKE_LIMIT = 1;

  // whether an update of the row in another set lands on the index of a hot
  // key that must not spill
  function automatic bit blocks_hot_index(logic [47:0] key, int set_index, logic [SETS-1:0] spilling);
    for (int other = 0; other < SETS; other++) begin
      if (other == set_index) continue;
      foreach (hot_keys[hot_set])
        if (!spilling[hot_set] && hash_of(tagged_key(other, key, HOT_SETUP)) == hash_of(hot_keys[hot_set]))
          return 1'b1;
    end
    return 1'b0;
  endfunction

  // Every row of other keys also updates the seven other sets. Two such
  // updates on the index of a set that must not spill would fill it, so a row
  // is drawn again if any of them lands on that index.
  task automatic stream_hot_rows(logic [47:0] hot, logic [SETS-1:0] spilling);
    logic [47:0] others [2];
    for (int set_index = 0; set_index < SETS; set_index++) begin
      if (!spilling[set_index]) continue;
      do others[0] = colliding_key(hot, set_index, HOT_SETUP);
      while (blocks_hot_index(others[0], set_index, spilling));
      do others[1] = colliding_key(hot, set_index, HOT_SETUP);
      while (tagged_key(set_index, others[1], HOT_SETUP) == tagged_key(set_index, others[0], HOT_SETUP)
             || blocks_hot_index(others[1], set_index, spilling));
      foreach (others[way]) send_row(others[way], random_measure());
    end
    settle();

    hot_sets.delete();
    hot_rows.delete();
    hot_watch = 1'b1;
    for (int row = 1; row <= HOT_ROWS; row++) send_row(hot, row);
    drain_rows();
    settle();
    hot_watch = 1'b0;
    expect_that(hot_sets.size() == $countones(spilling) * HOT_ROWS,
                $sformatf("%0d partials of the hot key, %0d expected", hot_sets.size(), $countones(spilling) * HOT_ROWS));
  endtask

  // Every update of a set aims at bank 0, so no lane sends its second entry
  // ahead of its oldest. A row enters the lanes only while each of them has
  // room, so with six entries a lane holds an update of row r until row r + 5
  // at most.
  task automatic check_lag();
    int newest = 0;
    int largest [SETS] = '{default: 0};
    foreach (hot_rows[position]) begin
      if (newest - hot_rows[position] > largest[hot_sets[position]])
        largest[hot_sets[position]] = newest - hot_rows[position];
      if (hot_rows[position] > newest) newest = hot_rows[position];
    end
    $display("skewed: rows behind the newest, sets 0 to 7: %p", largest);
    foreach (largest[set_index])
      expect_that(largest[set_index] <= LAG_LIMIT,
                  $sformatf("set %0d fell %0d rows behind the newest row in its bank", set_index, largest[set_index]));
  endtask

  // the most updates of set other, from later rows, that reach the bank ahead
  // of one update of set set_index
  function automatic int overtaken(int set_index, int other);
    int worst = 0;
    int count;
    foreach (hot_sets[position]) begin
      if (hot_sets[position] != set_index) continue;
      count = 0;
      for (int earlier = 0; earlier < position; earlier++)
        if (hot_sets[earlier] == other && hot_rows[earlier] > hot_rows[position]) count++;
      if (count > worst) worst = count;
    end
    return worst;
  endfunction

  function automatic bit hot_indexes_differ();
    bit taken [logic [9:0]];
    foreach (hot_keys[set_index]) begin
      if (taken.exists(hash_of(hot_keys[set_index]))) return 1'b0;
      taken[hash_of(hot_keys[set_index])] = 1'b1;
    end
    return 1'b1;
  endfunction

  task automatic test_skewed();
    logic [47:0] hot;
    int set7_early = 0;
    int set7_behind;
    int set0_behind;
    load_setup(HOT_SETUP);

    // A set that shares its index with a spilling set spills as well, so the
    // hot key is drawn again until the eight sets' indexes differ.
    do begin
      hot = random_key();
      for (int dim = 0; dim < 4; dim++)
        while (bank_of({3'd0, hot & (48'hfff << (12*dim))}) != HOT_CODE_BANKS[dim]) hot[12*dim +: 12] = 12'($urandom);
      foreach (hot_keys[set_index]) hot_keys[set_index] = tagged_key(set_index, hot, HOT_SETUP);
    end while (!hot_indexes_differ());
    foreach (hot_keys[set_index])
      expect_that(bank_of(hot_keys[set_index]) == 3'd0, $sformatf("hot key of set %0d is not in bank 0", set_index));

    // every set spilling, so the bank takes an update every second cycle
    stream_hot_rows(hot, 8'hff);
    for (int position = 0; position < SHARE_WINDOW; position++)
      if (hot_sets[position] == SETS - 1) set7_early++;
    $display("FIGURE skewed_set7_share_pct %0.1f", 100.0 * set7_early / SHARE_WINDOW);
    check_lag();
    flush_table();

    // sets 0 and 7 spilling, the others adding up in the table
    stream_hot_rows(hot, 8'h81);
    check_lag();
    set7_behind = overtaken(SETS - 1, 0);
    set0_behind = overtaken(0, SETS - 1);
    $display("skewed: set 7 overtaken by %0d later updates of set 0, set 0 by %0d of set 7", set7_behind, set0_behind);
    if (revision != "base")
      expect_that(set7_behind <= END_OVERTAKE_LIMIT && set0_behind <= END_OVERTAKE_LIMIT,
                  $sformatf("alternating order: set 7 overtaken %0d times and set 0 %0d times, at most %0d allowed",
                            set7_behind, set0_behind, END_OVERTAKE_LIMIT));
    flush_table();
  endtask

  // watchdog at about three times a passing run
  initial begin
    int limit_us = 0;
    wait (clocks_ready);
    foreach (tests[number]) begin
      case (tests[number])
        "workload", "drain": limit_us += 60;
        "peak", "latency", "merge", "skewed": limit_us += 40;
        "wide_sums": limit_us += 25;
        "config", "backpressure": limit_us += 100;
        "reset_noc": limit_us += 150;
        "reset_sweep": limit_us += 200;
        default: limit_us += 150;
      endcase
    end
    #(limit_us * 1us);
    bench_fail($sformatf("watchdog: test %s still running after %0d us", test_name, limit_us));
    $finish;
  end

  // main
  initial begin
    wait (clocks_ready);
    check_hash_examples();
    open_period(RESET_SETUP);
    output_number = input_number;

    #200ps;
    rst_core_n = 1'b0;
    rst_noc_n = 1'b0;
    hold_minimum();
    result_checks = 1'b1;
    repeat (4) @(posedge clk_noc);
    release_noc_reset();
    release_core_reset();

    foreach (tests[number]) case (tests[number])
      "workload": test_workload();
      "peak": test_peak();
      "config": test_config();
      "spill": test_spill();
      "backpressure": test_backpressure();
      "reset_core": test_reset_core();
      "reset_noc": test_reset_noc();
      "reset_min": test_reset_min();
      "reset_sweep": test_reset_sweep();
      "latency": test_latency();
      "merge": test_merge();
      "drain": test_drain();
      "skewed": test_skewed();
      "wide_sums": test_wide_sums();
      default: bench_fail($sformatf("unknown test %s", tests[number]));
    endcase

    settle();
    flush_table();
    $display("%s: %0d rows, %0d configuration beats, %0d result beats", test_name, rows_taken, configs_taken, results_taken);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d checks failed", failures);
    $finish;
  end

endmodule
