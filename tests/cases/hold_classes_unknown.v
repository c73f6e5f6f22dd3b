// ==============================================================
// hold_classes_unknown.v  Hold buffer of a master without a view
// ==============================================================

module sundew_omb (clk_core, scan_en, scan_in, scan_out);
 input clk_core;
 input scan_en;
 input scan_in;
 output scan_out;
 wire first_q;
 wire held_1;

 SDFHx1_ASAP7_75t_R \u_gather.first_q$_DFF_P_  (.CLK(clk_core), .D(scan_in), .SE(scan_en), .SI(scan_in), .QN(first_q));
 BUFx2_ASAP7_75t_Q hold1 (.A(first_q), .Y(held_1));
 SDFHx1_ASAP7_75t_R \u_gather.second_q$_DFF_P_  (.CLK(clk_core), .D(scan_in), .SE(scan_en), .SI(held_1), .QN(scan_out));
endmodule
