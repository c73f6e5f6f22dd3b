// ==============================================================
// cell_breakdown_bad.v  Synthesized netlist of the breakdown bad cases
// ==============================================================

module sundew_omb (clk_core, a, y);
 input clk_core;
 input a;
 output y;
 wire state;

 DFFHQNx1_ASAP7_75t_R \u_gather.state_q$_DFF_P_  (.CLK(clk_core), .D(a), .QN(state));
 INVx1_ASAP7_75t_R _100_ (.A(state), .Y(y));
endmodule
