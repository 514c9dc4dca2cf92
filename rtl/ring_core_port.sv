// Core side of the control ring, with the configuration copies, the twiddle
// table access on behalf of the ring and the status counters. The core asks
// for its configuration after every reset and keeps its copies at 0 until it
// arrives. A table request is copied when first seen and carried out whole,
// and if the request falls before the access ends, it gets no acknowledge.

module ring_core_port (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        config_req,
  input  logic [12:0] config_payload,
  output logic        config_ack,
  output logic        config_ask,
  output logic        cfg_enable,
  output logic [5:0]  cfg_stall_position,
  output logic [3:0]  cfg_stall_length,
  output logic        cfg_stall_enable,
  output logic        cfg_stall_sweep,
  input  logic        table_req,
  input  logic [40:0] table_payload,
  output logic        table_ack,
  output logic [31:0] table_read_data,
  output logic        tbl_request,
  output logic        tbl_write,
  output logic [7:0]  tbl_address,
  output logic [31:0] tbl_write_data,
  input  logic        tbl_done,
  input  logic [31:0] tbl_read_data,
  input  logic        discard_pulse,
  input  logic        overrun_seen,
  input  logic        preamble_done_pulse,
  input  logic        seg_done_pulse,
  input  logic [15:0] seg_cycles,
  output logic        status_req,
  output logic [40:0] status_payload,
  input  logic        status_ack
);

  // Configuration
  logic config_taken;

  ring_handshake_receiver #(
    .WIDTH(13)
  ) u_config_receiver (
    .clk(clk_core),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .req(config_req),
    .payload(config_payload),
    .copy({cfg_stall_sweep, cfg_stall_enable, cfg_stall_length, cfg_stall_position, cfg_enable}),
    .ack(config_ack),
    .taken(config_taken)
  );

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      config_ask <= 1'b1;
    end else if (config_taken) begin
      config_ask <= 1'b0;
    end
  end

  // Table access
  typedef enum logic [1:0] {
    TABLE_IDLE,
    TABLE_ACCESS,
    TABLE_REPLY,
    TABLE_HOLD
  } table_state_t;

  table_state_t table_state;
  logic table_req_sync;
  logic table_abandoned;
  logic table_start;
  logic table_end;
  logic request_clk;
  logic read_clk;

  sync_2ff u_table_sync (
    .clk(clk_core),
    .rst_n(rst_n),
    .d(table_req),
    .q(table_req_sync)
  );

  assign table_start = table_state == TABLE_IDLE && table_req_sync;
  assign table_end = table_state == TABLE_ACCESS && tbl_done;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      table_state <= TABLE_IDLE;
      table_abandoned <= 1'b0;
      tbl_request <= 1'b0;
      table_ack <= 1'b0;
    end else begin
      case (table_state)
        TABLE_IDLE: begin
          if (table_start) begin
            tbl_request <= 1'b1;
            table_abandoned <= 1'b0;
            table_state <= TABLE_ACCESS;
          end
        end
        TABLE_ACCESS: begin
          if (!table_req_sync) begin
            table_abandoned <= 1'b1;
          end
          if (tbl_done) begin
            tbl_request <= 1'b0;
            table_state <= table_req_sync && !table_abandoned ? TABLE_REPLY : TABLE_IDLE;
          end
        end
        // Read data settles a cycle before the acknowledge rises
        TABLE_REPLY: begin
          table_ack <= 1'b1;
          table_state <= TABLE_HOLD;
        end
        default: begin
          if (!table_req_sync) begin
            table_ack <= 1'b0;
            table_state <= TABLE_IDLE;
          end
        end
      endcase
    end
  end

  // Own copy of the request, so that the ring may reuse its payload
  // registers as soon as it has seen the request fall
  clock_gate u_request_gate (
    .clk(clk_core),
    .enable(table_start),
    .test_enable(test_enable),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    {tbl_write, tbl_address, tbl_write_data} <= table_payload;
  end

  clock_gate u_read_gate (
    .clk(clk_core),
    .enable(table_end),
    .test_enable(test_enable),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    table_read_data <= tbl_read_data;
  end

  // Status counters
  logic [15:0] preambles;
  logic [7:0] discards;
  logic [15:0] seg_max;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      preambles <= '0;
      discards <= '0;
      seg_max <= '0;
    end else begin
      if (preamble_done_pulse) begin
        preambles <= preambles + 1'b1;
      end
      if (discard_pulse && discards != 8'hff) begin
        discards <= discards + 1'b1;
      end
      if (seg_done_pulse && seg_cycles > seg_max) begin
        seg_max <= seg_cycles;
      end
    end
  end

  logic unused_status_ready;
  logic unused_status_done;

  ring_handshake_sender #(
    .WIDTH(41)
  ) u_status_sender (
    .clk(clk_core),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .send(1'b1),
    .data({overrun_seen, preambles, discards, seg_max}),
    .ready(unused_status_ready),
    .payload(status_payload),
    .req(status_req),
    .ack(status_ack),
    .done(unused_status_done)
  );

endmodule
