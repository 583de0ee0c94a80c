// Top bench's model of the register file fakeregfile_128x64, with word access
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [128];
  int number;

  // read port
  // A read at the edge of a write to the same address returns the old word.
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

  // write port
  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // bench access
  // The bench asks between clock edges, so a write here never meets one of
  // the write port.
  initial begin
    number = quelea_tb_pkg::join_register_file($sformatf("%m"));
    forever begin
      @(quelea_tb_pkg::word_request);
      if (quelea_tb_pkg::word_file == number) begin
        if (quelea_tb_pkg::word_write) begin
          memory[quelea_tb_pkg::word_address] <= quelea_tb_pkg::word_data;
        end else begin
          quelea_tb_pkg::word_data = memory[quelea_tb_pkg::word_address];
        end
      end
    end
  end

endmodule
