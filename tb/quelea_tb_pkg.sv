// Hash, beat fields and per-period bookkeeping of the testbench
package quelea_tb_pkg;

  localparam int BANKS = 8;
  localparam int SETS = 8;
  localparam int INDEXES = 128;

  localparam logic [1:0] KIND_PARTIAL = 2'd0;
  localparam logic [1:0] KIND_ENTRY = 2'd1;
  localparam logic [1:0] KIND_TRAILER = 2'd2;

  // most beats one NoC reset may take (eight FIFO words and the output register)
  localparam int NOC_RESET_LOSS = 9;

  localparam logic [50:0] HASH_ROWS [10] = '{
    51'h05e66feb65b81,
    51'h71609c5cdb59a,
    51'h3053775268543,
    51'h0410f5824fa57,
    51'h5ac15fa0a41c2,
    51'h5607668e6f885,
    51'h00b5ca53f54f4,
    51'h2fc75f9508423,
    51'h4afd16454d6e0,
    51'h0cb448dd1dc70
  };

  typedef struct packed {
    logic [63:0] sum;
    logic [31:0] count;
    logic [31:0] maximum;
  } totals_t;

  typedef struct packed {
    logic [31:0] masks;
    logic [3:0] sets;
  } setup_t;

  localparam setup_t RESET_SETUP = '{masks: 32'hffff_ffff, sets: 4'd1};

  // failures
  int failures = 0;

  function automatic void bench_fail(string reason);
    failures++;
    $display("BENCH FAIL %s (at %0t)", reason, $realtime);
    $error("%s", reason);
  endfunction

  function automatic void expect_that(bit condition, string reason);
    if (!condition) bench_fail(reason);
  endfunction

  // hash and keys
  function automatic logic [9:0] hash_of(logic [50:0] key);
    logic [9:0] hash;
    for (int row = 0; row < 10; row++) hash[row] = ^(key & HASH_ROWS[row]);
    return hash;
  endfunction

  function automatic logic [2:0] bank_of(logic [50:0] key);
    return hash_of(key)[2:0];
  endfunction

  function automatic logic [47:0] masked_key(logic [47:0] key, logic [3:0] mask);
    logic [47:0] kept;
    for (int dim = 0; dim < 4; dim++) kept[12*dim +: 12] = mask[dim] ? key[12*dim +: 12] : 12'h0;
    return kept;
  endfunction

  function automatic logic [50:0] tagged_key(int set_index, logic [47:0] key, setup_t setup);
    return {set_index[2:0], masked_key(key, setup.masks[4*set_index +: 4])};
  endfunction

  // The ECO revision holds a sum at its largest value instead of wrapping,
  // and ECO 3 holds the count there as well.
  bit sums_saturate = 1'b0;
  bit counts_saturate = 1'b0;

  function automatic bit sum_carries(logic [63:0] base, logic [63:0] more);
    return (65'(base) + 65'(more)) >> 64 != 0;
  endfunction

  function automatic bit count_carries(logic [31:0] base, logic [31:0] more);
    return (33'(base) + 33'(more)) >> 32 != 0;
  endfunction

  function automatic bit totals_saturate(totals_t base, totals_t more);
    return (sums_saturate && sum_carries(base.sum, more.sum)) || (counts_saturate && count_carries(base.count, more.count));
  endfunction

  function automatic totals_t add_totals(totals_t base, totals_t more);
    totals_t result;
    result.sum = base.sum + more.sum;
    if (sums_saturate && sum_carries(base.sum, more.sum)) result.sum = '1;
    result.count = base.count + more.count;
    if (counts_saturate && count_carries(base.count, more.count)) result.count = '1;
    result.maximum = base.maximum > more.maximum ? base.maximum : more.maximum;
    return result;
  endfunction

  // beats on row_tdata
  function automatic logic [127:0] row_data(logic [47:0] key, logic [31:0] measure);
    logic [127:0] data;
    data = {$urandom, $urandom, $urandom, $urandom};
    data[47:0] = key;
    data[79:48] = measure;
    return data;
  endfunction

  function automatic logic [127:0] config_data(setup_t setup, bit flush, bit load);
    logic [127:0] data;
    data = {$urandom, $urandom, $urandom, $urandom};
    data[31:0] = setup.masks;
    data[34:32] = 3'(setup.sets - 1);
    data[35] = flush;
    data[36] = load;
    return data;
  endfunction

  // register file access
  // Each register file model joins here at time 0 and then serves the
  // bench's reads and writes of single words, since the bench may not name
  // anything inside the design.
  string register_files [$];
  int word_file = -1;
  int word_address = 0;
  bit word_write = 1'b0;
  logic [63:0] word_data = '0;
  event word_request;

  function automatic int join_register_file(string path);
    register_files.push_back(path);
    return register_files.size() - 1;
  endfunction

  // Both ways of an index hold other keys from the moment a partial of a key
  // leaves until the flush, so the flush must show two entries there and none
  // of that key. We check this for every partial of an exact period.
  class period_record;
    int number;
    setup_t setup;
    bit flush_requested = 1'b0;
    bit cut = 1'b0;
    int loss_budget = 0;
    bit overflow [BANKS] = '{default: 1'b0};

    totals_t expected [logic [50:0]];
    totals_t observed [logic [50:0]];
    bit partial_keys [logic [50:0]];

    // flush state
    bit flushing = 1'b0;
    int trailers = 0;
    int entries_sent [BANKS] = '{default: 0};
    int trailer_count [BANKS] = '{default: 0};
    bit trailer_seen [BANKS] = '{default: 1'b0};
    bit entry_keys [logic [50:0]];
    int slot_entries [logic [9:0]];

    function new(int number, setup_t setup);
      this.number = number;
      this.setup = setup;
    endfunction

    function bit exact();
      return !cut && loss_budget == 0;
    endfunction

    function void add_row(logic [127:0] data);
      totals_t update;
      totals_t total;
      logic [50:0] key;
      update = '{sum: 64'(data[79:48]), count: 32'd1, maximum: data[79:48]};
      for (int set_index = 0; set_index < int'(setup.sets); set_index++) begin
        key = tagged_key(set_index, data[47:0], setup);
        // A missing key is never read: with random start values the simulator
        // creates it on a read, with a random value that exists() then sees.
        if (expected.exists(key)) begin
          // Only preloaded table entries come near the limits, so a carry here
          // is a table write, which sets the bank's flag. Rows are added one
          // at a time, and a merged update carries exactly when one of its
          // rows does, so merging needs no record of its own.
          if (totals_saturate(expected[key], update)) overflow[bank_of(key)] = 1'b1;
          total = add_totals(expected[key], update);
        end else begin
          total = update;
        end
        expected[key] = total;
      end
    endfunction

    function void add_observed(logic [50:0] key, totals_t beat);
      totals_t total;
      if (observed.exists(key)) total = add_totals(observed[key], beat);
      else total = beat;
      observed[key] = total;
    endfunction

    function void take_partial(logic [50:0] key, totals_t beat);
      if (flushing)
        bench_fail($sformatf("partial %h of period %0d inside its flush", key, number));
      if (beat.count < 1 || beat.count > 8)
        bench_fail($sformatf("partial %h merges %0d rows", key, beat.count));
      if (beat.sum >= 64'h8_0000_0000)
        bench_fail($sformatf("partial %h sum %h is over 35 bits", key, beat.sum));
      if (64'(beat.maximum) > beat.sum || beat.sum > 64'(beat.maximum) * beat.count)
        bench_fail($sformatf("partial %h sum %h does not fit %0d rows of maximum %h",
                             key, beat.sum, beat.count, beat.maximum));
      partial_keys[key] = 1'b1;
      add_observed(key, beat);
    endfunction

    function void take_entry(logic [50:0] key, totals_t beat);
      logic [2:0] bank;
      logic [9:0] slot;
      int entries_on_slot;
      bank = bank_of(key);
      slot = hash_of(key);
      if (!flush_requested)
        bench_fail($sformatf("entry %h in period %0d with no flush requested", key, number));
      if (trailer_seen[bank])
        bench_fail($sformatf("entry %h after the trailer of bank %0d", key, bank));
      if (entry_keys.exists(key))
        bench_fail($sformatf("entry %h twice in the flush of period %0d", key, number));
      // A count of 0 is only right where the rows sent wrap it there.
      if (beat.count == 0 && !(expected.exists(key) && expected[key].count == 0))
        bench_fail($sformatf("entry %h with count 0", key));
      flushing = 1'b1;
      entry_keys[key] = 1'b1;
      entries_sent[bank]++;
      if (slot_entries.exists(slot)) entries_on_slot = slot_entries[slot] + 1;
      else entries_on_slot = 1;
      slot_entries[slot] = entries_on_slot;
      if (slot_entries[slot] > 2)
        bench_fail($sformatf("three entries on bank %0d index %0d", bank, slot[9:3]));
      add_observed(key, beat);
    endfunction

    // returns 1 when the trailer ends the flush
    function bit take_trailer(logic [2:0] bank, int count, bit last);
      if (!flush_requested)
        bench_fail($sformatf("trailer of bank %0d in period %0d with no flush requested", bank, number));
      if (trailer_seen[bank])
        bench_fail($sformatf("second trailer of bank %0d in the flush of period %0d", bank, number));
      if (exact() ? count != entries_sent[bank] : count < entries_sent[bank])
        bench_fail($sformatf("trailer of bank %0d counts %0d entries, %0d arrived", bank, count, entries_sent[bank]));
      flushing = 1'b1;
      trailer_seen[bank] = 1'b1;
      trailer_count[bank] = count;
      trailers++;
      if (last != (trailers == BANKS))
        bench_fail($sformatf("res_tlast %0d on trailer %0d of the flush of period %0d", last, trailers, number));
      return last;
    endfunction

    // totals and loss at the end of the period
    function void close();
      int short_keys = 0;
      totals_t want;
      totals_t seen;
      foreach (observed[key]) begin
        if (!expected.exists(key)) begin
          bench_fail($sformatf("key %h of period %0d was never sent", key, number));
          continue;
        end
        want = expected[key];
        seen = observed[key];
        if (exact() && seen != want)
          bench_fail($sformatf("key %h of period %0d: sum %h count %0d maximum %h, expected %h %0d %h",
                               key, number, seen.sum, seen.count, seen.maximum, want.sum, want.count, want.maximum));
        if (!exact() && (seen.count > want.count || seen.sum > want.sum || seen.maximum > want.maximum))
          bench_fail($sformatf("key %h of period %0d: sum %h count %0d maximum %h exceeds the rows sent",
                               key, number, seen.sum, seen.count, seen.maximum));
        if (seen.count < want.count) short_keys++;
      end
      foreach (expected[key]) if (!observed.exists(key)) short_keys++;

      if (exact()) begin
        if (short_keys != 0) bench_fail($sformatf("%0d keys of period %0d are missing or short", short_keys, number));
        foreach (partial_keys[key])
          if (!(slot_entries.exists(hash_of(key)) && slot_entries[hash_of(key)] == 2 && !entry_keys.exists(key)))
            bench_fail($sformatf("partial %h of period %0d although its index had room", key, number));
      end else if (!cut) begin
        if (flush_requested) short_keys += BANKS - trailers;
        $display("period %0d: %0d beats lost to NoC resets", number, short_keys);
        if (short_keys > loss_budget)
          bench_fail($sformatf("period %0d lost at least %0d beats to NoC resets, %0d allowed", number, short_keys, loss_budget));
      end else begin
        $display("period %0d: cut by a core reset, %0d of %0d keys complete", number,
                 expected.size() - short_keys, expected.size());
      end
    endfunction
  endclass

endpackage
