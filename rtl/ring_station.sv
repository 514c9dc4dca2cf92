// Control ring station on clk_ring. It stores one received frame, answers a
// request with hop count 0 from its registers and passes any other frame on,
// sending every frame as six consecutive bytes. Writes of CTRL and STALL_TEST
// and every TABLE_DATA access cross to the core domain, and their responses
// wait for the core's acknowledge. The core's status comes back continuously.

module ring_station (
  input  logic        clk_ring,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,
  output logic        config_req,
  output logic [12:0] config_payload,
  input  logic        config_ack,
  input  logic        config_ask,
  output logic        table_req,
  output logic [40:0] table_payload,
  input  logic        table_ack,
  input  logic [31:0] table_read_data,
  input  logic        status_req,
  input  logic [40:0] status_payload,
  output logic        status_ack
);

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CTRL = 8'h01;
  localparam logic [7:0] ADDRESS_STALL_TEST = 8'h02;
  localparam logic [7:0] ADDRESS_TABLE_ADDR = 8'h03;
  localparam logic [7:0] ADDRESS_TABLE_DATA = 8'h04;
  localparam logic [7:0] ADDRESS_STATUS = 8'h05;
  localparam logic [7:0] ADDRESS_SEG_MAX = 8'h06;
  localparam logic [7:0] ADDRESS_REVISION = 8'h07;
  localparam logic [31:0] BLOCK_ID = 32'h4752_5A31;
  // Release 1.2: [15:8] 1, [7:0] 2
  localparam logic [31:0] REVISION = 32'h0000_0109;

  typedef enum logic [1:0] {
    WAIT_FRAME,
    WAIT_CONFIG,
    WAIT_TABLE,
    RESPOND
  } state_t;

  state_t state;

  // Receive
  logic [2:0] rx_count;
  logic rx_dropping;
  logic rx_full;
  logic rx_first;
  logic rx_take;
  logic rx_last;
  logic [7:0] ring_drops;
  logic [47:0] rx_frame;
  logic rx_clk;
  logic rx_load;
  logic table_capture;
  logic tx_load;
  logic rx_busy;

  // A frame leaving for the transmitter frees the buffer in the same cycle
  assign rx_busy = rx_full && !tx_load;
  assign rx_first = ring_in_valid && rx_count == '0;
  assign rx_take = ring_in_valid && (rx_first ? !rx_busy : !rx_dropping);
  assign rx_last = ring_in_valid && rx_count == 3'd5;

  always_ff @(posedge clk_ring or negedge rst_n) begin
    if (!rst_n) begin
      rx_count <= '0;
      rx_dropping <= 1'b0;
      rx_full <= 1'b0;
      ring_drops <= '0;
    end else begin
      if (ring_in_valid) begin
        rx_count <= rx_last ? '0 : rx_count + 1'b1;
      end
      if (rx_first) begin
        rx_dropping <= rx_busy;
      end
      if (rx_first && rx_busy && ring_drops != 8'hff) begin
        ring_drops <= ring_drops + 1'b1;
      end
      if (tx_load) begin
        rx_full <= 1'b0;
      end
      if (rx_last && !rx_dropping) begin
        rx_full <= 1'b1;
      end
    end
  end

  // A table read's data replaces the request's data field. The core holds it
  // unchanged while its acknowledge is high, so it is taken without a copy.
  assign rx_load = rx_take || table_capture;

  clock_gate u_rx_gate (
    .clk(clk_ring),
    .enable(rx_load),
    .test_enable(test_enable),
    .gated_clk(rx_clk)
  );

  always_ff @(posedge rx_clk) begin
    if (table_capture) begin
      rx_frame[31:0] <= table_read_data;
    end else begin
      rx_frame <= {rx_frame[39:0], ring_in_data};
    end
  end

  logic [1:0] rx_type;
  logic [5:0] rx_hop;
  logic [7:0] rx_register;
  logic [31:0] rx_data;
  logic rx_write;
  logic rx_local;

  assign rx_type = rx_frame[47:46];
  assign rx_hop = rx_frame[45:40];
  assign rx_register = rx_frame[39:32];
  assign rx_data = rx_frame[31:0];
  assign rx_write = rx_type == 2'd0;
  assign rx_local = !rx_type[1] && rx_hop == '0;

  // Registers
  logic control_enable;
  logic [5:0] stall_position;
  logic [3:0] stall_length;
  logic stall_enable;
  logic stall_sweep;
  logic [7:0] table_address;
  logic [15:0] status_preambles;
  logic [7:0] status_discards;
  logic [15:0] status_seg_max;
  logic status_overrun;
  logic local_write;
  logic config_write;
  logic table_access;
  logic table_done;

  assign local_write = state == WAIT_FRAME && rx_full && rx_local && rx_write;
  assign config_write = local_write && (rx_register == ADDRESS_CTRL || rx_register == ADDRESS_STALL_TEST);
  assign table_access = rx_local && rx_register == ADDRESS_TABLE_DATA;
  assign table_capture = table_done && !rx_write;

  always_ff @(posedge clk_ring or negedge rst_n) begin
    if (!rst_n) begin
      control_enable <= 1'b0;
      stall_position <= '0;
      stall_length <= '0;
      stall_enable <= 1'b0;
      stall_sweep <= 1'b0;
      table_address <= '0;
    end else begin
      if (config_write && rx_register == ADDRESS_CTRL) begin
        control_enable <= rx_data[0];
      end
      if (config_write && rx_register == ADDRESS_STALL_TEST) begin
        stall_position <= rx_data[5:0];
        stall_length <= rx_data[11:8];
        stall_enable <= rx_data[16];
        stall_sweep <= rx_data[17];
      end
      if (local_write && rx_register == ADDRESS_TABLE_ADDR) begin
        table_address <= rx_data[7:0];
      end else if (table_done) begin
        table_address <= table_address + 1'b1;
      end
    end
  end

  // Configuration transfer, resent after every write and whenever the core asks
  logic ask_sync;
  logic config_dirty;
  logic config_carries;
  logic config_ready;
  logic config_load;
  logic config_done;

  sync_2ff u_ask_sync (
    .clk(clk_ring),
    .rst_n(rst_n),
    .d(config_ask),
    .q(ask_sync)
  );

  assign config_load = config_ready && config_dirty;

  always_ff @(posedge clk_ring or negedge rst_n) begin
    if (!rst_n) begin
      config_dirty <= 1'b1;
      config_carries <= 1'b0;
    end else begin
      if (config_write || ask_sync) begin
        config_dirty <= 1'b1;
      end else if (config_load) begin
        config_dirty <= 1'b0;
      end
      if (config_load) begin
        config_carries <= state == WAIT_CONFIG;
      end else if (config_done) begin
        config_carries <= 1'b0;
      end
    end
  end

  ring_handshake_sender #(
    .WIDTH(13)
  ) u_config_sender (
    .clk(clk_ring),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .send(config_dirty),
    .data({stall_sweep, stall_enable, stall_length, stall_position, control_enable}),
    .ready(config_ready),
    .payload(config_payload),
    .req(config_req),
    .ack(config_ack),
    .done(config_done)
  );

  // Table access
  logic table_sent;
  logic table_ready;

  always_ff @(posedge clk_ring or negedge rst_n) begin
    if (!rst_n) begin
      table_sent <= 1'b0;
    end else if (table_done) begin
      table_sent <= 1'b0;
    end else if (state == WAIT_TABLE && table_ready) begin
      table_sent <= 1'b1;
    end
  end

  ring_handshake_sender #(
    .WIDTH(41)
  ) u_table_sender (
    .clk(clk_ring),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .send(state == WAIT_TABLE && !table_sent),
    .data({rx_write, table_address, rx_data}),
    .ready(table_ready),
    .payload(table_payload),
    .req(table_req),
    .ack(table_ack),
    .done(table_done)
  );

  // Core status
  logic [40:0] status_copy;
  logic unused_status_taken;

  ring_handshake_receiver #(
    .WIDTH(41)
  ) u_status_receiver (
    .clk(clk_ring),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .req(status_req),
    .payload(status_payload),
    .copy(status_copy),
    .ack(status_ack),
    .taken(unused_status_taken)
  );

  assign {status_overrun, status_preambles, status_discards, status_seg_max} = status_copy;

  // Frame handling
  always_ff @(posedge clk_ring or negedge rst_n) begin
    if (!rst_n) begin
      state <= WAIT_FRAME;
    end else begin
      case (state)
        WAIT_FRAME: begin
          if (config_write) begin
            state <= WAIT_CONFIG;
          end else if (rx_full && table_access) begin
            state <= WAIT_TABLE;
          end else if (rx_full && !tx_load) begin
            state <= RESPOND;
          end
        end
        WAIT_CONFIG: begin
          if (config_done && config_carries) begin
            state <= RESPOND;
          end
        end
        WAIT_TABLE: begin
          if (table_done) begin
            state <= RESPOND;
          end
        end
        default: begin
          if (tx_load) begin
            state <= WAIT_FRAME;
          end
        end
      endcase
    end
  end

  // Response or forwarded frame
  logic [31:0] read_value;
  logic [7:0] tx_header;
  logic [31:0] tx_data;

  always_comb begin
    case (rx_register)
      ADDRESS_ID: read_value = BLOCK_ID;
      ADDRESS_CTRL: read_value = {31'd0, control_enable};
      ADDRESS_STALL_TEST: read_value = {14'd0, stall_sweep, stall_enable, 4'd0, stall_length, 2'd0, stall_position};
      ADDRESS_TABLE_ADDR: read_value = {24'd0, table_address};
      ADDRESS_TABLE_DATA: read_value = rx_data;
      ADDRESS_STATUS: read_value = {ring_drops, status_discards, status_preambles};
      ADDRESS_SEG_MAX: read_value = {15'd0, status_overrun, status_seg_max};
      ADDRESS_REVISION: read_value = REVISION;
      default: read_value = '0;
    endcase
  end

  always_comb begin
    if (rx_local) begin
      tx_header = {1'b1, rx_type[0], 6'd0};
      tx_data = rx_write ? rx_data : read_value;
    end else if (!rx_type[1]) begin
      tx_header = {rx_type, rx_hop - 1'b1};
      tx_data = rx_data;
    end else begin
      tx_header = {rx_type, rx_hop};
      tx_data = rx_data;
    end
  end

  // Transmit
  logic [2:0] tx_remaining;
  logic [39:0] tx_shift;
  logic tx_clk;
  logic tx_shift_load;
  logic respond_now;

  // Frames that need no crossing leave straight from the receive buffer
  assign respond_now = state == RESPOND || (state == WAIT_FRAME && rx_full && !config_write && !table_access);
  assign tx_load = respond_now && tx_remaining == '0;
  assign tx_shift_load = tx_load || tx_remaining != '0;

  always_ff @(posedge clk_ring or negedge rst_n) begin
    if (!rst_n) begin
      tx_remaining <= '0;
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end else if (tx_load) begin
      tx_remaining <= 3'd5;
      ring_out_valid <= 1'b1;
      ring_out_data <= tx_header;
    end else if (tx_remaining != '0) begin
      tx_remaining <= tx_remaining - 1'b1;
      ring_out_data <= tx_shift[39:32];
    end else begin
      ring_out_valid <= 1'b0;
    end
  end

  clock_gate u_tx_gate (
    .clk(clk_ring),
    .enable(tx_shift_load),
    .test_enable(test_enable),
    .gated_clk(tx_clk)
  );

  always_ff @(posedge tx_clk) begin
    if (tx_load) begin
      tx_shift <= {rx_register, tx_data};
    end else begin
      tx_shift <= {tx_shift[31:0], 8'd0};
    end
  end

endmodule
