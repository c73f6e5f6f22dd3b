// ==============================================================
// clock_gating_bad.v  Flops whose clocks cannot all be traced
// ==============================================================

module sundew_omb (clk_core, hclk, rc_credit, scan_en, enable);
 input clk_core;
 input hclk;
 input rc_credit;
 input scan_en;
 input enable;
 wire gated;
 wire leaf;
 wire anded;
 wire inverted;
 wire floating;

 // Traced: one flop behind a gate and a buffer, one on the bare clock
 ICGx1_ASAP7_75t_R \u_gather.u_gate.u_icg  (.CLK(clk_core), .ENA(enable), .SE(scan_en), .GCLK(gated));
 BUFx4_ASAP7_75t_R clkbuf_0_gated (.A(gated), .Y(leaf));
 SDFHx1_ASAP7_75t_R \u_gather.slot_q$_DFF_P_  (.CLK(leaf), .D(enable), .SE(scan_en), .SI(1'b0), .QN());
 SDFHx1_ASAP7_75t_R \u_packetizer.valid_q$_DFF_P_  (.CLK(hclk), .D(enable), .SE(scan_en), .SI(1'b0), .QN());

 // Not traced: a clock through logic, an undriven clock, a falling edge,
 // and a clock taken from a data port
 AND2x2_ASAP7_75t_R _100_ (.A(clk_core), .B(enable), .Y(anded));
 SDFHx1_ASAP7_75t_R \u_response.and_q$_DFF_P_  (.CLK(anded), .D(enable), .SE(scan_en), .SI(1'b0), .QN());
 SDFHx1_ASAP7_75t_R \u_response.open_q$_DFF_P_  (.CLK(floating), .D(enable), .SE(scan_en), .SI(1'b0), .QN());
 INVx1_ASAP7_75t_R _101_ (.A(clk_core), .Y(inverted));
 SDFHx1_ASAP7_75t_R \u_csr.fall_q$_DFF_P_  (.CLK(inverted), .D(enable), .SE(scan_en), .SI(1'b0), .QN());
 SDFHx1_ASAP7_75t_R \u_packetizer.credit_q$_DFF_P_  (.CLK(rc_credit), .D(enable), .SE(scan_en), .SI(1'b0), .QN());
endmodule
