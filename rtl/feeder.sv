// The feeder reads the sample buffer one sample per cycle and broadcasts each
// sample to the tiles five cycles ahead of the lanes' operands. It works in
// jobs of one segment of one antenna (35 passes of 64 samples), each antenna's
// segments in order and the two antennas in the order in which their slots
// fill, with antenna 0 at most two jobs and antenna 1 one job ahead of the
// other. It also owns the global stall. The stall register and the read enable
// come from one decision, so the buffer is idle in exactly the stalled cycles.
// A drop ends the dropped antennas' pass in progress and starts them again at
// segment 0. The next job is chosen from the slots' fill two passes before
// the end of a job, so that its seeds and the other candidate's first seeds,
// which the seed generator keeps on standby, are both ready when the job ends.
// Whichever slot fills first then goes at once.

module feeder
  import prach_pkg::*;
(
  input  logic                  clk_core,
  input  logic                  rst_n,
  input  logic                  test_enable,

  input  logic [1:0][1:0]       slot_full,
  input  logic                  drop_request,
  input  logic                  drop_later,
  input  logic [1:0]            writing,
  input  logic [1:0][6:0]       write_position,
  input  logic                  last_writer,
  output logic                  release_valid,
  output logic                  release_antenna,
  output logic                  release_slot,
  output logic                  release_end,
  output logic [1:0]            final_read,

  output logic                  read_enable,
  output logic [7:0]            read_address,
  input  logic [31:0]           read_data,

  output logic [TILES-1:0]      bc_valid,
  output logic [TILES-1:0]      bc_first,
  output logic [TILES-1:0]      bc_last,
  output logic [TILES-1:0][23:0] bc_sample,
  output logic [TILES-1:0]      bc_stall,
  output logic                  stall,

  input  logic                  seeds_ready,
  output logic                  seed_restart,
  output logic [3:0]            next_segment,
  output logic [5:0]            next_pass,
  output logic                  standby_wanted,
  output logic [3:0]            standby_segment,
  input  logic                  standby_ready,
  input  logic [3:0]            standby_held,
  output logic                  seed_swap,

  output logic                  desc_push,
  output logic [3:0]            desc_segment,
  output logic                  desc_antenna,
  output logic [5:0]            desc_pass,
  input  logic                  queue_full,
  input  logic [1:0][5:0]       read_pass,

  input  logic [5:0]            cfg_stall_position,
  input  logic [3:0]            cfg_stall_length,
  input  logic                  cfg_stall_enable,
  input  logic                  cfg_stall_sweep,

  output logic                  seg_done_pulse,
  output logic [15:0]           seg_cycles
);

  localparam logic [5:0] LAST_PASS = 6'(PASSES - 1);
  localparam logic [3:0] LAST_SEGMENT = 4'(SEGMENTS - 1);
  localparam logic [5:0] LAST_SAMPLE = 6'(SEGMENT_SAMPLES - 1);

  // Read position: each antenna's next segment, and the job in progress
  logic [1:0][3:0] segment;
  logic [1:0] wrapped;
  logic position_antenna;
  logic [5:0] position_pass;
  logic [5:0] position_sample;
  logic next_antenna;

  // Stall test settings
  logic [11:0] test_config;
  logic [5:0] test_position;
  logic [3:0] test_length;
  logic test_enabled;
  logic test_sweep;
  logic test_armed;
  logic [3:0] test_remaining;

  assign test_sweep = test_config[11];
  assign test_enabled = test_config[10];
  assign test_length = test_config[9:6];

  // Drop state
  logic dropping;
  logic [1:0] drop_mask;
  logic drop_all;

  // Stall and read decision, from registers only
  logic [1:0][4:0] job;
  logic [1:0] allowed;
  logic [1:0] eligible;
  logic job_boundary;
  logic switch_job;
  logic [1:0] drop_mask_now;
  logic [1:0] dropped;
  logic drop_pending;
  logic drop_current;
  logic at_pass_start;
  logic last_pass;
  logic closing;
  logic pass_ready;
  logic output_wait;
  logic drained;
  logic test_hit;
  logic test_wait;
  logic stall_next;
  logic read_next;
  logic pass_begin;
  logic pass_end;
  logic job_end;
  logic drop_now;
  logic choice;

  // Jobs are numbered per antenna through the oldest preamble and the next
  for (genvar a = 0; a < 2; a++) begin : gen_job
    assign job[a] = {wrapped[a], segment[a]};
    assign eligible[a] = slot_full[a][segment[a][0]] && allowed[a];
  end

  assign allowed[0] = job[0] <= job[1] + 5'd1;
  assign allowed[1] = job[1] <= job[0];

  // Between jobs the feeder stays with the chosen job until the other one can
  // go and this one cannot
  assign job_boundary = position_pass == 6'd0 && position_sample == 6'd0;
  assign switch_job = job_boundary
                      && !eligible[position_antenna]
                      && eligible[!position_antenna]
                      && !drop_pending;

  // A drop of the oldest preamble ends the jobs of antennas still in it, and a
  // drop of a later one the jobs of antennas already in that one
  assign drop_mask_now = (drop_request ? ~wrapped : 2'b00) | (drop_later ? wrapped : 2'b00);
  assign dropped = drop_mask | drop_mask_now;
  assign drop_pending = dropping || drop_mask_now != 2'b00;
  assign drop_current = dropped[position_antenna];

  assign at_pass_start = position_sample == 6'd0;
  assign last_pass = position_pass == LAST_PASS;
  assign closing = last_pass || position_pass == LAST_PASS - 6'd1;

  assign pass_ready = slot_full[position_antenna][segment[position_antenna][0]]
                      && (!job_boundary || allowed[position_antenna])
                      && seeds_ready
                      && !drop_pending;

  assign output_wait = at_pass_start && pass_ready && read_pass[position_antenna] <= position_pass;

  assign test_hit = test_enabled
                    && test_armed
                    && position_sample == test_position
                    && (!at_pass_start || pass_ready);
  assign test_wait = test_remaining != 4'd0 || test_hit;

  // A pass that waits for the output is not read, but its stall is raised
  // only once the last read sample has been summed in the lanes. Raised
  // earlier, it would hold the results of the pass before, and the output
  // may be waiting for those.
  assign stall_next = queue_full || (output_wait && drained) || test_wait;
  assign read_next = (!at_pass_start || pass_ready) && !output_wait && !stall_next;

  assign pass_begin = read_next && at_pass_start;
  assign pass_end = read_next && position_sample == LAST_SAMPLE;
  assign job_end = pass_end && last_pass;
  assign drop_now = drop_pending && at_pass_start;

  // Unstalled cycles since the last read. The last sample reaches the result
  // shadows after nine unstalled edges from the read edge.
  localparam logic [3:0] DRAIN_CYCLES = 4'd8;

  logic [3:0] drain_count;

  assign drained = drain_count == DRAIN_CYCLES;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      drain_count <= DRAIN_CYCLES;
    end else if (read_next) begin
      drain_count <= '0;
    end else if (!stall_next && !drained) begin
      drain_count <= drain_count + 4'd1;
    end
  end

  // Stall copies, one per tile and one for the feeder
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      stall <= 1'b0;
      bc_stall <= '0;
    end else begin
      stall <= stall_next;
      bc_stall <= {TILES{stall_next}};
    end
  end

  // Job choice. In the last two passes of a job the candidates are the other
  // antenna's next segment and this antenna's segment after the running one.
  // The slot that holds more samples fills first, and with equal counts the
  // antenna that stored the last sample is behind on its grid. With both
  // slots full or both empty, antenna 0 goes after antenna 1 unless it is two
  // jobs ahead.
  logic [1:0] ending;
  logic [1:0][3:0] candidate_segment;
  logic [1:0][4:0] candidate_job;
  logic [1:0] candidate_allowed;
  logic [1:0][6:0] candidate_fill;
  logic other_ahead;
  logic tie_choice;

  for (genvar a = 0; a < 2; a++) begin : gen_candidate
    logic candidate_slot;

    assign ending[a] = closing && position_antenna == 1'(a);
    assign candidate_segment[a] = segment[a] + 4'(ending[a]);
    assign candidate_job[a] = job[a] + 5'(ending[a]);
    assign candidate_slot = candidate_segment[a][0];
    assign candidate_fill[a] = slot_full[a][candidate_slot] ? 7'd64
                               : writing[a] && write_position[a][6] == candidate_slot ? {1'b0, write_position[a][5:0]}
                               : 7'd0;
  end

  assign candidate_allowed[0] = candidate_job[0] <= candidate_job[1] + 5'd1;
  assign candidate_allowed[1] = candidate_job[1] <= candidate_job[0];

  assign other_ahead = position_antenna && job[0] == job[1] + 5'd2;
  assign tie_choice = other_ahead ? position_antenna : !position_antenna;

  always_comb begin
    if (!candidate_allowed[1]) begin
      choice = 1'b0;
    end else if (!candidate_allowed[0]) begin
      choice = 1'b1;
    end else if (candidate_fill[0] != candidate_fill[1]) begin
      choice = candidate_fill[1] > candidate_fill[0];
    end else if (candidate_fill[0] == 7'd0 || candidate_fill[0] == 7'd64) begin
      choice = tie_choice;
    end else begin
      choice = !last_writer;
    end
  end

  // Job after a drop of the running antenna, or after a switch
  logic drop_reposition;
  logic new_antenna;
  logic [3:0] new_segment;

  assign drop_reposition = drop_now && drop_current;
  assign new_antenna = drop_reposition && dropped[!position_antenna] ? 1'b0 : !position_antenna;
  assign new_segment = dropped[!position_antenna] ? 4'd0 : segment[!position_antenna];

  // Read position
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      segment <= '0;
      wrapped <= '0;
      position_antenna <= 1'b0;
      position_pass <= '0;
      position_sample <= '0;
      next_antenna <= 1'b0;
    end else if (drop_now) begin
      for (int a = 0; a < 2; a++) begin
        if (dropped[a]) begin
          segment[a] <= '0;
        end
      end
      if (drop_all || drop_request) begin
        wrapped <= '0;
      end
      if (drop_current) begin
        position_antenna <= new_antenna;
        position_pass <= '0;
      end
    end else if (switch_job) begin
      position_antenna <= !position_antenna;
    end else if (read_next) begin
      position_sample <= position_sample + 6'd1;
      if (pass_begin && closing && !last_pass) begin
        next_antenna <= choice;
      end
      if (job_end) begin
        position_pass <= '0;
        position_antenna <= next_antenna;
        segment[position_antenna] <= segment[position_antenna] + 4'd1;
        if (segment[position_antenna] == LAST_SEGMENT) begin
          if (wrapped[!position_antenna]) begin
            wrapped <= '0;
          end else begin
            wrapped[position_antenna] <= 1'b1;
          end
        end
      end else if (pass_end) begin
        position_pass <= position_pass + 6'd1;
      end
    end
  end

  // A drop waits for the end of the pass in progress
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      dropping <= 1'b0;
      drop_mask <= '0;
      drop_all <= 1'b0;
    end else if (drop_now) begin
      dropping <= 1'b0;
      drop_mask <= '0;
      drop_all <= 1'b0;
    end else if (drop_pending) begin
      dropping <= 1'b1;
      drop_mask <= dropped;
      drop_all <= drop_all || drop_request;
    end
  end

  // Pass whose seeds the generator prepares. A drop or a switch to another
  // segment than the one prepared takes the standby seeds when they are of
  // that segment, and otherwise has them made again.
  logic reposition;
  logic new_seeds;

  assign reposition = drop_reposition || switch_job;
  assign new_seeds = reposition && (new_segment != next_segment || next_pass != 6'd0);
  assign seed_swap = new_seeds && next_pass == 6'd0 && standby_ready && standby_held == new_segment;
  assign seed_restart = new_seeds && !seed_swap;

  // Standby: the other candidate's first pass, from the choice until the
  // next job starts. The choice is taken at the second-to-last pass's first
  // read, and until that read is made the seeds ready are that pass's own,
  // so in that pass the window opens only after its first read, however
  // long the read is held. In the cycle of any pass's first read the seeds
  // ready are that pass's own.
  logic [3:0] chosen_segment;
  logic standby_window;

  assign chosen_segment = closing ? candidate_segment[next_antenna] : next_segment;
  assign standby_segment = closing ? candidate_segment[!next_antenna] : new_segment;
  assign standby_window = last_pass || (closing && !at_pass_start) || next_pass == 6'd0;
  assign standby_wanted = standby_window && standby_segment != chosen_segment
                          && !pass_begin && !drop_pending;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      next_segment <= '0;
      next_pass <= '0;
    end else if (reposition) begin
      next_segment <= new_segment;
      next_pass <= '0;
    end else if (pass_begin) begin
      if (last_pass) begin
        next_pass <= '0;
        next_segment <= candidate_segment[next_antenna];
      end else begin
        next_pass <= position_pass + 6'd1;
        next_segment <= segment[position_antenna];
      end
    end
  end

  // Stall test settings follow the ring's copy at pass boundaries
  logic [11:0] test_request;
  logic test_changed;
  logic test_idle_take;

  assign test_request = {cfg_stall_sweep, cfg_stall_enable, cfg_stall_length, cfg_stall_position};
  assign test_changed = test_request != test_config;
  assign test_idle_take = at_pass_start && !read_next && !test_wait;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      test_config <= '0;
      test_position <= '0;
    end else if (test_changed && (pass_end || test_idle_take)) begin
      test_config <= test_request;
      test_position <= cfg_stall_position;
    end else if (pass_end && test_sweep) begin
      test_position <= test_position + 6'd1;
    end
  end

  // Stall test count, once per pass
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      test_armed <= 1'b1;
      test_remaining <= '0;
    end else begin
      if (pass_end || drop_now) begin
        test_armed <= 1'b1;
      end else if (test_hit) begin
        test_armed <= 1'b0;
      end

      if (test_remaining != 4'd0) begin
        test_remaining <= test_remaining - 4'd1;
      end else if (test_hit) begin
        test_remaining <= test_length;
      end
    end
  end

  // Stage 0: read enable and address at the buffer pins
  logic read_first;
  logic read_last;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
      read_first <= 1'b0;
      read_last <= 1'b0;
      read_address <= '0;
    end else begin
      read_enable <= read_next;
      read_first <= pass_begin;
      read_last <= pass_end;
      if (read_next) begin
        read_address <= {position_antenna, segment[position_antenna][0], position_sample};
      end
    end
  end

  // Stage 1: the word on the buffer output
  logic buffer_valid;
  logic buffer_first;
  logic buffer_last;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      buffer_valid <= 1'b0;
      buffer_first <= 1'b0;
      buffer_last <= 1'b0;
    end else if (!stall) begin
      buffer_valid <= read_enable;
      buffer_first <= read_first;
      buffer_last <= read_last;
    end
  end

  // Stage 2: capture register at the buffer pins
  logic capture_valid;
  logic capture_first;
  logic capture_last;
  logic [23:0] capture_sample;
  logic capture_clk;
  logic [7:0] unused_read_bits;

  assign unused_read_bits = read_data[31:24];

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      capture_first <= 1'b0;
      capture_last <= 1'b0;
    end else if (!stall) begin
      capture_valid <= buffer_valid;
      capture_first <= buffer_first;
      capture_last <= buffer_last;
    end
  end

  clock_gate u_capture_gate (
    .clk(clk_core),
    .enable(!stall && buffer_valid),
    .test_enable(test_enable),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_sample <= read_data[23:0];
  end

  // Stage 3: broadcast copies beside the tiles
  for (genvar tile = 0; tile < TILES; tile++) begin : gen_broadcast
    logic sample_clk;

    always_ff @(posedge clk_core or negedge rst_n) begin
      if (!rst_n) begin
        bc_valid[tile] <= 1'b0;
        bc_first[tile] <= 1'b0;
        bc_last[tile] <= 1'b0;
      end else if (!bc_stall[tile]) begin
        bc_valid[tile] <= capture_valid;
        bc_first[tile] <= capture_first;
        bc_last[tile] <= capture_last;
      end
    end

    clock_gate u_sample_gate (
      .clk(clk_core),
      .enable(!bc_stall[tile] && capture_valid),
      .test_enable(test_enable),
      .gated_clk(sample_clk)
    );

    logic [23:0] sample;

    always_ff @(posedge sample_clk) begin
      sample <= capture_sample;
    end

    assign bc_sample[tile] = sample;
  end

  // Pass descriptor, in the cycle of the first read
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      desc_push <= 1'b0;
      desc_segment <= '0;
      desc_antenna <= 1'b0;
      desc_pass <= '0;
    end else begin
      desc_push <= pass_begin;
      if (pass_begin) begin
        desc_segment <= segment[position_antenna];
        desc_antenna <= position_antenna;
        desc_pass <= position_pass;
      end
    end
  end

  // Slot release after the last read of a job. A dropped job's slots were
  // freed by the writer at the discard.
  logic segment_release;
  logic job_segment_last;

  assign segment_release = job_end && !drop_current;
  assign job_segment_last = segment[position_antenna] == LAST_SEGMENT;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
      release_antenna <= 1'b0;
      release_slot <= 1'b0;
      release_end <= 1'b0;
      final_read <= '0;
    end else begin
      release_valid <= segment_release;
      release_antenna <= position_antenna;
      release_slot <= segment[position_antenna][0];
      release_end <= segment_release && job_segment_last && wrapped[!position_antenna];
      final_read <= {segment_release && job_segment_last && position_antenna,
                     segment_release && job_segment_last && !position_antenna};
    end
  end

  // Segment time: the cycles of both antennas' jobs of one segment, each from
  // the first cycle in which it could start to its last read. A switch's own
  // cycle counts in the job switched to.
  logic [16:0] job_cycles;
  logic [16:0] job_total;
  logic [1:0][15:0] first_cycles;
  logic [16:0] segment_total;
  logic job_second;

  assign job_total = job_cycles[16] ? job_cycles : job_cycles + 17'd1;
  assign job_second = job[!position_antenna] > job[position_antenna];
  assign segment_total = job_total + 17'(first_cycles[segment[position_antenna][0]]);

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      job_cycles <= '0;
      first_cycles <= '0;
      seg_done_pulse <= 1'b0;
      seg_cycles <= '0;
    end else begin
      seg_done_pulse <= 1'b0;
      if (drop_reposition || job_end) begin
        job_cycles <= '0;
      end else if (!job_boundary || eligible[position_antenna] || switch_job) begin
        job_cycles <= job_total;
      end

      if (segment_release) begin
        if (job_second) begin
          seg_done_pulse <= 1'b1;
          seg_cycles <= segment_total[16] ? 16'hffff : segment_total[15:0];
        end else begin
          first_cycles[segment[position_antenna][0]] <= job_total[16] ? 16'hffff : job_total[15:0];
        end
      end
    end
  end

endmodule
