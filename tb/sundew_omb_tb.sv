// ==============================================================
// sundew_omb_tb.sv  Self-checking top-level testbench
// ==============================================================

`timescale 1ns/1ps

module sundew_omb_tb;

  import omb_ref_model::*;
  import omb_tb_pkg::*;

  // ------------------------------------------------------------
  // Ports of the block
  // ------------------------------------------------------------
  logic         clk_core;
  logic         rst_core_n;
  logic         hclk;
  logic         hresetn;

  logic         mesh_awvalid;
  logic         mesh_awready;
  logic [11:0]  mesh_awid;
  logic [47:0]  mesh_awaddr;
  logic [7:0]   mesh_awlen;
  logic [2:0]   mesh_awsize;
  logic [1:0]   mesh_awburst;
  logic [1:0]   mesh_awcache;
  logic         mesh_wvalid;
  logic         mesh_wready;
  logic [255:0] mesh_wdata;
  logic [31:0]  mesh_wstrb;
  logic         mesh_bvalid;
  logic         mesh_bready;
  logic [11:0]  mesh_bid;
  logic [1:0]   mesh_bresp;

  logic         rc_valid;
  logic         rc_sop;
  logic [255:0] rc_data;
  logic [31:0]  rc_be;
  logic [68:0]  rc_hdr;
  logic         rc_credit;

  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;

  logic         scan_en;
  logic         test_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  // Single slave on the bus
  assign ahb_hready = ahb_hreadyout;

  // ------------------------------------------------------------
  // Block and bench models
  // ------------------------------------------------------------
  sundew_omb dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .mesh_awvalid  (mesh_awvalid),
    .mesh_awready  (mesh_awready),
    .mesh_awid     (mesh_awid),
    .mesh_awaddr   (mesh_awaddr),
    .mesh_awlen    (mesh_awlen),
    .mesh_awsize   (mesh_awsize),
    .mesh_awburst  (mesh_awburst),
    .mesh_awcache  (mesh_awcache),
    .mesh_wvalid   (mesh_wvalid),
    .mesh_wready   (mesh_wready),
    .mesh_wdata    (mesh_wdata),
    .mesh_wstrb    (mesh_wstrb),
    .mesh_bvalid   (mesh_bvalid),
    .mesh_bready   (mesh_bready),
    .mesh_bid      (mesh_bid),
    .mesh_bresp    (mesh_bresp),
    .rc_valid      (rc_valid),
    .rc_sop        (rc_sop),
    .rc_data       (rc_data),
    .rc_be         (rc_be),
    .rc_hdr        (rc_hdr),
    .rc_credit     (rc_credit),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  omb_mesh_master u_mesh (
    .awid    (mesh_awid),
    .awaddr  (mesh_awaddr),
    .awlen   (mesh_awlen),
    .awsize  (mesh_awsize),
    .awburst (mesh_awburst),
    .awcache (mesh_awcache),
    .awvalid (mesh_awvalid),
    .awready (mesh_awready),
    .wvalid  (mesh_wvalid),
    .wready  (mesh_wready),
    .wdata   (mesh_wdata),
    .wstrb   (mesh_wstrb),
    .bvalid  (mesh_bvalid),
    .bready  (mesh_bready),
    .bid     (mesh_bid),
    .bresp   (mesh_bresp)
  );

  omb_link_model u_link (
    .rc_valid  (rc_valid),
    .rc_sop    (rc_sop),
    .rc_data   (rc_data),
    .rc_be     (rc_be),
    .rc_hdr    (rc_hdr),
    .rc_credit (rc_credit)
  );

  omb_ahb_master u_ahb (
    .hresetn   (hresetn),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hreadyout (ahb_hreadyout),
    .hrdata    (ahb_hrdata),
    .hresp     (ahb_hresp)
  );

  omb_scoreboard u_board (
    .rst_core_n (rst_core_n),
    .awready    (mesh_awready),
    .wready     (mesh_wready),
    .bvalid     (mesh_bvalid),
    .bready     (mesh_bready),
    .bid        (mesh_bid),
    .bresp      (mesh_bresp),
    .rc_valid   (rc_valid),
    .rc_sop     (rc_sop),
    .rc_be      (rc_be),
    .rc_hdr     (rc_hdr),
    .hreadyout  (ahb_hreadyout),
    .hresp      (ahb_hresp)
  );

  // ------------------------------------------------------------
  // Run settings
  // ------------------------------------------------------------
  // The slot count is set by synthesis sizing, so the cases that fill every slot follow the package.
  localparam int  SLOTS          = omb_pkg::N_SLOTS;
  localparam real HCLK_PERIOD_NS = 2.5;
  localparam real WATCHDOG_NS    = 300000.0;
  localparam int  STRICT         = 0;
  localparam int  LOOSE          = 4000;

  real       period_ns;
  string     test_name;
  int        seed;
  omb_model  model;
  omb_random random;
  int        edges;
  real       edge_ns;
  int        ahb_reset_cycles;
  bit        run_finished;

  initial begin
    period_ns = 0.909;
    seed      = 1;
    test_name = "workload";
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test_name));
  end

  // ------------------------------------------------------------
  // Clocks and the sampling point of each cycle
  // ------------------------------------------------------------
  // Inputs are driven and outputs sampled three quarters into each cycle, away from both clock
  // edges, so the same bench runs on RTL and on zero-delay netlists.
  initial begin
    real high_ns;
    clk_core = 0;
    #0.1;
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      clk_core = 1;
      #(high_ns);
      clk_core = 0;
      #(period_ns - high_ns);
    end
  end

  // rst_core_n starts high, so that its assertion at the start of a run is a falling edge. From a random
  // start it may already be 0, and the synchronizer would then clear only at the first clk_core edge,
  // after the RTL assertions have sampled its random state.
  initial rst_core_n = 1;

  initial begin
    hclk = 0;
    #0.3;
    forever begin
      hclk = 1;
      #(HCLK_PERIOD_NS / 2.0);
      hclk = 0;
      #(HCLK_PERIOD_NS / 2.0);
    end
  end

  initial begin
    edges   = 0;
    edge_ns = 0.0;
    forever begin
      @(posedge clk_core);
      edges++;
      edge_ns = $realtime;
      #(period_ns * 0.75);
      if (model != null) begin
        u_link.tick(edges + 1);
        u_mesh.tick(edges + 1);
        u_board.tick(edges + 1);
      end
    end
  end

  initial begin
    ahb_reset_cycles = 0;
    forever begin
      @(posedge hclk);
      #(HCLK_PERIOD_NS * 0.75);
      if (model != null) begin
        if (ahb_reset_cycles > 0) begin
          hresetn = 0;
          ahb_reset_cycles--;
        end else begin
          hresetn = 1;
        end
        u_ahb.tick($realtime);
        u_board.ahb_tick(hresetn);
      end
    end
  end

  initial begin
    #(WATCHDOG_NS);
    fail($sformatf("watchdog: test %s still running at %0.0f ns", test_name, $realtime));
    finish_run(0);
  end

  // ------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------
  task automatic assert_core_reset();
    rst_core_n = 0;
    model.core_reset_assert($realtime);
    u_mesh.reset();
    u_link.reset();
    u_board.reset_asserted(edges + 1);
  endtask

  task automatic release_core_reset();
    rst_core_n = 1;
    model.core_reset_release($realtime);
    u_mesh.release_reset();
    u_link.release_reset();
    u_board.reset_released(edges + 1);
  endtask

  // Low from a quarter cycle after one edge to a quarter cycle after the given number of edges
  task automatic core_reset(int cycle_count);
    @(posedge clk_core);
    #(period_ns * 0.25);
    assert_core_reset();
    repeat (cycle_count) @(posedge clk_core);
    #(period_ns * 0.25);
    release_core_reset();
  endtask

  task automatic ahb_reset(int cycle_count);
    ahb_reset_cycles = cycle_count;
    while (ahb_reset_cycles > 0) @(posedge hclk);
    @(posedge hclk);
  endtask

  task automatic start_run();
    omb_random mesh_random;
    omb_random link_random;
    omb_random ahb_random;
    model       = new();
    void'($value$plusargs("trace_from=%d", model.trace_from));
    void'($value$plusargs("trace_to=%d", model.trace_to));
    random      = new(64'(seed) * 64'h1000_0001 + 64'd7);
    mesh_random = new(random.next());
    link_random = new(random.next());
    ahb_random  = new(random.next());
    u_mesh.attach(model, mesh_random);
    u_link.attach(model, link_random);
    u_ahb.attach(model, ahb_random);
    u_board.attach();
    scan_en          = 0;
    test_mode        = 0;
    scan_in          = 0;
    rst_core_n       = 0;
    hresetn          = 0;
    ahb_reset_cycles = 8;
    model.core_reset_assert($realtime);
    repeat (20) @(posedge clk_core);
    #(period_ns * 0.25);
    release_core_reset();
    wait_core_ready();
  endtask

  task automatic wait_core_ready();
    bit [31:0] data;
    bit        error;
    for (int attempt = 0; attempt < 40; attempt++) begin
      reg_access(0, REG_CREDITS, 0, data, error);
      if (!error) return;
    end
    fail("registers still answer ERROR long after the core reset");
  endtask

  // ------------------------------------------------------------
  // Register access
  // ------------------------------------------------------------
  task automatic wait_transfer(omb_ahb_transfer transfer);
    int guard;
    guard = 0;
    while (!transfer.done) begin
      @(posedge hclk);
      guard++;
      if (guard > 400) begin
        fail($sformatf("AHB transfer to 0x%03h never completed", transfer.address));
        return;
      end
    end
  endtask

  task automatic reg_access(bit write, bit [11:0] address, bit [31:0] wdata, output bit [31:0] rdata,
                            output bit error, input bit [2:0] size = 3'd2);
    omb_ahb_transfer transfer;
    transfer = new(write, address, wdata, size);
    u_ahb.push(transfer);
    wait_transfer(transfer);
    rdata = transfer.rdata;
    error = transfer.error;
  endtask

  task automatic reg_write(bit [11:0] address, bit [31:0] data);
    bit [31:0] unused;
    bit        error;
    reg_access(1, address, data, unused, error);
  endtask

  task automatic reg_read(bit [11:0] address, output bit [31:0] data);
    bit error;
    reg_access(0, address, 0, data, error);
  endtask

  task automatic expect_register(bit [11:0] address, bit [31:0] expected, string what);
    bit [31:0] data;
    reg_read(address, data);
    if (data != expected) begin
      fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", what, address, data, expected));
    end
  endtask

  // ------------------------------------------------------------
  // Address map
  // ------------------------------------------------------------
  localparam int REGION_GRE            = 0;
  localparam int REGION_NGRE           = 1;
  localparam int REGION_NGNRE          = 2;
  localparam int REGION_NGNRNE         = 3;
  localparam int REGION_DOORBELL       = 4;
  localparam int REGION_SHARED_NGRE    = 5;
  localparam int REGION_SHARED_NGNRNE  = 6;
  localparam int REGION_HIGH           = 7;
  localparam int REGION_OVERLAP        = 8;
  localparam int REGION_WORKLOAD       = 9;
  localparam int REGION_ALL_NGNRE      = 10;
  localparam int REGION_ALL_NGNRNE     = 11;
  localparam int REGION_DISABLED       = 12;
  localparam int REGION_SPLIT          = 13;
  localparam int REGION_SPLIT_DOORBELL = 14;

  localparam bit [47:0] UNMAPPED      = 48'h0000_0900_0000;

  function automatic bit [47:0] region_base(int region);
    if (region == REGION_HIGH) return 48'h8765_4320_0000;
    return 48'h0000_1000_0000 + 48'(region) * 48'h0000_0100_0000;
  endfunction

  // The endpoint is selected by the 64 KB block in most regions and by the 4 KB page in the others.
  function automatic bit [47:0] address_of(int region, int select, int line, int offset);
    bit [47:0] stride;
    stride = (region == REGION_HIGH || region >= REGION_WORKLOAD) ? 48'h1000 : 48'h10000;
    return region_base(region) + 48'(select) * stride + 48'(line) * 48'd64 + 48'(offset);
  endfunction

  function automatic bit [31:0] attr_value(bit [1:0] kind, int endpoint_base, int endpoint_bits,
                                           int endpoint_shift, bit valid);
    return {2'd0, 6'(endpoint_shift), 5'd0, 3'(endpoint_bits), 2'd0, 6'(endpoint_base), 5'd0, kind, valid};
  endfunction

  task automatic program_region(int region, bit [47:0] base, bit [47:0] limit, bit [1:0] kind,
                                int endpoint_base, int endpoint_bits, int endpoint_shift, bit valid = 1);
    bit [11:0]       address;
    omb_ahb_transfer transfer;
    bit [31:0]       value [5];
    address  = REG_REGION + 12'(32 * region);
    value[0] = {base[31:12], 12'd0};
    value[1] = {16'd0, base[47:32]};
    value[2] = {limit[31:12], 12'd0};
    value[3] = {16'd0, limit[47:32]};
    value[4] = attr_value(kind, endpoint_base, endpoint_bits, endpoint_shift, valid);
    for (int field = 0; field < 5; field++) begin
      transfer = new(1, address + 12'(4 * field), value[field]);
      u_ahb.push(transfer);
    end
    wait_transfer(transfer);
  endtask

  task automatic program_standard_map();
    program_region(REGION_GRE,           region_base(0),  region_base(0)  + 48'hF_FFFF, TYPE_GRE,    0,  3, 16);
    program_region(REGION_NGRE,          region_base(1),  region_base(1)  + 48'hF_FFFF, TYPE_NGRE,   8,  3, 16);
    program_region(REGION_NGNRE,         region_base(2),  region_base(2)  + 48'hF_FFFF, TYPE_NGNRE,  16, 3, 16);
    program_region(REGION_NGNRNE,        region_base(3),  region_base(3)  + 48'hF_FFFF, TYPE_NGNRNE, 24, 3, 16);
    program_region(REGION_DOORBELL,      region_base(4),  region_base(4)  + 48'hF_FFFF, TYPE_NGNRE,  0,  3, 16);
    program_region(REGION_SHARED_NGRE,   region_base(5),  region_base(5)  + 48'hF_FFFF, TYPE_NGRE,   0,  3, 16);
    program_region(REGION_SHARED_NGNRNE, region_base(6),  region_base(6)  + 48'hF_FFFF, TYPE_NGNRNE, 0,  3, 16);
    program_region(REGION_HIGH,          region_base(7),  region_base(7)  + 48'h3_FFFF, TYPE_GRE,    62, 2, 12);
    program_region(REGION_OVERLAP,       region_base(0),  region_base(0)  + 48'h0_FFFF, TYPE_NGNRNE, 40, 0, 0);
    program_region(REGION_ALL_NGNRE,     region_base(10), region_base(10) + 48'h3_FFFF, TYPE_NGNRE,  0,  6, 12);
    program_region(REGION_ALL_NGNRNE,    region_base(11), region_base(11) + 48'h3_FFFF, TYPE_NGNRNE, 0,  7, 12);
    program_region(REGION_DISABLED,      region_base(12), region_base(12) + 48'hF_FFFF, TYPE_GRE,    0,  3, 16, 0);
  endtask

  // ------------------------------------------------------------
  // Traffic
  // ------------------------------------------------------------
  localparam int STROBE_FULL   = 0;
  localparam int STROBE_RANDOM = 1;
  localparam int STROBE_NONE   = 2;

  function automatic omb_write make_write(bit [11:0] id, bit [47:0] address, int length, int size,
                                          bit [1:0] cache, int strobes);
    omb_write item;
    item = new(id, address, 8'(length), 3'(size), cache);
    for (int beat = 0; beat <= length; beat++) begin
      item.data.push_back(random.data256());
      case (strobes)
        STROBE_FULL: item.strb.push_back(32'hFFFF_FFFF);
        STROBE_NONE: item.strb.push_back(32'h0);
        default:     item.strb.push_back(32'(random.next()));
      endcase
    end
    return item;
  endfunction

  function automatic omb_write send(bit [11:0] id, bit [47:0] address, int length, int size,
                                    bit [1:0] cache, int strobes);
    omb_write item;
    item = make_write(id, address, length, size, cache, strobes);
    u_mesh.push(item);
    return item;
  endfunction

  // A random write into the standard map, on a small set of lines so that writes collide
  function automatic omb_write random_write(int streams, int long_percent);
    int        region;
    int        size;
    int        length;
    int        limit;
    int        strobes;
    int        select;
    int        line;
    int        offset;
    bit [47:0] address;
    bit [47:0] aligned;
    bit [1:0]  cache;

    case (random.below(12))
      0, 1, 2: region = REGION_GRE;
      3:       region = REGION_NGRE;
      4:       region = REGION_NGNRE;
      5:       region = REGION_NGNRNE;
      6:       region = REGION_DOORBELL;
      7:       region = REGION_SHARED_NGRE;
      8:       region = REGION_SHARED_NGNRNE;
      9:       region = REGION_HIGH;
      default: region = REGION_GRE;
    endcase
    // One draw per statement, because the order in which arguments are evaluated is not defined.
    select  = random.below(3);
    line    = random.below(5);
    offset  = random.below(64);
    address = address_of(region, select, line, offset);
    size    = random.chance(50) ? 5 : random.below(6);
    if (random.chance(long_percent)) begin
      length = random.range(8, 80);
    end else begin
      length = random.chance(40) ? 0 : random.range(1, 4);
    end
    aligned = address & ~((48'd1 << size) - 1);
    limit   = int'((48'h1000 - 48'(aligned[11:0])) >> size) - 1;
    if (length > limit) length = limit;
    cache   = random.chance(85) ? 2'b01 : 2'b00;
    strobes = random.chance(40) ? STROBE_FULL : random.chance(5) ? STROBE_NONE : STROBE_RANDOM;
    return send(12'(random.below(streams)), address, length, size, cache, strobes);
  endfunction

  task automatic busy_traffic(int writes);
    for (int n = 0; n < writes; n++) begin
      void'(random_write(8, 10));
    end
  endtask

  // Open one-word GRE lines on one endpoint, so that none fills
  task automatic open_lines(int select, int count, int first_line, int streams, ref omb_write items [$]);
    for (int n = 0; n < count; n++) begin
      int line;
      line = first_line + n;
      items.push_back(send(12'h100 + 12'(n % streams), address_of(REGION_GRE, select, line % 64, 4 * (line / 64)),
                           0, 2, 2'b01, STROBE_FULL));
    end
  endtask

  task automatic send_full_lines(int count, int select, int first_line, int id);
    for (int n = 0; n < count; n++) begin
      void'(send(12'(id + n % 4), address_of(REGION_GRE, select, (first_line + n) % 64, 0), 1, 5, 2'b01,
                 STROBE_FULL));
    end
  endtask

  // ------------------------------------------------------------
  // Waiting
  // ------------------------------------------------------------
  task automatic cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_writes(omb_write items [$], int max_cycles, string what);
    int waited;
    waited = 0;
    foreach (items[i]) begin
      while (!items[i].b_done) begin
        @(posedge clk_core);
        waited++;
        if (waited > max_cycles) begin
          fail($sformatf("%s: write to 0x%012h has no response after %0d cycles", what, items[i].address, waited));
          return;
        end
      end
    end
  endtask

  task automatic wait_write(omb_write item, int max_cycles, string what);
    omb_write items [$];
    items.push_back(item);
    wait_writes(items, max_cycles, what);
  endtask

  task automatic wait_quiet(int max_cycles, string what);
    int waited;
    waited = 0;
    while (!(model.quiet() && u_mesh.idle())) begin
      @(posedge clk_core);
      waited++;
      if (waited > max_cycles) begin
        fail($sformatf("%s: not quiet after %0d cycles (%0d writes outstanding, %0d beats not on the link)",
                       what, waited, model.outstanding, model.unconsumed_beats()));
        return;
      end
    end
  endtask

  task automatic wait_in_flight(int expected, int max_cycles, string what);
    int waited;
    waited = 0;
    while (u_link.in_flight != expected && waited < max_cycles) begin
      @(posedge clk_core);
      waited++;
    end
    cycles(24);
    if (u_link.in_flight != expected) begin
      fail($sformatf("%s: %0d lines in flight, expected %0d", what, u_link.in_flight, expected));
    end
  endtask

  // ------------------------------------------------------------
  // Register checks when nothing is in flight
  // ------------------------------------------------------------
  task automatic check_idle_status(string what);
    bit [31:0] status;
    int        waited;
    waited = 0;
    while (!u_link.idle() && waited < 400) begin
      @(posedge clk_core);
      waited++;
    end
    cycles(8);
    reg_read(REG_STATUS, status);
    if (status != 32'h0001_0000) begin
      fail($sformatf("%s: STATUS 0x%08h when idle (lines in flight %0d, lines in slots %0d, idle %0b)",
                     what, status, status[6:0], status[13:8], status[16]));
    end
  endtask

  task automatic check_counters(string what);
    expect_register(REG_AW_COUNT,    model.aw_count,    {what, ", AW_COUNT"});
    expect_register(REG_BEAT_COUNT,  model.beat_count,  {what, ", BEAT_COUNT"});
    expect_register(REG_LINE_COUNT,  model.line_count,  {what, ", LINE_COUNT"});
    expect_register(REG_ERROR_COUNT, model.error_count, {what, ", ERROR_COUNT"});
  endtask

  task automatic check_count(bit [11:0] address, int low, int high, string what);
    bit [31:0] count;
    reg_read(address, count);
    if (int'(count) < low || int'(count) > high) begin
      if (low == high) fail($sformatf("%s: %0d, expected %0d", what, count, low));
      else fail($sformatf("%s: %0d, expected %0d to %0d", what, count, low, high));
    end
  endtask

  // Lines since `mark` must start between `low` and `high` cycles after their first beat.
  task automatic check_line_delay(int mark, int low, int high, string what);
    for (int i = mark; i < model.delivered.size(); i++) begin
      int delay;
      delay = model.delivered[i].cycle - 1 - model.delivered[i].first_cycle;
      if (delay < low || delay > high) begin
        fail($sformatf("%s: line 0x%011h started %0d cycles after its first beat, expected %0d to %0d", what,
                       model.delivered[i].line, delay, low, high));
      end
    end
  endtask

  // ------------------------------------------------------------
  // Test: sustained workload and throughput
  // ------------------------------------------------------------
  task automatic test_workload();
    localparam int STREAMS      = SLOTS;
    localparam int WRITES       = 2700;
    localparam int WINDOW_FROM  = 600;
    localparam int WINDOW_EDGES = 4000;
    int  start_edge;
    int  in_beats;
    int  out_beats;
    real start_ns;
    real window_ns;
    real ingress;
    real egress;

    program_region(REGION_WORKLOAD, region_base(REGION_WORKLOAD), region_base(REGION_WORKLOAD) + 48'hF_FFFF,
                   TYPE_GRE, 0, 6, 12);
    model.early_slack = STRICT;
    model.merge_check = 1;
    for (int n = 0; n < WRITES; n++) begin
      int stream;
      stream = n % STREAMS;
      void'(send(12'(stream), address_of(REGION_WORKLOAD, stream, (n / STREAMS) % 64, 0), 1, 5, 2'b01,
                 STROBE_FULL));
    end

    start_edge = edges;
    while (edges < start_edge + WINDOW_FROM) @(posedge clk_core);
    in_beats  = u_mesh.w_handshakes;
    out_beats = u_link.beats_received;
    start_ns  = $realtime;
    while (edges < start_edge + WINDOW_FROM + WINDOW_EDGES) @(posedge clk_core);
    window_ns = $realtime - start_ns;
    in_beats  = u_mesh.w_handshakes - in_beats;
    out_beats = u_link.beats_received - out_beats;
    ingress   = 32.0 * real'(in_beats) / window_ns;
    egress    = 32.0 * real'(out_beats) / window_ns;
    $display("FIGURE ingress_gbps %0.2f", ingress);
    $display("FIGURE egress_gbps %0.2f", egress);
    $display("workload: %0d cycles of %0.3f ns, %0d W beats and %0d link beats, at most %0d lines in flight",
             WINDOW_EDGES, period_ns, in_beats, out_beats, u_link.in_flight_peak);
    if (ingress < 35.0) fail($sformatf("ingress %0.2f GB/s is below 35.0", ingress));
    if (egress < 35.0) fail($sformatf("egress %0.2f GB/s is below 35.0", egress));

    wait_quiet(20000, "workload");
    check_idle_status("workload");
    check_counters("workload");
  endtask

  // ------------------------------------------------------------
  // Test: mixed types, sizes and streams
  // ------------------------------------------------------------
  task automatic test_mixed();
    bit [31:0] status;

    program_standard_map();
    reg_write(REG_TIMEOUT, 32'(random.range(1, 6)));
    reg_write(REG_CREDITS, 32'(random.range(6, 40)));
    model.early_slack     = LOOSE;
    u_mesh.aw_gap_percent = random.range(0, 30);
    u_mesh.w_gap_percent  = random.range(0, 30);
    u_mesh.w_ahead        = random.chance(50);
    u_link.latency_low    = 1;
    u_link.latency_high   = random.range(4, 40);
    if (seed % 2 == 0) begin
      u_mesh.bready_toggle = 1;
    end else begin
      u_mesh.bready_percent = 70;
    end

    for (int n = 0; n < 700; n++) begin
      void'(random_write(6, 6));
      if (n % 100 == 99) begin
        while (u_mesh.aw_queue.size() > 40) @(posedge clk_core);
        reg_read(REG_STATUS, status);
      end
    end
    wait_quiet(40000, "mixed");
    check_idle_status("mixed");
    check_counters("mixed");
  endtask

  // ------------------------------------------------------------
  // Test: ordering cases
  // ------------------------------------------------------------
  task automatic test_ordering();
    omb_write items [$];
    omb_write doorbell;
    omb_write others [$];
    int       flushes;
    int       mark;
    int       doorbell_cycle;
    int       other_last_w;
    int       ahead;

    program_standard_map();
    reg_write(REG_TIMEOUT, 255);
    reg_write(REG_FLUSH_COUNT, 0);
    model.early_slack = STRICT;
    model.merge_check = 1;
    flushes           = 0;

    // R2: doorbell one cycle behind the beat that opens a GRE line, one of them without strobes
    for (int round = 0; round < 4; round++) begin
      items.delete();
      u_mesh.w_hold = 1;
      items.push_back(send(12'h010, address_of(REGION_GRE, 2, 8 + round, 16), 0, 2, 2'b01, STROBE_FULL));
      doorbell = send(12'h011, address_of(REGION_DOORBELL, 2, round, 0), 0, 2, 2'b01,
                      round == 3 ? STROBE_NONE : STROBE_FULL);
      while (!doorbell.aw_done) @(posedge clk_core);
      cycles(2);
      u_mesh.w_hold = 0;
      flushes++;
      items.push_back(doorbell);
      wait_writes(items, 200, "R2");
      wait_quiet(400, "R2");
      if (doorbell.w_last_cycle != items[0].w_last_cycle + 1) begin
        fail($sformatf("R2: doorbell W beat in cycle %0d, GRE beat in cycle %0d, not back to back",
                       doorbell.w_last_cycle, items[0].w_last_cycle));
      end
    end

    // R3: doorbell behind 2 open lines, and behind as many as leave one slot free or none
    for (int k = 0; k < 3; k++) begin
      int open_count;
      open_count = (k == 0) ? 2 : (k == 1) ? SLOTS - 1 : SLOTS;
      items.delete();
      others.delete();
      open_lines(3 + k, open_count, 0, 4, items);
      wait_writes(items, 2000, "R3 open lines");
      cycles(4);

      // With every slot in use the doorbell waits for a victim, outside the early bound.
      if (open_count == SLOTS) model.early_slack = LOOSE;
      doorbell = send(12'h020, address_of(REGION_DOORBELL, 3 + k, 1, 0), 0, 2, 2'b01, STROBE_FULL);
      flushes++;
      if (open_count < SLOTS - 1) begin
        for (int n = 0; n < 4; n++) begin
          others.push_back(send(12'h030 + 12'(n), address_of(REGION_GRE, 7, 40 + n + 4 * k, 0), 1, 5, 2'b01,
                                STROBE_FULL));
          others.push_back(send(12'h040 + 12'(n), address_of(REGION_NGRE, 1, n + 4 * k, 8), 0, 3, 2'b01,
                                STROBE_RANDOM));
        end
      end else begin
        while (!doorbell.w_done) @(posedge clk_core);
        cycles(12);
        model.early_slack = STRICT;
        for (int n = 0; n < 4; n++) begin
          others.push_back(send(12'h030 + 12'(n), address_of(REGION_GRE, 7, 40 + n + 4 * k, 0), 1, 5, 2'b01,
                                STROBE_FULL));
        end
      end
      wait_writes(others, 400, "R3 other endpoints");
      wait_write(doorbell, 400, "R3 doorbell");
      wait_quiet(2000, "R3");
      $display("ordering: doorbell behind %0d open lines answered in cycle %0d after its W beat", open_count,
               doorbell.b_cycle - doorbell.w_last_cycle);
    end

    // Doorbell behind every count of open lines, so that the waiting line takes every slot in turn
    for (int count = 1; count < SLOTS; count++) begin
      items.delete();
      open_lines(6, count, 0, 4, items);
      wait_writes(items, 2000, "sweep open lines");
      doorbell = send(12'h021, address_of(REGION_DOORBELL, 6, 1, 0), 0, 2, 2'b01, STROBE_FULL);
      flushes++;
      wait_quiet(400 + 4 * count, "doorbell sweep");
    end

    // C5: 40 open lines, a doorbell, a beat behind it, then endpoint 2 goes on, all within the slots
    items.delete();
    others.delete();
    open_lines(1, (SLOTS - 6 < 40) ? SLOTS - 6 : 40, 0, 8, items);
    wait_writes(items, 2000, "C5 open lines");
    cycles(4);
    mark     = model.delivered.size();
    doorbell = send(12'h050, address_of(REGION_DOORBELL, 1, 2, 0), 0, 2, 2'b01, STROBE_FULL);
    flushes++;
    items.push_back(send(12'h051, address_of(REGION_GRE, 1, 60, 0), 0, 2, 2'b01, STROBE_FULL));
    for (int n = 0; n < 4; n++) begin
      others.push_back(send(12'h060 + 12'(n), address_of(REGION_GRE, 2, 48 + n, 0), 1, 5, 2'b01, STROBE_FULL));
    end
    wait_writes(others, 400, "C5 endpoint 2");
    wait_write(doorbell, 400, "C5 doorbell");
    reg_write(REG_TIMEOUT, 4);
    wait_quiet(3000, "C5");
    doorbell_cycle = -1;
    other_last_w   = 0;
    ahead          = 0;
    for (int i = mark; i < model.delivered.size(); i++) begin
      if (model.delivered[i].line == doorbell.address[47:6]) doorbell_cycle = model.delivered[i].cycle;
    end
    foreach (others[i]) begin
      if (others[i].w_last_cycle > other_last_w) other_last_w = others[i].w_last_cycle;
    end
    for (int i = mark; i < model.delivered.size(); i++) begin
      if (model.delivered[i].endpoint == 2 && model.delivered[i].cycle < doorbell_cycle) ahead++;
    end
    if (other_last_w >= doorbell_cycle) begin
      fail($sformatf("C5: endpoint 2 beats taken only in cycle %0d, after the flush ended in cycle %0d",
                     other_last_w, doorbell_cycle));
    end
    $display("ordering: C5 lines of endpoint 2 ahead of the doorbell's line: %0d of %0d", ahead, others.size());
    reg_write(REG_TIMEOUT, 255);

    // C2: two nGRE writes to one register, from one stream and from two
    for (int round = 0; round < 6; round++) begin
      void'(send(12'h080, address_of(REGION_NGRE, 2, 3, 16), 0, 2, 2'b01, STROBE_FULL));
      void'(send(round % 2 ? 12'h081 : 12'h080, address_of(REGION_NGRE, 2, 3, 16), 0, 2, 2'b01, STROBE_FULL));
      void'(send(12'h082, address_of(REGION_SHARED_NGRE, 2, 3, 16), 0, 2, 2'b01, STROBE_FULL));
      void'(send(12'h082, address_of(REGION_SHARED_NGRE, 2, 3, 16), 0, 5, 2'b01, STROBE_RANDOM));
      wait_quiet(400, "C2 registers");
    end

    // One line from two streams, and gathering then non-gathering beats of one stream
    reg_write(REG_TIMEOUT, 6);
    for (int round = 0; round < 8; round++) begin
      for (int n = 0; n < 6; n++) begin
        int offset;
        int length;
        int size;
        offset = 8 * random.below(8);
        length = random.below(2);
        size   = random.range(3, 5);
        void'(send(12'h090 + 12'(n % 3), address_of(REGION_GRE, 6, round, offset), length, size, 2'b01,
                   STROBE_RANDOM));
      end
      void'(send(12'h093, address_of(REGION_SHARED_NGRE, 6, round, 0), 0, 5, 2'b01, STROBE_RANDOM));
      void'(send(12'h090, address_of(REGION_GRE, 6, round, 0), 1, 5, 2'b00, STROBE_RANDOM));
      void'(send(12'h091, address_of(REGION_GRE, 6, round, 32), 0, 5, 2'b01, STROBE_RANDOM));
    end
    wait_quiet(3000, "two streams");

    // M1: a burst carries its start endpoint into the next line, then a beat of the same stream reaches that
    // line with the other endpoint, behind a doorbell to that other endpoint. It must open its own line.
    reg_write(REG_TIMEOUT, 255);
    program_region(REGION_SPLIT, region_base(REGION_SPLIT), region_base(REGION_SPLIT) + 48'hF_FFFF, TYPE_GRE,
                   32, 1, 6);
    program_region(REGION_SPLIT_DOORBELL, region_base(REGION_SPLIT_DOORBELL),
                   region_base(REGION_SPLIT_DOORBELL) + 48'hF_FFFF, TYPE_NGNRE, 32, 1, 6);
    mark = model.delivered.size();
    void'(send(12'h0A0, region_base(REGION_SPLIT) + 48'h1020, 1, 5, 2'b01, STROBE_FULL));
    for (int n = 0; n < 30; n++) begin
      void'(send(12'h0A1, region_base(REGION_SPLIT) + 48'h2040 + 48'(n) * 48'h80, 0, 2, 2'b01, STROBE_FULL));
    end
    doorbell = send(12'h0A2, region_base(REGION_SPLIT_DOORBELL) + 48'h40, 0, 2, 2'b01, STROBE_FULL);
    flushes++;
    items.delete();
    items.push_back(send(12'h0A0, region_base(REGION_SPLIT) + 48'h1060, 0, 5, 2'b01, STROBE_FULL));
    wait_write(items[0], 1000, "M1 split line");
    reg_write(REG_TIMEOUT, 4);
    wait_quiet(3000, "M1");
    reg_write(REG_TIMEOUT, 255);
    begin
      int split_line [$];
      doorbell_cycle = -1;
      for (int i = mark; i < model.delivered.size(); i++) begin
        if (model.delivered[i].line == doorbell.address[47:6]) doorbell_cycle = model.delivered[i].cycle;
        if (model.delivered[i].line == items[0].address[47:6]) split_line.push_back(i);
      end
      if (split_line.size() != 2) begin
        fail($sformatf("M1: line 0x%011h left %0d times, expected twice (endpoints 32 and 33)",
                       items[0].address[47:6], split_line.size()));
      end else if (model.delivered[split_line[0]].endpoint != 6'd32 ||
                   model.delivered[split_line[1]].endpoint != 6'd33) begin
        fail($sformatf("M1: line 0x%011h left with endpoints %0d then %0d, expected 32 then 33",
                       items[0].address[47:6], model.delivered[split_line[0]].endpoint,
                       model.delivered[split_line[1]].endpoint));
      end else if (doorbell_cycle < 0 || model.delivered[split_line[1]].cycle < doorbell_cycle) begin
        fail($sformatf("M1: the endpoint-33 part of line 0x%011h left in cycle %0d, before the doorbell (%0d)",
                       items[0].address[47:6], model.delivered[split_line[1]].cycle, doorbell_cycle));
      end
    end

    check_count(REG_FLUSH_COUNT, flushes, flushes, "FLUSH_COUNT of doorbells that met lines in slots");
    check_idle_status("ordering");
    check_counters("ordering");
  endtask

  // ------------------------------------------------------------
  // Test: gather timeout
  // ------------------------------------------------------------
  task automatic test_timeout();
    omb_write items [$];
    omb_write rewrites [$];
    int       mark;
    int       timeouts;
    int       lines;

    program_standard_map();
    reg_write(REG_TIMEOUT_COUNT, 0);
    model.early_slack = STRICT;
    model.merge_check = 1;
    timeouts          = 0;

    // Single lines at several timeouts
    for (int k = 0; k < 3; k++) begin
      int ticks;
      ticks = (k == 0) ? 1 : (k == 1) ? 4 : 9;
      reg_write(REG_TIMEOUT, 32'(ticks));
      mark = model.delivered.size();
      for (int n = 0; n < 3; n++) begin
        void'(send(12'h0A0, address_of(REGION_GRE, 1, n, 4 * k), 0, 2, 2'b01, STROBE_FULL));
        cycles(random.range(0, 15));
        wait_quiet(ticks * 16 + 400, "timeout");
        timeouts++;
      end
      check_line_delay(mark, 16 * (ticks - 1), 16 * ticks + 24, $sformatf("timeout of %0d ticks", ticks));
    end

    // C4: one word into one line every 100 cycles with a timeout of 12 ticks (192 cycles)
    reg_write(REG_TIMEOUT, 12);
    mark = model.delivered.size();
    for (int n = 0; n < 8; n++) begin
      void'(send(12'h0B0, address_of(REGION_GRE, 2, 5, 4 * n), 0, 2, 2'b01, STROBE_FULL));
      cycles(100);
    end
    wait_quiet(800, "C4");
    check_line_delay(mark, 16 * 11, 16 * 12 + 24, "C4");
    lines     = model.delivered.size() - mark;
    timeouts += lines;
    if (lines < 3 || lines > 5) begin
      fail($sformatf("C4: 8 writes 100 cycles apart left as %0d lines, expected 3 to 5", lines));
    end

    // Zero timeout: a line takes its first beat and at most the one behind it
    reg_write(REG_TIMEOUT, 0);
    mark = model.delivered.size();
    for (int n = 0; n < 6; n++) begin
      void'(send(12'h0C0, address_of(REGION_GRE, 3, n, 0), 0, 3, 2'b01, STROBE_RANDOM));
      cycles(random.range(0, 20));
    end
    wait_quiet(400, "timeout 0");
    check_line_delay(mark, 0, 24, "timeout 0");
    timeouts += model.delivered.size() - mark;
    check_count(REG_TIMEOUT_COUNT, timeouts, timeouts, "TIMEOUT_COUNT");
    for (int n = 0; n < 6; n++) begin
      void'(send(12'h0C1, address_of(REGION_GRE, 3, 8 + n, 0), 3, 3, 2'b01, STROBE_RANDOM));
    end
    wait_quiet(400, "timeout 0, bursts");

    // Full lines leave at once whatever the timeout, lines filled by narrow beats stay open
    reg_write(REG_TIMEOUT, 255);
    mark = model.delivered.size();
    for (int n = 0; n < 6; n++) begin
      void'(send(12'h0D0, address_of(REGION_GRE, 4, 2 * n, 0), 1, 5, 2'b01, STROBE_FULL));
      void'(send(12'h0D1, address_of(REGION_GRE, 4, 20 + 2 * n, 0), 3, 5, 2'b01, STROBE_FULL));
      void'(send(12'h0D2, address_of(REGION_GRE, 4, 40 + n, 0), 7, 3, 2'b01, STROBE_FULL));
    end
    cycles(200);
    check_line_delay(mark, 0, 40, "full lines");
    if (model.delivered.size() - mark != 18) begin
      fail($sformatf("full lines: %0d lines left, expected the 18 full ones and none filled by narrow beats",
                     model.delivered.size() - mark));
    end
    void'(send(12'h0D3, address_of(REGION_DOORBELL, 4, 0, 0), 0, 2, 2'b01, STROBE_FULL));
    wait_quiet(400, "lines of narrow beats");

    // C2: lowering the timeout closes many lines together while one of them is rewritten
    for (int round = 0; round < 3; round++) begin
      omb_ahb_transfer transfer;
      reg_write(REG_TIMEOUT, 255);
      items.delete();
      rewrites.delete();
      for (int n = 0; n < 24; n++) begin
        items.push_back(send(12'h070, address_of(REGION_GRE, 5, n, 8 * round), 0, 3, 2'b01, STROBE_RANDOM));
      end
      wait_writes(items, 400, "C2 lines");
      cycles(40);
      transfer = new(1, REG_TIMEOUT, 1);
      u_ahb.push(transfer);
      while (transfer.start_ns == 0.0) @(posedge clk_core);
      cycles(2 * round);
      for (int n = 0; n < 24; n += 2) begin
        rewrites.push_back(send(12'h070, address_of(REGION_GRE, 5, n, 8 * round), 0, 3, 2'b01, STROBE_RANDOM));
        void'(send(12'h070, address_of(REGION_GRE, 5, 40 + n, 0), 0, 5, 2'b01, STROBE_FULL));
      end
      wait_transfer(transfer);
      wait_quiet(1000, "C2");
    end
    check_idle_status("timeout");
    check_counters("timeout");
  endtask

  // ------------------------------------------------------------
  // Test: link credits
  // ------------------------------------------------------------
  task automatic test_credits();
    bit [31:0] status;
    int        lines_before;
    int        start_edge;
    int        beats;

    program_standard_map();
    model.early_slack   = LOOSE;
    u_link.latency_low  = 2;
    u_link.latency_high = 6;

    // Exhaust the reset credits
    u_link.stall = 1;
    send_full_lines(24, 0, 0, 0);
    wait_in_flight(16, 400, "reset credits");
    reg_read(REG_STATUS, status);
    if (status[6:0] != 16) fail($sformatf("STATUS shows %0d lines in flight, expected 16", status[6:0]));

    // One credit lets a waiting line start within 4 cycles
    for (int n = 0; n < 4; n++) begin
      u_link.release_one = 1;
      while (u_link.release_one) @(posedge clk_core);
      cycles(12);
      if (u_link.last_sop_cycle <= u_link.credit_cycle || u_link.last_sop_cycle > u_link.credit_cycle + 4) begin
        fail($sformatf("credit in cycle %0d, next line start in cycle %0d, expected by cycle %0d",
                       u_link.credit_cycle, u_link.last_sop_cycle, u_link.credit_cycle + 4));
      end
    end

    // R9: lower CREDITS with lines in flight, then raise it
    reg_write(REG_CREDITS, 4);
    u_link.stall        = 0;
    u_link.latency_low  = 10;
    u_link.latency_high = 30;
    cycles(300);
    reg_write(REG_CREDITS, 40);
    u_link.stall = 1;
    send_full_lines(60, 1, 0, 4);
    wait_in_flight(40, 600, "credits 40");
    u_link.stall = 0;
    wait_quiet(2000, "credits 40");
    wait_in_flight(0, 1000, "credits 40 drained");

    // No credit at all, then one, then the most
    reg_write(REG_CREDITS, 0);
    lines_before = u_link.lines_received;
    send_full_lines(8, 2, 0, 8);
    cycles(300);
    if (u_link.lines_received != lines_before) fail("CREDITS 0: a line was sent");
    reg_write(REG_CREDITS, 1);
    cycles(100);
    reg_write(REG_CREDITS, 63);
    wait_quiet(1000, "credits 63");
    wait_in_flight(0, 400, "credits 63 drained");

    // A credit with nothing in flight is ignored
    reg_write(REG_CREDITS, 16);
    cycles(10);
    u_link.spurious_request = 1;
    cycles(10);
    u_link.spurious_request = 1;
    cycles(10);
    u_link.stall = 1;
    send_full_lines(20, 3, 0, 12);
    wait_in_flight(16, 400, "after credits with nothing in flight");
    u_link.stall = 0;
    wait_quiet(1000, "credits with nothing in flight");

    // Full rate with every credit back 27 cycles after its line's rc_sop
    u_link.latency_low  = 26;
    u_link.latency_high = 26;
    u_link.in_flight_peak = 0;
    for (int n = 0; n < 400; n++) begin
      void'(send(12'h0C0 + 12'(n % 48), address_of(REGION_GRE, n % 8, (n / 8) % 64, 0), 1, 5, 2'b01,
                 STROBE_FULL));
    end
    cycles(200);
    start_edge = edges;
    beats      = u_link.beats_received;
    cycles(400);
    beats = u_link.beats_received - beats;
    if (beats < 396) begin
      fail($sformatf("credits back after 27 cycles: %0d link beats in 400 cycles, expected one per cycle", beats));
    end
    $display("credits: %0d link beats in 400 cycles with credits back after 27 cycles, %0d lines in flight at most",
             beats, u_link.in_flight_peak);
    wait_quiet(2000, "27-cycle credits");
    check_idle_status("credits");
    check_counters("credits");
  endtask

  // ------------------------------------------------------------
  // Test: error responses
  // ------------------------------------------------------------
  task automatic test_errors();
    omb_write item;
    omb_write bad [$];
    omb_write late [$];
    omb_write early [$];
    omb_write held [$];
    int       expected_errors;

    program_standard_map();
    model.early_slack    = STRICT;
    u_mesh.bready_toggle = 1;
    expected_errors      = 0;

    // Every cause, with good writes of the same IDs around them
    for (int round = 0; round < 2; round++) begin
      bad.delete();
      void'(send(12'h200, address_of(REGION_NGRE, 0, 1, 0), 0, 5, 2'b01, STROBE_FULL));
      bad.push_back(send(12'h200, UNMAPPED, 3, 5, 2'b01, STROBE_FULL));
      bad.push_back(send(12'h200, address_of(REGION_DISABLED, 0, 0, 0), 1, 5, 2'b01, STROBE_FULL));
      for (int burst = 0; burst < 4; burst++) begin
        if (burst == 1) continue;
        item = make_write(12'h201, address_of(REGION_GRE, 1, 2 + burst, 0), 3, 5, 2'b01, STROBE_FULL);
        item.burst = 2'(burst);
        u_mesh.push(item);
        bad.push_back(item);
      end
      bad.push_back(send(12'h202, address_of(REGION_GRE, 1, 5, 0), 1, 6, 2'b01, STROBE_FULL));
      bad.push_back(send(12'h202, address_of(REGION_GRE, 1, 6, 0), 0, 7, 2'b01, STROBE_FULL));
      bad.push_back(send(12'h203, address_of(REGION_NGNRE, 1, 7, 0), 1, 5, 2'b10, STROBE_FULL));
      bad.push_back(send(12'h203, address_of(REGION_NGNRNE, 1, 8, 0), 0, 5, 2'b11, STROBE_FULL));
      bad.push_back(send(12'h204, address_of(REGION_GRE, 1, 0, 0) + 48'hFC0, 3, 5, 2'b01, STROBE_FULL));
      bad.push_back(send(12'h204, address_of(REGION_GRE, 1, 0, 0) + 48'hFFC, 1, 2, 2'b01, STROBE_FULL));
      bad.push_back(send(12'h205, UNMAPPED + 48'h40, 0, 2, 2'b00, STROBE_NONE));
      void'(send(12'h204, address_of(REGION_GRE, 1, 0, 0) + 48'hFC0, 1, 5, 2'b01, STROBE_FULL));
      void'(send(12'h201, address_of(REGION_GRE, 1, 2, 0), 1, 5, 2'b01, STROBE_FULL));
      wait_writes(bad, 1000, "errors");
      foreach (bad[i]) begin
        if (bad[i].b_resp == RESP_OKAY) fail($sformatf("errored write to 0x%012h answered OKAY", bad[i].address));
      end
      expected_errors += bad.size();
      wait_quiet(1000, "errors");
      u_mesh.bready_toggle = 0;
    end

    // R1: Bufferable clear answers late in every region, set answers early in E regions
    reg_write(REG_CREDITS, 0);
    for (int k = 0; k < 4; k++) begin
      int region;
      region = (k == 0) ? REGION_GRE : (k == 1) ? REGION_NGRE : (k == 2) ? REGION_NGNRE : REGION_NGNRNE;
      late.push_back(send(12'h210 + 12'(k), address_of(region, 4, 10 + k, 0), 1, 5, 2'b00, STROBE_FULL));
      item = send(12'h220 + 12'(k), address_of(region, 4, 20 + k, 0), 1, 5, 2'b01, STROBE_FULL);
      if (region == REGION_NGNRNE) late.push_back(item);
      else early.push_back(item);
      cycles(12);
    end
    wait_writes(early, 200, "R1 early");
    cycles(200);
    foreach (late[i]) begin
      if (late[i].b_done) fail($sformatf("R1: late write to 0x%012h answered with its line held", late[i].address));
    end
    reg_write(REG_CREDITS, 16);
    wait_writes(late, 400, "R1 late");
    wait_quiet(1000, "R1");

    // 32 writes outstanding hold AWREADY low until a response is taken
    u_mesh.bready_percent = 0;
    for (int n = 0; n < 40; n++) begin
      held.push_back(send(12'h230 + 12'(n % 5), address_of(REGION_NGRE, 5, n, 0), 0, 5, 2'b01, STROBE_FULL));
    end
    cycles(300);
    if (model.outstanding != OUTSTANDING) begin
      fail($sformatf("%0d writes outstanding with BREADY low, expected %0d", model.outstanding, OUTSTANDING));
    end
    u_mesh.bready_percent = 100;
    wait_writes(held, 600, "outstanding writes");
    wait_quiet(1000, "outstanding writes");

    check_count(REG_ERROR_COUNT, expected_errors, expected_errors, "ERROR_COUNT");
    check_idle_status("errors");
    check_counters("errors");
  endtask

  // ------------------------------------------------------------
  // Test: registers over AHB
  // ------------------------------------------------------------
  task automatic test_registers();
    bit [31:0]       data;
    bit              error;
    bit [31:0]       status;
    omb_ahb_transfer transfer;
    omb_write        items [$];
    bit [11:0]       unmapped [$];

    // Reset values
    expect_register(REG_CREDITS, 16, "reset");
    expect_register(REG_TIMEOUT, 16, "reset");
    expect_register(REG_STATUS, 32'h0001_0000, "reset");
    for (bit [11:0] address = REG_AW_COUNT; address <= REG_TIMEOUT_COUNT; address += 4) begin
      expect_register(address, 0, "reset");
    end
    for (int n = 0; n < 16; n++) begin
      for (int field = 0; field < 5; field++) begin
        expect_register(REG_REGION + 12'(32 * n + 4 * field), 0, "reset");
      end
    end

    // Every region register written and read back, back to back and with IDLE between
    for (int n = 0; n < 16; n++) begin
      for (int field = 0; field < 5; field++) begin
        bit [31:0] value;
        value    = 32'(random.next());
        transfer = new(1, REG_REGION + 12'(32 * n + 4 * field), value, 3'd2, random.below(2));
        u_ahb.push(transfer);
      end
      for (int field = 0; field < 5; field++) begin
        transfer = new(0, REG_REGION + 12'(32 * n + 4 * field), 0, 3'd2, random.below(3));
        u_ahb.push(transfer);
      end
      wait_transfer(transfer);
    end
    reg_write(REG_CREDITS, 32'hFFFF_FFE5);
    expect_register(REG_CREDITS, 32'h25, "CREDITS bits");
    reg_write(REG_TIMEOUT, 32'hFFFF_FF3C);
    expect_register(REG_TIMEOUT, 32'h3C, "GATHER_TIMEOUT bits");

    // Read-only register
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    expect_register(REG_STATUS, 32'h0001_0000, "STATUS after a write");

    // Bad size, alignment and unmapped offsets
    for (int k = 0; k < 4; k++) begin
      bit [2:0] size;
      size = (k == 0) ? 3'd0 : (k == 1) ? 3'd1 : (k == 2) ? 3'd3 : 3'd7;
      reg_access(0, REG_CREDITS, 0, data, error, size);
      reg_access(1, REG_TIMEOUT, 32'h11, data, error, size);
    end
    expect_register(REG_TIMEOUT, 32'h3C, "GATHER_TIMEOUT after writes of bad size");
    unmapped = '{12'h001, 12'h002, 12'h003, 12'h00C, 12'h028, 12'h0FC, 12'h114, 12'h118, 12'h11C,
                 12'h2F4, 12'h300, 12'h7F0, 12'hFFC, 12'h106, 12'h00E};
    foreach (unmapped[i]) begin
      reg_access(random.below(2), unmapped[i], 32'hFFFF_FFFF, data, error);
    end
    expect_register(REG_CREDITS, 32'h25, "CREDITS after unmapped writes");

    // Errors and good transfers back to back
    for (int n = 0; n < 16; n++) begin
      int        pick;
      bit        write;
      bit [11:0] address;
      bit [31:0] value;
      int        idle;
      pick    = random.below(3);
      write   = random.below(2);
      address = unmapped[random.below(unmapped.size())];
      value   = 32'(random.below(256));
      idle    = random.below(2);
      case (pick)
        0:       transfer = new(write, address, 0, 3'd2, idle);
        1:       transfer = new(0, REG_TIMEOUT, 0, 3'd2, idle);
        default: transfer = new(1, REG_TIMEOUT, value, 3'd2, idle);
      endcase
      u_ahb.push(transfer);
    end
    wait_transfer(transfer);

    // STATUS while lines are open
    program_standard_map();
    reg_write(REG_CREDITS, 16);
    reg_write(REG_TIMEOUT, 255);
    open_lines(3, 5, 0, 1, items);
    wait_writes(items, 400, "STATUS lines");
    cycles(10);
    reg_read(REG_STATUS, status);
    if (status != 32'h0000_0500) fail($sformatf("STATUS 0x%08h with 5 open lines, expected 0x00000500", status));
    void'(send(12'h300, address_of(REGION_DOORBELL, 3, 0, 0), 0, 2, 2'b01, STROBE_FULL));
    wait_quiet(400, "STATUS lines flushed");
    check_count(REG_FLUSH_COUNT, 1, 1, "FLUSH_COUNT");

    // Counters count, then clear on a write
    reg_write(REG_TIMEOUT, 4);
    for (int n = 0; n < 60; n++) begin
      void'(random_write(4, 0));
    end
    void'(send(12'h301, UNMAPPED, 1, 5, 2'b01, STROBE_FULL));
    wait_quiet(4000, "counters");
    check_idle_status("counters");
    check_counters("counters");
    for (bit [11:0] address = REG_AW_COUNT; address <= REG_TIMEOUT_COUNT; address += 4) begin
      reg_write(address, 32'(random.next()));
      expect_register(address, 0, "counter after a clearing write");
    end

    // Region write while writes to that region are in flight
    reg_write(REG_TIMEOUT, 2);
    for (int round = 0; round < 3; round++) begin
      for (int n = 0; n < 80; n++) begin
        void'(send(12'h310 + 12'(n % 4), address_of(REGION_GRE, n % 4, n % 16, 0), random.below(2), 5, 2'b01,
                   random.chance(50) ? STROBE_FULL : STROBE_RANDOM));
      end
      cycles(30 + 20 * round);
      reg_write(REG_REGION + 12'(32 * REGION_GRE) + 12'h10, attr_value(TYPE_GRE, 8 * round + 32, 3, 16, 1));
      wait_quiet(4000, "region write in flight");
    end
    check_idle_status("registers");
    check_counters("registers");
  endtask

  // Each line that left since `mark` must be within one tick of the oldest line still open then.
  task automatic check_victims(omb_write opened [$], int mark);
    int first [bit [41:0]];
    bit gone [bit [41:0]];
    foreach (opened[i]) begin
      first[opened[i].address[47:6]] = opened[i].w_last_cycle;
    end
    if (model.delivered.size() - mark < SLOTS / 2 + 8) begin
      fail($sformatf("victims: %0d lines left for %0d new lines", model.delivered.size() - mark, SLOTS / 2 + 8));
    end
    for (int v = mark; v < model.delivered.size(); v++) begin
      bit [41:0] line;
      int        oldest;
      line   = model.delivered[v].line;
      oldest = -1;
      foreach (first[open_line]) begin
        if (!gone.exists(open_line) && (oldest < 0 || first[open_line] < oldest)) oldest = first[open_line];
      end
      if (!first.exists(line)) begin
        fail($sformatf("victims: line 0x%011h left, but it was not opened here", line));
      end else if (first[line] > oldest + 16) begin
        fail($sformatf("victims: line 0x%011h opened in cycle %0d left while a line of cycle %0d was still open",
                       line, first[line], oldest));
      end
      gone[line] = 1;
    end
  endtask

  // ------------------------------------------------------------
  // Test: slot and buffer allocation
  // ------------------------------------------------------------
  task automatic test_allocation();
    omb_write items [$];
    int       mark;

    program_standard_map();
    reg_write(REG_TIMEOUT, 255);
    model.early_slack = STRICT;
    model.merge_check = 1;

    // Every slot usable: lines opened one at a time stay open, and none is closed as a victim
    mark = model.delivered.size();
    for (int n = 0; n < SLOTS; n++) begin
      bit [31:0] status;
      items.delete();
      items.push_back(send(12'h420 + 12'(n % 4), address_of(REGION_GRE, 3, n, 0), 0, 2, 2'b01, STROBE_FULL));
      wait_writes(items, 400, "slots one at a time");
      cycles(20);
      reg_read(REG_STATUS, status);
      if (status[13:8] != 6'(n + 1) || model.delivered.size() != mark) begin
        fail($sformatf("slots: with %0d lines opened one at a time STATUS shows %0d in slots and %0d lines left",
                       n + 1, status[13:8], model.delivered.size() - mark));
        break;
      end
    end

    // Every slot is in use, so the doorbell that flushes them waits for a victim, outside the early bound.
    model.early_slack = LOOSE;
    void'(send(12'h42F, address_of(REGION_DOORBELL, 3, 0, 0), 0, 2, 2'b01, STROBE_FULL));
    wait_quiet(1000, "slots one at a time");
    model.early_slack = STRICT;

    // R4: a new line in every slot at full rate, each 2-beat burst starting in an upper half so both beats miss
    for (int round = 0; round < 2; round++) begin
      items.delete();
      u_mesh.w_hold = 1;
      for (int n = 0; n < SLOTS / 2; n++) begin
        items.push_back(send(12'h400 + 12'(n % 6), address_of(REGION_GRE, round, 2 * n, 32), 1, 5, 2'b01,
                             STROBE_FULL));
      end
      while (!items[3].aw_done) @(posedge clk_core);
      cycles(2);
      u_mesh.w_hold = 0;
      wait_writes(items, 400, "R4 new lines");
      for (int n = 1; n < SLOTS / 2; n++) begin
        if (items[n].w_last_cycle != items[n - 1].w_last_cycle + 2) begin
          fail($sformatf("R4: write %0d not at full rate (last beats in cycles %0d and %0d)", n,
                         items[n - 1].w_last_cycle, items[n].w_last_cycle));
          break;
        end
      end
      cycles(20);
      for (int n = 0; n < SLOTS / 2; n++) begin
        void'(send(12'h400 + 12'(n % 6), address_of(REGION_GRE, round, 2 * n, 0), 0, 5, 2'b01, STROBE_FULL));
        void'(send(12'h400 + 12'(n % 6), address_of(REGION_GRE, round, 2 * n + 1, 32), 0, 5, 2'b01, STROBE_FULL));
      end
      wait_quiet(1000, "R4 lines completed");
    end

    // Every slot holds a line with one full half, neighbours alternating, then the other half fills it
    for (int round = 0; round < 2; round++) begin
      items.delete();
      mark = model.delivered.size();
      for (int n = 0; n < SLOTS; n++) begin
        items.push_back(send(12'h430 + 12'(n % 4), address_of(REGION_GRE, 4, n, 32 * ((n + round) % 2)), 0, 5, 2'b01,
                             STROBE_FULL));
      end
      wait_writes(items, 2000, "half lines");
      cycles(20);
      if (model.delivered.size() != mark) begin
        fail($sformatf("half lines: %0d lines with one full half left before the other half came",
                       model.delivered.size() - mark));
      end
      for (int n = 0; n < SLOTS; n++) begin
        void'(send(12'h430 + 12'(n % 4), address_of(REGION_GRE, 4, n, 32 * ((n + round + 1) % 2)), 0, 5, 2'b01,
                   STROBE_FULL));
      end
      wait_quiet(1000, "half lines filled");
    end

    // Partial beats, then a full beat, to one half leave the line open until the other half is full too
    for (int round = 0; round < 2; round++) begin
      items.delete();
      mark = model.delivered.size();
      for (int step = 0; step < 3; step++) begin
        for (int n = 0; n < SLOTS; n++) begin
          omb_write item;
          item = make_write(12'h430 + 12'(n % 4), address_of(REGION_GRE, 4, n, 32 * ((n + round) % 2)), 0, 5, 2'b01,
                            step == 2 ? STROBE_FULL : STROBE_RANDOM);
          if (step < 2) item.strb[0][n % 32] = 1'b0;
          u_mesh.push(item);
          items.push_back(item);
        end
      end
      wait_writes(items, 2000, "half lines in steps");
      cycles(20);
      if (model.delivered.size() != mark) begin
        fail($sformatf("half lines: %0d lines left with only one half full", model.delivered.size() - mark));
      end
      for (int n = 0; n < SLOTS; n++) begin
        void'(send(12'h430 + 12'(n % 4), address_of(REGION_GRE, 4, n, 32 * ((n + round + 1) % 2)), 0, 5, 2'b01,
                   STROBE_FULL));
      end
      wait_quiet(1000, "half lines filled in steps");
    end

    // C1: misses every cycle while lower-indexed buffers and slots are released
    model.early_slack = LOOSE;
    model.merge_check = 0;
    reg_write(REG_TIMEOUT, 3);
    for (int round = 0; round < 3; round++) begin
      items.delete();
      open_lines(2 + round, 20, 0, 4, items);
      for (int n = 0; n < 80; n++) begin
        void'(send(12'h410 + 12'(n % 8), address_of(REGION_NGRE, n % 8, n % 60, 32), 1, 5, 2'b01,
                   n % 5 == 0 ? STROBE_RANDOM : STROBE_FULL));
        if (n % 20 == 10) begin
          void'(send(12'h418, address_of(REGION_DOORBELL, 2 + round, 0, 0), 0, 2, 2'b01, STROBE_FULL));
        end
      end
      wait_quiet(4000, "C1 misses");
    end

    // Victims: with every slot in use, each new line closes one of the oldest open lines
    reg_write(REG_TIMEOUT, 255);
    items.delete();
    mark = model.delivered.size();
    // Lines opened more than a tick apart have different ages, so the victim order is exact.
    for (int n = 0; n < SLOTS; n++) begin
      items.push_back(send(12'h0E0 + 12'(n % 4), address_of(REGION_GRE, 5, n, 0), 0, 2, 2'b01, STROBE_FULL));
      cycles(17);
    end
    wait_writes(items, 2000, "victim open lines");
    if (model.delivered.size() != mark) begin
      fail($sformatf("victims: %0d lines left before a slot was needed", model.delivered.size() - mark));
    end
    for (int n = 0; n < SLOTS / 2; n++) begin
      items.push_back(send(12'h0E4, address_of(REGION_GRE, 6, n, 0), 0, 2, 2'b01, STROBE_FULL));
      cycles(20);
    end

    // Then a victim in every cycle: each write opens two new lines back to back
    u_mesh.w_hold = 1;
    for (int n = 0; n < 4; n++) begin
      items.push_back(send(12'h0E7, address_of(REGION_GRE, 6, 32 + 2 * n, 32), 1, 5, 2'b01, STROBE_RANDOM));
    end
    while (!items[items.size() - 1].aw_done) @(posedge clk_core);
    u_mesh.w_hold = 0;
    wait_writes(items, 2000, "victim new lines");
    cycles(40);
    check_victims(items, mark);
    void'(send(12'h0E5, address_of(REGION_DOORBELL, 6, 0, 0), 0, 2, 2'b01, STROBE_FULL));
    void'(send(12'h0E6, address_of(REGION_DOORBELL, 5, 0, 0), 0, 2, 2'b01, STROBE_FULL));
    wait_quiet(1000, "victims");

    // Full pool: link stalled until slots and buffers run out, then released
    reg_write(REG_TIMEOUT, 20);
    u_link.stall = 1;
    for (int n = 0; n < 40; n++) begin
      void'(send(12'h0F0 + 12'(n % 8), address_of(REGION_GRE, 4 + n % 3, n, 0), 0, 5, 2'b01, STROBE_RANDOM));
      void'(send(12'h0F8, address_of(REGION_NGRE, n % 4, n, 0), 1, 5, 2'b01, STROBE_FULL));
    end
    send_full_lines(60, 7, 0, 16);
    cycles(1500);
    if (u_mesh.idle()) fail("full pool: every write was taken with the link stalled");
    $display("allocation: full pool holds %0d lines in flight with %0d writes still waiting", u_link.in_flight,
             u_mesh.aw_queue.size());
    u_link.stall = 0;
    wait_quiet(4000, "full pool");

    // Neighbouring slots hold lines with opposite halves full; each line's other half then fills it, and it
    // must leave as a full line, long before its timeout
    items.delete();
    for (int n = 0; n < SLOTS; n++) begin
      items.push_back(send(12'h440 + 12'(n % 8), address_of(REGION_GRE, 5, n, 32 * (n % 2)), 0, 5, 2'b01,
                           STROBE_FULL));
    end
    wait_writes(items, 2000, "opposite halves");
    cycles(20);
    mark = model.delivered.size();
    if (mark != 0 && model.delivered[mark - 1].cycle > items[0].w_last_cycle) begin
      fail("opposite halves: a half-written line left before its timeout");
    end
    items.delete();
    for (int n = 0; n < SLOTS; n++) begin
      items.push_back(send(12'h440 + 12'(n % 8), address_of(REGION_GRE, 5, n, 32 - 32 * (n % 2)), 0, 5, 2'b01,
                           STROBE_FULL));
    end
    wait_writes(items, 2000, "completing halves");
    cycles(200);
    if (model.delivered.size() - mark != SLOTS) begin
      fail($sformatf("opposite halves: %0d of %0d full lines left within 200 cycles of their last beat",
                     model.delivered.size() - mark, SLOTS));
    end
    wait_quiet(6000, "opposite halves");

    check_idle_status("allocation");
    check_counters("allocation");
  endtask

  // ------------------------------------------------------------
  // Doorbell to every endpoint after a reset (R8)
  // ------------------------------------------------------------
  // Doorbells come slower than the link drains, so that no beat waits for a buffer and the early bound holds.
  task automatic doorbell_every_endpoint(string what);
    omb_write items [$];
    reg_write(REG_FLUSH_COUNT, 0);
    program_region(REGION_ALL_NGNRE,  region_base(10), region_base(10) + 48'h3_FFFF, TYPE_NGNRE,  0, 6, 12);
    program_region(REGION_ALL_NGNRNE, region_base(11), region_base(11) + 48'h3_FFFF, TYPE_NGNRNE, 0, 7, 12);
    model.early_slack    = STRICT;
    u_mesh.w_gap_percent = 60;
    for (int round = 0; round < 2; round++) begin
      items.delete();
      for (int endpoint = 0; endpoint < 64; endpoint++) begin
        items.push_back(send(12'h500 + 12'(64 * round + endpoint),
                             address_of(round == 0 ? REGION_ALL_NGNRE : REGION_ALL_NGNRNE, endpoint, 0, 0), 0, 2,
                             2'b01, STROBE_FULL));
      end
      wait_writes(items, 2000, what);
      wait_quiet(1000, what);
      check_count(REG_FLUSH_COUNT, 0, 0, $sformatf("%s, FLUSH_COUNT of %s doorbells to endpoints without open lines",
                                                    what, round == 0 ? "nGnRE" : "nGnRnE"));
    end
    u_mesh.w_gap_percent = 0;
    model.early_slack    = LOOSE;
  endtask

  // ------------------------------------------------------------
  // Test: core reset alone
  // ------------------------------------------------------------
  task automatic test_core_reset();
    omb_write  item;
    omb_write  items [$];
    bit [31:0] data;
    bit        error;

    program_standard_map();
    model.early_slack = LOOSE;

    // Mid-burst, then a write presented in the first cycle after the release
    reg_write(REG_TIMEOUT, 255);
    busy_traffic(20);
    item = send(12'h600, address_of(REGION_NGRE, 3, 0, 0), 15, 5, 2'b01, STROBE_FULL);
    while (!(item.aw_done && u_mesh.w_queue.size() > 0 && u_mesh.w_queue[0] == item && u_mesh.w_beat >= 5)) begin
      @(posedge clk_core);
    end
    @(posedge clk_core);
    #(period_ns * 0.25);
    assert_core_reset();
    item = send(12'h601, address_of(REGION_GRE, 0, 0, 0), 3, 5, 2'b01, STROBE_FULL);
    repeat (12) @(posedge clk_core);
    #(period_ns * 0.25);
    release_core_reset();
    wait_write(item, 200, "write in the first cycle after a core reset");
    if (item.b_resp != RESP_DECERR) begin
      fail($sformatf("first write after the core reset got BRESP %02b, expected DECERR with the regions reset",
                     item.b_resp));
    end
    wait_quiet(400, "after a reset mid-burst");
    expect_register(REG_CREDITS, 16, "after a core reset");
    expect_register(REG_TIMEOUT, 16, "after a core reset");
    expect_register(REG_REGION + 12'h10, 0, "after a core reset");
    expect_register(REG_AW_COUNT, 1, "after a core reset");

    // Mid-line: reset right after the first beat of a line
    program_standard_map();
    reg_write(REG_TIMEOUT, 2);
    send_full_lines(30, 5, 0, 0);
    busy_traffic(30);
    while (!(rc_valid && rc_sop && u_link.lines_received > 4)) @(negedge clk_core);
    assert_core_reset();
    cycles(12);
    #(period_ns * 0.25);
    release_core_reset();
    wait_core_ready();
    program_standard_map();
    item = send(12'h602, address_of(REGION_NGRE, 0, 0, 0), 0, 5, 2'b01, STROBE_FULL);
    wait_write(item, 200, "write after a reset mid-line");
    wait_quiet(400, "after a reset mid-line");

    // AHB transfers during a core reset
    busy_traffic(40);
    cycles(60);
    fork
      core_reset(40);
      begin
        cycles(16);
        reg_access(0, REG_CREDITS, 0, data, error);
        if (!error) fail("register read while the core is in reset got OKAY");
        reg_access(1, REG_TIMEOUT, 32'h55, data, error);
        if (!error) fail("register write while the core is in reset got OKAY");
      end
    join
    wait_core_ready();
    expect_register(REG_TIMEOUT, 16, "after a write during a core reset");

    // R8: from a busy state with open lines on many endpoints, then a doorbell to every endpoint
    program_standard_map();
    reg_write(REG_TIMEOUT, 255);
    for (int endpoint = 0; endpoint < 8; endpoint++) begin
      open_lines(endpoint, 5, 0, 4, items);
    end
    busy_traffic(60);
    cycles(150);
    core_reset(12);
    wait_core_ready();
    doorbell_every_endpoint("R8, doorbells after a core reset");
    check_idle_status("core reset");
    check_counters("core reset");
  endtask

  // ------------------------------------------------------------
  // Test: AHB reset alone
  // ------------------------------------------------------------
  task automatic test_ahb_reset();
    omb_ahb_transfer transfer;
    bit [31:0]       data;
    int              length;
    bit [31:0]       old_value;
    bit [31:0]       new_value;

    program_standard_map();
    model.early_slack = LOOSE;
    reg_write(REG_TIMEOUT, 3);
    reg_write(REG_CREDITS, 21);

    transfer = new(1, REG_TIMEOUT, 32'h33);
    u_ahb.push(transfer);
    wait_transfer(transfer);
    length = transfer.wait_states + 2;
    $display("ahb reset: a register write takes %0d hclk cycles", length);

    // C3: an AHB reset in each hclk cycle of a register write, with the datapath busy
    for (int k = 0; k <= length + 1; k++) begin
      busy_traffic(6);
      old_value = 32'(8 + 2 * k);
      new_value = 32'(9 + 2 * k);
      reg_write(REG_TIMEOUT, old_value);
      transfer = new(1, REG_TIMEOUT, new_value);
      u_ahb.push(transfer);
      while (transfer.start_ns == 0.0 && !transfer.done) @(posedge hclk);
      repeat (k) @(posedge hclk);
      ahb_reset(5);
      reg_read(REG_TIMEOUT, data);
      if (data != old_value && data != new_value) begin
        fail($sformatf("C3: AHB reset in cycle %0d of a write left GATHER_TIMEOUT 0x%02h, old 0x%02h new 0x%02h", k,
                       data, old_value, new_value));
      end
      expect_register(REG_CREDITS, 21, $sformatf("C3, cycle %0d", k));
      expect_register(REG_REGION + 12'(32 * REGION_NGRE) + 12'h10, attr_value(TYPE_NGRE, 8, 3, 16, 1),
                      $sformatf("C3, cycle %0d", k));
    end

    // Mid-transfer read
    transfer = new(0, REG_CREDITS, 0);
    u_ahb.push(transfer);
    repeat (3) @(posedge hclk);
    ahb_reset(5);

    // R7: a write and a read in the first cycle after the reset
    for (int round = 0; round < 3; round++) begin
      omb_ahb_transfer write_item;
      omb_ahb_transfer read_item;
      busy_traffic(6);
      ahb_reset_cycles = 5;
      while (!(ahb_reset_cycles == 0 && hresetn == 0)) @(posedge hclk);
      write_item = new(1, REG_CREDITS, 32'(30 + round));
      read_item  = new(0, REG_CREDITS, 0);
      u_ahb.push(write_item);
      u_ahb.push(read_item);
      wait_transfer(read_item);
      if (write_item.error || read_item.error) fail("R7: a transfer just after the AHB reset got ERROR");
      if (read_item.rdata != 32'(30 + round)) begin
        fail($sformatf("R7: CREDITS reads 0x%08h after a write of 0x%02h in the first cycle after the reset",
                       read_item.rdata, 30 + round));
      end
    end
    wait_quiet(4000, "ahb reset");
    check_idle_status("ahb reset");
    check_counters("ahb reset");
  endtask

  // ------------------------------------------------------------
  // Test: both resets together at the minimum length
  // ------------------------------------------------------------
  task automatic test_both_resets();
    omb_ahb_transfer transfer;

    program_standard_map();
    model.early_slack = LOOSE;
    for (int round = 0; round < 3; round++) begin
      reg_write(REG_TIMEOUT, 255);
      busy_traffic(40);
      for (int endpoint = 0; endpoint < 8; endpoint++) begin
        void'(send(12'h700, address_of(REGION_GRE, endpoint, 50 + round, 0), 0, 2, 2'b01, STROBE_FULL));
      end
      cycles(random.range(40, 160));
      transfer = new(1, REG_CREDITS, 32'd9);
      u_ahb.push(transfer);
      cycles(random.range(0, 8));

      // rst_core_n for 12 clk_core cycles and hresetn for the 5 hclk cycles that cover as many
      @(posedge hclk);
      ahb_reset_cycles = 5;
      #(period_ns * 0.25);
      assert_core_reset();
      repeat (12) @(posedge clk_core);
      #(period_ns * 0.25);
      release_core_reset();
      while (ahb_reset_cycles > 0) @(posedge hclk);
      wait_core_ready();
      expect_register(REG_CREDITS, 16, "after both resets");
      expect_register(REG_TIMEOUT, 16, "after both resets");
      expect_register(REG_STATUS, 32'h0001_0000, "after both resets");
      expect_register(REG_AW_COUNT, 0, "after both resets");
      program_standard_map();
      doorbell_every_endpoint("doorbells after both resets");
    end
    check_idle_status("both resets");
  endtask

  // ------------------------------------------------------------
  // Register handshake under resets
  // ------------------------------------------------------------
  // Minimum lengths of the specification: each reset covers 12 clk_core and 4 hclk cycles.
  function automatic int core_reset_minimum();
    int count;
    count = 12;
    while (real'(count) * period_ns < 4.0 * HCLK_PERIOD_NS) count++;
    return count;
  endfunction

  function automatic int ahb_reset_minimum();
    int count;
    count = 4;
    while (real'(count) * HCLK_PERIOD_NS < 12.0 * period_ns) count++;
    return count;
  endfunction

  localparam int WRITABLE = 82;

  // Index 0 and 1 are CREDITS and GATHER_TIMEOUT, then the five fields of each region.
  function automatic bit [11:0] writable_register(int index);
    if (index == 0) return REG_CREDITS;
    if (index == 1) return REG_TIMEOUT;
    return REG_REGION + 12'(32 * ((index - 2) / 5) + 4 * ((index - 2) % 5));
  endfunction

  function automatic bit [31:0] reset_value(bit [11:0] address);
    if (address == REG_CREDITS) return 32'(CREDITS_RESET);
    if (address == REG_TIMEOUT) return 32'(TIMEOUT_RESET);
    if (address == REG_STATUS) return 32'h0001_0000;
    return 0;
  endfunction

  // A random register value that differs from both values given
  function automatic bit [31:0] fresh_value(bit [11:0] address, bit [31:0] other_a, bit [31:0] other_b);
    bit [31:0] value;
    do begin
      value = 32'(random.next()) & register_mask(address);
    end while (value == other_a || value == other_b);
    return value;
  endfunction

  // Waits at rising hclk edges until the next one lies between `low` and `low` + 0.25 of a clk_core cycle
  // after a clk_core edge. The hclk edges take only four phases of clk_core, a quarter cycle apart, so one
  // edge in four qualifies, and every case of a sweep meets the same phase between the clocks.
  task automatic align_to_core_phase(real low);
    real offset;
    for (int n = 0; n < 8; n++) begin
      @(posedge hclk);
      offset = $realtime + HCLK_PERIOD_NS - edge_ns;
      while (offset >= period_ns) offset -= period_ns;
      if (offset >= low * period_ns && offset < (low + 0.25) * period_ns) return;
    end
    fail($sformatf("no hclk edge at phase %0.3f of clk_core within 8 hclk cycles", low));
  endtask

  // Pushes the transfer so that its address phase ends at the next rising hclk edge, and returns that time.
  // The 6 hclk cycles before it let the handshake of the transfer ahead return to idle, so that the request
  // rises in the first data-phase cycle.
  task automatic start_aligned(omb_ahb_transfer transfer, real low, output real address_ns);
    repeat (6) @(posedge hclk);
    align_to_core_phase(low);
    u_ahb.push(transfer);
    address_ns = $realtime + HCLK_PERIOD_NS;
  endtask

  task automatic check_started(omb_ahb_transfer transfer, real address_ns, string what);
    real error_ns;
    error_ns = transfer.start_ns + 0.25 * HCLK_PERIOD_NS - address_ns;
    if (error_ns > 0.01 || error_ns < -0.01) begin
      fail($sformatf("%s: address phase at %0.3f ns, not at the aligned edge %0.3f ns", what,
                     transfer.start_ns + 0.25 * HCLK_PERIOD_NS, address_ns));
    end
  endtask

  // Random values in CREDITS, GATHER_TIMEOUT and the target, none of them its reset value
  task automatic set_start_values(bit [11:0] target, bit [31:0] target_value);
    if (target != REG_CREDITS) reg_write(REG_CREDITS, fresh_value(REG_CREDITS, CREDITS_RESET, CREDITS_RESET));
    if (target != REG_TIMEOUT) reg_write(REG_TIMEOUT, fresh_value(REG_TIMEOUT, TIMEOUT_RESET, TIMEOUT_RESET));
    reg_write(target, target_value);
  endtask

  // After a core reset: the target, the control registers, STATUS and one region block at their reset values
  task automatic expect_reset_sample(bit [11:0] target, int block, string what);
    expect_register(target, reset_value(target), what);
    expect_register(REG_CREDITS, reset_value(REG_CREDITS), what);
    expect_register(REG_TIMEOUT, reset_value(REG_TIMEOUT), what);
    expect_register(REG_STATUS, reset_value(REG_STATUS), what);
    for (int field = 0; field < 5; field++) begin
      expect_register(REG_REGION + 12'(32 * block + 4 * field), 0, what);
    end
  endtask

  task automatic expect_reset_map(string what);
    expect_register(REG_STATUS, reset_value(REG_STATUS), what);
    for (bit [11:0] address = REG_AW_COUNT; address <= REG_TIMEOUT_COUNT; address += 4) begin
      expect_register(address, 0, what);
    end
    for (int index = 0; index < WRITABLE; index++) begin
      expect_register(writable_register(index), reset_value(writable_register(index)), what);
    end
  endtask

  // ------------------------------------------------------------
  // Test: core reset in each clk_core cycle of the register handshake
  // ------------------------------------------------------------
  // rst_core_n falls a quarter cycle after the k-th clk_core edge that follows the address phase, from
  // before the request rises to after the acknowledge has fallen and the hclk side has seen it fall. Each
  // sweep is made for a write and for a read, at two phases between the clocks.
  task automatic test_core_reset_handshake();
    omb_ahb_transfer transfer;
    int              core_cycles;
    int              span;
    int              errors;
    int              okays;
    int              longest;
    string           pattern;
    bit [11:0]       target;
    bit [31:0]       old_value;
    bit [31:0]       new_value;
    real             phase;
    real             address_ns;
    real             reset_ns;
    bit              write;
    string           kind;
    string           what;

    core_cycles = core_reset_minimum();
    for (int round = 0; round < 4; round++) begin
      write = round % 2 == 0;
      kind  = write ? "write" : "read";
      phase = round < 2 ? 0.375 : 0.625;

      // clk_core edges from the address phase to the response when nothing disturbs the transfer
      transfer = new(write, REG_TIMEOUT, 32'h5A);
      start_aligned(transfer, phase, address_ns);
      while ($realtime < address_ns) @(posedge clk_core);
      span = 0;
      while (!transfer.done) begin
        @(posedge clk_core);
        span++;
      end

      errors  = 0;
      okays   = 0;
      longest = 0;
      pattern = "";
      for (int k = 0; k <= span + 8; k++) begin
        what      = $sformatf("core reset %0d clk_core edges into a register %s at phase %0.3f", k, kind, phase);
        target    = writable_register(random.below(WRITABLE));
        old_value = fresh_value(target, reset_value(target), reset_value(target));
        new_value = fresh_value(target, reset_value(target), old_value);
        set_start_values(target, old_value);

        transfer = new(write, target, new_value);
        start_aligned(transfer, phase, address_ns);
        fork
          begin
            while ($realtime < address_ns) @(posedge clk_core);
            repeat (k) @(posedge clk_core);
            #(period_ns * 0.25);
            reset_ns = $realtime;
            assert_core_reset();
            repeat (core_cycles) @(posedge clk_core);
            #(period_ns * 0.25);
            release_core_reset();
          end
          wait_transfer(transfer);
        join

        // A response in time, ERROR before the request can leave hclk, OKAY once it has been given, and a
        // read that gets OKAY returns the value from before the reset
        check_started(transfer, address_ns, what);
        if (!transfer.done || transfer.aborted) begin
          fail($sformatf("%s: no AHB response", what));
        end else if (transfer.wait_states > AHB_WAIT_LIMIT) begin
          fail($sformatf("%s: response in data-phase cycle %0d", what, transfer.wait_states + 1));
        end
        if (!transfer.error && reset_ns < address_ns + HCLK_PERIOD_NS) begin
          fail($sformatf("%s: OKAY although rst_core_n fell before the first data-phase edge", what));
        end
        if (transfer.error && reset_ns > transfer.end_ns - 0.75 * HCLK_PERIOD_NS) begin
          fail($sformatf("%s: ERROR although the response had started before rst_core_n fell", what));
        end
        if (!write && !transfer.error && transfer.rdata != old_value) begin
          fail($sformatf("%s: read OKAY with 0x%08h, expected the value before the reset 0x%08h", what,
                         transfer.rdata, old_value));
        end
        if (transfer.wait_states + 1 > longest) longest = transfer.wait_states + 1;
        if (transfer.error) begin
          errors++;
          pattern = {pattern, "E"};
        end else begin
          okays++;
          pattern = {pattern, "O"};
        end

        // Every register at its reset value, the target of a write too
        wait_core_ready();
        expect_reset_sample(target, k % 16, what);
      end

      $display("core reset in a register %s at phase %0.3f: %0d cases, edges 0 to %0d, %0d ERROR, %0d OKAY, %s",
               kind, phase, span + 9, span + 8, errors, okays, pattern);
      $display("core reset in a register %s at phase %0.3f: data phase of %0d hclk cycles at most", kind, phase,
               longest);
      if (pattern.len() != span + 9) fail("core reset in the handshake: cases missing");
    end
    expect_reset_map("register map after the core resets in the handshake");
  endtask

  // ------------------------------------------------------------
  // Test: both resets in each hclk cycle of a register transfer
  // ------------------------------------------------------------
  // hresetn and rst_core_n fall together, and hresetn is first sampled low at the j-th hclk edge after the
  // address phase, from the address phase itself to after the hclk side has seen the acknowledge fall.
  // Each sweep is made for a write and for a read, at two phases between the clocks.
  task automatic test_both_resets_handshake();
    omb_ahb_transfer transfer;
    omb_ahb_transfer first;
    int              core_cycles;
    int              ahb_cycles;
    int              length;
    int              cut;
    int              okays;
    int              first_errors;
    string           pattern;
    bit [11:0]       target;
    bit [31:0]       old_value;
    bit [31:0]       new_value;
    real             phase;
    real             address_ns;
    real             reset_ns;
    bit              write;
    string           kind;
    string           what;

    core_cycles = core_reset_minimum();
    ahb_cycles  = ahb_reset_minimum();
    for (int round = 0; round < 4; round++) begin
      write = round % 2 == 0;
      kind  = write ? "write" : "read";
      phase = round < 2 ? 0.375 : 0.625;

      // hclk edges from the address phase to the end of the data phase when nothing disturbs the transfer
      transfer = new(write, REG_TIMEOUT, 32'h5A);
      start_aligned(transfer, phase, address_ns);
      @(posedge hclk);
      length = 0;
      while (!transfer.done) begin
        @(posedge hclk);
        length++;
      end

      cut          = 0;
      okays        = 0;
      first_errors = 0;
      pattern      = "";
      for (int j = 0; j <= length + 4; j++) begin
        what      = $sformatf("both resets at hclk edge %0d of a register %s at phase %0.3f", j, kind, phase);
        target    = writable_register(random.below(WRITABLE));
        old_value = fresh_value(target, reset_value(target), reset_value(target));
        new_value = fresh_value(target, reset_value(target), old_value);
        set_start_values(target, old_value);

        transfer = new(write, target, new_value);
        start_aligned(transfer, phase, address_ns);
        repeat (j) @(posedge hclk);
        ahb_reset_cycles = ahb_cycles;
        #(HCLK_PERIOD_NS * 0.75);
        reset_ns = $realtime;
        assert_core_reset();
        #(period_ns * real'(core_cycles));
        release_core_reset();

        // The AHB reset cuts the transfer off unless its response came first, and that response is OKAY.
        while (!(ahb_reset_cycles == 0 && !hresetn)) @(posedge hclk);
        if (j > 0) check_started(transfer, address_ns, what);
        if (!transfer.done) begin
          fail($sformatf("%s: transfer neither completed nor cut off by the AHB reset", what));
        end else if (transfer.aborted) begin
          cut++;
          pattern = {pattern, "-"};
        end else begin
          okays++;
          pattern = {pattern, "O"};
          if (transfer.error) fail($sformatf("%s: ERROR", what));
          if (transfer.end_ns >= reset_ns) fail($sformatf("%s: response after the AHB reset", what));
          if (!write && transfer.rdata != old_value) begin
            fail($sformatf("%s: read 0x%08h, expected 0x%08h", what, transfer.rdata, old_value));
          end
        end

        // A read in the first hclk cycle after hresetn rises gets ERROR or its normal response.
        first = new(0, target, 0);
        u_ahb.push(first);
        wait_transfer(first);
        if (first.error) first_errors++;
        wait_core_ready();
        expect_reset_sample(target, j % 16, what);
      end

      $display("both resets in a register %s at phase %0.3f: %0d cases, edges 0 to %0d, %0d cut off, %0d OKAY, %s",
               kind, phase, length + 5, length + 4, cut, okays, pattern);
      $display("both resets in a register %s at phase %0.3f: first read after them %0d ERROR", kind, phase,
               first_errors);
      if (pattern.len() != length + 5) fail("both resets in the handshake: cases missing");
    end
    expect_reset_map("register map after both resets in the handshake");
  endtask

  // ------------------------------------------------------------
  // Test: short run for the four-state check
  // ------------------------------------------------------------
  task automatic test_smoke();
    program_standard_map();
    reg_write(REG_TIMEOUT, 2);
    model.early_slack = LOOSE;
    busy_traffic(40);
    wait_quiet(4000, "smoke");
    check_idle_status("smoke");
    check_counters("smoke");
  endtask

  // ------------------------------------------------------------
  // Run
  // ------------------------------------------------------------
  task automatic finish_run(bit completed);
    if (run_finished) return;
    run_finished = 1;
    if (completed) model.final_check();
    model.summary();
    $display("test %s seed %0d: %0d core cycles, %0d AHB transfers, core ready %0d cycles after a reset, %0d failures",
             test_name, seed, edges, u_ahb.transfers_done, u_board.ready_worst, failures);
    if (failures == 0 && completed) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // +test takes one name or several separated by commas, run in that order.
  initial begin
    string names [$];
    int    from;
    run_finished = 0;
    #0.05;
    from = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == ",") begin
        names.push_back(test_name.substr(from, i - 1));
        from = i + 1;
      end
    end
    start_run();
    foreach (names[i]) begin
      case (names[i])
        "workload":              test_workload();
        "mixed":                 test_mixed();
        "ordering":              test_ordering();
        "timeout":               test_timeout();
        "credits":               test_credits();
        "errors":                test_errors();
        "registers":             test_registers();
        "allocation":            test_allocation();
        "core_reset":            test_core_reset();
        "ahb_reset":             test_ahb_reset();
        "both_resets":           test_both_resets();
        "core_reset_handshake":  test_core_reset_handshake();
        "both_resets_handshake": test_both_resets_handshake();
        "smoke":                 test_smoke();
        default:                 fail($sformatf("unknown test %s", names[i]));
      endcase
    end
    finish_run(1);
  end

endmodule
