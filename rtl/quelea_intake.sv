// Intake: row capture, lane dispatch and row_tready
//
// Every beat is captured into one of two slots, and a row's updates are planned
// onto the lanes that follow the previous row's last one, with each slot keeping
// the set and mask of every lane's next one or two updates. Each cycle a lane takes
// its next update from the head slot, or else from the second, so fewer lanes than
// sets work across the row boundary. A row is taken only while every lane it needs
// has room for it on top of all updates already reserved, so dispatch never stalls,
// and row_tready is a flop computed a cycle ahead for both outcomes of the offer.
module quelea_intake
  import quelea_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                                clk_core,
  input  logic                                rst_n,
  input  logic                                rst_core_n,
  input  logic [ROW_WIDTH-1:0]                row_tdata,
  input  logic                                row_tuser,
  input  logic                                row_tvalid,
  output logic                                row_tready,
  input  logic                                run,
  input  logic [SET_WIDTH-1:0]                set_count,
  input  logic [SET_WIDTH-1:0]                set_count_next,
  input  logic [MASKS_WIDTH-1:0]              set_masks,
  input  logic                                config_release,
  output logic                                config_held,
  output logic [CONFIG_WIDTH-1:0]             config_word,
  output logic                                lanes_empty,
  input  logic [LANES-1:0]                    lane_pop,
  output logic [LANES-1:0]                    lane_valid,
  output logic [LANES-1:0][SET_WIDTH-1:0]     lane_set,
  output logic [LANES-1:0][DIMS-1:0]          lane_mask,
  output logic [LANES-1:0][KEY_WIDTH-1:0]     lane_key,
  output logic [LANES-1:0][MEASURE_WIDTH-1:0] lane_measure
);

  localparam int LANE_BITS = $clog2(LANES);
  localparam int RESERVE_WIDTH = $clog2(LANE_DEPTH + 1);
  localparam int OFFSET_BITS = 5;

  // position of a lane in a row that starts at lane first
  function automatic logic [OFFSET_BITS-1:0] lane_offset(input int lane, input logic [LANE_BITS-1:0] first);
    return (OFFSET_BITS'(lane) >= OFFSET_BITS'(first)) ?
           OFFSET_BITS'(lane) - OFFSET_BITS'(first) :
           OFFSET_BITS'(lane + LANES) - OFFSET_BITS'(first);
  endfunction

  function automatic logic [1:0] lane_need(input int lane, input logic [LANE_BITS-1:0] first,
                                           input logic [OFFSET_BITS-1:0] sets);
    return 2'(lane_offset(lane, first) < sets) +
           2'(lane_offset(lane, first) + OFFSET_BITS'(LANES) < sets);
  endfunction

  function automatic logic [LANE_BITS-1:0] wrap_lane(input logic [OFFSET_BITS-1:0] value);
    logic [OFFSET_BITS-1:0] wrapped;
    wrapped = value;
    if (wrapped >= OFFSET_BITS'(LANES)) begin
      wrapped = wrapped - OFFSET_BITS'(LANES);
    end
    if (wrapped >= OFFSET_BITS'(LANES)) begin
      wrapped = wrapped - OFFSET_BITS'(LANES);
    end
    return wrapped[LANE_BITS-1:0];
  endfunction

  // slots
  logic [1:0] slot_valid;
  logic [1:0] slot_config;
  logic [ROW_WIDTH-1:0] slot_data [2];
  logic head;
  logic ready;

  // per slot and lane: the next update, and the one after it
  logic [LANES-1:0] slot_first [2];
  logic [LANES-1:0][SET_WIDTH-1:0] slot_first_set [2];
  logic [LANES-1:0][DIMS-1:0] slot_first_mask [2];
  logic [LANES-1:0] slot_again [2];
  logic [LANES-1:0][SET_WIDTH-1:0] slot_again_set [2];
  logic [LANES-1:0][DIMS-1:0] slot_again_mask [2];
  logic [LANES-1:0] slot_taken [2];

  // plan of a row taken now
  logic [LANES-1:0] plan_first;
  logic [LANES-1:0][SET_WIDTH-1:0] plan_first_set;
  logic [LANES-1:0][DIMS-1:0] plan_first_mask;
  logic [LANES-1:0] plan_again;
  logic [LANES-1:0][SET_WIDTH-1:0] plan_again_set;
  logic [LANES-1:0][DIMS-1:0] plan_again_mask;

  // reservations
  logic [LANE_BITS-1:0] tail_lane;
  logic [LANE_BITS-1:0] tail_after;
  logic [OFFSET_BITS-1:0] sets_next;
  logic [LANE_BITS-1:0] tail_later;
  logic [LANE_BITS-1:0] tail_after_later;
  logic [LANES-1:0][1:0] need_now;
  logic [LANES-1:0][1:0] need_following;
  logic [RESERVE_WIDTH-1:0] reserved [LANES];
  logic [LANES-1:0] pop_late;
  logic [LANES-1:0] room_idle;
  logic [LANES-1:0] room_taken;
  logic [LANES-1:0] lane_reserved_zero;

  logic [OFFSET_BITS-1:0] active_sets;
  logic head_row;
  logic next_row;
  logic [LANES-1:0] from_head;
  logic [LANES-1:0] from_next;
  logic head_done;
  logic next_done;
  logic accept;
  logic accept_row;
  logic free_head;
  logic free_next;
  logic kept_head;
  logic kept_next;
  logic new_head;
  logic write_slot;
  logic config_kept;
  logic next_finishes;
  logic ready_if_idle;
  logic ready_if_taken;

  assign active_sets = OFFSET_BITS'(set_count) + OFFSET_BITS'(1);

  // dispatch
  assign head_row = slot_valid[head] && !slot_config[head];
  assign next_row = slot_valid[~head] && !slot_config[~head];
  assign from_head = head_row ? slot_first[head] : '0;
  assign from_next = (head_row && next_row) ? slot_first[~head] & ~slot_first[head] : '0;
  assign head_done = head_row && !(|(slot_first[head] & slot_again[head]));
  assign next_done = head_done && next_row && !(|(slot_again[~head] | (slot_first[~head] & slot_first[head])));

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_valid[lane] = from_head[lane] || from_next[lane];
      lane_set[lane] = from_head[lane] ? slot_first_set[head][lane] : slot_first_set[~head][lane];
      lane_mask[lane] = from_head[lane] ? slot_first_mask[head][lane] : slot_first_mask[~head][lane];
      lane_key[lane] = from_head[lane] ? slot_data[head][KEY_WIDTH-1:0] : slot_data[~head][KEY_WIDTH-1:0];
      lane_measure[lane] = from_head[lane] ? slot_data[head][ROW_WIDTH-1:KEY_WIDTH] :
                                             slot_data[~head][ROW_WIDTH-1:KEY_WIDTH];
    end
  end

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      slot_taken[slot] = (head == 1'(slot)) ? from_head : from_next;
    end
  end

  // lane plan of a row starting at tail_lane
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      plan_first[lane] = lane_offset(lane, tail_lane) < active_sets;
      plan_first_set[lane] = SET_WIDTH'(lane_offset(lane, tail_lane));
      plan_first_mask[lane] = set_masks[plan_first_set[lane]*DIMS +: DIMS];
      plan_again[lane] = lane_offset(lane, tail_lane) + OFFSET_BITS'(LANES) < active_sets;
      plan_again_set[lane] = SET_WIDTH'(lane_offset(lane, tail_lane) + OFFSET_BITS'(LANES));
      plan_again_mask[lane] = set_masks[plan_again_set[lane]*DIMS +: DIMS];
    end
  end

  // slot bookkeeping
  assign accept = row_tvalid && ready;
  assign accept_row = accept && !row_tuser;
  assign free_head = head_done || config_release;
  assign free_next = next_done;
  assign kept_head = slot_valid[head] && !free_head;
  assign kept_next = slot_valid[~head] && !free_next;

  // A beat goes behind the head row, or into the head slot when both slots are
  // full, since row_tready is only high then if the head row finishes now.
  assign write_slot = (slot_valid[head] && !slot_valid[~head]) ? ~head : head;
  assign new_head = (free_head && !(slot_valid[~head] && free_next)) ? ~head : head;
  assign config_kept = (kept_head && slot_config[head]) || (kept_next && slot_config[~head]);

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      slot_valid <= '0;
      slot_config <= '0;
      head <= 1'b0;
    end else begin
      slot_valid[head] <= kept_head;
      slot_valid[~head] <= kept_next;
      if (accept) begin
        slot_valid[write_slot] <= 1'b1;
        slot_config[write_slot] <= row_tuser;
      end
      head <= new_head;
    end
  end

  // While row_tready is high the write slot is free, so it can load whether or
  // not a beat is taken, which keeps row_tvalid off the data enables.
  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    always_ff @(posedge clk_core) begin
      if (ready && write_slot == slot) begin
        slot_data[slot] <= row_tdata;
        slot_first[slot] <= plan_first;
        slot_first_set[slot] <= plan_first_set;
        slot_first_mask[slot] <= plan_first_mask;
        slot_again[slot] <= plan_again;
        slot_again_set[slot] <= plan_again_set;
        slot_again_mask[slot] <= plan_again_mask;
      end else begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (slot_taken[slot][lane]) begin
            slot_first[slot][lane] <= slot_again[slot][lane];
            slot_first_set[slot][lane] <= slot_again_set[slot][lane];
            slot_first_mask[slot][lane] <= slot_again_mask[slot][lane];
            slot_again[slot][lane] <= 1'b0;
          end
        end
      end
    end
  end

  // lane reservations
  assign tail_after = wrap_lane(OFFSET_BITS'(tail_lane) + active_sets);

  // Each lane's share of the next row and of the row after it are kept in
  // registers, computed with the set count of the next cycle, so row_tready
  // needs no lane arithmetic.
  assign sets_next = OFFSET_BITS'(set_count_next) + OFFSET_BITS'(1);
  assign tail_later = wrap_lane(OFFSET_BITS'(tail_lane) + sets_next);
  assign tail_after_later = wrap_lane(OFFSET_BITS'(tail_after) + sets_next);

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      for (int lane = 0; lane < LANES; lane++) begin
        need_now[lane] <= lane_need(lane, '0, OFFSET_BITS'(1));
        need_following[lane] <= lane_need(lane, LANE_BITS'(1), OFFSET_BITS'(1));
      end
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (accept_row) begin
          need_now[lane] <= lane_need(lane, tail_after, sets_next);
          need_following[lane] <= lane_need(lane, tail_after_later, sets_next);
        end else begin
          need_now[lane] <= lane_need(lane, tail_lane, sets_next);
          need_following[lane] <= lane_need(lane, tail_later, sets_next);
        end
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      room_idle[lane] = RESERVE_WIDTH'(reserved[lane] - RESERVE_WIDTH'(pop_late[lane])) +
                        4'(need_now[lane]) <= 4'(LANE_DEPTH);
      room_taken[lane] = RESERVE_WIDTH'(reserved[lane] - RESERVE_WIDTH'(pop_late[lane])) +
                         4'(need_now[lane]) + 4'(need_following[lane]) <= 4'(LANE_DEPTH);
      lane_reserved_zero[lane] = reserved[lane] == '0;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_reserve
    always_ff @(posedge clk_core) begin
      if (!rst_n) begin
        reserved[lane] <= '0;
      end else if (accept_row) begin
        reserved[lane] <= reserved[lane] - RESERVE_WIDTH'(pop_late[lane]) + RESERVE_WIDTH'(need_now[lane]);
      end else begin
        reserved[lane] <= reserved[lane] - RESERVE_WIDTH'(pop_late[lane]);
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      tail_lane <= '0;
      pop_late <= '0;
    end else begin
      pop_late <= lane_pop;
      if (accept_row) begin
        tail_lane <= tail_after;
      end
    end
  end

  // A kept head row has at most one update left per lane, so it always finishes
  // next cycle. A second row that becomes the head finishes next cycle unless a
  // lane still owes it two updates, and only then can a beat taken now be
  // followed by another.
  assign next_finishes = !(|(slot_first[~head] & slot_again[~head] & slot_first[head]));

  // row_tready, one cycle ahead
  assign ready_if_idle = run && !config_kept && (&room_idle);
  assign ready_if_taken = run && !config_kept && (&room_taken) &&
                          (!kept_next || (!kept_head && next_finishes));

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else if (accept) begin
      ready <= !row_tuser && ready_if_taken;
    end else begin
      ready <= ready_if_idle;
    end
  end

  // The reset port clears row_tready at once, not at the next edge.
  assign row_tready = ready && rst_core_n;

  // the write slot is free whenever row_tready is high
  assert property (@(posedge clk_core) disable iff (rst_n !== 1'b1) !(ready && (&slot_valid) && !free_head));

  assign config_held = slot_valid[head] && slot_config[head];
  assign config_word = slot_data[head][CONFIG_WIDTH-1:0];
  assign lanes_empty = &lane_reserved_zero;

endmodule
