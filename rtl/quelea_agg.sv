// Quelea-AGG grouping-set hash aggregation unit, top level
//
// Rows enter at the west end, where the intake hands each row's updates to the
// hash lanes, and the allocator and crossbar send at most one merged update per
// bank and cycle, against update credits, down the spine to the eight banks. Partials
// and flushed entries come back on two spill chains, one per bank row, to the collector
// at the east end, which writes them into the FIFO to the clk_noc result stream.
//
// A row taken in core cycle t whose updates meet no conflict is handled in:
//   t      intake slot
//   t+1    hash lane, lane FIFO
//   t+2    allocator, lane output registers
//   t+3    crossbar merge, launch register
//   t+4    spine wire, landing register in front of the bank
//   t+5    bank port register
//   t+6    bank B0, SRAM read
//   t+7    bank B1, key compare
//   t+8    bank B2, accumulators written at the end of the cycle
module quelea_agg
  import quelea_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic          clk_core,
  input  logic          rst_core_n,
  input  logic          clk_noc,
  input  logic          rst_noc_n,
  input  logic [127:0]  row_tdata,
  input  logic [0:0]    row_tuser,
  input  logic          row_tvalid,
  output logic          row_tready,
  output logic [255:0]  res_tdata,
  output logic          res_tlast,
  output logic          res_tvalid,
  input  logic          res_tready,
  input  logic          scan_en,
  input  logic          scan_mode,
  input  logic [31:0]   scan_in,
  output logic [31:0]   scan_out
);

  localparam int CHAIN_STAGES = BANKS / 2;

  // resets
  logic core_rst_n;
  logic noc_rst_n;

  // intake and control
  logic run;
  logic config_release;
  logic config_held;
  logic [CONFIG_WIDTH-1:0] config_word;
  logic lanes_empty;
  logic flush;
  logic [MASKS_WIDTH-1:0] set_masks;
  logic [SET_WIDTH-1:0] set_count;
  logic [SET_WIDTH-1:0] set_count_next;

  // lanes
  logic [LANES-1:0] lane_valid;
  logic [LANES-1:0][SET_WIDTH-1:0] lane_set;
  logic [LANES-1:0][DIMS-1:0] lane_mask;
  logic [LANES-1:0][KEY_WIDTH-1:0] lane_row_key;
  logic [LANES-1:0][MEASURE_WIDTH-1:0] lane_row_measure;
  logic [LANES-1:0] lane_push;
  lane_entry_t [LANES-1:0] lane_push_entry;
  lane_entry_t [LANES-1:0] oldest;
  lane_entry_t [LANES-1:0] second;
  logic [LANES-1:0] has_oldest;
  logic [LANES-1:0] has_second;
  logic [LANES-1:0] pop_oldest;
  logic [LANES-1:0] pop_second;

  // allocator and crossbar
  logic [BANKS-1:0][LANES-1:0] bank_mask;
  logic [LANES-1:0][TAG_WIDTH-1:0] lane_key;
  logic [LANES-1:0][INDEX_WIDTH-1:0] lane_index;
  logic [LANES-1:0][MEASURE_WIDTH-1:0] lane_measure;
  logic [LANES-1:0] group_max;
  logic credits_home;
  logic [BANKS-1:0] merge_valid;
  logic [BANKS-1:0][TAG_WIDTH-1:0] merge_key;
  logic [BANKS-1:0][INDEX_WIDTH-1:0] merge_index;
  logic [BANKS-1:0][UPD_SUM_WIDTH-1:0] merge_sum;
  logic [BANKS-1:0][UPD_COUNT_WIDTH-1:0] merge_count;
  logic [BANKS-1:0][MEASURE_WIDTH-1:0] merge_max;

  // launch registers, west end of the spine
  logic [BANKS-1:0] launch_reset_n;
  logic [BANKS-1:0] launch_valid;
  logic [BANKS-1:0][TAG_WIDTH-1:0] launch_key;
  logic [BANKS-1:0][INDEX_WIDTH-1:0] launch_index;
  logic [BANKS-1:0][UPD_SUM_WIDTH-1:0] launch_sum;
  logic [BANKS-1:0][UPD_COUNT_WIDTH-1:0] launch_count;
  logic [BANKS-1:0][MEASURE_WIDTH-1:0] launch_max;
  logic [BANKS-1:0] launch_flush;
  logic [BANKS-1:0] credit_return;
  logic [BANKS-1:0] bank_idle;

  // landing registers, in front of each bank
  logic [BANKS-1:0] landing_reset_n;
  logic [BANKS-1:0] landing_valid;
  logic [BANKS-1:0][TAG_WIDTH-1:0] landing_key;
  logic [BANKS-1:0][INDEX_WIDTH-1:0] landing_index;
  logic [BANKS-1:0][UPD_SUM_WIDTH-1:0] landing_sum;
  logic [BANKS-1:0][UPD_COUNT_WIDTH-1:0] landing_count;
  logic [BANKS-1:0][MEASURE_WIDTH-1:0] landing_max;
  logic [BANKS-1:0] landing_flush;
  logic [BANKS-1:0] landing_credit;
  logic [BANKS-1:0] landing_idle;

  // bank ports
  logic [BANKS-1:0] upd_credit;
  logic [BANKS-1:0] ctl_idle;
  logic [BANKS-1:0] spl_valid;
  logic [BANKS-1:0][SPILL_WIDTH-1:0] spl_data;
  logic [BANKS-1:0] spl_credit;

  // spill chains
  logic [BANKS-1:0] chain_valid;
  logic [BANKS-1:0][CHAIN_WIDTH-1:0] chain_beat;
  logic [BANKS-1:0] chain_busy;
  logic [BANKS-1:0] chain_take;

  // collector, FIFO and output register
  logic fifo_write;
  logic [WORD_WIDTH-1:0] fifo_write_word;
  logic fifo_full;
  logic fifo_read;
  logic [WORD_WIDTH-1:0] fifo_read_word;
  logic fifo_empty;
  logic chains_busy_east;
  logic flush_done_east;

  // reset synchronizers
  quelea_reset_sync u_core_reset_sync (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .scan_mode(scan_mode),
    .rst_sync_n(core_rst_n)
  );

  quelea_reset_sync u_noc_reset_sync (
    .clk(clk_noc),
    .rst_n(rst_noc_n),
    .scan_mode(scan_mode),
    .rst_sync_n(noc_rst_n)
  );

  // intake
  quelea_intake #(
    .LANES(LANES)
  ) u_intake (
    .clk_core(clk_core),
    .rst_n(core_rst_n),
    .rst_core_n(rst_core_n),
    .row_tdata(row_tdata[ROW_WIDTH-1:0]),
    .row_tuser(row_tuser[0]),
    .row_tvalid(row_tvalid),
    .row_tready(row_tready),
    .run(run),
    .set_count(set_count),
    .set_count_next(set_count_next),
    .config_release(config_release),
    .config_held(config_held),
    .config_word(config_word),
    .lanes_empty(lanes_empty),
    .lane_pop(pop_oldest | pop_second),
    .lane_valid(lane_valid),
    .set_masks(set_masks),
    .lane_set(lane_set),
    .lane_mask(lane_mask),
    .lane_key(lane_row_key),
    .lane_measure(lane_row_measure)
  );

  quelea_control u_control (
    .clk_core(clk_core),
    .rst_n(core_rst_n),
    .config_held(config_held),
    .config_word(config_word),
    .lanes_empty(lanes_empty),
    .credits_home(credits_home),
    .bank_idle(bank_idle),
    .chains_busy_east(chains_busy_east),
    .flush_done_east(flush_done_east),
    .run(run),
    .config_release(config_release),
    .flush(flush),
    .set_masks(set_masks),
    .set_count(set_count),
    .set_count_next(set_count_next)
  );

  // hash lanes and lane FIFOs
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    quelea_hash_lane u_hash (
      .valid(lane_valid[lane]),
      .set(lane_set[lane]),
      .key(lane_row_key[lane]),
      .measure(lane_row_measure[lane]),
      .mask(lane_mask[lane]),
      .push(lane_push[lane]),
      .entry(lane_push_entry[lane])
    );

    quelea_lane_fifo u_fifo (
      .clk_core(clk_core),
      .rst_n(core_rst_n),
      .scan_en(scan_en),
      .push(lane_push[lane]),
      .push_entry(lane_push_entry[lane]),
      .pop_oldest(pop_oldest[lane]),
      .pop_second(pop_second[lane]),
      .oldest(oldest[lane]),
      .second(second[lane]),
      .has_oldest(has_oldest[lane]),
      .has_second(has_second[lane])
    );
  end

  // allocator and crossbar
  quelea_allocator #(
    .LANES(LANES)
  ) u_allocator (
    .clk_core(clk_core),
    .rst_n(core_rst_n),
    .oldest(oldest),
    .second(second),
    .has_oldest(has_oldest),
    .has_second(has_second),
    .credit_return(credit_return),
    .pop_oldest(pop_oldest),
    .pop_second(pop_second),
    .bank_mask(bank_mask),
    .lane_key(lane_key),
    .lane_index(lane_index),
    .lane_measure(lane_measure),
    .group_max(group_max),
    .credits_home(credits_home)
  );

  quelea_crossbar #(
    .LANES(LANES)
  ) u_crossbar (
    .bank_mask(bank_mask),
    .lane_key(lane_key),
    .lane_index(lane_index),
    .lane_measure(lane_measure),
    .group_max(group_max),
    .upd_valid(merge_valid),
    .upd_key(merge_key),
    .upd_index(merge_index),
    .upd_sum(merge_sum),
    .upd_count(merge_count),
    .upd_max(merge_max)
  );

  // spine, banks and spill chain stages
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    quelea_spine_stage u_launch (
      .clk_core(clk_core),
      .reset_in_n(core_rst_n),
      .reset_out_n(launch_reset_n[bank]),
      .upd_valid_in(merge_valid[bank]),
      .upd_key_in(merge_key[bank]),
      .upd_index_in(merge_index[bank]),
      .upd_sum_in(merge_sum[bank]),
      .upd_count_in(merge_count[bank]),
      .upd_max_in(merge_max[bank]),
      .flush_in(flush),
      .upd_valid_out(launch_valid[bank]),
      .upd_key_out(launch_key[bank]),
      .upd_index_out(launch_index[bank]),
      .upd_sum_out(launch_sum[bank]),
      .upd_count_out(launch_count[bank]),
      .upd_max_out(launch_max[bank]),
      .flush_out(launch_flush[bank]),
      .credit_in(landing_credit[bank]),
      .idle_in(landing_idle[bank]),
      .credit_out(credit_return[bank]),
      .idle_out(bank_idle[bank])
    );

    quelea_spine_stage u_landing (
      .clk_core(clk_core),
      .reset_in_n(launch_reset_n[bank]),
      .reset_out_n(landing_reset_n[bank]),
      .upd_valid_in(launch_valid[bank]),
      .upd_key_in(launch_key[bank]),
      .upd_index_in(launch_index[bank]),
      .upd_sum_in(launch_sum[bank]),
      .upd_count_in(launch_count[bank]),
      .upd_max_in(launch_max[bank]),
      .flush_in(launch_flush[bank]),
      .upd_valid_out(landing_valid[bank]),
      .upd_key_out(landing_key[bank]),
      .upd_index_out(landing_index[bank]),
      .upd_sum_out(landing_sum[bank]),
      .upd_count_out(landing_count[bank]),
      .upd_max_out(landing_max[bank]),
      .flush_out(landing_flush[bank]),
      .credit_in(upd_credit[bank]),
      .idle_in(ctl_idle[bank]),
      .credit_out(landing_credit[bank]),
      .idle_out(landing_idle[bank])
    );

    agg_bank u_bank (
      .clk_core(clk_core),
      .rst_n(landing_reset_n[bank]),
      .upd_valid(landing_valid[bank]),
      .upd_key(landing_key[bank]),
      .upd_index(landing_index[bank]),
      .upd_sum(landing_sum[bank]),
      .upd_count(landing_count[bank]),
      .upd_max(landing_max[bank]),
      .upd_credit(upd_credit[bank]),
      .spl_valid(spl_valid[bank]),
      .spl_data(spl_data[bank]),
      .spl_credit(spl_credit[bank]),
      .ctl_flush(landing_flush[bank]),
      .ctl_idle(ctl_idle[bank]),
      .scan_en(scan_en),
      .scan_in(scan_in[2*bank +: 2]),
      .scan_out(scan_out[2*bank +: 2])
    );

    // Banks 0 to 3 form the north chain and banks 4 to 7 the south chain, each
    // running west to east, so the first stage of a chain has no upstream.
    if (bank % CHAIN_STAGES == 0) begin : g_chain_start
      quelea_spill_stage #(
        .POSITION(POSITION_WIDTH'(bank % CHAIN_STAGES))
      ) u_spill (
        .clk_core(clk_core),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .spl_valid(spl_valid[bank]),
        .spl_data(spl_data[bank]),
        .spl_credit(spl_credit[bank]),
        .up_valid(1'b0),
        .up_beat('0),
        .up_busy(1'b0),
        .up_take(),
        .out_valid(chain_valid[bank]),
        .out_beat(chain_beat[bank]),
        .busy(chain_busy[bank]),
        .out_take(chain_take[bank])
      );
    end else begin : g_chain_next
      quelea_spill_stage #(
        .POSITION(POSITION_WIDTH'(bank % CHAIN_STAGES))
      ) u_spill (
        .clk_core(clk_core),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .spl_valid(spl_valid[bank]),
        .spl_data(spl_data[bank]),
        .spl_credit(spl_credit[bank]),
        .up_valid(chain_valid[bank-1]),
        .up_beat(chain_beat[bank-1]),
        .up_busy(chain_busy[bank-1]),
        .up_take(chain_take[bank-1]),
        .out_valid(chain_valid[bank]),
        .out_beat(chain_beat[bank]),
        .busy(chain_busy[bank]),
        .out_take(chain_take[bank])
      );
    end
  end

  // The top's own chains are stitched in the layout.
  assign scan_out[31:2*BANKS] = '0;

  // collector, output FIFO and result stream
  quelea_collector u_collector (
    .clk_core(clk_core),
    .rst_n(core_rst_n),
    .north_valid(chain_valid[CHAIN_STAGES-1]),
    .north_beat(chain_beat[CHAIN_STAGES-1]),
    .north_busy(chain_busy[CHAIN_STAGES-1]),
    .north_take(chain_take[CHAIN_STAGES-1]),
    .south_valid(chain_valid[BANKS-1]),
    .south_beat(chain_beat[BANKS-1]),
    .south_busy(chain_busy[BANKS-1]),
    .south_take(chain_take[BANKS-1]),
    .full(fifo_full),
    .write(fifo_write),
    .write_word(fifo_write_word),
    .chains_busy(chains_busy_east),
    .flush_done(flush_done_east)
  );

  quelea_async_fifo u_output_fifo (
    .clk_core(clk_core),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .write(fifo_write),
    .write_word(fifo_write_word),
    .full(fifo_full),
    .clk_noc(clk_noc),
    .noc_rst_n(noc_rst_n),
    .read(fifo_read),
    .read_word(fifo_read_word),
    .empty(fifo_empty)
  );

  quelea_output_register u_output (
    .clk_noc(clk_noc),
    .rst_n(noc_rst_n),
    .rst_noc_n(rst_noc_n),
    .scan_en(scan_en),
    .empty(fifo_empty),
    .read_word(fifo_read_word),
    .read(fifo_read),
    .res_tdata(res_tdata),
    .res_tlast(res_tlast),
    .res_tvalid(res_tvalid),
    .res_tready(res_tready)
  );

endmodule
