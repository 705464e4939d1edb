// Release 1.4 metal patch on release 1.3: STATUS[3] reads skip_seen, STATUS takes writes, ID reads 0x4350_0002.
//
// ANCHORS
// A read port takes the net now on the pin, and a tap port the net ahead of
// the buffer that drives the pin alone. A load port moves the pin onto
// the port's new net. A drive port is the existing net. Its old driver is
// disconnected, and the free spare nearest that driver takes its place.
//
// Release 1.3 closes the read data registers through their read enable,
// and the value side of the read mux has over 350 ps of slack at SS. The
// patch changes the value side only and takes its selects from the mux's
// own decode instead of decoding command_addr again. A new base must keep
// these synthesized gates and the functions found on them:
//   _60889_/Y    index != 0x00 (ID), also the ID term of bit 0 at _61223_/B
//   _61183_/Y    index != 0x10 (STATUS)
//   _56909_/Y    command_addr[1], [8], [9] and [10] all 0
//   _56893_/Y    taken
//   _39640_/Y    no response outstanding (the enable of the response clock gate)
//   _67172_/A    regs_rst inverted, from the buffer beside the command registers
//   _38706_/B    epoch_start, ctrl[1] and init_done not all 1
//   _61217_/B2   recompute_busy inverted
//   _61221_/A2   value side of read data bit 1, low when the bit reads 1
//   _61177_/B    value side of read data bit 3, low when the bit reads 1
// Release 1.3 has no revision tie cells, so an inverter on a spare group's
// tie-low net holds bit 0's ID term at 1, and bit 1 takes the ID select.
//
// port             kind   instance or net                          pin
// a0_n             read   u_regs.command_addr[0]$_DFFE_PP_         QN
// a11_n            read   u_regs.command_addr[11]$_DFFE_PP_        QN
// addr_rest_zero   read   _56909_                                  Y
// taken            read   _56893_                                  Y
// status_sel_n     read   _61183_                                  Y
// id_sel_n         read   _60889_                                  Y
// write_n          read   u_regs.command_write$_DFFE_PP_           QN
// wdata3_n         read   u_regs.command_wdata[3]$_DFFE_PP_        QN
// idle             read   _39640_                                  Y
// regs_rst_n       read   _67172_                                  A
// start_ready_n    read   _38706_                                  B
// busy_n           read   _61217_                                  B2
// tie_low          read   spare_65_TIELOx1_0                       L
// error_d_old      read   resp_error$_DFFE_PN_                     D
// value1_n_old     read   _61221_                                  A2
// value3_n_old     read   _61177_                                  B
// error_d          load   resp_error$_DFFE_PN_                     D
// id_term0         load   _61223_                                  B
// value1_n         load   _61221_                                  A2
// value3_n         load   _61177_                                  B

module skip_seen_gates (
  input  wire a0_n,
  input  wire a11_n,
  input  wire addr_rest_zero,
  input  wire taken,
  input  wire status_sel_n,
  input  wire id_sel_n,
  input  wire write_n,
  input  wire wdata3_n,
  input  wire idle,
  input  wire regs_rst_n,
  input  wire start_ready_n,
  input  wire busy_n,
  input  wire tie_low,
  input  wire error_d_old,
  input  wire value1_n_old,
  input  wire value3_n_old,
  output wire error_d,
  output wire id_term0,
  output wire value1_n,
  output wire value3_n
);

  wire low_n, rest_n, near, near_n, near_n_far, ts;
  wire xn, t;
  wire c, keep, event, sk_d_n, sk_d, sk_n, sk_n_far;
  wire value1, value3;

  // STATUS ACCESS (taken and command_addr == 0x040)
  NAND2x1_ASAP7_75t_R u_low_n  (.A(a0_n), .B(a11_n), .Y(low_n));
  NAND2x1_ASAP7_75t_R u_rest_n (.A(addr_rest_zero), .B(taken), .Y(rest_n));
  NOR2x1_ASAP7_75t_R  u_near   (.A(low_n), .B(rest_n), .Y(near));
  INVx1_ASAP7_75t_R   u_near_n (.A(near), .Y(near_n));
  // The address terms sit by the command registers and the STATUS select
  // by the read mux, about 20 um apart, so a buffer drives the wire.
  BUFx4_ASAP7_75t_R   u_near_n_far (.A(near_n), .Y(near_n_far));
  NOR2x1_ASAP7_75t_R  u_ts     (.A(near_n_far), .B(status_sel_n), .Y(ts));

  // RESP_ERROR
  // A STATUS write is no longer an error.
  NAND2x1_ASAP7_75t_R u_xn      (.A(idle), .B(ts), .Y(xn));
  NAND2x1_ASAP7_75t_R u_t       (.A(error_d_old), .B(xn), .Y(t));
  INVx1_ASAP7_75t_R   u_error_d (.A(t), .Y(error_d));

  // SKIP_SEEN
  NOR2x1_ASAP7_75t_R  u_c      (.A(write_n), .B(wdata3_n), .Y(c));
  AOI21x1_ASAP7_75t_R u_keep   (.A1(ts), .A2(c), .B(sk_n), .Y(keep));
  NOR2x1_ASAP7_75t_R  u_event  (.A(start_ready_n), .B(busy_n), .Y(event));
  OAI21x1_ASAP7_75t_R u_sk_d_n (.A1(event), .A2(keep), .B(regs_rst_n), .Y(sk_d_n));
  INVx1_ASAP7_75t_R   u_sk_d   (.A(sk_d_n), .Y(sk_d));
  // The spare flop keeps its clock leaf and its tied SE and SI.
  SDFHx1_ASAP7_75t_L  u_skip_seen (.D(sk_d), .QN(sk_n));
  BUFx4_ASAP7_75t_R   u_sk_n_far  (.A(sk_n), .Y(sk_n_far));

  // STATUS[3]
  OAI21x1_ASAP7_75t_R u_value3   (.A1(status_sel_n), .A2(sk_n_far), .B(value3_n_old), .Y(value3));
  INVx1_ASAP7_75t_R   u_value3_n (.A(value3), .Y(value3_n));

  // ID 0x4350_0002
  INVx1_ASAP7_75t_R   u_id_term0 (.A(tie_low), .Y(id_term0));
  NAND2x1_ASAP7_75t_R u_value1   (.A(value1_n_old), .B(id_sel_n), .Y(value1));
  INVx1_ASAP7_75t_R   u_value1_n (.A(value1), .Y(value1_n));

endmodule
