// Merge slice: one bank's update from the lanes in its mask
//
// Every lane in the mask holds the same tagged key and index, so those are an OR
// of the masked lanes. The measures are added in a carry-save tree of full adders
// with a parallel-prefix adder at the end, the count is the number of lanes in the
// mask, and the maximum is the measure of the lane marked largest in its group.
module quelea_merge_slice
  import quelea_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic [LANES-1:0]                     mask,
  input  logic [LANES-1:0]                     group_max,
  input  logic [LANES-1:0][TAG_WIDTH-1:0]      lane_key,
  input  logic [LANES-1:0][INDEX_WIDTH-1:0]    lane_index,
  input  logic [LANES-1:0][MEASURE_WIDTH-1:0]  lane_measure,
  output logic                                 upd_valid,
  output logic [TAG_WIDTH-1:0]                 upd_key,
  output logic [INDEX_WIDTH-1:0]               upd_index,
  output logic [UPD_SUM_WIDTH-1:0]             upd_sum,
  output logic [UPD_COUNT_WIDTH-1:0]           upd_count,
  output logic [MEASURE_WIDTH-1:0]             upd_max
);

  // three-to-two reductions bring up to eight operands down to two
  localparam int LEVELS = 4;

  function automatic int operands(input int level);
    int count;
    count = LANES;
    for (int step = 0; step < level; step++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic logic [UPD_SUM_WIDTH-1:0] carry(input logic [UPD_SUM_WIDTH-1:0] first,
                                                      input logic [UPD_SUM_WIDTH-1:0] second,
                                                      input logic [UPD_SUM_WIDTH-1:0] third);
    logic [UPD_SUM_WIDTH-1:0] majority;
    majority = (first & second) | (first & third) | (second & third);
    return UPD_SUM_WIDTH'({majority, 1'b0});
  endfunction

  // parallel-prefix carry-propagate adder
  function automatic logic [UPD_SUM_WIDTH-1:0] prefix_add(input logic [UPD_SUM_WIDTH-1:0] first,
                                                          input logic [UPD_SUM_WIDTH-1:0] second);
    logic [UPD_SUM_WIDTH-1:0] propagate_bits;
    logic [UPD_SUM_WIDTH-1:0] group_generate;
    logic [UPD_SUM_WIDTH-1:0] group_propagate;
    propagate_bits = first ^ second;
    group_generate = first & second;
    group_propagate = propagate_bits;
    for (int distance = 1; distance < UPD_SUM_WIDTH; distance = distance * 2) begin
      group_generate = group_generate | (group_propagate & (group_generate << distance));
      group_propagate = group_propagate & (group_propagate << distance);
    end
    return propagate_bits ^ (group_generate << 1);
  endfunction

  logic [UPD_SUM_WIDTH-1:0] tree [LEVELS+1][LANES];

  // key, index, count and maximum
  always_comb begin
    upd_key = '0;
    upd_index = '0;
    upd_max = '0;
    upd_count = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      upd_key |= mask[lane] ? lane_key[lane] : '0;
      upd_index |= mask[lane] ? lane_index[lane] : '0;
      upd_max |= (mask[lane] && group_max[lane]) ? lane_measure[lane] : '0;
      upd_count += UPD_COUNT_WIDTH'(mask[lane]);
    end
  end

  assign upd_valid = |mask;

  // carry-save sum
  for (genvar lane = 0; lane < LANES; lane++) begin : g_operand
    assign tree[0][lane] = mask[lane] ? UPD_SUM_WIDTH'(lane_measure[lane]) : '0;
  end

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int INPUTS = operands(level);
    localparam int GROUPS = INPUTS / 3;
    localparam int OUTPUTS = operands(level + 1);

    for (genvar group = 0; group < GROUPS; group++) begin : g_adder
      assign tree[level+1][2*group] = tree[level][3*group] ^ tree[level][3*group+1] ^ tree[level][3*group+2];
      assign tree[level+1][2*group+1] = carry(tree[level][3*group], tree[level][3*group+1], tree[level][3*group+2]);
    end

    for (genvar rest = 2 * GROUPS; rest < LANES; rest++) begin : g_pass
      if (rest < OUTPUTS) begin : g_carry
        assign tree[level+1][rest] = tree[level][rest + GROUPS];
      end else begin : g_unused
        assign tree[level+1][rest] = '0;
      end
    end
  end

  assign upd_sum = prefix_add(tree[LEVELS][0], tree[LEVELS][1]);

endmodule
