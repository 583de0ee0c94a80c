// Scan shift through every chain of a scan-stitched netlist
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int MAX_LENGTH = 2000;
  localparam int MAX_CYCLES = 2 * MAX_LENGTH + 4;
  localparam realtime PERIOD = 10ns;

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  int length [CHAINS];
  int invert [CHAINS];
  bit sent [CHAINS][MAX_CYCLES];
  int compared [CHAINS];
  int wrong [CHAINS];
  int longest;
  int failures;

  always #(PERIOD / 2) clk = ~clk;

  // design under test
`ifdef SCAN_TOP
  quelea_agg dut (
    .clk_core(clk),
    .rst_core_n(1'b1),
    .clk_noc(clk),
    .rst_noc_n(1'b1),
    .row_tdata(128'd0),
    .row_tuser(1'b0),
    .row_tvalid(1'b0),
    .row_tready(),
    .res_tdata(),
    .res_tlast(),
    .res_tvalid(),
    .res_tready(1'b0),
    .scan_en(scan_en),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  agg_bank dut (
    .clk_core(clk),
    .rst_n(1'b1),
    .upd_valid(1'b0),
    .upd_key(51'd0),
    .upd_index(7'd0),
    .upd_sum(35'd0),
    .upd_count(4'd0),
    .upd_max(32'd0),
    .upd_credit(),
    .spl_valid(),
    .spl_data(),
    .spl_credit(1'b0),
    .ctl_flush(1'b0),
    .ctl_idle(),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  // chain lengths and polarity from the layout
  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $fatal(1, "no length given for chain %0d", chain);
      end
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain])) begin
        $fatal(1, "no polarity given for chain %0d", chain);
      end
      if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $fatal(1, "chain %0d has %0d flops", chain, length[chain]);
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
      for (int cycle = 0; cycle < MAX_CYCLES; cycle++) begin
        sent[chain][cycle] = $urandom_range(1);
      end
    end
  end

  // shift
  // A bit driven before rising edge k leaves the last flop after edge
  // k + length - 1 and is read at the falling edge after it. The model starts
  // from X, so only bits that have crossed the whole chain are compared.
  initial begin
    failures = 0;
    #1;
    for (int cycle = 0; cycle <= 2 * longest + 2; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== (sent[chain][cycle - length[chain]] ^ invert[chain][0])) begin
            wrong[chain]++;
          end
        end
        scan_in[chain] = sent[chain][cycle];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d bits compared, %0d wrong", chain, length[chain], compared[chain], wrong[chain]);
      if (wrong[chain] != 0 || compared[chain] < length[chain]) begin
        failures++;
      end
    end
    if (failures != 0) begin
      $error("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
    end else begin
      $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
