// Widths, credit counts and the hash matrix shared by the top and the bank
package quelea_pkg;

  // key and update widths
  localparam int DIMS = 4;
  localparam int DIM_WIDTH = 12;
  localparam int KEY_WIDTH = DIMS * DIM_WIDTH;
  localparam int SET_WIDTH = 3;
  localparam int TAG_WIDTH = SET_WIDTH + KEY_WIDTH;
  localparam int MEASURE_WIDTH = 32;
  localparam int INDEX_WIDTH = 7;
  localparam int BANK_WIDTH = 3;
  localparam int BANKS = 8;
  localparam int SETS = 8;
  localparam int UPD_SUM_WIDTH = 35;
  localparam int UPD_COUNT_WIDTH = 4;

  // table entry
  localparam int SUM_WIDTH = 64;
  localparam int COUNT_WIDTH = 32;
  localparam int MAX_WIDTH = 32;

  // spill and result beats
  localparam int SPILL_WIDTH = 181;
  localparam int RESULT_WIDTH = 256;
  localparam logic [1:0] KIND_PARTIAL = 2'd0;
  localparam logic [1:0] KIND_ENTRY = 2'd1;
  localparam logic [1:0] KIND_TRAILER = 2'd2;

  // credits
  localparam int UPD_CREDITS = 8;
  localparam int SPILL_CREDITS = 4;

  // bank table and spill beat
  localparam int WAYS = 2;
  localparam int SRAM_WIDTH = 64;
  localparam int SPILL_DEPTH = UPD_CREDITS;
  localparam int ENTRY_COUNT_WIDTH = 9;

  typedef struct packed {
    logic [MAX_WIDTH-1:0] max;
    logic [COUNT_WIDTH-1:0] count;
    logic [SUM_WIDTH-1:0] sum;
    logic [KEY_WIDTH-1:0] key;
    logic [SET_WIDTH-1:0] set;
    logic [1:0] kind;
  } spill_beat_t;

  // row and configuration beats
  localparam int ROW_WIDTH = KEY_WIDTH + MEASURE_WIDTH;
  localparam int MASKS_WIDTH = SETS * DIMS;
  localparam int CONFIG_WIDTH = MASKS_WIDTH + SET_WIDTH + 2;
  localparam int CONFIG_FLUSH = MASKS_WIDTH + SET_WIDTH;
  localparam int CONFIG_LOAD = CONFIG_FLUSH + 1;

  // lane FIFO entry
  localparam int LANE_DEPTH = 6;

  typedef struct packed {
    logic [BANK_WIDTH-1:0] bank;
    logic [INDEX_WIDTH-1:0] index;
    logic [TAG_WIDTH-1:0] key;
    logic [MEASURE_WIDTH-1:0] measure;
  } lane_entry_t;

  // spill chain beat, output FIFO word
  localparam int POSITION_WIDTH = 2;
  localparam int CHAIN_WIDTH = POSITION_WIDTH + SPILL_WIDTH;
  localparam int BEAT_WIDTH = BANK_WIDTH + SPILL_WIDTH;
  localparam int WORD_WIDTH = BEAT_WIDTH + 1;
  localparam int OUTPUT_DEPTH = 8;

  // hash matrix, one row per hash bit; bank is bits 2:0, index bits 9:3
  localparam logic [TAG_WIDTH-1:0] HASH_ROW [10] = '{
    51'h05e66feb65b81,
    51'h71609c5cdb59a,
    51'h3053775268543,
    51'h0410f5824fa57,
    51'h5ac15fa0a41c2,
    51'h5607668e6f885,
    51'h00b5ca53f54f4,
    51'h2fc75f9508423,
    51'h4afd16454d6e0,
    51'h0cb448dd1dc70
  };

  function automatic logic [9:0] key_hash(input logic [TAG_WIDTH-1:0] tagged_key);
    logic [9:0] hash;
    for (int bit_index = 0; bit_index < 10; bit_index++) begin
      hash[bit_index] = ^(tagged_key & HASH_ROW[bit_index]);
    end
    return hash;
  endfunction

endpackage
