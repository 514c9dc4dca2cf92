// The sample writer registers the sample port, follows each antenna's
// preamble and writes the samples into the sample buffer at {antenna, slot, m}.
// A slot is full from its 64th sample until the feeder releases it. An overrun
// or a misplaced start discards one preamble: the oldest in the buffer, whose
// discard leaves an antenna that has already begun the next one running, or
// a later one, whose discard leaves the oldest alone. The overrun flag records
// an overrun drop while the other antenna is in the preamble too.

module sample_writer
  import prach_pkg::*;
(
  input  logic            clk_core,
  input  logic            rst_n,
  input  logic            test_enable,

  input  logic            smp_valid,
  input  logic [25:0]     smp_data,
  input  logic            cfg_enable,

  output logic            write_enable,
  output logic [7:0]      write_address,
  output logic [31:0]     write_data,

  output logic [1:0][1:0] slot_full,
  output logic [1:0]      writing,
  output logic [1:0][6:0] write_position,
  output logic            last_writer,
  output logic            preamble_confirm,
  output logic            drop_request,
  output logic            drop_later,
  input  logic            release_valid,
  input  logic            release_antenna,
  input  logic            release_slot,
  input  logic            release_end,

  output logic            discard_pulse,
  output logic            overrun_seen
);

  // Port register
  logic sample_valid;
  logic [25:0] sample_data;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= smp_valid;
    end
  end

  // Loaded every cycle and used only with sample_valid
  always_ff @(posedge clk_core) begin
    sample_data <= smp_data;
  end

  // Antenna state
  logic [1:0] active;
  logic [1:0][9:0] next_index;
  logic [1:0] done;
  logic [1:0][1:0] later;

  logic antenna;
  logic other;
  logic start_flag;
  logic [9:0] index;
  logic slot;
  logic released;
  logic slot_busy;
  logic joinable;
  logic lone;
  logic begin_preamble;
  logic continue_preamble;
  logic misplaced;
  logic overrun;
  logic discard;
  logic discard_all;
  logic store;
  logic segment_full;
  logic preamble_last;

  assign antenna = sample_data[24];
  assign other = !antenna;
  assign start_flag = sample_data[25];
  assign index = active[antenna] ? next_index[antenna] : 10'd0;
  assign slot = index[6];

  assign released = release_valid && release_antenna == antenna && release_slot == slot;
  assign slot_busy = slot_full[antenna][slot] && !released;

  // CTRL.enable gates only the first antenna of a preamble. The second joins
  // the preamble that the other antenna began, whatever the enable is by then.
  assign joinable = (active[other] && (done[other] || !done[antenna])) || (done[other] && !done[antenna]);
  assign begin_preamble = sample_valid && !active[antenna] && start_flag && (cfg_enable || joinable);
  assign continue_preamble = sample_valid && active[antenna] && !start_flag;
  assign misplaced = sample_valid && active[antenna] && start_flag;
  assign overrun = (begin_preamble || continue_preamble) && slot_busy;
  assign store = (begin_preamble || continue_preamble) && !overrun;

  // An antenna that has stored all of the oldest preamble can only be in a
  // later one, so its discard leaves the oldest alone.
  assign discard = misplaced || overrun;
  assign discard_all = discard && !done[antenna];

  // An antenna whose partner never began the preamble fills its slots while
  // the feeder waits for the partner, so its overrun says nothing of the framer
  assign lone = !active[other] && !done[other];

  assign segment_full = store && index[5:0] == 6'd63;
  assign preamble_last = store && index == 10'd1023;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      active <= '0;
      next_index <= '0;
      done <= '0;
    end else begin
      for (int a = 0; a < 2; a++) begin
        if (discard_all ? !done[a] : discard && done[a]) begin
          active[a] <= 1'b0;
        end else if (store && antenna == 1'(a)) begin
          active[a] <= !preamble_last;
          next_index[a] <= index + 10'd1;
        end

        if (preamble_last && antenna == 1'(a)) begin
          done[a] <= 1'b1;
        end else if (release_end || discard_all) begin
          done[a] <= 1'b0;
        end
      end
    end
  end

  // Slot state
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      slot_full <= '0;
      later <= '0;
    end else begin
      for (int a = 0; a < 2; a++) begin
        for (int k = 0; k < 2; k++) begin
          if (segment_full && antenna == 1'(a) && slot == 1'(k)) begin
            slot_full[a][k] <= 1'b1;
          end else if (discard_all ? !later[a][k] : discard && later[a][k]) begin
            slot_full[a][k] <= 1'b0;
          end else if (release_valid && release_antenna == 1'(a) && release_slot == 1'(k)) begin
            slot_full[a][k] <= 1'b0;
          end

          // The end of the oldest preamble makes the later one current
          if (release_end || discard_all) begin
            later[a][k] <= 1'b0;
          end else if (segment_full && antenna == 1'(a) && slot == 1'(k)) begin
            later[a][k] <= done[a];
          end
        end
      end
    end
  end

  // Fill state for the feeder's choice of the next job
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      last_writer <= 1'b0;
    end else if (store) begin
      last_writer <= antenna;
    end
  end

  for (genvar a = 0; a < 2; a++) begin : gen_fill
    assign writing[a] = active[a];
    assign write_position[a] = next_index[a][6:0];
  end

  // Pulses to the feeder, the collector and the status counters
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      discard_pulse <= 1'b0;
      drop_request <= 1'b0;
      drop_later <= 1'b0;
      preamble_confirm <= 1'b0;
    end else begin
      discard_pulse <= discard;
      drop_request <= discard_all;
      drop_later <= discard && !discard_all;
      preamble_confirm <= preamble_last && done[other];
    end
  end

  // Overrun flag, cleared only by the core reset
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      overrun_seen <= 1'b0;
    end else if (overrun && !lone) begin
      overrun_seen <= 1'b1;
    end
  end

  // Sample buffer port A
  logic write_clk;
  logic [23:0] write_sample;

  clock_gate u_write_gate (
    .clk(clk_core),
    .enable(store),
    .test_enable(test_enable),
    .gated_clk(write_clk)
  );

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= store;
    end
  end

  always_ff @(posedge write_clk) begin
    write_address <= {antenna, slot, index[5:0]};
    write_sample <= sample_data[23:0];
  end

  assign write_data = {8'h00, write_sample};

endmodule
