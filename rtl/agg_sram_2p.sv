// Two-port 128 x 64 register file, both ports on one clock
module agg_sram_2p
  import quelea_pkg::*;
#(
  parameter int WIDTH = SRAM_WIDTH
) (
  input  logic                   clk,
  input  logic                   read_enable,
  input  logic [INDEX_WIDTH-1:0] read_address,
  output logic [WIDTH-1:0]       read_data,
  input  logic                   write_enable,
  input  logic [INDEX_WIDTH-1:0] write_address,
  input  logic [WIDTH-1:0]       write_data
);

  // Words narrower than the array write zeros above WIDTH and leave those
  // read bits unconnected.
  logic [SRAM_WIDTH-1:0] read_word;

  fakeregfile_128x64 u_macro (
    .rclk(clk),
    .ren_in(read_enable),
    .raddr_in(read_address),
    .rdata_out(read_word),
    .wclk(clk),
    .wen_in(write_enable),
    .waddr_in(write_address),
    .wdata_in(SRAM_WIDTH'(write_data)),
    .wmask_in({SRAM_WIDTH{1'b1}})
  );

  assign read_data = read_word[WIDTH-1:0];

endmodule
