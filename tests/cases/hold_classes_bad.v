// ==============================================================
// hold_classes_bad.v  Hold buffers that cannot all be classified
// ==============================================================

module sundew_omb (clk_core, scan_en, scan_in, scan_out);
 input clk_core;
 input scan_en;
 input scan_in;
 output scan_out;
 wire first_q;
 wire second_q;
 wire third_q;
 wire held_1;
 wire held_2;
 wire held_3;
 wire held_4;
 wire held_5;
 wire floating;

 // Classified: a chain of two from one flop to the next one's scan input
 SDFHx1_ASAP7_75t_R \u_gather.first_q$_DFF_P_  (.CLK(clk_core), .D(scan_in), .SE(scan_en), .SI(scan_in), .QN(first_q));
 BUFx2_ASAP7_75t_R hold1 (.A(first_q), .Y(held_1));
 BUFx4_ASAP7_75t_R hold2 (.A(held_1), .Y(held_2));
 SDFHx1_ASAP7_75t_R \u_gather.second_q$_DFF_P_  (.CLK(clk_core), .D(scan_in), .SE(scan_en), .SI(held_2), .QN(second_q));

 // Not classified: an undriven input, a hold buffer that is an
 // inverter, and data that reaches a clock pin
 BUFx2_ASAP7_75t_R hold3 (.A(floating), .Y(held_3));
 SDFHx1_ASAP7_75t_R \u_gather.third_q$_DFF_P_  (.CLK(clk_core), .D(held_3), .SE(scan_en), .SI(second_q), .QN(third_q));
 INVx1_ASAP7_75t_R hold4 (.A(second_q), .Y(held_4));
 BUFx2_ASAP7_75t_R hold5 (.A(third_q), .Y(held_5));
 SDFHx1_ASAP7_75t_R \u_gather.fourth_q$_DFF_P_  (.CLK(held_5), .D(held_4), .SE(scan_en), .SI(third_q), .QN(scan_out));
endmodule
