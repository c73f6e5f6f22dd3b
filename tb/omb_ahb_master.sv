// ==============================================================
// omb_ahb_master.sv  AHB-Lite master and bus protocol checks
// ==============================================================

module omb_ahb_master (
  input  logic        hresetn,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  input  logic        hreadyout,
  input  logic [31:0] hrdata,
  input  logic        hresp
);

  import omb_ref_model::*;
  import omb_tb_pkg::*;

  localparam logic [1:0] HTRANS_IDLE   = 2'b00;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;

  // ------------------------------------------------------------
  // State
  // ------------------------------------------------------------
  omb_model        model;
  omb_random       random;
  omb_ahb_transfer queue [$];
  omb_ahb_transfer address_phase;
  omb_ahb_transfer data_phase;
  bit              address_held;
  bit              data_idle;
  int              idle_left;
  bit              ready_previous;
  bit              resp_previous;
  bit              reset_previous;
  int              transfers_done;

  function automatic void attach(omb_model model_in, omb_random random_in);
    model          = model_in;
    random         = random_in;
    transfers_done = 0;
    reset_previous = 0;
    reset();
  endfunction

  function automatic void reset();
    foreach (queue[i]) begin
      queue[i].aborted = 1;
      queue[i].done    = 1;
    end
    queue.delete();
    abort(address_phase);
    abort(data_phase);
    address_phase  = null;
    data_phase     = null;
    address_held   = 0;
    data_idle      = 1;
    idle_left      = 0;
    ready_previous = 1;
    resp_previous  = 0;
    hsel           = 0;
    htrans         = HTRANS_IDLE;
    haddr          = 0;
    hwrite         = 0;
    hsize          = 3'd2;
    hwdata         = 0;
  endfunction

  function automatic void abort(omb_ahb_transfer transfer);
    if (transfer == null || transfer.done) return;
    transfer.aborted = 1;
    transfer.done    = 1;
    if (transfer.write && transfer.start_ns > 0.0) begin
      model.reg_write_aborted(transfer.address, transfer.wdata);
    end
  endfunction

  function automatic void push(omb_ahb_transfer transfer);
    queue.push_back(transfer);
  endfunction

  function automatic bit idle();
    return queue.size() == 0 && address_phase == null && data_phase == null;
  endfunction

  // ------------------------------------------------------------
  // One hclk cycle: values for the coming edge
  // ------------------------------------------------------------
  function automatic void tick(real now_ns);
    bit ready;

    ready = hreadyout;

    if (!hresetn) begin
      if (reset_previous) begin
        if (!hreadyout || hresp) fail($sformatf("AHB: HREADYOUT %0b HRESP %0b in reset", hreadyout, hresp));
      end
      reset_previous = 1;
      reset();
      return;
    end
    reset_previous = 0;

    // Response shape
    if (resp_previous && !ready_previous && !(hresp && ready)) begin
      fail($sformatf("AHB: ERROR response not completed in its second cycle (HRESP %0b HREADYOUT %0b)",
                     hresp, ready));
    end
    if (hresp && ready && !(resp_previous && !ready_previous)) begin
      fail("AHB: HRESP high with HREADYOUT high without the first ERROR cycle");
    end
    if (data_idle && (!ready || hresp)) begin
      fail($sformatf("AHB: data phase of an IDLE transfer with HREADYOUT %0b HRESP %0b", ready, hresp));
    end

    // Data phase ending at this edge
    if (data_phase != null) begin
      if (ready) begin
        complete(data_phase, hresp, hrdata, now_ns);
        data_phase = null;
      end else begin
        data_phase.wait_states++;
      end
    end

    // Address phase for this edge
    if (!address_held) begin
      address_phase = null;
      if (idle_left > 0) begin
        idle_left--;
      end else if (queue.size() > 0) begin
        address_phase = queue.pop_front();
      end
    end
    if (address_phase != null) begin
      hsel   = 1;
      htrans = HTRANS_NONSEQ;
      haddr  = address_phase.address;
      hwrite = address_phase.write;
      hsize  = address_phase.size;
    end else begin
      hsel   = random.chance(50);
      htrans = HTRANS_IDLE;
      haddr  = 12'(random.next());
      hwrite = random.chance(50);
      hsize  = 3'(random.next());
    end
    hwdata = (data_phase != null && data_phase.write) ? data_phase.wdata : 32'(random.next());

    // Edge bookkeeping
    if (ready) begin
      if (address_phase != null) begin
        address_phase.start_ns = now_ns;
        if (address_phase.write) model.reg_write_start(address_phase.address, address_phase.wdata, now_ns);
        data_phase = address_phase;
        idle_left  = address_phase.idle_after;
        data_idle  = 0;
      end else begin
        data_idle = 1;
      end
      address_held = 0;
    end else begin
      address_held = address_phase != null;
    end
    if (data_phase != null) begin
      data_idle = 0;
    end

    ready_previous = ready;
    resp_previous  = hresp;
  endfunction

  function automatic void complete(omb_ahb_transfer transfer, bit error, bit [31:0] data, real now_ns);
    int expected;
    transfer.end_ns = now_ns;
    transfer.error  = error;
    transfer.rdata  = data;
    transfer.done   = 1;
    transfers_done++;
    expected = model.ahb_expected(transfer.address, transfer.size, transfer.start_ns, now_ns);
    if (expected == AHB_OKAY && transfer.wait_states > AHB_WAIT_LIMIT) begin
      fail($sformatf("AHB: %s 0x%03h completed in data-phase cycle %0d, later than cycle %0d",
                     transfer.write ? "write" : "read", transfer.address, transfer.wait_states + 1,
                     AHB_WAIT_LIMIT + 1));
    end
    if (expected == AHB_OKAY && error) begin
      fail($sformatf("AHB: %s 0x%03h got ERROR, expected OKAY", transfer.write ? "write" : "read",
                     transfer.address));
    end
    if (expected == AHB_ERROR && !error) begin
      fail($sformatf("AHB: %s 0x%03h size %0d got OKAY, expected ERROR", transfer.write ? "write" : "read",
                     transfer.address, transfer.size));
    end
    if (transfer.write) begin
      model.reg_write_done(transfer.address, transfer.wdata, error);
    end else if (!error) begin
      model.reg_read_check(transfer.address, data, transfer.start_ns);
    end
  endfunction

endmodule
