# Metal-only patch of the block for release 1.2, on the base layers of
# release 1.1. Read by flow/eco.tcl, which makes each connection in order on
# the base's final database, and by scripts/check_spares.tcl, which holds the
# used spares to the ones named here.
#
#   function NAME RTL EQUATION   the function and the RTL lines it implements
#   connect INSTANCE PIN NET     pin to net, cut from its tie or its old net;
#                                a net that does not exist yet is created
#
# Spares are spare_COLUMN_ROW_INDEX, with INDEX in the cluster's order:
# 0 inv_2, 1 buf_2, 2 nand2_1, 3 nor2_1, 4 and2_1, 5 or2_1, 6 xor2_1,
# 7 xnor2_1, 8 mux2_1, 9 a21oi_1, 10 o21ai_1, 11 sdfrbpq_1. Net names that
# begin with an underscore are the 1.1 netlist's own; what each carries is
# given in the equations, read off that netlist and held by the equivalence
# check against the synthesized 1.2 RTL.

# Overrun flag in the core (cluster 1_4, beside the sample writer)
function overrun_flag {rtl/sample_writer.sv:86 rtl/sample_writer.sv:160-168} {
  overrun = !_05732_ (begin or continue a preamble while the slot is busy)
  overrun_seen <= overrun_seen | overrun, cleared by the core reset
}
connect spare_1_4_0 A _05732_
connect spare_1_4_0 Y eco_overrun
connect spare_1_4_5 A overrun_seen
connect spare_1_4_5 B eco_overrun
connect spare_1_4_5 X eco_overrun_seen_next
connect spare_1_4_11 D eco_overrun_seen_next
connect spare_1_4_11 Q overrun_seen
connect spare_1_4_11 CLK clknet_5_6__leaf_clk_core_channel_registers_0
connect spare_1_4_11 RESET_B net6181
connect spare_1_4_11 SCE net7292
# scan: u_sample_writer.next_index[5] -> flag -> u_sample_writer.next_index[15]
connect spare_1_4_11 SCD {u_sample_writer.next_index[5]}
connect {u_sample_writer.next_index[15]$_DFFE_PN0P_} SCD overrun_seen

# Status payload bit 40 in the core (cluster 2_4, among the payload registers)
function status_payload {rtl/ring_core_port.sv:179-191 rtl/ring_handshake_sender.sv:92-94} {
  u_ring_control.status_payload[40] <= overrun_seen on the gated payload clock, no reset
}
connect spare_2_4_0 Y eco_payload_reset_off
connect spare_2_4_11 D overrun_seen
connect spare_2_4_11 Q {u_ring_control.status_payload[40]}
connect spare_2_4_11 CLK {clknet_3_4__leaf_u_ring_control.u_core_port.u_status_sender.payload_clk}
connect spare_2_4_11 RESET_B eco_payload_reset_off
connect spare_2_4_11 SCE net7328
# scan: u_ring_control.status_payload[8] -> payload[40] -> u_ring_control.status_payload[10]
connect spare_2_4_11 SCD {u_ring_control.status_payload[8]}
connect {u_ring_control.status_payload[10]$_DFF_P_} SCD {u_ring_control.status_payload[40]}

# Ring copy of the flag (cluster 2_5, among the station's registers)
function status_copy {rtl/ring_station.sv:254-271 rtl/ring_handshake_receiver.sv:46-52} {
  u_ring_control.u_station.status_copy[40] <= u_ring_control.status_payload[40]
  on the gated copy clock, cleared by the ring reset
}
connect spare_2_5_11 D {u_ring_control.status_payload[40]}
connect spare_2_5_11 Q {u_ring_control.u_station.status_copy[40]}
connect spare_2_5_11 CLK {clknet_3_5__leaf_u_ring_control.u_station.u_status_receiver.copy_clk}
connect spare_2_5_11 RESET_B net6531
connect spare_2_5_11 SCE net7400
# scan: u_ring_control.u_station.control_enable -> copy[40] -> u_ring_control.u_station.status_copy[27]
connect spare_2_5_11 SCD {u_ring_control.u_station.control_enable}
connect {u_ring_control.u_station.status_copy[27]$_DFF_PN0_} SCD {u_ring_control.u_station.status_copy[40]}

# Read data of REVISION and SEG_MAX[16] (clusters 2_5 and 1_5). The response
# is loaded into tx_shift when tx_load is high, and 1.1 loads 0 into bits 1
# and 8 for address 0x07 and into bit 16 for SEG_MAX, so the new bits are
# ORed in at the registers' D pins.
function read_data {rtl/ring_station.sv:312-337 rtl/ring_station.sv:375-380} {
  load_read = tx_load & local read = !(_08078_ | _06273_)
    _08078_ = !(rx_local & !rx_write), _06273_ = !tx_load
  revision = rx_register == 0x07 = rx_frame[32] & rx_frame[33] & _06233_
    _06233_ = (rx_register[7:2] == 1); _06258_ = !rx_frame[32], _06252_ = !rx_frame[33]
  tx_shift[1] and tx_shift[8] D |= load_read & revision
  seg_max_load = load_read & (rx_register == 0x06), _08131_ = (rx_register == 0x06)
  tx_shift[16] D |= seg_max_load & status_copy[40]
}
connect spare_2_5_5 A _08078_
connect spare_2_5_5 B _06273_
connect spare_2_5_5 X eco_load_read_n
connect spare_2_5_0 A eco_load_read_n
connect spare_2_5_0 Y eco_load_read
connect spare_2_5_3 A _06258_
connect spare_2_5_3 B _06252_
connect spare_2_5_3 Y eco_register_low_ones
connect spare_2_5_2 A eco_register_low_ones
connect spare_2_5_2 B _06233_
connect spare_2_5_2 Y eco_revision_n
# A21OI with both AND inputs on one net is a NOR2
connect spare_2_5_9 A1 eco_revision_n
connect spare_2_5_9 A2 eco_revision_n
connect spare_2_5_9 B1 eco_load_read_n
connect spare_2_5_9 Y eco_revision_load
connect spare_2_5_4 A _08131_
connect spare_2_5_4 B eco_load_read
connect spare_2_5_4 X eco_seg_max_load
# MUX2 with A0 left on its tie is an AND2
connect spare_2_5_8 S {u_ring_control.u_station.status_copy[40]}
connect spare_2_5_8 A1 eco_seg_max_load
connect spare_2_5_8 X eco_overrun_load
# tx_shift[1]: 1.1 loads 0 whenever eco_revision_load is high, so XOR is OR here
connect spare_2_5_6 A _00276_
connect spare_2_5_6 B eco_revision_load
connect spare_2_5_6 X eco_tx_shift_1_next
connect {u_ring_control.u_station.tx_shift[1]$_SDFF_PN0_} D eco_tx_shift_1_next
connect spare_1_5_5 A _08729_
connect spare_1_5_5 B eco_revision_load
connect spare_1_5_5 X eco_tx_shift_8_next
connect {u_ring_control.u_station.tx_shift[8]$_DFF_P_} D eco_tx_shift_8_next
# MUX2 selecting the new bit onto itself is an OR2
connect spare_1_5_8 A0 _08705_
connect spare_1_5_8 A1 eco_overrun_load
connect spare_1_5_8 S eco_overrun_load
connect spare_1_5_8 X eco_tx_shift_16_next
connect {u_ring_control.u_station.tx_shift[16]$_DFF_P_} D eco_tx_shift_16_next
