// Hash lane: masks, tags and hashes one update for its lane FIFO
module quelea_hash_lane
  import quelea_pkg::*;
(
  input  logic                       valid,
  input  logic [SET_WIDTH-1:0]       set,
  input  logic [KEY_WIDTH-1:0]       key,
  input  logic [MEASURE_WIDTH-1:0]   measure,
  input  logic [DIMS-1:0]            mask,
  output logic                       push,
  output lane_entry_t                entry
);

  logic [KEY_WIDTH-1:0] masked_key;
  logic [TAG_WIDTH-1:0] tagged_key;
  logic [9:0] hash;

  always_comb begin
    for (int dim = 0; dim < DIMS; dim++) begin
      masked_key[dim*DIM_WIDTH +: DIM_WIDTH] = mask[dim] ? key[dim*DIM_WIDTH +: DIM_WIDTH] : '0;
    end
  end

  assign tagged_key = {set, masked_key};
  assign hash = key_hash(tagged_key);

  assign push = valid;
  assign entry.bank = hash[BANK_WIDTH-1:0];
  assign entry.index = hash[9:BANK_WIDTH];
  assign entry.key = tagged_key;
  assign entry.measure = measure;

endmodule
