// Six-entry lane FIFO whose two oldest entries can leave
//
// Entry 0 is always the oldest. When an entry leaves, every younger entry moves
// down by one and a pushed entry lands behind the last one kept, so the allocator
// reads its two candidates straight from flops. Each entry has its own clock gate.
module quelea_lane_fifo
  import quelea_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        push,
  input  lane_entry_t push_entry,
  input  logic        pop_oldest,
  input  logic        pop_second,
  output lane_entry_t oldest,
  output lane_entry_t second,
  output logic        has_oldest,
  output logic        has_second
);

  localparam int OCCUPANCY_WIDTH = $clog2(LANE_DEPTH + 1);

  lane_entry_t entry [LANE_DEPTH];
  logic [OCCUPANCY_WIDTH-1:0] count;
  logic [OCCUPANCY_WIDTH-1:0] fill_position;
  logic [OCCUPANCY_WIDTH-1:0] first_moved;
  logic pop;
  logic [LANE_DEPTH-1:0] shift;
  logic [LANE_DEPTH-1:0] load;
  logic [LANE_DEPTH-1:0] entry_clock;

  assign pop = pop_oldest | pop_second;
  assign first_moved = pop_second ? OCCUPANCY_WIDTH'(1) : OCCUPANCY_WIDTH'(0);
  assign fill_position = count - OCCUPANCY_WIDTH'(pop);

  // entry enables
  always_comb begin
    for (int position = 0; position < LANE_DEPTH; position++) begin
      shift[position] = pop && (OCCUPANCY_WIDTH'(position) >= first_moved) && (OCCUPANCY_WIDTH'(position + 1) < count);
      load[position] = shift[position] || (push && fill_position == OCCUPANCY_WIDTH'(position));
    end
  end

  for (genvar position = 0; position < LANE_DEPTH; position++) begin : g_entry
    quelea_clock_gate u_gate (
      .clk(clk_core),
      .enable(load[position]),
      .test_enable(scan_en),
      .gated_clk(entry_clock[position])
    );

    lane_entry_t value;

    if (position == LANE_DEPTH - 1) begin : g_last
      always_ff @(posedge entry_clock[position]) begin
        value <= push_entry;
      end
    end else begin : g_inner
      // An occupied entry below the last one can only move down, so the data
      // select follows the count and stays off the allocator's late pops.
      always_ff @(posedge entry_clock[position]) begin
        value <= (OCCUPANCY_WIDTH'(position + 1) < count) ? entry[position+1] : push_entry;
      end
    end

    assign entry[position] = value;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count + OCCUPANCY_WIDTH'(push) - OCCUPANCY_WIDTH'(pop);
    end
  end

  assign oldest = entry[0];
  assign second = entry[1];
  assign has_oldest = count != '0;
  assign has_second = count > OCCUPANCY_WIDTH'(1);

  // occupancy checks
  assert property (@(posedge clk_core) disable iff (rst_n !== 1'b1) !(push && !pop && count == OCCUPANCY_WIDTH'(LANE_DEPTH)));
  assert property (@(posedge clk_core) disable iff (rst_n !== 1'b1) !(pop_oldest && count == '0));
  assert property (@(posedge clk_core) disable iff (rst_n !== 1'b1) !(pop_second && count < OCCUPANCY_WIDTH'(2)));
  assert property (@(posedge clk_core) disable iff (rst_n !== 1'b1) !(pop_oldest && pop_second));

endmodule
