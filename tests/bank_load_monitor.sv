// Traffic at the ports of every bank, bound into quelea_tb
module bank_load_monitor
  import quelea_pkg::*;
(
  input logic clk_core,
  input bit   measuring
);

  localparam int GAP_BINS = 7;
  localparam string GAP_LABEL [GAP_BINS] = '{"0", "1", "2", "3", "4-7", "8-15", "16+"};
  localparam string WINDOW_NAME [3] = '{"whole", "steady", "measured"};

  typedef struct {
    longint cycles;
    longint updates;
    longint rows;
    longint count_of [UPD_CREDITS + 1];
    longint partials;
    longint entries;
    longint trailers;
    longint spill_credits;
    longint flushes;
    longint idle_cycles;
    longint gaps [GAP_BINS];
    longint same_index;
    longint same_index_adjacent;
    longint same_entry;
    longint hits;
    longint inserts;
    longint spills;
    longint pairs;
  } load_t;

  // bank ports
  logic [BANKS-1:0] bank_reset_n;
  logic [BANKS-1:0] upd_valid;
  logic [BANKS-1:0][TAG_WIDTH-1:0] upd_key;
  logic [BANKS-1:0][INDEX_WIDTH-1:0] upd_index;
  logic [BANKS-1:0][UPD_COUNT_WIDTH-1:0] upd_count;
  logic [BANKS-1:0] spl_valid;
  logic [BANKS-1:0][1:0] spl_kind;
  logic [BANKS-1:0] spl_credit;
  logic [BANKS-1:0] ctl_flush;
  logic [BANKS-1:0] ctl_idle;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_port
    assign bank_reset_n[bank] = quelea_tb.dut.g_bank[bank].u_bank.rst_n;
    assign upd_valid[bank] = quelea_tb.dut.g_bank[bank].u_bank.upd_valid;
    assign upd_key[bank] = quelea_tb.dut.g_bank[bank].u_bank.upd_key;
    assign upd_index[bank] = quelea_tb.dut.g_bank[bank].u_bank.upd_index;
    assign upd_count[bank] = quelea_tb.dut.g_bank[bank].u_bank.upd_count;
    assign spl_valid[bank] = quelea_tb.dut.g_bank[bank].u_bank.spl_valid;
    assign spl_kind[bank] = quelea_tb.dut.g_bank[bank].u_bank.spl_data[1:0];
    assign spl_credit[bank] = quelea_tb.dut.g_bank[bank].u_bank.spl_credit;
    assign ctl_flush[bank] = quelea_tb.dut.g_bank[bank].u_bank.ctl_flush;
    assign ctl_idle[bank] = quelea_tb.dut.g_bank[bank].u_bank.ctl_idle;
  end

  // Windows start where the bank's rst_n rises. The steady window is the
  // whole one cut at the first ctl_flush after the last update, so it leaves
  // out the closing flushes. The measured one follows the bench's rate window.
  load_t whole [BANKS];
  load_t measured [BANKS];
  load_t at_flush [BANKS][$];
  longint flush_cycle [BANKS][$];

  // per bank state
  longint cycle = 0;
  bit started [BANKS] = '{default: 1'b0};
  bit flush_before [BANKS] = '{default: 1'b0};
  longint last_update_cycle [BANKS] = '{default: -1};
  logic [INDEX_WIDTH-1:0] last_index [BANKS];
  logic [TAG_WIDTH-1:0] last_key [BANKS];
  logic [TAG_WIDTH-1:0] resident [BANKS][2**INDEX_WIDTH][$];
  bit seen [BANKS][logic [INDEX_WIDTH+TAG_WIDTH-1:0]];
  bit seen_measured [BANKS][logic [INDEX_WIDTH+TAG_WIDTH-1:0]];

  function automatic int gap_bin(longint gap);
    if (gap < 4) return int'(gap);
    if (gap < 8) return 4;
    if (gap < 16) return 5;
    return 6;
  endfunction

  function automatic void clear_table(int bank);
    for (int index = 0; index < 2**INDEX_WIDTH; index++) resident[bank][index].delete();
  endfunction

  // Hits, inserts and spills come from a model of the two ways, checked at
  // the end against the partials and the flushed entries. A key that finds
  // both ways taken keeps spilling until the next flush, because the bank
  // frees no way before then.
  function automatic void take_update(int bank, bit in_window);
    logic [INDEX_WIDTH+TAG_WIDTH-1:0] pair;
    int index;
    int count;
    bit hit;
    bit insert;
    index = int'(upd_index[bank]);
    count = int'(upd_count[bank]);
    pair = {upd_index[bank], upd_key[bank]};
    hit = 1'b0;
    for (int way = 0; way < resident[bank][index].size(); way++)
      if (resident[bank][index][way] == upd_key[bank]) hit = 1'b1;
    insert = !hit && resident[bank][index].size() < WAYS;
    if (insert) resident[bank][index].push_back(upd_key[bank]);

    count_update(whole[bank], bank, index, count, hit, insert, !seen[bank].exists(pair));
    if (in_window) count_update(measured[bank], bank, index, count, hit, insert, !seen_measured[bank].exists(pair));

    seen[bank][pair] = 1'b1;
    if (in_window) seen_measured[bank][pair] = 1'b1;
    last_index[bank] = upd_index[bank];
    last_key[bank] = upd_key[bank];
    last_update_cycle[bank] = cycle;
  endfunction

  function automatic void count_update(ref load_t load, input int bank, int index, int count, bit hit, bit insert,
                                       bit new_pair);
    longint gap;
    load.updates++;
    load.rows += count;
    if (count >= 1 && count <= UPD_CREDITS) load.count_of[count]++;
    else load.count_of[0]++;
    if (hit) load.hits++;
    else if (insert) load.inserts++;
    else load.spills++;
    if (new_pair) load.pairs++;
    if (last_update_cycle[bank] < 0) return;
    gap = cycle - last_update_cycle[bank] - 1;
    load.gaps[gap_bin(gap)]++;
    if (index == int'(last_index[bank])) begin
      load.same_index++;
      if (gap == 0) load.same_index_adjacent++;
      if (upd_key[bank] == last_key[bank]) load.same_entry++;
    end
  endfunction

  function automatic void count_cycle(ref load_t load, input int bank);
    load.cycles++;
    if (spl_valid[bank] && spl_kind[bank] == KIND_PARTIAL) load.partials++;
    if (spl_valid[bank] && spl_kind[bank] == KIND_ENTRY) load.entries++;
    if (spl_valid[bank] && spl_kind[bank] == KIND_TRAILER) load.trailers++;
    if (spl_credit[bank]) load.spill_credits++;
    if (ctl_flush[bank] && !flush_before[bank]) load.flushes++;
    if (ctl_idle[bank]) load.idle_cycles++;
  endfunction

  always @(posedge clk_core) begin
    cycle++;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (bank_reset_n[bank] !== 1'b1) begin
        clear_table(bank);
        flush_before[bank] = 1'b0;
        continue;
      end
      started[bank] = 1'b1;

      // The snapshot is taken before the pulse's own cycle is counted, so the
      // window that ends at a flush leaves that flush out.
      if (ctl_flush[bank] && !flush_before[bank]) begin
        at_flush[bank].push_back(whole[bank]);
        flush_cycle[bank].push_back(cycle);
      end

      count_cycle(whole[bank], bank);
      if (measuring) count_cycle(measured[bank], bank);
      if (upd_valid[bank]) take_update(bank, measuring);

      if (ctl_flush[bank]) clear_table(bank);
      flush_before[bank] = ctl_flush[bank];
    end
  end

  // run without the closing flushes
  function automatic load_t steady_window(int bank);
    for (int number = 0; number < flush_cycle[bank].size(); number++)
      if (flush_cycle[bank][number] > last_update_cycle[bank]) return at_flush[bank][number];
    return whole[bank];
  endfunction

  function automatic void add_load(ref load_t sum, input load_t load);
    sum.cycles += load.cycles;
    sum.updates += load.updates;
    sum.rows += load.rows;
    foreach (sum.count_of[count]) sum.count_of[count] += load.count_of[count];
    sum.partials += load.partials;
    sum.entries += load.entries;
    sum.trailers += load.trailers;
    sum.spill_credits += load.spill_credits;
    sum.flushes += load.flushes;
    sum.idle_cycles += load.idle_cycles;
    foreach (sum.gaps[bin]) sum.gaps[bin] += load.gaps[bin];
    sum.same_index += load.same_index;
    sum.same_index_adjacent += load.same_index_adjacent;
    sum.same_entry += load.same_entry;
    sum.hits += load.hits;
    sum.inserts += load.inserts;
    sum.spills += load.spills;
    sum.pairs += load.pairs;
  endfunction

  function automatic real share(longint part, longint whole_count);
    return whole_count == 0 ? 0.0 : 100.0 * part / whole_count;
  endfunction

  // three lines a bank and window; the mean line divides every count by eight
  function automatic void report(string window, string bank_label, load_t load, real banks);
    string line;
    longint gap_total = 0;
    $display("bank_load %s %s: cycles %0.1f updates %0.1f rate %0.4f rows %0.1f rows_per_update %0.3f pairs %0.1f",
             window, bank_label, load.cycles / banks, load.updates / banks,
             load.cycles == 0 ? 0.0 : real'(load.updates) / load.cycles, load.rows / banks,
             load.updates == 0 ? 0.0 : real'(load.rows) / load.updates, load.pairs / banks);
    line = $sformatf("partials %0.1f entries %0.1f trailers %0.1f spl_credit %0.1f ctl_flush %0.1f",
                     load.partials / banks, load.entries / banks, load.trailers / banks, load.spill_credits / banks,
                     load.flushes / banks);
    line = {line, $sformatf(" idle %0.1f%% hits %0.1f%% inserts %0.1f%% spills %0.1f%%",
                            share(load.idle_cycles, load.cycles), share(load.hits, load.updates),
                            share(load.inserts, load.updates), share(load.spills, load.updates))};
    $display("bank_load %s %s: %s", window, bank_label, line);
    line = "upd_count";
    for (int count = 1; count <= UPD_CREDITS; count++)
      line = {line, $sformatf(" %0d:%0.1f%%", count, share(load.count_of[count], load.updates))};
    if (load.count_of[0] != 0) line = {line, $sformatf(" other:%0d", load.count_of[0])};
    foreach (load.gaps[bin]) gap_total += load.gaps[bin];
    line = {line, " gap"};
    foreach (load.gaps[bin]) line = {line, $sformatf(" %s:%0.1f%%", GAP_LABEL[bin], share(load.gaps[bin], gap_total))};
    line = {line, $sformatf(" same_index %0.1f%% same_index_back_to_back %0.1f%% same_entry %0.1f%%",
                            share(load.same_index, gap_total), share(load.same_index_adjacent, gap_total),
                            share(load.same_entry, gap_total))};
    $display("bank_load %s %s: %s", window, bank_label, line);
  endfunction

  final begin
    load_t windows [3][BANKS];
    load_t sum [3];
    for (int bank = 0; bank < BANKS; bank++) begin
      windows[0][bank] = whole[bank];
      windows[1][bank] = steady_window(bank);
      windows[2][bank] = measured[bank];
      if (started[bank] && whole[bank].spills != whole[bank].partials)
        $display("bank_load model: bank %0d spilled %0d updates in the model but sent %0d partials",
                 bank, whole[bank].spills, whole[bank].partials);
      if (started[bank] && whole[bank].inserts != whole[bank].entries)
        $display("bank_load model: bank %0d inserted %0d keys in the model but flushed %0d entries",
                 bank, whole[bank].inserts, whole[bank].entries);
    end
    for (int bank = 0; bank < BANKS; bank++)
      $display("bank_load spread bank%0d: steady rate %0.4f spills %0.1f%% pairs %0d", bank,
               real'(windows[1][bank].updates) / windows[1][bank].cycles,
               share(windows[1][bank].spills, windows[1][bank].updates), windows[1][bank].pairs);
    foreach (WINDOW_NAME[window]) begin
      for (int bank = 0; bank < BANKS; bank++) add_load(sum[window], windows[window][bank]);
      report(WINDOW_NAME[window], "bank0", windows[window][0], 1.0);
      report(WINDOW_NAME[window], "mean", sum[window], real'(BANKS));
    end
  end

endmodule

bind quelea_tb bank_load_monitor u_bank_load (
  .clk_core(clk_core),
  .measuring(measuring)
);
