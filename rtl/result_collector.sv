// Collects the tiles' result bursts into the four partial-sum banks. Each
// burst is matched with the oldest pass descriptor from the feeder, and every
// kept result is queued as a {real, imaginary} word for bank r mod 4 at address
// 256 a + 2 (r div 4) + mirror. The banks then write (segment 0) or add into
// their words, while the output reads finished words through the same ports
// with priority and gets each word three cycles after its grant. An antenna's
// final results go to the output only once both antennas have stored all of
// the preamble, and are dropped if the preamble is discarded before that.

module result_collector
  import prach_pkg::*;
(
  input  logic                   clk_core,
  input  logic                   rst_n,
  input  logic                   test_enable,
  input  logic [TILES-1:0]       res_valid,
  input  logic [TILES-1:0][31:0] res_data,
  input  logic                   desc_push,
  input  logic [3:0]             desc_segment,
  input  logic                   desc_antenna,
  input  logic [5:0]             desc_pass,
  output logic                   queue_full,
  input  logic                   preamble_confirm,
  input  logic                   drop_request,
  output logic [1:0]             antenna_final,
  output logic [1:0]             antenna_cancel,
  input  logic                   out_read,
  input  logic [1:0]             out_bank,
  input  logic [8:0]             out_address,
  output logic                   out_grant,
  output logic [63:0]            out_read_data,
  output logic                   out_read_valid
);

  // Tiles whose lanes fall in the same bank in every pair cycle form a group
  function automatic int tile_group(int tile);
    return (LANES * tile) % 4;
  endfunction

  function automatic int tile_column(int tile);
    int column;
    column = 0;
    for (int other = 0; other < tile; other++) begin
      if (tile_group(other) == tile_group(tile)) begin
        column++;
      end
    end
    return column;
  endfunction

  function automatic int row_width();
    int width;
    width = 0;
    for (int tile = 0; tile < TILES; tile++) begin
      if (tile_column(tile) + 1 > width) begin
        width = tile_column(tile) + 1;
      end
    end
    return width;
  endfunction

  // Most rows one bank receives in a pass, two per lane that reaches it
  function automatic int pass_rows();
    int most;
    int rows;
    bit reached;
    most = 0;
    for (int bank = 0; bank < 4; bank++) begin
      for (int pass = 0; pass < 4; pass++) begin
        rows = 0;
        for (int lane = 0; lane < LANES; lane++) begin
          reached = 1'b0;
          for (int tile = 0; tile < TILES; tile++) begin
            if ((GLOBAL_LANES * pass + LANES * tile + lane) % 4 == bank) begin
              reached = 1'b1;
            end
          end
          if (reached) begin
            rows += 2;
          end
        end
        if (rows > most) begin
          most = rows;
        end
      end
    end
    return most;
  endfunction

  localparam int WIDTH = row_width();
  localparam int ROWS = pass_rows();

  // With two sum slots a bank's queue empties within 30 cycles of the burst's
  // start, output reads included. The ten results of 18 lanes get a third.
  localparam int SUM_DEPTH = ROWS * WIDTH > 6 ? 3 : 2;
  localparam int PASS_PHASE = GLOBAL_LANES % 4;
  localparam int WORD_BITS = $clog2(RESULT_WORDS);
  localparam logic [WORD_BITS-1:0] LAST_WORD = WORD_BITS'(RESULT_WORDS - 1);

  // A queue holds one pass. If it still holds results this many cycles after
  // a burst started, queue_full stops the lanes before the next pass, at
  // least 64 cycles behind, can send its burst.
  localparam int DRAIN_LIMIT = 48;

  // Pass descriptors, of which two at most wait for their bursts
  localparam int DESC_DEPTH = 4;

  logic [1:0] desc_write_pointer;
  logic [1:0] desc_read_pointer;
  logic [DESC_DEPTH-1:0][3:0] desc_segments;
  logic [DESC_DEPTH-1:0] desc_antennas;
  logic [DESC_DEPTH-1:0][5:0] desc_passes;

  for (genvar slot = 0; slot < DESC_DEPTH; slot++) begin : gen_desc
    logic slot_load;
    logic slot_clk;
    logic [3:0] segment;
    logic antenna;
    logic [5:0] pass;

    assign slot_load = desc_push && desc_write_pointer == 2'(slot);

    clock_gate u_desc_gate (
      .clk(clk_core),
      .enable(slot_load),
      .test_enable(test_enable),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      segment <= desc_segment;
      antenna <= desc_antenna;
      pass <= desc_pass;
    end

    assign desc_segments[slot] = segment;
    assign desc_antennas[slot] = antenna;
    assign desc_passes[slot] = pass;
  end

  // The head descriptor is copied every cycle. Its burst comes dozens of
  // cycles after the push and after the previous burst, so the copy has long
  // settled by then.
  logic [3:0] head_segment;
  logic head_antenna;
  logic [5:0] head_pass;
  logic [8:0] pass_base;

  always_ff @(posedge clk_core) begin
    head_segment <= desc_segments[desc_read_pointer];
    head_antenna <= desc_antennas[desc_read_pointer];
    head_pass <= desc_passes[desc_read_pointer];
    pass_base <= 9'(desc_passes[desc_read_pointer] * GLOBAL_LANES);
  end

  // Burst position
  logic word_valid;
  logic [WORD_BITS-1:0] word_count;
  logic word_imag;
  logic word_mirror;
  logic [WORD_BITS-3:0] word_lane;
  logic burst_first;
  logic burst_last;

  assign word_valid = |res_valid;
  assign word_imag = word_count[0];
  assign word_mirror = word_count[1];
  assign word_lane = word_count[WORD_BITS-1:2];
  assign burst_first = word_valid && word_count == '0;
  assign burst_last = word_valid && word_count == LAST_WORD;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      word_count <= '0;
      desc_write_pointer <= '0;
      desc_read_pointer <= '0;
    end else begin
      if (word_valid) begin
        word_count <= burst_last ? '0 : word_count + 1'b1;
      end
      if (desc_push) begin
        desc_write_pointer <= desc_write_pointer + 1'b1;
      end
      if (burst_last) begin
        desc_read_pointer <= desc_read_pointer + 1'b1;
      end
    end
  end

  // Rotation, bank and address of each tile's word
  logic [TILES-1:0][8:0] tile_rotation;
  logic [TILES-1:0][1:0] tile_bank;
  logic [TILES-1:0][8:0] tile_address;
  logic [TILES-1:0] tile_keep;

  for (genvar tile = 0; tile < TILES; tile++) begin : gen_tile
    assign tile_rotation[tile] = pass_base + 9'(LANES * tile) + 9'(word_lane);
    assign tile_bank[tile] = 2'(PASS_PHASE * int'(head_pass[1:0]) + LANES * tile + int'(word_lane));
    assign tile_address[tile] = {head_antenna, tile_rotation[tile][8:2], word_mirror};
    assign tile_keep[tile] = tile_rotation[tile] < 9'(ROTATIONS) && !(tile_rotation[tile] == '0 && word_mirror);
  end

  // Banks
  logic row_fresh;
  logic [3:0] bank_busy;
  logic [3:0] bank_queue_busy;
  logic [3:0] bank_enable;
  logic [3:0] bank_write;
  logic [3:0][8:0] bank_address;
  logic [3:0][63:0] bank_write_data;
  logic [3:0][63:0] bank_read_data;
  logic [3:0][63:0] bank_capture;
  logic [3:0] bank_capture_output;

  assign row_fresh = head_segment == '0;

  for (genvar bank = 0; bank < 4; bank++) begin : gen_bank
    logic [WIDTH-1:0] row_hit;
    logic [WIDTH-1:0] row_keep;
    logic [WIDTH-1:0][8:0] row_address;
    logic [WIDTH-1:0][31:0] row_data;
    logic row_write_real;
    logic row_write;
    logic out_hit;

    always_comb begin
      row_hit = '0;
      row_keep = '0;
      row_address = '0;
      row_data = '0;
      for (int tile = 0; tile < TILES; tile++) begin
        if (tile_bank[tile] == 2'(bank)) begin
          row_hit[tile_column(tile)] = 1'b1;
          row_keep[tile_column(tile)] = tile_keep[tile];
          row_address[tile_column(tile)] = tile_address[tile];
          row_data[tile_column(tile)] = res_data[tile];
        end
      end
    end

    assign row_write_real = word_valid && !word_imag && |row_hit;
    assign row_write = word_valid && word_imag && |row_hit;
    assign out_hit = out_read && out_bank == 2'(bank);

    collector_bank #(
      .WIDTH(WIDTH),
      .ROWS(ROWS),
      .SUM_DEPTH(SUM_DEPTH)
    ) u_bank_control (
      .clk_core(clk_core),
      .rst_n(rst_n),
      .test_enable(test_enable),
      .burst_end(burst_last),
      .row_write_real(row_write_real),
      .row_write(row_write),
      .row_fresh(row_fresh),
      .row_keep(row_keep),
      .row_address(row_address),
      .row_data(row_data),
      .out_hit(out_hit),
      .out_address(out_address),
      .sram_enable(bank_enable[bank]),
      .sram_write(bank_write[bank]),
      .sram_address(bank_address[bank]),
      .sram_write_data(bank_write_data[bank]),
      .sram_read_data(bank_read_data[bank]),
      .capture(bank_capture[bank]),
      .capture_output(bank_capture_output[bank]),
      .queue_busy(bank_queue_busy[bank]),
      .busy(bank_busy[bank])
    );
  end

  sram_1p_512x64 u_bank0 (
    .clk(clk_core),
    .enable(bank_enable[0]),
    .write(bank_write[0]),
    .address(bank_address[0]),
    .write_data(bank_write_data[0]),
    .read_data(bank_read_data[0])
  );

  sram_1p_512x64 u_bank1 (
    .clk(clk_core),
    .enable(bank_enable[1]),
    .write(bank_write[1]),
    .address(bank_address[1]),
    .write_data(bank_write_data[1]),
    .read_data(bank_read_data[1])
  );

  sram_1p_512x64 u_bank2 (
    .clk(clk_core),
    .enable(bank_enable[2]),
    .write(bank_write[2]),
    .address(bank_address[2]),
    .write_data(bank_write_data[2]),
    .read_data(bank_read_data[2])
  );

  sram_1p_512x64 u_bank3 (
    .clk(clk_core),
    .enable(bank_enable[3]),
    .write(bank_write[3]),
    .address(bank_address[3]),
    .write_data(bank_write_data[3]),
    .read_data(bank_read_data[3])
  );

  // Output reads always win their bank. Each bank flags its capture register
  // in the cycle it holds the output's word, so the return needs no select
  // from the centre.
  logic [2:0] read_valid_delay;

  assign out_grant = out_read;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      read_valid_delay <= '0;
    end else begin
      read_valid_delay <= {read_valid_delay[1:0], out_read};
    end
  end

  assign out_read_valid = read_valid_delay[2];

  always_comb begin
    out_read_data = '0;
    for (int bank = 0; bank < 4; bank++) begin
      out_read_data = out_read_data | (bank_capture[bank] & {64{bank_capture_output[bank]}});
    end
  end

  // Queue guard and end of antenna
  logic [5:0] since_burst;
  logic final_pass;
  logic all_idle;
  logic [1:0] final_pending;
  logic [1:0] final_allowed;
  logic [1:0] final_fire;
  logic cancel_pending;
  logic [1:0] cancel_pointer;
  logic cancel_now;

  assign final_pass = head_segment == 4'(SEGMENTS - 1) && head_pass == 6'(PASSES - 1);
  assign all_idle = bank_busy == '0;
  assign final_fire = all_idle ? final_pending & final_allowed : 2'b00;

  // A discard acts once the bursts of the passes read before it are in
  assign cancel_now = cancel_pending && desc_read_pointer == cancel_pointer;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      since_burst <= 6'(DRAIN_LIMIT);
      queue_full <= 1'b0;
      final_pending <= '0;
      final_allowed <= '0;
      antenna_final <= '0;
      antenna_cancel <= '0;
      cancel_pending <= 1'b0;
      cancel_pointer <= '0;
    end else begin
      if (burst_first) begin
        since_burst <= '0;
      end else if (since_burst != 6'(DRAIN_LIMIT)) begin
        since_burst <= since_burst + 1'b1;
      end
      queue_full <= bank_queue_busy != '0 && since_burst == 6'(DRAIN_LIMIT);

      if (drop_request) begin
        cancel_pending <= 1'b1;
        cancel_pointer <= desc_write_pointer + 2'(desc_push);
      end else if (cancel_now) begin
        cancel_pending <= 1'b0;
      end

      antenna_cancel <= cancel_now ? final_pending & ~final_allowed : 2'b00;
      if (cancel_now) begin
        final_pending <= final_pending & final_allowed;
      end else begin
        final_pending <= final_pending & ~final_fire;
        if (burst_last && final_pass) begin
          final_pending[head_antenna] <= 1'b1;
        end
      end

      if (preamble_confirm) begin
        final_allowed <= 2'b11;
      end else begin
        final_allowed <= final_allowed & ~final_fire;
      end
      antenna_final <= final_fire;
    end
  end

endmodule
