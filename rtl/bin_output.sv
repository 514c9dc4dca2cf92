// Reads the finished bins of an antenna from the banks and sends them on the
// bin port. Reads go out in pass order, which is rising r with +r before -r.
// Each read is requested from registers, and only while it has a credit, that
// is a return buffer slot not yet promised to an earlier read. The return
// buffer feeds a two-entry skid buffer, so that bin_ready reaches nothing but
// the port and skid registers.

module bin_output
  import prach_pkg::*;
(
  input  logic            clk_core,
  input  logic            rst_n,
  input  logic            test_enable,
  input  logic [1:0]      antenna_final,
  input  logic [1:0]      final_read,
  input  logic [1:0]      antenna_cancel,
  output logic            out_read,
  output logic [1:0]      out_bank,
  output logic [8:0]      out_address,
  input  logic            out_grant,
  input  logic [63:0]     out_read_data,
  input  logic            out_read_valid,
  output logic [1:0][5:0] read_pass,
  output logic            bin_valid,
  input  logic            bin_ready,
  output logic [63:0]     bin_data,
  output logic [9:0]      bin_index,
  output logic            bin_antenna,
  output logic            preamble_done_pulse
);

  localparam int LANE_BITS = $clog2(GLOBAL_LANES);

  // A slot is promised when its read is requested and is free again five
  // cycles later at the earliest (request, grant, bank read, capture, return
  // slot), so five slots keep one read per cycle going.
  localparam int RETURN_DEPTH = 5;
  localparam int RETURN_BITS = $clog2(RETURN_DEPTH);
  localparam int CREDIT_BITS = $clog2(RETURN_DEPTH + 1);

  // Read sequence, at the next read to request
  logic [1:0] pending;
  logic expected_antenna;
  logic active;
  logic antenna;
  logic [8:0] rotation;
  logic mirror;
  logic [LANE_BITS-1:0] lane;
  logic sequence_end;
  logic pass_end;
  logic start;
  logic start_antenna;
  logic granted;
  logic request_free;
  logic request_load;
  logic [CREDIT_BITS-1:0] credits;
  logic push;

  assign granted = out_read && out_grant;
  assign request_free = !out_read || out_grant;
  assign request_load = active && request_free && (credits != '0 || push);
  assign sequence_end = rotation == 9'(ROTATIONS - 1) && mirror;
  assign pass_end = (lane == LANE_BITS'(GLOBAL_LANES - 1) || rotation == 9'(ROTATIONS - 1)) && mirror;
  assign start = !active && pending[expected_antenna];
  assign start_antenna = expected_antenna;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
      expected_antenna <= 1'b0;
      active <= 1'b0;
      antenna <= 1'b0;
      rotation <= '0;
      mirror <= 1'b0;
      lane <= '0;
    end else begin
      if (start) begin
        active <= 1'b1;
        antenna <= start_antenna;
        rotation <= '0;
        mirror <= 1'b0;
        lane <= '0;
        pending[start_antenna] <= 1'b0;
        expected_antenna <= !expected_antenna;
      end else if (request_load) begin
        if (!mirror && rotation != '0) begin
          mirror <= 1'b1;
        end else begin
          mirror <= 1'b0;
          rotation <= rotation + 1'b1;
          lane <= lane == LANE_BITS'(GLOBAL_LANES - 1) ? '0 : lane + 1'b1;
        end
        if (sequence_end) begin
          active <= 1'b0;
        end
      end
      for (int index = 0; index < 2; index++) begin
        if (antenna_final[index]) begin
          pending[index] <= 1'b1;
        end
      end
    end
  end

  // Request registers
  logic [9:0] request_index;
  logic request_antenna;
  logic request_last;
  logic request_pass_end;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      out_read <= 1'b0;
      out_bank <= '0;
      out_address <= '0;
      request_index <= '0;
      request_antenna <= 1'b0;
      request_last <= 1'b0;
      request_pass_end <= 1'b0;
    end else if (request_load) begin
      out_read <= 1'b1;
      out_bank <= rotation[1:0];
      out_address <= {antenna, rotation[8:2], mirror};
      request_index <= mirror ? 10'd0 - {1'b0, rotation} : {1'b0, rotation};
      request_antenna <= antenna;
      request_last <= sequence_end && antenna;
      request_pass_end <= pass_end;
    end else if (granted) begin
      out_read <= 1'b0;
    end
  end

  // Credits for the return buffer
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      credits <= CREDIT_BITS'(RETURN_DEPTH);
    end else if (request_load && !push) begin
      credits <= credits - 1'b1;
    end else if (push && !request_load) begin
      credits <= credits + 1'b1;
    end
  end

  // Passes already read, per antenna
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      read_pass <= {2{6'(PASSES)}};
    end else begin
      for (int index = 0; index < 2; index++) begin
        if (final_read[index]) begin
          read_pass[index] <= '0;
        end else if (antenna_cancel[index]) begin
          read_pass[index] <= 6'(PASSES);
        end else if (granted && request_pass_end && request_antenna == 1'(index)) begin
          read_pass[index] <= read_pass[index] + 1'b1;
        end
      end
    end
  end

  // Bin number and flags travel beside the read, three cycles
  logic [2:0][9:0] index_delay;
  logic [2:0] antenna_delay;
  logic [2:0] last_delay;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      index_delay <= '0;
      antenna_delay <= '0;
      last_delay <= '0;
    end else begin
      index_delay <= {index_delay[1:0], request_index};
      antenna_delay <= {antenna_delay[1:0], request_antenna};
      last_delay <= {last_delay[1:0], request_last};
    end
  end

  // Return buffer
  logic [RETURN_BITS-1:0] return_write_pointer;
  logic [RETURN_BITS-1:0] return_read_pointer;
  logic [CREDIT_BITS-1:0] return_count;
  logic [RETURN_DEPTH-1:0][63:0] return_data;
  logic [RETURN_DEPTH-1:0][9:0] return_index;
  logic [RETURN_DEPTH-1:0] return_antenna;
  logic [RETURN_DEPTH-1:0] return_last;
  logic skid_valid;

  for (genvar slot = 0; slot < RETURN_DEPTH; slot++) begin : gen_return
    logic slot_load;
    logic slot_clk;
    logic [63:0] data;
    logic [9:0] index;
    logic slot_antenna;
    logic last;

    assign slot_load = out_read_valid && return_write_pointer == RETURN_BITS'(slot);

    clock_gate u_return_gate (
      .clk(clk_core),
      .enable(slot_load),
      .test_enable(test_enable),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      data <= out_read_data;
      index <= index_delay[2];
      slot_antenna <= antenna_delay[2];
      last <= last_delay[2];
    end

    assign return_data[slot] = data;
    assign return_index[slot] = index;
    assign return_antenna[slot] = slot_antenna;
    assign return_last[slot] = last;
  end

  // The skid register's own state is the registered ready
  assign push = return_count != '0 && !skid_valid;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      return_write_pointer <= '0;
      return_read_pointer <= '0;
      return_count <= '0;
    end else begin
      if (out_read_valid) begin
        return_write_pointer <= return_write_pointer == RETURN_BITS'(RETURN_DEPTH - 1) ? '0 : return_write_pointer + 1'b1;
      end
      if (push) begin
        return_read_pointer <= return_read_pointer == RETURN_BITS'(RETURN_DEPTH - 1) ? '0 : return_read_pointer + 1'b1;
      end
      if (out_read_valid && !push) begin
        return_count <= return_count + 1'b1;
      end else if (push && !out_read_valid) begin
        return_count <= return_count - 1'b1;
      end
    end
  end

  logic [63:0] head_data;
  logic [9:0] head_index;
  logic head_antenna;
  logic head_last;

  assign head_data = return_data[return_read_pointer];
  assign head_index = return_index[return_read_pointer];
  assign head_antenna = return_antenna[return_read_pointer];
  assign head_last = return_last[return_read_pointer];

  // Skid and port registers
  logic port_open;
  logic port_load;
  logic skid_load;
  logic port_clk;
  logic skid_clk;
  logic [63:0] skid_data;
  logic [9:0] skid_index;
  logic skid_antenna;
  logic skid_last;
  logic port_last;

  assign port_open = !bin_valid || bin_ready;
  assign port_load = port_open && (skid_valid || push);
  assign skid_load = !port_open && push;

  clock_gate u_port_gate (
    .clk(clk_core),
    .enable(port_load),
    .test_enable(test_enable),
    .gated_clk(port_clk)
  );

  clock_gate u_skid_gate (
    .clk(clk_core),
    .enable(skid_load),
    .test_enable(test_enable),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      bin_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (port_open) begin
        bin_valid <= skid_valid || push;
        skid_valid <= 1'b0;
      end else if (push) begin
        skid_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= head_data;
    skid_index <= head_index;
    skid_antenna <= head_antenna;
    skid_last <= head_last;
  end

  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_data <= '0;
      bin_index <= '0;
      bin_antenna <= 1'b0;
      port_last <= 1'b0;
    end else if (skid_valid) begin
      bin_data <= skid_data;
      bin_index <= skid_index;
      bin_antenna <= skid_antenna;
      port_last <= skid_last;
    end else begin
      bin_data <= head_data;
      bin_index <= head_index;
      bin_antenna <= head_antenna;
      port_last <= head_last;
    end
  end

  // Preamble done once its last bin has left the port
  logic last_offered;
  logic last_offered_before;

  assign last_offered = bin_valid && port_last;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      last_offered_before <= 1'b0;
    end else begin
      last_offered_before <= last_offered;
    end
  end

  assign preamble_done_pulse = last_offered_before && !last_offered;

endmodule
