// Grazer-PRACH top level

module grazer_prach
  import prach_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        smp_valid,
  input  logic [25:0] smp_data,
  output logic        bin_valid,
  input  logic        bin_ready,
  output logic [63:0] bin_data,
  output logic [9:0]  bin_index,
  output logic        bin_antenna,
  input  logic        clk_ring,
  input  logic        rst_ring_n,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [12:0] scan_in,
  output logic [12:0] scan_out
);

  // Core reset
  logic core_rst_n;

  reset_sync u_core_reset (
    .clk(clk_core),
    .rst_async_n(rst_core_n),
    .scan_mode(scan_mode),
    .rst_n(core_rst_n)
  );

  // Tile resets, one flop beside each tile
  logic [TILES-1:0] tile_rst_n;

  for (genvar tile = 0; tile < TILES; tile++) begin : gen_tile_reset
    logic reset_stage;

    always_ff @(posedge clk_core) begin
      reset_stage <= core_rst_n;
    end

    assign tile_rst_n[tile] = scan_mode ? rst_core_n : reset_stage;
  end

  // Configuration and status
  logic cfg_enable;
  logic [5:0] cfg_stall_position;
  logic [3:0] cfg_stall_length;
  logic cfg_stall_enable;
  logic cfg_stall_sweep;
  logic discard_pulse;
  logic overrun_seen;
  logic preamble_done_pulse;
  logic seg_done_pulse;
  logic [15:0] seg_cycles;

  // Table access
  logic tbl_request;
  logic tbl_write;
  logic [7:0] tbl_address;
  logic [31:0] tbl_write_data;
  logic tbl_done;
  logic [31:0] tbl_read_data;

  // Sample buffer
  logic buffer_write_enable;
  logic [7:0] buffer_write_address;
  logic [31:0] buffer_write_data;
  logic buffer_read_enable;
  logic [7:0] buffer_read_address;
  logic [31:0] buffer_read_data;

  // Writer to feeder
  logic [1:0][1:0] slot_full;
  logic [1:0] writing;
  logic [1:0][6:0] write_position;
  logic last_writer;
  logic preamble_confirm;
  logic drop_request;
  logic drop_later;
  logic release_valid;
  logic release_antenna;
  logic release_slot;
  logic release_end;

  // Broadcast and stall
  logic [TILES-1:0] bc_valid;
  logic [TILES-1:0] bc_first;
  logic [TILES-1:0] bc_last;
  logic [TILES-1:0][23:0] bc_sample;
  logic [TILES-1:0] bc_stall;
  logic stall;

  // Seeds
  logic seeds_ready;
  logic seed_restart;
  logic [3:0] next_segment;
  logic [5:0] next_pass;
  logic standby_wanted;
  logic [3:0] standby_segment;
  logic standby_ready;
  logic [3:0] standby_held;
  logic seed_swap;
  logic [TILES-1:0] seed_valid;
  logic [TILES-1:0][1:0] seed_lane;
  logic [TILES-1:0][1:0] seed_kind;
  logic [TILES-1:0][27:0] seed_data;

  // Twiddle table
  logic table_enable;
  logic table_write;
  logic [7:0] table_address;
  logic [31:0] table_write_data;
  logic [31:0] table_read_data;

  // Results and descriptors
  logic [TILES-1:0] res_valid;
  logic [TILES-1:0][31:0] res_data;
  logic desc_push;
  logic [3:0] desc_segment;
  logic desc_antenna;
  logic [5:0] desc_pass;
  logic queue_full;
  logic [1:0][5:0] read_pass;
  logic [1:0] antenna_final;
  logic [1:0] antenna_cancel;
  logic [1:0] final_read;

  // Bank reads for the output
  logic out_read;
  logic [1:0] out_bank;
  logic [8:0] out_address;
  logic out_grant;
  logic [63:0] out_read_data;
  logic out_read_valid;

  // Sample side
  sample_writer u_sample_writer (
    .clk_core(clk_core),
    .rst_n(core_rst_n),
    .test_enable(scan_en),
    .smp_valid(smp_valid),
    .smp_data(smp_data),
    .cfg_enable(cfg_enable),
    .write_enable(buffer_write_enable),
    .write_address(buffer_write_address),
    .write_data(buffer_write_data),
    .slot_full(slot_full),
    .writing(writing),
    .write_position(write_position),
    .last_writer(last_writer),
    .preamble_confirm(preamble_confirm),
    .drop_request(drop_request),
    .drop_later(drop_later),
    .release_valid(release_valid),
    .release_antenna(release_antenna),
    .release_slot(release_slot),
    .release_end(release_end),
    .discard_pulse(discard_pulse),
    .overrun_seen(overrun_seen)
  );

  sram_2p_256x32 u_sample_buffer (
    .clk(clk_core),
    .write_enable(buffer_write_enable),
    .write_address(buffer_write_address),
    .write_data(buffer_write_data),
    .read_enable(buffer_read_enable),
    .read_address(buffer_read_address),
    .read_data(buffer_read_data)
  );

  feeder u_feeder (
    .clk_core(clk_core),
    .rst_n(core_rst_n),
    .test_enable(scan_en),
    .slot_full(slot_full),
    .drop_request(drop_request),
    .drop_later(drop_later),
    .writing(writing),
    .write_position(write_position),
    .last_writer(last_writer),
    .release_valid(release_valid),
    .release_antenna(release_antenna),
    .release_slot(release_slot),
    .release_end(release_end),
    .final_read(final_read),
    .read_enable(buffer_read_enable),
    .read_address(buffer_read_address),
    .read_data(buffer_read_data),
    .bc_valid(bc_valid),
    .bc_first(bc_first),
    .bc_last(bc_last),
    .bc_sample(bc_sample),
    .bc_stall(bc_stall),
    .stall(stall),
    .seeds_ready(seeds_ready),
    .seed_restart(seed_restart),
    .next_segment(next_segment),
    .next_pass(next_pass),
    .standby_wanted(standby_wanted),
    .standby_segment(standby_segment),
    .standby_ready(standby_ready),
    .standby_held(standby_held),
    .seed_swap(seed_swap),
    .desc_push(desc_push),
    .desc_segment(desc_segment),
    .desc_antenna(desc_antenna),
    .desc_pass(desc_pass),
    .queue_full(queue_full),
    .read_pass(read_pass),
    .cfg_stall_position(cfg_stall_position),
    .cfg_stall_length(cfg_stall_length),
    .cfg_stall_enable(cfg_stall_enable),
    .cfg_stall_sweep(cfg_stall_sweep),
    .seg_done_pulse(seg_done_pulse),
    .seg_cycles(seg_cycles)
  );

  seed_generator u_seed_generator (
    .clk_core(clk_core),
    .rst_n(core_rst_n),
    .test_enable(scan_en),
    .pass_start(desc_push),
    .stall(stall),
    .restart(seed_restart),
    .next_segment(next_segment),
    .next_pass(next_pass),
    .seeds_ready(seeds_ready),
    .standby_wanted(standby_wanted),
    .standby_segment(standby_segment),
    .standby_ready(standby_ready),
    .standby_held(standby_held),
    .swap(seed_swap),
    .seed_valid(seed_valid),
    .seed_lane(seed_lane),
    .seed_kind(seed_kind),
    .seed_data(seed_data),
    .table_enable(table_enable),
    .table_write(table_write),
    .table_address(table_address),
    .table_write_data(table_write_data),
    .table_read_data(table_read_data),
    .tbl_request(tbl_request),
    .tbl_write(tbl_write),
    .tbl_address(tbl_address),
    .tbl_write_data(tbl_write_data),
    .tbl_done(tbl_done),
    .tbl_read_data(tbl_read_data)
  );

  sram_1p_256x32 u_twiddle_table (
    .clk(clk_core),
    .enable(table_enable),
    .write(table_write),
    .address(table_address),
    .write_data(table_write_data),
    .read_data(table_read_data)
  );

  // Tiles
  logic [TILES-1:0][1:0] tile_scan_in;
  logic [TILES-1:0][1:0] unused_tile_scan_out;

  // Chain k (0 to 11) enters at tile k/2's chain k%2 and continues through a
  // share of the block's own flops, which are stitched after synthesis
  assign tile_scan_in = scan_in[11:0];

  prach_tile u_tile0 (
    .clk_core(clk_core),
    .rst_n(tile_rst_n[0]),
    .bc_valid(bc_valid[0]),
    .bc_first(bc_first[0]),
    .bc_last(bc_last[0]),
    .bc_sample(bc_sample[0]),
    .bc_stall(bc_stall[0]),
    .seed_valid(seed_valid[0]),
    .seed_lane(seed_lane[0]),
    .seed_kind(seed_kind[0]),
    .seed_data(seed_data[0]),
    .res_valid(res_valid[0]),
    .res_data(res_data[0]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(tile_scan_in[0]),
    .scan_out(unused_tile_scan_out[0])
  );

  prach_tile u_tile1 (
    .clk_core(clk_core),
    .rst_n(tile_rst_n[1]),
    .bc_valid(bc_valid[1]),
    .bc_first(bc_first[1]),
    .bc_last(bc_last[1]),
    .bc_sample(bc_sample[1]),
    .bc_stall(bc_stall[1]),
    .seed_valid(seed_valid[1]),
    .seed_lane(seed_lane[1]),
    .seed_kind(seed_kind[1]),
    .seed_data(seed_data[1]),
    .res_valid(res_valid[1]),
    .res_data(res_data[1]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(tile_scan_in[1]),
    .scan_out(unused_tile_scan_out[1])
  );

  prach_tile u_tile2 (
    .clk_core(clk_core),
    .rst_n(tile_rst_n[2]),
    .bc_valid(bc_valid[2]),
    .bc_first(bc_first[2]),
    .bc_last(bc_last[2]),
    .bc_sample(bc_sample[2]),
    .bc_stall(bc_stall[2]),
    .seed_valid(seed_valid[2]),
    .seed_lane(seed_lane[2]),
    .seed_kind(seed_kind[2]),
    .seed_data(seed_data[2]),
    .res_valid(res_valid[2]),
    .res_data(res_data[2]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(tile_scan_in[2]),
    .scan_out(unused_tile_scan_out[2])
  );

  prach_tile u_tile3 (
    .clk_core(clk_core),
    .rst_n(tile_rst_n[3]),
    .bc_valid(bc_valid[3]),
    .bc_first(bc_first[3]),
    .bc_last(bc_last[3]),
    .bc_sample(bc_sample[3]),
    .bc_stall(bc_stall[3]),
    .seed_valid(seed_valid[3]),
    .seed_lane(seed_lane[3]),
    .seed_kind(seed_kind[3]),
    .seed_data(seed_data[3]),
    .res_valid(res_valid[3]),
    .res_data(res_data[3]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(tile_scan_in[3]),
    .scan_out(unused_tile_scan_out[3])
  );

  prach_tile u_tile4 (
    .clk_core(clk_core),
    .rst_n(tile_rst_n[4]),
    .bc_valid(bc_valid[4]),
    .bc_first(bc_first[4]),
    .bc_last(bc_last[4]),
    .bc_sample(bc_sample[4]),
    .bc_stall(bc_stall[4]),
    .seed_valid(seed_valid[4]),
    .seed_lane(seed_lane[4]),
    .seed_kind(seed_kind[4]),
    .seed_data(seed_data[4]),
    .res_valid(res_valid[4]),
    .res_data(res_data[4]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(tile_scan_in[4]),
    .scan_out(unused_tile_scan_out[4])
  );

  prach_tile u_tile5 (
    .clk_core(clk_core),
    .rst_n(tile_rst_n[5]),
    .bc_valid(bc_valid[5]),
    .bc_first(bc_first[5]),
    .bc_last(bc_last[5]),
    .bc_sample(bc_sample[5]),
    .bc_stall(bc_stall[5]),
    .seed_valid(seed_valid[5]),
    .seed_lane(seed_lane[5]),
    .seed_kind(seed_kind[5]),
    .seed_data(seed_data[5]),
    .res_valid(res_valid[5]),
    .res_data(res_data[5]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(tile_scan_in[5]),
    .scan_out(unused_tile_scan_out[5])
  );

  // Result side
  result_collector u_result_collector (
    .clk_core(clk_core),
    .rst_n(core_rst_n),
    .test_enable(scan_en),
    .res_valid(res_valid),
    .res_data(res_data),
    .desc_push(desc_push),
    .desc_segment(desc_segment),
    .desc_antenna(desc_antenna),
    .desc_pass(desc_pass),
    .queue_full(queue_full),
    .preamble_confirm(preamble_confirm),
    .drop_request(drop_request),
    .antenna_final(antenna_final),
    .antenna_cancel(antenna_cancel),
    .out_read(out_read),
    .out_bank(out_bank),
    .out_address(out_address),
    .out_grant(out_grant),
    .out_read_data(out_read_data),
    .out_read_valid(out_read_valid)
  );

  bin_output u_bin_output (
    .clk_core(clk_core),
    .rst_n(core_rst_n),
    .test_enable(scan_en),
    .antenna_final(antenna_final),
    .final_read(final_read),
    .antenna_cancel(antenna_cancel),
    .read_pass(read_pass),
    .out_read(out_read),
    .out_bank(out_bank),
    .out_address(out_address),
    .out_grant(out_grant),
    .out_read_data(out_read_data),
    .out_read_valid(out_read_valid),
    .bin_valid(bin_valid),
    .bin_ready(bin_ready),
    .bin_data(bin_data),
    .bin_index(bin_index),
    .bin_antenna(bin_antenna),
    .preamble_done_pulse(preamble_done_pulse)
  );

  // Ring station and the core side of its crossings
  ring_control u_ring_control (
    .clk_ring(clk_ring),
    .rst_ring_n(rst_ring_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_mode(scan_mode),
    .test_enable(scan_en),
    .clk_core(clk_core),
    .core_rst_n(core_rst_n),
    .cfg_enable(cfg_enable),
    .cfg_stall_position(cfg_stall_position),
    .cfg_stall_length(cfg_stall_length),
    .cfg_stall_enable(cfg_stall_enable),
    .cfg_stall_sweep(cfg_stall_sweep),
    .tbl_request(tbl_request),
    .tbl_write(tbl_write),
    .tbl_address(tbl_address),
    .tbl_write_data(tbl_write_data),
    .tbl_done(tbl_done),
    .tbl_read_data(tbl_read_data),
    .discard_pulse(discard_pulse),
    .overrun_seen(overrun_seen),
    .preamble_done_pulse(preamble_done_pulse),
    .seg_done_pulse(seg_done_pulse),
    .seg_cycles(seg_cycles)
  );

  // The block's flops join the chains after synthesis: chain 12 (clk_ring)
  // holds only those, and every scan_out is driven once they are stitched
  logic unused_scan_in;

  assign unused_scan_in = scan_in[12];
  assign scan_out = '0;

endmodule
