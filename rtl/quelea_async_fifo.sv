// Output FIFO from clk_core to clk_noc, eight words with Gray pointers
//
// A reset on either side empties the FIFO without letting the other side see a
// pointer jump. The side in reset raises its request, the other side blocks its port,
// clears its own pointer and answers, and only then does the requester clear its
// pointer. Each side stays blocked until both pointers read zero on its side and
// the handshake has closed, reporting full on the write side and empty on the read side.
module quelea_async_fifo
  import quelea_pkg::*;
(
  input  logic                   clk_core,
  input  logic                   core_rst_n,
  input  logic                   scan_en,
  input  logic                   write,
  input  logic [WORD_WIDTH-1:0]  write_word,
  output logic                   full,
  input  logic                   clk_noc,
  input  logic                   noc_rst_n,
  input  logic                   read,
  output logic [WORD_WIDTH-1:0]  read_word,
  output logic                   empty
);

  localparam int ADDRESS_WIDTH = $clog2(OUTPUT_DEPTH);
  localparam int POINTER_WIDTH = ADDRESS_WIDTH + 1;

  function automatic logic [POINTER_WIDTH-1:0] gray(input logic [POINTER_WIDTH-1:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  logic [WORD_WIDTH-1:0] word [OUTPUT_DEPTH];
  logic [OUTPUT_DEPTH-1:0] word_clock;

  // write side, clk_core
  logic [POINTER_WIDTH-1:0] write_binary;
  logic [POINTER_WIDTH-1:0] write_gray;
  logic [POINTER_WIDTH-1:0] read_gray_synced;
  logic write_request;
  logic write_answer;
  logic read_request_synced;
  logic read_answer_synced;
  logic write_blocked;
  logic write_clear;
  logic write_settled;

  // read side, clk_noc
  logic [POINTER_WIDTH-1:0] read_binary;
  logic [POINTER_WIDTH-1:0] read_gray;
  logic [POINTER_WIDTH-1:0] write_gray_synced;
  logic read_request;
  logic read_answer;
  logic write_request_synced;
  logic write_answer_synced;
  logic read_blocked;
  logic read_clear;
  logic read_settled;

  // crossings
  quelea_sync #(
    .WIDTH(POINTER_WIDTH)
  ) u_read_gray_sync (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .data_in(read_gray),
    .data_out(read_gray_synced)
  );

  quelea_sync #(
    .WIDTH(2)
  ) u_read_handshake_sync (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .data_in({read_request, read_answer}),
    .data_out({read_request_synced, read_answer_synced})
  );

  quelea_sync #(
    .WIDTH(POINTER_WIDTH)
  ) u_write_gray_sync (
    .clk(clk_noc),
    .rst_n(noc_rst_n),
    .data_in(write_gray),
    .data_out(write_gray_synced)
  );

  quelea_sync #(
    .WIDTH(2)
  ) u_write_handshake_sync (
    .clk(clk_noc),
    .rst_n(noc_rst_n),
    .data_in({write_request, write_answer}),
    .data_out({write_request_synced, write_answer_synced})
  );

  // words
  for (genvar address = 0; address < OUTPUT_DEPTH; address++) begin : g_word
    quelea_clock_gate u_gate (
      .clk(clk_core),
      .enable(write && write_binary[ADDRESS_WIDTH-1:0] == ADDRESS_WIDTH'(address)),
      .test_enable(scan_en),
      .gated_clk(word_clock[address])
    );

    logic [WORD_WIDTH-1:0] value;

    always_ff @(posedge word_clock[address]) begin
      value <= write_word;
    end

    assign word[address] = value;
  end

  // write pointer and handshake
  assign write_blocked = write_request || write_answer || read_request_synced || read_answer_synced;
  assign full = write_blocked || write_gray == {~read_gray_synced[POINTER_WIDTH-1:POINTER_WIDTH-2],
                                                read_gray_synced[POINTER_WIDTH-3:0]};
  assign write_clear = read_request_synced || (write_request && read_answer_synced);
  assign write_settled = write_gray == '0 && read_gray_synced == '0;

  // The pointers take no reset. They are cleared only while the other side is
  // blocked, because a jump seen through the synchronizer could read as data.
  always_ff @(posedge clk_core) begin
    if (write_clear) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (write) begin
      write_binary <= write_binary + POINTER_WIDTH'(1);
      write_gray <= gray(write_binary + POINTER_WIDTH'(1));
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      write_request <= 1'b1;
      write_answer <= 1'b0;
    end else begin
      if (read_answer_synced && write_settled) begin
        write_request <= 1'b0;
      end
      write_answer <= read_request_synced || (write_answer && !write_settled);
    end
  end

  // read pointer and handshake
  assign read_blocked = read_request || read_answer || write_request_synced || write_answer_synced;
  assign empty = read_blocked || read_gray == write_gray_synced;
  assign read_clear = write_request_synced || (read_request && write_answer_synced);
  assign read_settled = read_gray == '0 && write_gray_synced == '0;
  assign read_word = word[read_binary[ADDRESS_WIDTH-1:0]];

  always_ff @(posedge clk_noc) begin
    if (read_clear) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (read) begin
      read_binary <= read_binary + POINTER_WIDTH'(1);
      read_gray <= gray(read_binary + POINTER_WIDTH'(1));
    end
  end

  always_ff @(posedge clk_noc) begin
    if (!noc_rst_n) begin
      read_request <= 1'b1;
      read_answer <= 1'b0;
    end else begin
      if (write_answer_synced && read_settled) begin
        read_request <= 1'b0;
      end
      read_answer <= write_request_synced || (read_answer && !read_settled);
    end
  end

  assert property (@(posedge clk_core) disable iff (core_rst_n !== 1'b1) !(write && full));
  assert property (@(posedge clk_noc) disable iff (noc_rst_n !== 1'b1) !(read && empty));

endmodule
