// Release 1.4 metal patch on release 1.3: STATUS[3] reads skip_seen, STATUS takes writes, ID reads 0x4350_0002.
//
// ANCHORS
// A read port takes the net now on the pin, and a tap port the net ahead of
// the buffer that drives the pin alone. A load port moves the pin onto
// the port's new net. A drive port is the existing net. Its old driver is
// disconnected, and the free spare nearest that driver takes its place.
// Release 1.3 has no revision tie cells, so the ID bits are changed in the
// read data: bit 0 cleared and bit 1 set when the core answers a read of
// address 0x000.
//
// port             kind   instance or net                          pin
// a0_n             read   u_regs.command_addr[0]$_DFFE_PP_         QN
// a1_n             read   u_regs.command_addr[1]$_DFFE_PP_         QN
// a2_n             read   u_regs.command_addr[2]$_DFFE_PP_         QN
// a3_n             read   u_regs.command_addr[3]$_DFFE_PP_         QN
// a4_n             read   u_regs.command_addr[4]$_DFFE_PP_         QN
// a5_n             read   u_regs.command_addr[5]$_DFFE_PP_         QN
// a6_n             read   u_regs.command_addr[6]$_DFFE_PP_         QN
// a7_n             read   u_regs.command_addr[7]$_DFFE_PP_         QN
// a8_n             read   u_regs.command_addr[8]$_DFFE_PP_         QN
// a9_n             read   u_regs.command_addr[9]$_DFFE_PP_         QN
// a10_n            read   u_regs.command_addr[10]$_DFFE_PP_        QN
// a11_n            read   u_regs.command_addr[11]$_DFFE_PP_        QN
// taken_n          read   u_regs.taken$_SDFF_PP0_                  QN
// write_n          read   u_regs.command_write$_DFFE_PP_           QN
// wdata3_n         read   u_regs.command_wdata[3]$_DFFE_PP_        QN
// ack_n            read   ack$_DFFE_PN_                            QN
// req_sync_n       read   u_regs.req_sync$_DFF_P_                  QN
// withdrawn_n      read   u_regs.withdrawn$_SDFF_PP0_              QN
// regs_rst_n       read   regs_rst$_DFF_P_                         QN
// epoch_start_n    read   epoch_start$_SDFF_PP0_                   QN
// ctrl1_n          read   u_regs.ctrl[1]$_SDFFE_PP1P_              QN
// init_done_n      read   init_done$_SDFFE_PP0P_                   QN
// recompute_busy_n read   recompute_busy$_SDFFE_PP0P_              QN
// error_d_old      read   resp_error$_DFFE_PN_                     D
// rdata3_d_old     tap    resp_rdata[3]$_SDFFCE_PN0N_              D
// rdata0_d_old     tap    resp_rdata[0]$_SDFFCE_PN0N_              D
// rdata1_d_old     tap    resp_rdata[1]$_SDFFCE_PN0N_              D
// error_d          load   resp_error$_DFFE_PN_                     D
// rdata3_d         load   resp_rdata[3]$_SDFFCE_PN0N_              D
// rdata0_d         load   resp_rdata[0]$_SDFFCE_PN0N_              D
// rdata1_d         load   resp_rdata[1]$_SDFFCE_PN0N_              D

