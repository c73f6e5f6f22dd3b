// ==============================================================
// sequential_cells.v  Two-state models of the routed sequential cells
// ==============================================================

`timescale 1ns/10ps

// The platform's sequential models take their state through UDP tables,
// which Verilator updates at once, so on a zero-delay clock tree a flop
// on a later leaf takes the new value of a flop on an earlier one. These
// models update at the nonblocking step instead. They cover the
// sequential cells of the routed netlists; any other is a missing module
// and stops the build.

// --------------------------------------------------------------
// Scan flops, rising edge, inverted output
// --------------------------------------------------------------
module SDFHx1_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output QN;
  input  D, SE, SI, CLK;
  reg    state;
  always @(posedge CLK) state <= SE ? SI : D;
  assign QN = ~state;
endmodule

module SDFHx2_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output QN;
  input  D, SE, SI, CLK;
  reg    state;
  always @(posedge CLK) state <= SE ? SI : D;
  assign QN = ~state;
endmodule

module SDFHx3_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output QN;
  input  D, SE, SI, CLK;
  reg    state;
  always @(posedge CLK) state <= SE ? SI : D;
  assign QN = ~state;
endmodule

module SDFHx4_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output QN;
  input  D, SE, SI, CLK;
  reg    state;
  always @(posedge CLK) state <= SE ? SI : D;
  assign QN = ~state;
endmodule

// --------------------------------------------------------------
// Flop with asynchronous clear and set, active low
// --------------------------------------------------------------
module DFFASRHQNx1_ASAP7_75t_R (QN, D, RESETN, SETN, CLK);
  output QN;
  input  D, RESETN, SETN, CLK;
  reg    state;
  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!RESETN) state <= 1'b0;
    else if (!SETN) state <= 1'b1;
    else state <= D;
  end
  assign QN = ~state;
endmodule

// --------------------------------------------------------------
// Lockup latch, open while the clock is low
// --------------------------------------------------------------
module DLLx1_ASAP7_75t_R (Q, D, CLK);
  output Q;
  input  D, CLK;
  reg    state;
  always_latch if (!CLK) state <= D;
  assign Q = state;
endmodule

// --------------------------------------------------------------
// Clock gates: enable latched while the clock is low
// --------------------------------------------------------------
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA, SE, CLK;
  reg    enabled;
  always_latch if (!CLK) enabled <= ENA | SE;
  assign GCLK = CLK & enabled;
endmodule

module ICGx2_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA, SE, CLK;
  reg    enabled;
  always_latch if (!CLK) enabled <= ENA | SE;
  assign GCLK = CLK & enabled;
endmodule
