// Control ring, with the station and its own reset synchronizer on clk_ring
// and the core-side port on clk_core. Three request/acknowledge crossings
// join them (configuration and table access towards the core, status back).

module ring_control (
  input  logic        clk_ring,
  input  logic        rst_ring_n,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,
  input  logic        scan_mode,
  input  logic        test_enable,
  input  logic        clk_core,
  input  logic        core_rst_n,
  output logic        cfg_enable,
  output logic [5:0]  cfg_stall_position,
  output logic [3:0]  cfg_stall_length,
  output logic        cfg_stall_enable,
  output logic        cfg_stall_sweep,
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
  input  logic [15:0] seg_cycles
);

  logic ring_rst_n;

  reset_sync u_ring_reset (
    .clk(clk_ring),
    .rst_async_n(rst_ring_n),
    .scan_mode(scan_mode),
    .rst_n(ring_rst_n)
  );

  // Crossings, payloads held by the sending side
  logic config_req;
  logic [12:0] config_payload;
  logic config_ack;
  logic config_ask;
  logic table_req;
  logic [40:0] table_payload;
  logic table_ack;
  logic [31:0] table_read_data;
  logic status_req;
  logic [40:0] status_payload;
  logic status_ack;

  ring_station u_station (
    .clk_ring(clk_ring),
    .rst_n(ring_rst_n),
    .test_enable(test_enable),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .config_req(config_req),
    .config_payload(config_payload),
    .config_ack(config_ack),
    .config_ask(config_ask),
    .table_req(table_req),
    .table_payload(table_payload),
    .table_ack(table_ack),
    .table_read_data(table_read_data),
    .status_req(status_req),
    .status_payload(status_payload),
    .status_ack(status_ack)
  );

  ring_core_port u_core_port (
    .clk_core(clk_core),
    .rst_n(core_rst_n),
    .test_enable(test_enable),
    .config_req(config_req),
    .config_payload(config_payload),
    .config_ack(config_ack),
    .config_ask(config_ask),
    .cfg_enable(cfg_enable),
    .cfg_stall_position(cfg_stall_position),
    .cfg_stall_length(cfg_stall_length),
    .cfg_stall_enable(cfg_stall_enable),
    .cfg_stall_sweep(cfg_stall_sweep),
    .table_req(table_req),
    .table_payload(table_payload),
    .table_ack(table_ack),
    .table_read_data(table_read_data),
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
    .seg_cycles(seg_cycles),
    .status_req(status_req),
    .status_payload(status_payload),
    .status_ack(status_ack)
  );

endmodule
