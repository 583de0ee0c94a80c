// Allocator: at most one update per bank from the two oldest entries of every lane
//
// Every lane's oldest entry competes for its bank, the lane first in the priority
// order wins if the bank has a credit, and oldest entries with the winner's tagged
// key merge into its update. The second entry of a lane whose oldest lost may then
// take a bank that nobody took, if it aims at another bank than its own oldest.
// Both stages take their order from lane_beats alone. Each stage finds its
// winners for the ascending and the descending order, and the register descending
// picks one set. In this revision it always loads 0 (ascending order).
module quelea_allocator
  import quelea_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                                 clk_core,
  input  logic                                 rst_n,
  input  lane_entry_t [LANES-1:0]              oldest,
  input  lane_entry_t [LANES-1:0]              second,
  input  logic [LANES-1:0]                     has_oldest,
  input  logic [LANES-1:0]                     has_second,
  input  logic [BANKS-1:0]                     credit_return,
  output logic [LANES-1:0]                     pop_oldest,
  output logic [LANES-1:0]                     pop_second,
  output logic [BANKS-1:0][LANES-1:0]          bank_mask,
  output logic [LANES-1:0][TAG_WIDTH-1:0]      lane_key,
  output logic [LANES-1:0][INDEX_WIDTH-1:0]    lane_index,
  output logic [LANES-1:0][MEASURE_WIDTH-1:0]  lane_measure,
  output logic [LANES-1:0]                     group_max,
  output logic                                 credits_home
);

  localparam int PAIRS = LANES * (LANES - 1) / 2;
  localparam int CREDIT_WIDTH = $clog2(UPD_CREDITS + 1);

  // position of the lane pair (first, second), first < second
  function automatic int pair_slot(input int first, input int last);
    return first * (2 * LANES - first - 1) / 2 + (last - first - 1);
  endfunction

  // lane priority order, used by both stages
  function automatic logic lane_beats(input int other, input int lane, input logic descending);
    return (other < lane) != descending;
  endfunction

  // The select and both stages' winners stay named, where the priority ECO
  // joins the routed top.
  logic descending;
  logic [1:0][LANES-1:0] blocked_oldest_by_order;
  logic [1:0][LANES-1:0] blocked_second_by_order;
  logic [1:0][LANES-1:0] win_oldest_by_order;
  logic [1:0][LANES-1:0] win_second_by_order;

  logic [BANKS-1:0][CREDIT_WIDTH-1:0] credit_count;
  logic [BANKS-1:0][LANES-1:0] bank_winners;
  logic [BANKS-1:0] credit_ok;
  logic [BANKS-1:0] taken;
  logic [BANKS-1:0] granted;
  logic [BANKS-1:0][LANES-1:0] bank_mask_next;
  logic [BANKS-1:0] credits_full;

  logic [PAIRS-1:0] contest_oldest;
  logic [PAIRS-1:0] contest_second;
  logic [PAIRS-1:0] same_key;
  (* keep *) logic [LANES-1:0] win_oldest;
  logic [LANES-1:0] merge;
  logic [LANES-1:0] send_oldest;
  logic [LANES-1:0] request_second;
  (* keep *) logic [LANES-1:0] win_second;
  logic [PAIRS-1:0] at_least;
  logic [LANES-1:0] group_max_next;

  // pairwise comparisons
  always_comb begin
    for (int first = 0; first < LANES; first++) begin
      for (int last = first + 1; last < LANES; last++) begin
        contest_oldest[pair_slot(first, last)] = has_oldest[first] && has_oldest[last] &&
                                                 oldest[first].bank == oldest[last].bank;
        same_key[pair_slot(first, last)] = oldest[first].key == oldest[last].key;
        at_least[pair_slot(first, last)] = oldest[first].measure >= oldest[last].measure;
      end
    end
  end

  // first stage: oldest entries
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      credit_ok[bank] = credit_count[bank] != '0 || credit_return[bank];
    end
    for (int order = 0; order < 2; order++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        blocked_oldest_by_order[order][lane] = 1'b0;
        for (int other = 0; other < LANES; other++) begin
          if (other < lane) begin
            blocked_oldest_by_order[order][lane] |= lane_beats(other, lane, 1'(order)) && contest_oldest[pair_slot(other, lane)];
          end else if (other > lane) begin
            blocked_oldest_by_order[order][lane] |= lane_beats(other, lane, 1'(order)) && contest_oldest[pair_slot(lane, other)];
          end
        end
        win_oldest_by_order[order][lane] = has_oldest[lane] && !blocked_oldest_by_order[order][lane] && credit_ok[oldest[lane].bank];
      end
    end
    win_oldest = win_oldest_by_order[descending];
  end

  // merges into a winner with the same tagged key
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      merge[lane] = 1'b0;
      for (int other = 0; other < LANES; other++) begin
        if (other < lane) begin
          merge[lane] |= win_oldest[other] && same_key[pair_slot(other, lane)];
        end else if (other > lane) begin
          merge[lane] |= win_oldest[other] && same_key[pair_slot(lane, other)];
        end
      end
      merge[lane] = merge[lane] && has_oldest[lane] && !win_oldest[lane];
      send_oldest[lane] = win_oldest[lane] || merge[lane];
    end
  end

  // Lanes with the same tagged key are all sent or all kept, so the largest
  // measure of a merge group needs no grant. A lane that sends its second entry is
  // alone in its bank. Ties go to the lower lane.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      group_max_next[lane] = 1'b1;
      for (int other = 0; other < LANES; other++) begin
        if (other < lane) begin
          group_max_next[lane] &= !(has_oldest[other] && same_key[pair_slot(other, lane)]) ||
                                  !at_least[pair_slot(other, lane)];
        end else if (other > lane) begin
          group_max_next[lane] &= !(has_oldest[other] && same_key[pair_slot(lane, other)]) ||
                                  at_least[pair_slot(lane, other)];
        end
      end
      group_max_next[lane] = group_max_next[lane] || !send_oldest[lane];
    end
  end

  // second stage: second entries into untaken banks
  always_comb begin
    taken = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      taken[oldest[lane].bank] |= win_oldest[lane];
    end
    for (int lane = 0; lane < LANES; lane++) begin
      request_second[lane] = has_oldest[lane] && !send_oldest[lane] && has_second[lane] &&
                             second[lane].bank != oldest[lane].bank &&
                             !taken[second[lane].bank] && credit_ok[second[lane].bank];
    end
    for (int first = 0; first < LANES; first++) begin
      for (int last = first + 1; last < LANES; last++) begin
        contest_second[pair_slot(first, last)] = request_second[first] && request_second[last] &&
                                                 second[first].bank == second[last].bank;
      end
    end
    for (int order = 0; order < 2; order++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        blocked_second_by_order[order][lane] = 1'b0;
        for (int other = 0; other < LANES; other++) begin
          if (other < lane) begin
            blocked_second_by_order[order][lane] |= lane_beats(other, lane, 1'(order)) && contest_second[pair_slot(other, lane)];
          end else if (other > lane) begin
            blocked_second_by_order[order][lane] |= lane_beats(other, lane, 1'(order)) && contest_second[pair_slot(lane, other)];
          end
        end
        win_second_by_order[order][lane] = request_second[lane] && !blocked_second_by_order[order][lane];
      end
    end
    win_second = win_second_by_order[descending];
  end

  // bank masks
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        bank_mask_next[bank][lane] = (send_oldest[lane] && oldest[lane].bank == BANK_WIDTH'(bank)) ||
                                     (win_second[lane] && second[lane].bank == BANK_WIDTH'(bank));
      end
      granted[bank] = |bank_mask_next[bank];
    end
  end

  assign pop_oldest = send_oldest;
  assign pop_second = win_second;

  // priority order
  // A register that loads 0 rather than a constant, so that synthesis keeps
  // and times both orders, and the alternating priority ECO changes only the
  // logic at its input.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      descending <= 1'b0;
    end else begin
      descending <= 1'b0;
    end
  end

  // update credits
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_credit
    always_ff @(posedge clk_core) begin
      if (!rst_n) begin
        credit_count[bank] <= CREDIT_WIDTH'(UPD_CREDITS);
      end else begin
        credit_count[bank] <= credit_count[bank] + CREDIT_WIDTH'(credit_return[bank]) -
                              CREDIT_WIDTH'(granted[bank]);
      end
    end

    assign credits_full[bank] = credit_count[bank] == CREDIT_WIDTH'(UPD_CREDITS);

    // credit and grant checks
    assign bank_winners[bank] = bank_mask_next[bank] & (win_oldest | win_second);

    assert property (@(posedge clk_core) disable iff (rst_n !== 1'b1) credit_count[bank] <= CREDIT_WIDTH'(UPD_CREDITS));
    assert property (@(posedge clk_core) disable iff (rst_n !== 1'b1) !(granted[bank] && !credit_ok[bank]));
    assert property (@(posedge clk_core) disable iff (rst_n !== 1'b1)
                     (bank_winners[bank] & (bank_winners[bank] - LANES'(1))) == '0);
  end

  assign credits_home = &credits_full;

  // selected entries for the crossbar
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      bank_mask <= '0;
    end else begin
      bank_mask <= bank_mask_next;
    end
  end

  // A lane whose oldest entry stays may send its second or nothing, so the
  // select need not wait for the second stage.
  always_ff @(posedge clk_core) begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_key[lane] <= send_oldest[lane] ? oldest[lane].key : second[lane].key;
      lane_index[lane] <= send_oldest[lane] ? oldest[lane].index : second[lane].index;
      lane_measure[lane] <= send_oldest[lane] ? oldest[lane].measure : second[lane].measure;
    end
    group_max <= group_max_next;
  end

endmodule
