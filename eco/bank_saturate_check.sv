// Saturation and overflow flag of the patched accumulate stage
module bank_saturate_check
  import quelea_pkg::*;
(
  input  logic                                   clk_core,
  input  logic                                   reset_n,
  input  logic                                   scan_en,
  input  logic                                   next_valid,
  input  logic                                   next_acc_write,
  input  logic                                   next_key_write,
  input  logic                                   next_key_valid,
  input  logic                                   next_push,
  input  logic [1:0]                             next_kind,
  input  logic                                   next_forward,
  input  logic [INDEX_WIDTH-1:0]                 next_index,
  input  logic                                   next_way,
  input  logic [TAG_WIDTH-1:0]                   next_key,
  input  logic [SUM_WIDTH-1:0]                   next_operand_sum,
  input  logic [COUNT_WIDTH-1:0]                 next_operand_count,
  input  logic [MAX_WIDTH-1:0]                   next_operand_max,
  input  logic [UPD_SUM_WIDTH-1:0]               next_addend_sum,
  input  logic [UPD_COUNT_WIDTH-1:0]             next_addend_count,
  input  logic [MEASURE_WIDTH-1:0]               next_addend_max,
  input  logic                                   clear_write,
  input  logic [INDEX_WIDTH-1:0]                 clear_index
);

  logic accumulate_key_write;
  logic accumulate_acc_write;
  logic accumulate_way;
  logic [INDEX_WIDTH-1:0] accumulate_index;
  logic [TAG_WIDTH:0] accumulate_key_word;
  logic history_key_write;
  logic history_acc_write;
  logic history_way;
  logic [INDEX_WIDTH-1:0] history_index;
  logic [TAG_WIDTH:0] history_key_word;
  logic [SUM_WIDTH-1:0] history_sum;
  logic [COUNT_WIDTH-1:0] history_count;
  logic [MAX_WIDTH-1:0] history_max;
  logic [WAYS-1:0] key_write_enable;
  logic [INDEX_WIDTH-1:0] key_write_address;
  logic [TAG_WIDTH:0] key_write_data;
  logic [WAYS-1:0] acc_write_enable;
  logic [INDEX_WIDTH-1:0] acc_write_address;
  logic [SUM_WIDTH-1:0] sum_write_data;
  logic [COUNT_WIDTH+MAX_WIDTH-1:0] count_max_write_data;
  logic push;
  logic [SPILL_WIDTH-1:0] push_beat;
  logic busy;

  agg_bank_accumulate u_accumulate (.*);

  // exact sum
  // Every input, the clock included, is free, and the stage's registers start
  // anywhere, so the sum is checked from whatever the registers hold.
  logic [SUM_WIDTH-1:0] operand;
  logic [SUM_WIDTH:0] exact_total;
  logic saturates;
  logic [SUM_WIDTH-1:0] expected;
  spill_beat_t beat;

  assign operand = u_accumulate.forward ? history_sum : u_accumulate.stage_operand_sum;
  assign exact_total = {1'b0, operand} + (SUM_WIDTH + 1)'(u_accumulate.addend_sum);
  assign saturates = exact_total[SUM_WIDTH];
  assign expected = saturates ? '1 : exact_total[SUM_WIDTH-1:0];
  assign beat = push_beat;

`ifdef SATURATING_COUNT
  // exact count
  logic [COUNT_WIDTH-1:0] operand_count;
  logic [COUNT_WIDTH:0] exact_count;
  logic count_saturates;
  logic [COUNT_WIDTH-1:0] expected_count;
  logic [COUNT_WIDTH-1:0] count_write_data;

  assign operand_count = u_accumulate.forward ? history_count : u_accumulate.stage_operand_count;
  assign exact_count = {1'b0, operand_count} + (COUNT_WIDTH + 1)'(u_accumulate.addend_count);
  assign count_saturates = exact_count[COUNT_WIDTH];
  assign expected_count = count_saturates ? '1 : exact_count[COUNT_WIDTH-1:0];
  assign count_write_data = count_max_write_data[COUNT_WIDTH-1:0];
`endif

  // saturations since the last trailer
  // A saturated table write in the trailer's own cycle counts for the next
  // trailer. Checks start at the first reset.
  logic started = 1'b0;
  logic seen;

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      started <= 1'b1;
      seen <= 1'b0;
`ifdef SATURATING_COUNT
    end else if (accumulate_acc_write && (saturates || count_saturates)) begin
`else
    end else if (accumulate_acc_write && saturates) begin
`endif
      seen <= 1'b1;
    end else if (push && beat.kind == KIND_TRAILER) begin
      seen <= 1'b0;
    end
  end

`ifdef SATURATING_COUNT
  // last write
  // The forwarded operands come from the history register, which must hold
  // what the arrays took in the cycle before, saturated or not.
  logic written = 1'b0;
  logic [SUM_WIDTH-1:0] written_sum;
  logic [COUNT_WIDTH-1:0] written_count;

  always_ff @(posedge clk_core) begin
    written <= accumulate_acc_write;
    written_sum <= sum_write_data;
    written_count <= count_write_data;
  end

  always_comb begin
    assert (count_write_data == expected_count);
    assert (count_write_data >= operand_count);
    if (beat.kind != KIND_TRAILER) begin
      assert (beat.count == expected_count);
    end
    if (written) begin
      assert (history_sum == written_sum);
      assert (history_count == written_count);
    end
  end
`endif

  // checks
  always_comb begin
    assert (sum_write_data == expected);
    assert (sum_write_data >= operand);
    if (beat.kind != KIND_TRAILER) begin
      assert (beat.sum == expected);
    end
    if (started) begin
      assert (u_accumulate.sum_overflow == seen);
      if (push && beat.kind == KIND_TRAILER) begin
        assert (beat.sum[0] == seen);
      end
    end
  end

endmodule

// The kit's clock gate, as its model describes it: a latch open while the
// clock is low, and the clock passed while the latch holds a 1.
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic open_gate;

  always_latch begin
    if (!CLK) begin
      open_gate = ENA || SE;
    end
  end

  assign GCLK = CLK && open_gate;

endmodule
