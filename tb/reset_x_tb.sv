// Four-state reset check of the top: control outputs known after reset
`timescale 1ns/1ps

module reset_x_tb;

  localparam realtime CORE_PERIOD = 1.111ns;
  localparam realtime NOC_PERIOD = 1.333ns;
  localparam int RESET_CYCLES = 16;
  localparam int READY_CYCLES = 140;
  localparam int RUN_CYCLES = 400;

  logic clk_core = 1'b0;
  logic clk_noc = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_noc_n = 1'b0;
  logic row_tready;
  logic res_tlast;
  logic res_tvalid;
  logic [255:0] res_tdata;
  logic [31:0] scan_out;

  bit released;
  int unknown;
  int early;
  int ready_cycle;
  int core_cycle;

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always #(NOC_PERIOD / 2) clk_noc = ~clk_noc;

  // idle inputs
  quelea_agg dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .clk_noc(clk_noc),
    .rst_noc_n(rst_noc_n),
    .row_tdata(128'd0),
    .row_tuser(1'b0),
    .row_tvalid(1'b0),
    .row_tready(row_tready),
    .res_tdata(res_tdata),
    .res_tlast(res_tlast),
    .res_tvalid(res_tvalid),
    .res_tready(1'b1),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(32'd0),
    .scan_out(scan_out)
  );

  // In reset, the ports are gated by the reset itself.
  always @(negedge clk_core) begin
    if (!released && row_tready !== 1'b0) begin
      early++;
      $display("%t: row_tready is %b during the core reset", $realtime, row_tready);
    end
  end

  always @(negedge clk_noc) begin
    if (!released && res_tvalid !== 1'b0) begin
      early++;
      $display("%t: res_tvalid is %b during the NoC reset", $realtime, res_tvalid);
    end
  end

  // after reset
  always @(negedge clk_core) begin
    if (released) begin
      core_cycle++;
      if ($isunknown(row_tready)) begin
        unknown++;
        $display("%t: row_tready is %b", $realtime, row_tready);
      end
      if (row_tready === 1'b1 && ready_cycle < 0) begin
        ready_cycle = core_cycle;
      end
    end
  end

  always @(negedge clk_noc) begin
    if (released) begin
      if ($isunknown({res_tvalid, res_tlast})) begin
        unknown++;
        $display("%t: res_tvalid is %b, res_tlast is %b", $realtime, res_tvalid, res_tlast);
      end
      if (res_tvalid === 1'b1) begin
        early++;
        $display("%t: res_tvalid is high with no rows given", $realtime);
      end
    end
  end

  // both resets at their minimum length, from an unknown state
  // The design's own assertions are off until the reset has ended, because
  // the banks see their reset through the spine's pipeline and it is still
  // unknown in the first cycles.
  initial begin
    $timeformat(-9, 3, " ns", 10);
    $assertoff(0, dut);
    released = 1'b0;
    unknown = 0;
    early = 0;
    ready_cycle = -1;
    core_cycle = 0;
    fork
      repeat (RESET_CYCLES) @(posedge clk_core);
      repeat (RESET_CYCLES) @(posedge clk_noc);
    join
    #(CORE_PERIOD / 4);
    rst_core_n = 1'b1;
    rst_noc_n = 1'b1;
    released = 1'b1;
    $asserton(0, dut);
    repeat (RUN_CYCLES) @(posedge clk_core);

    if (unknown != 0 || early != 0) begin
      $error("RESET X FAIL: %0d unknown and %0d early control outputs", unknown, early);
    end else if (ready_cycle < 0 || ready_cycle > READY_CYCLES) begin
      $error("RESET X FAIL: row_tready did not rise within %0d core cycles", READY_CYCLES);
    end else begin
      $display("RESET X PASS: row_tready rose %0d core cycles after reset, no control output unknown over %0d cycles",
               ready_cycle, RUN_CYCLES);
    end
    $finish;
  end

endmodule