module skip_seen_gates (
  input  wire a0_n,
  input  wire a1_n,
  input  wire a2_n,
  input  wire a3_n,
  input  wire a4_n,
  input  wire a5_n,
  input  wire a6_n,
  input  wire a7_n,
  input  wire a8_n,
  input  wire a9_n,
  input  wire a10_n,
  input  wire a11_n,
  input  wire taken_n,
  input  wire write_n,
  input  wire wdata3_n,
  input  wire ack_n,
  input  wire req_sync_n,
  input  wire withdrawn_n,
  input  wire regs_rst_n,
  input  wire epoch_start_n,
  input  wire ctrl1_n,
  input  wire init_done_n,
  input  wire recompute_busy_n,
  input  wire error_d_old,
  input  wire rdata3_d_old,
  input  wire rdata0_d_old,
  input  wire rdata1_d_old,
  output wire error_d,
  output wire rdata3_d,
  output wire rdata0_d,
  output wire rdata1_d
);

  wire p1, p2, p3, p4, p5, p6, q;
  wire r1, r2, r3, r3b, u1, ts;
  wire rst;
  wire xn, t;
  wire v1, v2, w1, w2, y1, status_read;
  wire e1, e2, en, c, clr_n, qt, hold_n, sk_d, sk_n;
  wire g1, r3z, k1, k2, k3, k4, w2n, id_read;

  // STATUS ACCESS (taken and command_addr == 0x040)
  NAND2x1_ASAP7_75t_R u_p1 (.A(a0_n), .B(a1_n), .Y(p1));
  NAND2x1_ASAP7_75t_R u_p2 (.A(a2_n), .B(a3_n), .Y(p2));
  NAND2x1_ASAP7_75t_R u_p3 (.A(a4_n), .B(a5_n), .Y(p3));
  NAND2x1_ASAP7_75t_R u_p4 (.A(a7_n), .B(a8_n), .Y(p4));
  NAND2x1_ASAP7_75t_R u_p5 (.A(a9_n), .B(a10_n), .Y(p5));
  NOR2x1_ASAP7_75t_R  u_q  (.A(a6_n), .B(taken_n), .Y(q));
  NAND2x1_ASAP7_75t_R u_p6 (.A(a11_n), .B(q), .Y(p6));
  NOR2x1_ASAP7_75t_R  u_r1 (.A(p1), .B(p2), .Y(r1));
  NOR2x1_ASAP7_75t_R  u_r2 (.A(p3), .B(p4), .Y(r2));
  NOR2x1_ASAP7_75t_R  u_r3 (.A(p5), .B(p6), .Y(r3));
  NAND2x1_ASAP7_75t_R u_u1 (.A(r1), .B(r2), .Y(u1));
  INVx1_ASAP7_75t_R   u_r3b (.A(r3), .Y(r3b));
  NOR2x1_ASAP7_75t_R  u_ts (.A(u1), .B(r3b), .Y(ts));

  INVx1_ASAP7_75t_R   u_rst (.A(regs_rst_n), .Y(rst));

  // RESP_ERROR
  // A STATUS write is no longer an error.
  OAI21x1_ASAP7_75t_R u_xn (.A1(ack_n), .A2(req_sync_n), .B(ts), .Y(xn));
  NAND2x1_ASAP7_75t_R u_t  (.A(error_d_old), .B(xn), .Y(t));
  INVx1_ASAP7_75t_R   u_error_d (.A(t), .Y(error_d));

  // RESP_RDATA[3]
  // Whenever the new term is 1, the old read data bit is known (0 for this
  // bit and bit 1 of ID, 1 for bit 0 of ID), so an XOR2 beside the register
  // flips it, and the existing read path gains one gate.
  NAND2x1_ASAP7_75t_R u_v1 (.A(write_n), .B(ack_n), .Y(v1));
  NAND2x1_ASAP7_75t_R u_v2 (.A(withdrawn_n), .B(ts), .Y(v2));
  NOR2x1_ASAP7_75t_R  u_w1 (.A(v1), .B(v2), .Y(w1));
  NOR2x1_ASAP7_75t_R  u_w2 (.A(req_sync_n), .B(rst), .Y(w2));
  NAND2x1_ASAP7_75t_R u_y1 (.A(w1), .B(w2), .Y(y1));
  NOR2x1_ASAP7_75t_R  u_status_read (.A(y1), .B(sk_n), .Y(status_read));
  XOR2x2_ASAP7_75t_R  u_rdata3_d (.A(rdata3_d_old), .B(status_read), .Y(rdata3_d));

  // SKIP_SEEN
  NOR2x1_ASAP7_75t_R  u_e1 (.A(epoch_start_n), .B(ctrl1_n), .Y(e1));
  NOR2x1_ASAP7_75t_R  u_e2 (.A(init_done_n), .B(recompute_busy_n), .Y(e2));
  NAND2x1_ASAP7_75t_R u_en (.A(e1), .B(e2), .Y(en));
  NOR2x1_ASAP7_75t_R  u_c  (.A(write_n), .B(wdata3_n), .Y(c));
  NAND2x1_ASAP7_75t_R u_clr_n (.A(ts), .B(c), .Y(clr_n));
  INVx1_ASAP7_75t_R   u_qt (.A(sk_n), .Y(qt));
  NAND2x1_ASAP7_75t_R u_hold_n (.A(qt), .B(clr_n), .Y(hold_n));
  AOI21x1_ASAP7_75t_R u_sk_d (.A1(en), .A2(hold_n), .B(rst), .Y(sk_d));
  // The spare flop keeps its clock leaf and its tied SE and SI.
  SDFHx1_ASAP7_75t_L  u_skip_seen (.D(sk_d), .QN(sk_n));

  // ID READ (answered read of command_addr == 0x000)
  NAND2x1_ASAP7_75t_R u_g1  (.A(a6_n), .B(a11_n), .Y(g1));
  NOR2x1_ASAP7_75t_R  u_r3z (.A(p5), .B(g1), .Y(r3z));
  NOR2x1_ASAP7_75t_R  u_k1  (.A(u1), .B(v1), .Y(k1));
  NAND2x1_ASAP7_75t_R u_k2  (.A(r3z), .B(withdrawn_n), .Y(k2));
  NOR2x1_ASAP7_75t_R  u_k3  (.A(k2), .B(taken_n), .Y(k3));
  NAND2x1_ASAP7_75t_R u_k4  (.A(k1), .B(k3), .Y(k4));
  INVx1_ASAP7_75t_R   u_w2n (.A(w2), .Y(w2n));
  NOR2x1_ASAP7_75t_R  u_id_read (.A(k4), .B(w2n), .Y(id_read));

  // ID 0x4350_0002
  XOR2x2_ASAP7_75t_R  u_rdata0_d (.A(rdata0_d_old), .B(id_read), .Y(rdata0_d));
  XOR2x2_ASAP7_75t_R  u_rdata1_d (.A(rdata1_d_old), .B(id_read), .Y(rdata1_d));

endmodule
