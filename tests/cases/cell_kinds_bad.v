// ==============================================================
// cell_kinds_bad.v  Netlist with a master outside the kit
// ==============================================================

module cell_kinds_bad (clock, data, select, result);
  input clock;
  input data;
  input select;
  output result;
  wire inverted;
  wire chosen;
  INVx1_ASAP7_75t_R u_inverter (.A(data), .Y(inverted));
  MUX2x1_ASAP7_75t_R u_choice (.A(data), .B(inverted), .S(select), .Y(chosen));
  DFFHQNx1_ASAP7_75t_L u_flop (.CLK(clock), .D(chosen), .QN(result));
endmodule
