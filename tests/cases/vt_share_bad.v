// ==============================================================
// vt_share_bad.v  Over the SLVT share, SLVT flop and clock buffer
// ==============================================================

module vt_share_bad (input clock, input data, output result);
  wire first;
  wire second;
  INVx1_ASAP7_75t_SL u_first (.A(data), .Y(first));
  INVx1_ASAP7_75t_SL u_second (.A(first), .Y(second));
  wire clock_leaf;
  BUFx4_ASAP7_75t_SL clkbuf_leaf_0_clock (.A(clock), .Y(clock_leaf));
  DFFHQNx1_ASAP7_75t_SL u_flop (.CLK(clock_leaf), .D(second), .QN(result));
  TAPCELL_ASAP7_75t_R u_tap ();
endmodule
