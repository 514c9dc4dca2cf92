// The seed generator prepares the next pass's seeds while the current pass
// runs. For every global lane it reads the twiddle table for the even seed,
// the odd seed and the step, maps the quadrant and sends the word on the
// lane's tile seed bus. It starts once the current pass's first sample has
// been loaded into the lanes, and tells the feeder when the last word has
// reached the seed shadows. Near the end of a job it also reads the first even
// and odd seeds of the job that the feeder may take instead into a standby
// store, and sends them to all tiles at once when the feeder swaps. It also owns the
// table port, where the ring gets the cycles that the seed reads leave free.

module seed_generator
  import prach_pkg::*;
(
  input  logic                  clk_core,
  input  logic                  rst_n,
  input  logic                  test_enable,

  input  logic                  pass_start,
  input  logic                  stall,
  input  logic                  restart,
  input  logic [3:0]            next_segment,
  input  logic [5:0]            next_pass,
  output logic                  seeds_ready,
  input  logic                  standby_wanted,
  input  logic [3:0]            standby_segment,
  output logic                  standby_ready,
  output logic [3:0]            standby_held,
  input  logic                  swap,

  output logic [TILES-1:0]      seed_valid,
  output logic [TILES-1:0][1:0] seed_lane,
  output logic [TILES-1:0][1:0] seed_kind,
  output logic [TILES-1:0][27:0] seed_data,

  output logic                  table_enable,
  output logic                  table_write,
  output logic [7:0]            table_address,
  output logic [31:0]           table_write_data,
  input  logic [31:0]           table_read_data,

  input  logic                  tbl_request,
  input  logic                  tbl_write,
  input  logic [7:0]            tbl_address,
  input  logic [31:0]           tbl_write_data,
  output logic                  tbl_done,
  output logic [31:0]           tbl_read_data
);

  localparam int TILE_BITS = $clog2(TILES);
  localparam logic [TILE_BITS-1:0] LAST_TILE = TILE_BITS'(TILES - 1);
  localparam logic [1:0] LAST_LANE = 2'(LANES - 1);
  localparam int TILE_LANE_BITS = LANES > 1 ? $clog2(LANES) : 1;

  // A swap's words reach the shadows before the lanes take them only with up
  // to two lanes a tile, so with more lanes there is no standby
  localparam bit STANDBY_IN_TIME = LANES <= 2;

  // The first sample reaches the operand registers four unstalled edges after
  // its read edge, and the lanes take their seeds within two more unstalled
  // cycles.
  localparam logic [2:0] LOAD_EDGES = 3'd6;

  // Last word on the bus four cycles after its read is issued, and in the
  // seed shadows two cycles later
  localparam logic [2:0] SETTLE_CYCLES = 3'd5;

  // Lanes loaded with the current pass's seeds
  logic lanes_loaded;
  logic [2:0] load_count;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      lanes_loaded <= 1'b1;
      load_count <= '0;
    end else if (pass_start) begin
      lanes_loaded <= 1'b0;
      load_count <= '0;
    end else if (!lanes_loaded && !stall) begin
      load_count <= load_count + 3'd1;
      if (load_count == LOAD_EDGES - 3'd1) begin
        lanes_loaded <= 1'b1;
      end
    end
  end

  // Ring access state
  logic ring_busy;
  logic ring_served;
  logic ring_waiting;
  logic ring_grant;
  logic table_update;

  assign ring_waiting = tbl_request && !ring_busy && !ring_served;

  // Read sequence: tile, then lane, then even, odd and step
  logic running;
  logic [2:0] settle;
  logic stale;
  logic [3:0] work_segment;
  logic [8:0] work_rotation;
  logic [TILE_BITS-1:0] work_tile;
  logic [1:0] work_lane;
  logic [1:0] work_kind;

  logic settling;
  logic start;
  logic start_standby;
  logic standby_run;
  logic standby_abort;
  logic standby_valid;
  logic sending;
  logic yield;
  logic issue;
  logic last_issue;

  assign settling = settle != 3'd0;
  assign start = !running && !settling && !seeds_ready && lanes_loaded && !pass_start && !sending;

  // Standby reads run only while the next pass's seeds are ready. They begin
  // in the second-to-last pass of a job and may run on into the last, where
  // the next job's seeds wait for them.
  assign start_standby = !running && !settling && seeds_ready && !pass_start && !sending
                         && STANDBY_IN_TIME && standby_wanted
                         && !(standby_valid && standby_held == standby_segment)
                         && !restart && !swap && !table_update;
  assign standby_abort = standby_run && (restart || table_update);

  // A waiting ring access gets the cycle before each tile's words
  assign yield = ring_waiting && work_lane == 2'd0 && work_kind == SEED_EVEN;
  assign issue = running && !yield;
  // Standby reads skip the steps, which a first pass shares with every segment
  logic [1:0] last_kind;

  assign last_kind = standby_run ? SEED_ODD : SEED_STEP;
  assign last_issue = issue && work_tile == LAST_TILE && work_lane == LAST_LANE && work_kind == last_kind;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      settle <= '0;
      standby_run <= 1'b0;
      work_segment <= '0;
      work_rotation <= '0;
      work_tile <= '0;
      work_lane <= '0;
      work_kind <= '0;
    end else if (start || start_standby) begin
      running <= 1'b1;
      standby_run <= start_standby;
      work_segment <= start ? next_segment : standby_segment;
      work_rotation <= start ? 9'(GLOBAL_LANES) * 9'(next_pass) : 9'd0;
      work_tile <= '0;
      work_lane <= '0;
      work_kind <= '0;
    end else if (standby_abort) begin
      running <= 1'b0;
      settle <= '0;
      standby_run <= 1'b0;
    end else begin
      if (settling) begin
        settle <= settle - 3'd1;
      end

      if (settle == 3'd1) begin
        standby_run <= 1'b0;
      end

      if (issue) begin
        if (work_kind == last_kind) begin
          work_kind <= SEED_EVEN;
          work_rotation <= work_rotation + 9'd1;
          if (work_lane == LAST_LANE) begin
            work_lane <= '0;
            work_tile <= work_tile + TILE_BITS'(1);
          end else begin
            work_lane <= work_lane + 2'd1;
          end
        end else begin
          work_kind <= work_kind + 2'd1;
        end
      end

      if (last_issue) begin
        running <= 1'b0;
        settle <= SETTLE_CYCLES;
      end
    end
  end

  // A drop changes the pass, and a table write the words, so seeds being
  // made or already sent are made again.
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      stale <= 1'b0;
      seeds_ready <= 1'b0;
    end else begin
      if (start) begin
        stale <= restart || table_update;
      end else if (running || settling) begin
        stale <= stale || restart || table_update;
      end

      if (settle == 3'd1 && !standby_run && !stale && !restart && !table_update) begin
        seeds_ready <= 1'b1;
      end else if (pass_start || restart || table_update) begin
        seeds_ready <= 1'b0;
      end
    end
  end

  // Standby state. The store holds a segment's first even and odd seeds, and
  // the step seeds of a first pass do not depend on the segment, so a swap
  // keeps the steps already in the shadows.
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      standby_valid <= 1'b0;
      standby_held <= '0;
    end else if (start_standby || swap || table_update) begin
      standby_valid <= 1'b0;
    end else if (settle == 3'd1 && standby_run && !standby_abort) begin
      standby_valid <= 1'b1;
      standby_held <= work_segment;
    end
  end

  assign standby_ready = standby_valid && seeds_ready && !sending;

  // Table index of the word being issued
  logic [3:0] even_turns;
  logic [9:0] even_exponent;
  logic [9:0] odd_exponent;
  logic [9:0] step_exponent;
  logic [9:0] exponent;
  logic quarter_step;
  logic [1:0] issue_kind;
  logic [1:0] issue_quadrant;

  assign even_turns = 4'(work_segment * work_rotation[3:0]);
  assign even_exponent = {even_turns, 6'd0};
  assign odd_exponent = even_exponent + 10'(work_rotation);
  assign step_exponent = {work_rotation, 1'b0};

  always_comb begin
    case (work_kind)
      SEED_EVEN: exponent = even_exponent;
      SEED_ODD: exponent = odd_exponent;
      default: exponent = step_exponent;
    endcase
  end

  // Rotations 0, 128, 256 and 384 step by exact quarter turns
  assign quarter_step = work_kind == SEED_STEP && work_rotation[6:0] == 7'd0;
  assign issue_kind = quarter_step ? SEED_QUARTER : work_kind;
  assign issue_quadrant = quarter_step ? work_rotation[8:7] : exponent[9:8];

  // Table pins
  assign ring_grant = ring_waiting && !issue;
  assign table_update = ring_grant && tbl_write;

  logic write_data_clk;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      table_enable <= 1'b0;
      table_write <= 1'b0;
      table_address <= '0;
    end else begin
      table_enable <= issue || ring_grant;
      table_write <= table_update;
      table_address <= issue ? exponent[7:0] : tbl_address;
    end
  end

  clock_gate u_write_data_gate (
    .clk(clk_core),
    .enable(table_update),
    .test_enable(test_enable),
    .gated_clk(write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    table_write_data <= tbl_write_data;
  end

  // Access tags, from the pins to the capture register
  logic access_seed;
  logic access_standby;
  logic access_ring;
  logic access_read;
  logic [TILE_BITS-1:0] access_tile;
  logic [1:0] access_lane;
  logic [1:0] access_kind;
  logic [1:0] access_quadrant;

  logic output_seed;
  logic output_standby;
  logic output_ring;
  logic output_read;
  logic [TILE_BITS-1:0] output_tile;
  logic [1:0] output_lane;
  logic [1:0] output_kind;
  logic [1:0] output_quadrant;

  logic capture_seed;
  logic capture_standby;
  logic capture_ring;
  logic [TILE_BITS-1:0] capture_tile;
  logic [1:0] capture_lane;
  logic [1:0] capture_kind;
  logic [1:0] capture_quadrant;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      access_seed <= 1'b0;
      access_standby <= 1'b0;
      access_ring <= 1'b0;
      access_read <= 1'b0;
      access_tile <= '0;
      access_lane <= '0;
      access_kind <= '0;
      access_quadrant <= '0;
      output_seed <= 1'b0;
      output_standby <= 1'b0;
      output_ring <= 1'b0;
      output_read <= 1'b0;
      output_tile <= '0;
      output_lane <= '0;
      output_kind <= '0;
      output_quadrant <= '0;
      capture_seed <= 1'b0;
      capture_standby <= 1'b0;
      capture_ring <= 1'b0;
      capture_tile <= '0;
      capture_lane <= '0;
      capture_kind <= '0;
      capture_quadrant <= '0;
    end else begin
      access_seed <= issue;
      access_standby <= standby_run;
      access_ring <= ring_grant;
      access_read <= issue || (ring_grant && !tbl_write);
      access_tile <= work_tile;
      access_lane <= work_lane;
      access_kind <= issue_kind;
      access_quadrant <= issue_quadrant;

      output_seed <= access_seed;
      output_standby <= access_standby;
      output_ring <= access_ring;
      output_read <= access_read;
      output_tile <= access_tile;
      output_lane <= access_lane;
      output_kind <= access_kind;
      output_quadrant <= access_quadrant;

      capture_seed <= output_seed;
      capture_standby <= output_standby;
      capture_ring <= output_ring;
      capture_tile <= output_tile;
      capture_lane <= output_lane;
      capture_kind <= output_kind;
      capture_quadrant <= output_quadrant;
    end
  end

  // Capture register at the table pins
  logic capture_clk;
  logic [31:0] capture_word;

  clock_gate u_capture_gate (
    .clk(clk_core),
    .enable(output_read),
    .test_enable(test_enable),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_word <= table_read_data;
  end

  // Ring answer
  assign tbl_done = capture_ring;
  assign tbl_read_data = capture_word;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      ring_busy <= 1'b0;
      ring_served <= 1'b0;
    end else begin
      if (ring_grant) begin
        ring_busy <= 1'b1;
      end else if (capture_ring) begin
        ring_busy <= 1'b0;
      end

      // The request stays high until it has seen tbl_done
      if (capture_ring) begin
        ring_served <= 1'b1;
      end else if (!tbl_request) begin
        ring_served <= 1'b0;
      end
    end
  end

  // Quadrant map: T = (C, -S), (-S, -C), (-C, S), (S, C) for q = 0 to 3
  logic [12:0] cosine;
  logic [12:0] sine;
  logic [12:0] real_magnitude;
  logic [12:0] imag_magnitude;
  logic real_negative;
  logic imag_negative;
  logic [13:0] seed_real;
  logic [13:0] seed_imag;
  logic [27:0] seed_word;
  logic [5:0] unused_word_bits;

  assign cosine = capture_word[12:0];
  assign sine = capture_word[28:16];
  assign unused_word_bits = {capture_word[31:29], capture_word[15:13]};

  assign real_magnitude = capture_quadrant[0] ? sine : cosine;
  assign imag_magnitude = capture_quadrant[0] ? cosine : sine;
  assign real_negative = capture_quadrant[0] ^ capture_quadrant[1];
  assign imag_negative = !capture_quadrant[1];

  assign seed_real = real_negative ? 14'd0 - {1'b0, real_magnitude} : {1'b0, real_magnitude};
  assign seed_imag = imag_negative ? 14'd0 - {1'b0, imag_magnitude} : {1'b0, imag_magnitude};

  assign seed_word = capture_kind == SEED_QUARTER ? {26'd0, capture_quadrant} : {seed_real, seed_imag};

  // Swap: each tile's even seeds, then its odd seeds, one word a cycle
  logic [1:0] send_lane;
  logic send_odd;
  logic send_last;

  assign send_last = send_odd && send_lane == LAST_LANE;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      sending <= 1'b0;
      send_lane <= '0;
      send_odd <= 1'b0;
    end else if (swap) begin
      sending <= 1'b1;
      send_lane <= '0;
      send_odd <= 1'b0;
    end else if (sending) begin
      sending <= !send_last;
      send_lane <= send_lane == LAST_LANE ? 2'd0 : send_lane + 2'd1;
      send_odd <= send_odd || send_lane == LAST_LANE;
    end
  end

  // Seed bus registers beside the tiles, with the standby store
  for (genvar tile = 0; tile < TILES; tile++) begin : gen_bus
    logic load;
    logic bus_clk;
    logic [LANES-1:0][1:0][27:0] standby_word;

    for (genvar lane = 0; lane < LANES; lane++) begin : gen_standby
      for (genvar kind = 0; kind < 2; kind++) begin : gen_kind
        logic standby_load;
        logic standby_clk;

        assign standby_load = capture_seed && capture_standby
                              && capture_tile == TILE_BITS'(tile)
                              && capture_lane == 2'(lane)
                              && capture_kind == 2'(kind);

        clock_gate u_standby_gate (
          .clk(clk_core),
          .enable(standby_load),
          .test_enable(test_enable),
          .gated_clk(standby_clk)
        );

        always_ff @(posedge standby_clk) begin
          standby_word[lane][kind] <= seed_word;
        end
      end
    end

    assign load = capture_seed && !capture_standby && capture_tile == TILE_BITS'(tile) || sending;

    always_ff @(posedge clk_core or negedge rst_n) begin
      if (!rst_n) begin
        seed_valid[tile] <= 1'b0;
      end else begin
        seed_valid[tile] <= load;
      end
    end

    clock_gate u_bus_gate (
      .clk(clk_core),
      .enable(load),
      .test_enable(test_enable),
      .gated_clk(bus_clk)
    );

    logic [1:0] lane;
    logic [1:0] kind;
    logic [27:0] word;

    always_ff @(posedge bus_clk or negedge rst_n) begin
      if (!rst_n) begin
        lane <= '0;
        kind <= '0;
      end else if (sending) begin
        lane <= send_lane;
        kind <= send_odd ? SEED_ODD : SEED_EVEN;
      end else begin
        lane <= capture_lane;
        kind <= capture_kind;
      end
    end

    always_ff @(posedge bus_clk) begin
      word <= sending ? standby_word[send_lane[TILE_LANE_BITS-1:0]][send_odd] : seed_word;
    end

    assign seed_lane[tile] = lane;
    assign seed_kind[tile] = kind;
    assign seed_data[tile] = word;
  end

endmodule
