// ==============================================================
// activity_window.sv  Activity dump window of the bench
// ==============================================================

`timescale 1ns/1ps

// Bound into the bench. With +activity_vcd=FILE it opens a VCD of the
// design at the start of the window that +activity_window names:
//   workload  the 4000 cycles over which the workload measures its rate
//   run       from the first clk_core edge after both resets to the end
// The window's times are printed on ACTIVITY lines, since the simulator
// keeps dumping until the run ends and the file is cut afterwards.
module activity_window (
  input logic clk_core,
  input logic rst_core_n,
  input logic hresetn,
  input logic mesh_awvalid,
  input logic mesh_wvalid,
  input logic mesh_wready,
  input logic rc_valid
);

  // The workload's own window, in clk_core edges after its writes are queued
  localparam int WINDOW_FROM  = 600;
  localparam int WINDOW_EDGES = 4000;

  string vcd_file;
  string window;
  real   period_ns;
  real   from_ns;
  real   to_ns;
  bit    counting;
  int    in_beats;
  int    out_beats;

  // Handshakes are sampled late in each cycle, after the bench drives
  // its inputs and before the next edge takes them.
  initial begin
    real first_ns;
    counting  = 0;
    in_beats  = 0;
    out_beats = 0;
    @(posedge clk_core);
    first_ns = $realtime;
    @(posedge clk_core);
    period_ns = $realtime - first_ns;
    forever begin
      @(posedge clk_core);
      #(period_ns * 0.9);
      if (counting) begin
        in_beats  += int'(mesh_wvalid === 1'b1 && mesh_wready === 1'b1);
        out_beats += int'(rc_valid === 1'b1);
      end
    end
  end

  initial begin
    if ($value$plusargs("activity_vcd=%s", vcd_file)) begin
      window = "workload";
      void'($value$plusargs("activity_window=%s", window));
      if (window == "workload") workload_window();
      else if (window == "run") run_window();
      else $fatal(1, "activity window %s is neither workload nor run", window);
    end
  end

  task automatic open_dump();
    from_ns = $realtime;
    $dumpfile(vcd_file);
    $dumpvars(0, sundew_omb_tb.dut);
  endtask

  // The workload queues all its writes at once, and the first AW valid
  // is taken at the edge after, so the bench's window is found within
  // one cycle. The ingress and egress counted here must match its own.
  task automatic workload_window();
    do @(posedge clk_core); while (mesh_awvalid !== 1'b1);
    repeat (WINDOW_FROM - 1) @(posedge clk_core);
    open_dump();
    counting = 1;
    repeat (WINDOW_EDGES) @(posedge clk_core);
    counting = 0;
    to_ns = $realtime;
    $display("ACTIVITY window workload from %0.3f ns to %0.3f ns, %0d cycles of %0.3f ns", from_ns, to_ns,
             WINDOW_EDGES, period_ns);
    $display("ACTIVITY ingress_gbps %0.2f egress_gbps %0.2f", 32.0 * real'(in_beats) / (to_ns - from_ns),
             32.0 * real'(out_beats) / (to_ns - from_ns));
  endtask

  task automatic run_window();
    @(posedge clk_core iff rst_core_n === 1'b1 && hresetn === 1'b1);
    open_dump();
  endtask

  final begin
    if (vcd_file != "" && window == "run") begin
      $display("ACTIVITY window run from %0.3f ns to %0.3f ns", from_ns, $realtime);
    end
  end

endmodule

bind sundew_omb_tb activity_window u_activity_window (
  .clk_core     (clk_core),
  .rst_core_n   (rst_core_n),
  .hresetn      (hresetn),
  .mesh_awvalid (mesh_awvalid),
  .mesh_wvalid  (mesh_wvalid),
  .mesh_wready  (mesh_wready),
  .rc_valid     (rc_valid)
);
