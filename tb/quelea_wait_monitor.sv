// Update waits and allocator order, bound into quelea_agg by quelea_wait_tb
module quelea_wait_monitor
  import quelea_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                    clk_core,
  input  logic                    rst_n,
  input  logic                    row_tvalid,
  input  logic                    row_tready,
  input  logic [0:0]              row_tuser,
  input  logic [127:0]            row_tdata,
  input  logic [LANES-1:0]        lane_push,
  input  lane_entry_t [LANES-1:0] lane_push_entry,
  input  lane_entry_t [LANES-1:0] oldest,
  input  lane_entry_t [LANES-1:0] second,
  input  logic [LANES-1:0]        has_oldest,
  input  logic [LANES-1:0]        pop_oldest,
  input  logic [LANES-1:0]        pop_second,
  input  logic [BANKS-1:0]        credit_ok
);

  // run options
  bit eco = 1'b0;

  initial begin
    string revision;
    revision = "base";
    void'($value$plusargs("revision=%s", revision));
    eco = revision == "eco";
  end

  // set by the bench for each case
  bit watch = 1'b0;
  bit six_row_check = 1'b0;
  int active_sets = SETS;
  logic [BANK_WIDTH-1:0] hot_bank = '0;

  longint cycle = 0;

  // rows and updates of the case
  // A watched row is known by its measure, which the bench makes the row's
  // number. Each update is timed from the edge at which its row is taken on
  // row_, and from the edge at which it enters its lane FIFO, to the edge at
  // which its lane pops it (the allocator's grant).
  int rows_watched = 0;
  longint first_row_cycle = 0;
  longint last_row_cycle = 0;
  longint taken_cycle [int];
  int row_number [int];
  int pending [int];
  int oldest_open = 1;
  longint lane_cycle [longint];

  // per set
  int updates [SETS];
  int hot_updates [SETS];
  longint longest_taken [SETS];
  longint longest_lane [SETS];
  longint total_taken [SETS];
  int set_lane [SETS];
  int lane_changes = 0;

  // order checks
  int order_faults = 0;
  int six_row_faults = 0;
  int lowest_waiting [BANKS] = '{default: -1};
  int highest_waiting [BANKS] = '{default: -1};

  function automatic longint update_id(int set_index, logic [MEASURE_WIDTH-1:0] measure);
    return (longint'(set_index) << 32) | longint'(measure);
  endfunction

  function automatic void clear_case();
    taken_cycle.delete();
    row_number.delete();
    pending.delete();
    lane_cycle.delete();
    rows_watched = 0;
    oldest_open = 1;
    updates = '{default: 0};
    hot_updates = '{default: 0};
    longest_taken = '{default: 0};
    longest_lane = '{default: 0};
    total_taken = '{default: 0};
    set_lane = '{default: -1};
    lane_changes = 0;
    six_row_faults = 0;
  endfunction

  // updates of the case not yet granted
  function automatic int open_updates();
    int open = 0;
    foreach (pending[row]) open += pending[row];
    return open;
  endfunction

  // grant of one update
  function automatic void take_grant(int lane, lane_entry_t entry);
    int set_index;
    int row;
    longint id;
    longint waited;
    set_index = int'(entry.key[TAG_WIDTH-1 -: SET_WIDTH]);
    if (!taken_cycle.exists(int'(entry.measure))) return;
    id = update_id(set_index, entry.measure);
    row = row_number[int'(entry.measure)];
    waited = cycle - taken_cycle[int'(entry.measure)];
    updates[set_index]++;
    if (entry.bank == hot_bank) hot_updates[set_index]++;
    total_taken[set_index] += waited;
    if (waited > longest_taken[set_index]) longest_taken[set_index] = waited;
    if (lane_cycle.exists(id)) begin
      if (cycle - lane_cycle[id] > longest_lane[set_index]) longest_lane[set_index] = cycle - lane_cycle[id];
      lane_cycle.delete(id);
    end else begin
      quelea_tb_pkg::bench_fail($sformatf("set %0d update of row %0d granted before it entered a lane", set_index, row));
    end
    if (set_lane[set_index] < 0) set_lane[set_index] = lane;
    else if (set_lane[set_index] != lane) lane_changes++;
    pending[row]--;
  endfunction

  // An update of the row taken six rows after the oldest open one must not
  // reach the bank while that row still has an update waiting.
  function automatic void check_six_rows(int row);
    while (pending.exists(oldest_open) && pending[oldest_open] == 0) oldest_open++;
    if (!pending.exists(oldest_open) || row - oldest_open < 6) return;
    six_row_faults++;
    if (six_row_faults <= 5)
      quelea_tb_pkg::bench_fail($sformatf("update of row %0d granted while row %0d still waits", row, oldest_open));
  endfunction

  // The lowest and the highest contender for a bank are the lanes with the
  // lowest and the highest number whose oldest entry aims at it. With a credit
  // the base grants the lowest at once, and the ECO grants each of them within
  // two cycles with a credit, because one of the two cycles is ascending.
  function automatic void check_order();
    int lowest;
    int highest;
    for (int bank = 0; bank < BANKS; bank++) begin
      lowest = -1;
      highest = -1;
      for (int lane = 0; lane < LANES; lane++) begin
        if (has_oldest[lane] && oldest[lane].bank == BANK_WIDTH'(bank)) begin
          if (lowest < 0) lowest = lane;
          highest = lane;
        end
      end
      if (!credit_ok[bank] || lowest < 0) begin
        lowest_waiting[bank] = -1;
        highest_waiting[bank] = -1;
        continue;
      end
      if (!eco) begin
        if (!pop_oldest[lowest]) order_fault($sformatf("lane %0d, the lowest contender for bank %0d, not granted with a credit", lowest, bank));
        continue;
      end
      if (!pop_oldest[lowest] && lowest_waiting[bank] == lowest)
        order_fault($sformatf("lane %0d, the lowest contender for bank %0d, waited two cycles with a credit", lowest, bank));
      if (!pop_oldest[highest] && highest_waiting[bank] == highest)
        order_fault($sformatf("lane %0d, the highest contender for bank %0d, waited two cycles with a credit", highest, bank));
      lowest_waiting[bank] = pop_oldest[lowest] ? -1 : lowest;
      highest_waiting[bank] = pop_oldest[highest] ? -1 : highest;
    end
  endfunction

  function automatic void order_fault(string reason);
    order_faults++;
    if (order_faults <= 5) quelea_tb_pkg::bench_fail(reason);
  endfunction

  always @(posedge clk_core) begin
    cycle++;
    if (rst_n !== 1'b1) begin
      lowest_waiting = '{default: -1};
      highest_waiting = '{default: -1};
    end else begin
      check_order();

      // rows taken
      if (watch && row_tvalid && row_tready && !row_tuser[0]) begin
        rows_watched++;
        if (rows_watched == 1) first_row_cycle = cycle;
        last_row_cycle = cycle;
        taken_cycle[int'(row_tdata[79:48])] = cycle;
        row_number[int'(row_tdata[79:48])] = rows_watched;
        pending[rows_watched] = active_sets;
      end

      // lane entries
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_push[lane] && taken_cycle.exists(int'(lane_push_entry[lane].measure)))
          lane_cycle[update_id(int'(lane_push_entry[lane].key[TAG_WIDTH-1 -: SET_WIDTH]), lane_push_entry[lane].measure)] = cycle;
      end

      // grants
      for (int lane = 0; lane < LANES; lane++) begin
        if (pop_oldest[lane]) take_grant(lane, oldest[lane]);
        if (pop_second[lane]) take_grant(lane, second[lane]);
      end
      if (six_row_check) begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (pop_oldest[lane] && taken_cycle.exists(int'(oldest[lane].measure)))
            check_six_rows(row_number[int'(oldest[lane].measure)]);
          if (pop_second[lane] && taken_cycle.exists(int'(second[lane].measure)))
            check_six_rows(row_number[int'(second[lane].measure)]);
        end
      end
    end
  end

  // one line a set
  function automatic void report(string label);
    longint cycles;
    cycles = last_row_cycle - first_row_cycle + 1;
    $display("waits %s: %0d rows taken in %0d cycles (%0.1f rows per 100 cycles), hot bank %0d",
             label, rows_watched, cycles, 100.0 * (rows_watched - 1) / (cycles - 1), hot_bank);
    $display("waits %s: set lane updates to_hot_bank longest_from_taken longest_in_lane mean_from_taken", label);
    for (int set_index = 0; set_index < active_sets; set_index++)
      $display("waits %s: %0d %0d %0d %0d %0d %0d %0.1f", label, set_index, set_lane[set_index], updates[set_index],
               hot_updates[set_index], longest_taken[set_index], longest_lane[set_index],
               updates[set_index] == 0 ? 0.0 : real'(total_taken[set_index]) / updates[set_index]);
    quelea_tb_pkg::expect_that(open_updates() == 0, $sformatf("%s: %0d updates never granted", label, open_updates()));
    quelea_tb_pkg::expect_that(lane_changes == 0, $sformatf("%s: a set moved between lanes %0d times", label, lane_changes));
  endfunction

endmodule
