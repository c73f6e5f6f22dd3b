// ==============================================================
// omb_ref_model.sv  Reference model of the bridge at its ports
// ==============================================================

// Cycle n is the clk_core cycle that ends at edge n. A handshake at edge n is in cycle n, and an
// output loaded at edge n is seen in cycle n + 1, as the interface document counts them.

package omb_ref_model;

  // ------------------------------------------------------------
  // Constants
  // ------------------------------------------------------------
  localparam int         REGIONS           = 16;
  localparam int         ENDPOINTS         = 64;
  localparam int         EARLY_CYCLES      = 6;
  localparam int         OUTSTANDING       = 35;
  localparam int         AHB_WAIT_LIMIT    = 15;
  localparam int         INGRESS_WAIT      = 8;
  localparam int         CREDITS_RESET     = 16;
  localparam int         TIMEOUT_RESET     = 16;
  localparam real        AHB_AFTER_CORE_NS = 12.6;

  localparam bit [1:0]   RESP_OKAY         = 2'b00;
  localparam bit [1:0]   RESP_SLVERR       = 2'b10;
  localparam bit [1:0]   RESP_DECERR       = 2'b11;

  localparam bit [1:0]   TYPE_NGNRNE       = 2'd0;
  localparam bit [1:0]   TYPE_NGNRE        = 2'd1;
  localparam bit [1:0]   TYPE_NGRE         = 2'd2;
  localparam bit [1:0]   TYPE_GRE          = 2'd3;

  localparam bit [11:0]  REG_CREDITS       = 12'h000;
  localparam bit [11:0]  REG_TIMEOUT       = 12'h004;
  localparam bit [11:0]  REG_STATUS        = 12'h008;
  localparam bit [11:0]  REG_AW_COUNT      = 12'h010;
  localparam bit [11:0]  REG_BEAT_COUNT    = 12'h014;
  localparam bit [11:0]  REG_LINE_COUNT    = 12'h018;
  localparam bit [11:0]  REG_ERROR_COUNT   = 12'h01C;
  localparam bit [11:0]  REG_FLUSH_COUNT   = 12'h020;
  localparam bit [11:0]  REG_TIMEOUT_COUNT = 12'h024;
  localparam bit [11:0]  REG_REGION        = 12'h100;

  localparam bit [31:0]  MASK_ADDRESS_LO   = 32'hFFFF_F000;
  localparam bit [31:0]  MASK_ADDRESS_HI   = 32'h0000_FFFF;
  localparam bit [31:0]  MASK_ATTR         = 32'h3F07_3F07;

  localparam int         AHB_OKAY          = 0;
  localparam int         AHB_ERROR         = 1;
  localparam int         AHB_EITHER        = 2;

  // ------------------------------------------------------------
  // Failure report
  // ------------------------------------------------------------
  int unsigned failures      = 0;
  int unsigned failure_limit = 20;

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL: %s", message);
    if (failures >= failure_limit) begin
      $display("BENCH FAIL: %0d failures, run stopped", failures);
      $finish;
    end
  endfunction

  // ------------------------------------------------------------
  // Helpers
  // ------------------------------------------------------------
  function automatic int popcount64(bit [63:0] value);
    int count;
    count = 0;
    for (int i = 0; i < 64; i++) begin
      count += int'(value[i]);
    end
    return count;
  endfunction

  function automatic bit is_nr(bit [1:0] kind);
    return (kind == TYPE_NGNRNE) || (kind == TYPE_NGNRE);
  endfunction

  function automatic string type_name(bit [1:0] kind);
    case (kind)
      TYPE_NGNRNE: return "nGnRnE";
      TYPE_NGNRE:  return "nGnRE";
      TYPE_NGRE:   return "nGRE";
      default:     return "GRE";
    endcase
  endfunction

  function automatic bit register_mapped(bit [11:0] address);
    if (address[1:0] != 2'b00) return 0;
    if (address == REG_CREDITS || address == REG_TIMEOUT || address == REG_STATUS) return 1;
    if (address >= REG_AW_COUNT && address <= REG_TIMEOUT_COUNT) return 1;
    if (address >= 12'h100 && address < 12'h300 && address[4:0] <= 5'h10) return 1;
    return 0;
  endfunction

  function automatic bit register_writable(bit [11:0] address);
    return register_mapped(address) && (address == REG_CREDITS || address == REG_TIMEOUT || address >= 12'h100);
  endfunction

  function automatic bit register_counter(bit [11:0] address);
    return register_mapped(address) && address >= REG_AW_COUNT && address <= REG_TIMEOUT_COUNT;
  endfunction

  function automatic bit [31:0] register_mask(bit [11:0] address);
    if (address == REG_CREDITS) return 32'h0000_003F;
    if (address == REG_TIMEOUT) return 32'h0000_00FF;
    case (address[4:0])
      5'h00:   return MASK_ADDRESS_LO;
      5'h04:   return MASK_ADDRESS_HI;
      5'h08:   return MASK_ADDRESS_LO;
      5'h0C:   return MASK_ADDRESS_HI;
      default: return MASK_ATTR;
    endcase
  endfunction

  // ------------------------------------------------------------
  // Random numbers (xorshift, the same in every simulator)
  // ------------------------------------------------------------
  class omb_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) state = 64'h1;
      void'(next());
      void'(next());
    endfunction

    function bit [63:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int below(int limit);
      if (limit <= 0) return 0;
      return int'(next() % 64'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function bit [255:0] data256();
      bit [255:0] value;
      for (int i = 0; i < 4; i++) begin
        value[64*i +: 64] = next();
      end
      return value;
    endfunction
  endclass

  // ------------------------------------------------------------
  // Region table and write decode
  // ------------------------------------------------------------
  typedef struct packed {
    bit        valid;
    bit [35:0] base;
    bit [35:0] limit;
    bit [1:0]  kind;
    bit [5:0]  endpoint_base;
    bit [2:0]  endpoint_bits;
    bit [5:0]  endpoint_shift;
  } region_s;

  typedef struct packed {
    bit [1:0]  resp;
    bit [1:0]  kind;
    bit [5:0]  endpoint;
    bit        late;
    bit        gathering;
  } decode_s;

  function automatic decode_s decode_write(region_s table_in [REGIONS], bit [47:0] address,
                                           bit [7:0] length, bit [2:0] size, bit [1:0] burst,
                                           bit [1:0] cache);
    decode_s   result;
    bit [63:0] aligned;
    bit [63:0] last_byte;
    bit [63:0] selected;
    int        found;

    result = '0;
    found  = -1;

    if (burst != 2'b01 || size > 3'd5 || cache[1]) begin
      result.resp = RESP_SLVERR;
      return result;
    end

    aligned   = 64'(address) & ~((64'd1 << size) - 1);
    last_byte = aligned + ((64'(length) + 1) << size) - 1;
    if (last_byte[47:12] != 36'(address[47:12]) || last_byte[63:48] != 0) begin
      result.resp = RESP_SLVERR;
      return result;
    end

    for (int n = REGIONS - 1; n >= 0; n--) begin
      if (table_in[n].valid && table_in[n].base <= address[47:12] && address[47:12] <= table_in[n].limit) begin
        found = n;
      end
    end
    if (found < 0) begin
      result.resp = RESP_DECERR;
      return result;
    end

    selected         = (64'(address) >> table_in[found].endpoint_shift)
                       & ((64'd1 << table_in[found].endpoint_bits) - 1);
    result.resp      = RESP_OKAY;
    result.kind      = table_in[found].kind;
    result.endpoint  = 6'(64'(table_in[found].endpoint_base) + selected);
    result.late      = (table_in[found].kind == TYPE_NGNRNE) || !cache[0];
    result.gathering = (table_in[found].kind == TYPE_GRE) && !result.late;
    return result;
  endfunction

  // ------------------------------------------------------------
  // Write, beat and line history
  // ------------------------------------------------------------
  class omb_txn;
    int        number;
    bit [11:0] id;
    bit [47:0] address;
    bit [7:0]  length;
    bit [2:0]  size;
    bit [1:0]  burst;
    bit [1:0]  cache;
    int        aw_cycle;
    decode_s   decode;
    bit [5:0]  endpoints [$];
    int        beats_seen;
    int        last_w_cycle;
    int        unconsumed;
    int        last_line_cycle;
    bit        presented;
    int        presented_cycle;
    int        deadline;

    function bit error();
      return decode.resp != RESP_OKAY;
    endfunction

    function bit all_beats();
      return beats_seen == int'(length) + 1;
    endfunction

    function bit endpoint_allowed(bit [5:0] endpoint);
      foreach (endpoints[i]) begin
        if (endpoints[i] == endpoint) return 1;
      end
      return 0;
    endfunction

    function string describe();
      string kind;
      kind = error() ? "errored" : type_name(decode.kind);
      if (decode.late && !error()) kind = {kind, " late"};
      return $sformatf("write #%0d id 0x%03h addr 0x%012h len %0d size %0d %s", number, id, address, length, size,
                       kind);
    endfunction
  endclass

  class omb_beat;
    omb_txn     txn;
    int         number;
    int         index;
    int         cycle;
    bit [41:0]  line;
    bit         half;
    bit [31:0]  strb;
    bit [255:0] data;
    bit         line_end;
    bit         opens;
    int         position;
    bit         consumed;
    bit         ambiguous;
  endclass

  class omb_line_history;
    bit [41:0] line;
    omb_beat   beats [$];
    int        base;
    int        frontier [$];

    function new(bit [41:0] line_in);
      line = line_in;
      base = 0;
      frontier.push_back(0);
    endfunction

    function int end_position();
      return base + beats.size();
    endfunction

    function int frontier_low();
      int low;
      low = frontier[0];
      foreach (frontier[i]) begin
        if (frontier[i] < low) low = frontier[i];
      end
      return low;
    endfunction

    function int frontier_high();
      int high;
      high = frontier[0];
      foreach (frontier[i]) begin
        if (frontier[i] > high) high = frontier[i];
      end
      return high;
    endfunction

    function omb_beat at(int position);
      if (position < base || position >= end_position()) return null;
      return beats[position - base];
    endfunction
  endclass

  typedef struct {
    int        cycle;
    bit [41:0] line;
    bit [11:0] stream;
    bit [5:0]  endpoint;
    bit [1:0]  kind;
    int        bytes;
    int        first_beat;
    int        first_cycle;
    int        beats;
  } delivered_s;

  typedef struct {
    bit [255:0] data;
    bit [31:0]  strb;
    int         cycle;
  } raw_beat_s;

  // ------------------------------------------------------------
  // Model of the block
  // ------------------------------------------------------------
  class omb_model;

    // Writes and beats
    omb_txn          w_txns [$];
    raw_beat_s       w_raw [$];
    omb_txn          by_id [4096][$];
    omb_txn          watch [$];
    omb_line_history history [bit [41:0]];
    omb_beat         endpoint_queue [ENDPOINTS][$];
    int              nr_open_cycles [ENDPOINTS][$];
    delivered_s      delivered [$];
    int              txn_number;
    int              beat_number;
    int              outstanding;
    int              outstanding_peak;
    bit              outstanding_reported;

    // Counter registers, counted since the last reset or clear
    int unsigned     aw_count;
    int unsigned     beat_count;
    int unsigned     line_count;
    int unsigned     error_count;

    // Checks switched by the tests
    int              early_slack;
    bit              merge_check;

    // Event trace for a window of cycles
    int              trace_from;
    int              trace_to;

    // Statistics
    int              early_checked;
    int              early_skipped;
    int              early_worst;
    int              early_misses;
    int              lines_total;
    int              responses_total;

    // Register mirror
    bit [31:0]       reg_value [bit [11:0]];
    bit [31:0]       reg_alternative [bit [11:0]];
    bit              reg_ambiguous [bit [11:0]];
    bit              write_active;
    bit [11:0]       write_address;
    bit [31:0]       write_data;
    real             write_start_ns;
    int              credits_window_cycle;
    int              credits_previous;
    int              timeout_change_cycle;

    // Writable registers as they stood when the latest core reset was asserted
    bit [31:0]       reg_before_reset [bit [11:0]];
    bit [31:0]       alternative_before_reset [bit [11:0]];
    bit              ambiguous_before_reset [bit [11:0]];

    // Core reset times
    bit              core_in_reset;
    bit              core_reset_seen;
    real             core_assert_ns;
    real             core_release_ns;
    int              current_cycle;

    function new();
      trace_from = -1;
      trace_to   = -1;
      clear_all();
    endfunction

    function bit tracing(int cycle);
      return cycle >= trace_from && cycle <= trace_to;
    endfunction

    // ----------------------------------------------------------
    // Reset
    // ----------------------------------------------------------
    function void clear_all();
      w_txns.delete();
      w_raw.delete();
      foreach (by_id[i]) by_id[i].delete();
      watch.delete();
      history.delete();
      foreach (endpoint_queue[i]) endpoint_queue[i].delete();
      foreach (nr_open_cycles[i]) nr_open_cycles[i].delete();
      outstanding          = 0;
      aw_count             = 0;
      beat_count           = 0;
      line_count           = 0;
      error_count          = 0;
      write_active         = 0;
      credits_window_cycle = -1;
      credits_previous     = CREDITS_RESET;
      timeout_change_cycle = current_cycle;
      reg_value.delete();
      reg_alternative.delete();
      reg_ambiguous.delete();
      reg_value[REG_CREDITS] = CREDITS_RESET;
      reg_value[REG_TIMEOUT] = TIMEOUT_RESET;
      for (int n = 0; n < REGIONS; n++) begin
        for (int field = 0; field < 5; field++) begin
          reg_value[REG_REGION + 12'(32 * n) + 12'(4 * field)] = 0;
        end
      end
      foreach (reg_value[address]) begin
        reg_ambiguous[address]   = 0;
        reg_alternative[address] = 0;
      end
    endfunction

    // The mesh and link partners share the core reset, so every open write is dropped with it.
    function void core_reset_assert(real now_ns);
      reg_before_reset         = reg_value;
      alternative_before_reset = reg_alternative;
      ambiguous_before_reset   = reg_ambiguous;
      clear_all();
      core_in_reset   = 1;
      core_reset_seen = 1;
      core_assert_ns  = now_ns;
    endfunction

    function void core_reset_release(real now_ns);
      core_in_reset   = 0;
      core_release_ns = now_ns;
    endfunction

    function int unconsumed_beats();
      int count;
      count = 0;
      foreach (history[line]) begin
        count += history[line].end_position() - history[line].frontier_high();
      end
      return count;
    endfunction

    function bit quiet();
      return outstanding == 0 && w_raw.size() == 0 && unconsumed_beats() == 0;
    endfunction

    // ----------------------------------------------------------
    // Register mirror
    // ----------------------------------------------------------
    function region_s region_entry(int n, bit pending);
      region_s   entry;
      bit [31:0] field [5];
      for (int i = 0; i < 5; i++) begin
        bit [11:0] address;
        address  = REG_REGION + 12'(32 * n) + 12'(4 * i);
        field[i] = reg_value[address];
        if (pending && write_active && write_address == address) begin
          field[i] = write_data & register_mask(address);
        end
      end
      entry.valid          = field[4][0];
      entry.kind           = field[4][2:1];
      entry.endpoint_base  = field[4][13:8];
      entry.endpoint_bits  = field[4][18:16];
      entry.endpoint_shift = field[4][29:24];
      entry.base           = {field[1][15:0], field[0][31:12]};
      entry.limit          = {field[3][15:0], field[2][31:12]};
      return entry;
    endfunction

    // Largest credit limit that may apply in this cycle
    function int credit_limit();
      int value;
      value = int'(reg_value[REG_CREDITS]);
      if (reg_ambiguous[REG_CREDITS] && int'(reg_alternative[REG_CREDITS]) > value) begin
        value = int'(reg_alternative[REG_CREDITS]);
      end
      if (write_active && write_address == REG_CREDITS && int'(write_data[5:0]) > value) begin
        value = int'(write_data[5:0]);
      end
      if (current_cycle <= credits_window_cycle && credits_previous > value) begin
        value = credits_previous;
      end
      return value;
    endfunction

    function int timeout_ticks();
      return int'(reg_value[REG_TIMEOUT]);
    endfunction

    function bit timeout_stable_since(int cycle);
      return !write_active && !reg_ambiguous[REG_TIMEOUT] && timeout_change_cycle < cycle;
    endfunction

    function void reg_write_start(bit [11:0] address, bit [31:0] data, real now_ns);
      write_active   = 1;
      write_address  = address;
      write_data     = data;
      write_start_ns = now_ns;
      if (address == REG_TIMEOUT) timeout_change_cycle = current_cycle;
      if (address >= REG_REGION && register_mapped(address)) widen_recent_decodes();
    endfunction

    // OKAY applies the write, ERROR leaves the register alone, and a core reset since its start clears it.
    function void reg_write_done(bit [11:0] address, bit [31:0] data, bit error);
      write_active = 0;
      if (address == REG_TIMEOUT) timeout_change_cycle = current_cycle;
      if (error || !register_mapped(address)) return;
      if (core_reset_seen && core_assert_ns >= write_start_ns) return;
      if (register_counter(address)) begin
        case (address)
          REG_AW_COUNT:    aw_count    = 0;
          REG_BEAT_COUNT:  beat_count  = 0;
          REG_LINE_COUNT:  line_count  = 0;
          REG_ERROR_COUNT: error_count = 0;
          default: ;
        endcase
        return;
      end
      if (!register_writable(address)) return;
      if (address == REG_CREDITS) begin
        credits_previous     = credit_limit();
        credits_window_cycle = current_cycle + 2;
      end
      reg_value[address]     = data & register_mask(address);
      reg_ambiguous[address] = 0;
    endfunction

    // An AHB reset cut the write short, so the register now holds the old or the new value.
    function void reg_write_aborted(bit [11:0] address, bit [31:0] data);
      write_active = 0;
      if (address == REG_TIMEOUT) timeout_change_cycle = current_cycle;
      if (!register_writable(address)) return;
      if (core_reset_seen && core_assert_ns >= write_start_ns) return;
      if ((data & register_mask(address)) == reg_value[address]) return;
      reg_alternative[address] = data & register_mask(address);
      reg_ambiguous[address]   = 1;
    endfunction

    // A read that started before the latest core reset and still got OKAY was done by the core before the
    // reset, so it returns the value of that time.
    function void reg_read_check(bit [11:0] address, bit [31:0] data, real start_ns);
      if (!register_writable(address)) return;
      if (core_reset_seen && start_ns < core_assert_ns) begin
        if (data != reg_before_reset[address] &&
            !(ambiguous_before_reset[address] && data == alternative_before_reset[address])) begin
          fail($sformatf("register 0x%03h reads 0x%08h across a core reset, expected 0x%08h from before it",
                         address, data, reg_before_reset[address]));
        end
        return;
      end
      if (reg_ambiguous[address]) begin
        if (data == reg_value[address]) begin
          reg_ambiguous[address] = 0;
        end else if (data == reg_alternative[address]) begin
          reg_value[address]     = data;
          reg_ambiguous[address] = 0;
        end else begin
          fail($sformatf("register 0x%03h reads 0x%08h, expected its old value 0x%08h or its new 0x%08h",
                         address, data, reg_value[address], reg_alternative[address]));
        end
      end else if (data != reg_value[address]) begin
        fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h", address, data, reg_value[address]));
      end
    endfunction

    // Response that an AHB transfer must get, from its address and the core reset times
    function int ahb_expected(bit [11:0] address, bit [2:0] size, real start_ns, real end_ns);
      if (size != 3'd2 || !register_mapped(address)) return AHB_ERROR;
      if (!core_reset_seen) return AHB_OKAY;
      if (start_ns < core_assert_ns) return (end_ns < core_assert_ns) ? AHB_OKAY : AHB_EITHER;
      if (core_in_reset || start_ns <= core_release_ns) return AHB_ERROR;
      if (start_ns <= core_release_ns + AHB_AFTER_CORE_NS) return AHB_EITHER;
      return AHB_OKAY;
    endfunction

    // ----------------------------------------------------------
    // Write address channel
    // ----------------------------------------------------------
    function void aw(int cycle, bit [11:0] id, bit [47:0] address, bit [7:0] length, bit [2:0] size,
                     bit [1:0] burst, bit [1:0] cache);
      omb_txn  txn;
      region_s table_now [REGIONS];
      region_s table_new [REGIONS];

      txn              = new();
      txn.number       = txn_number++;
      txn.id           = id;
      txn.address      = address;
      txn.length       = length;
      txn.size         = size;
      txn.burst        = burst;
      txn.cache        = cache;
      txn.aw_cycle     = cycle;
      txn.last_w_cycle = -1;

      for (int n = 0; n < REGIONS; n++) begin
        table_now[n] = region_entry(n, 0);
        table_new[n] = region_entry(n, 1);
      end
      txn.decode = decode_write(table_now, address, length, size, burst, cache);
      txn.endpoints.push_back(txn.decode.endpoint);
      if (write_active && write_address >= REG_REGION) begin
        add_decode(txn, decode_write(table_new, address, length, size, burst, cache));
      end

      if (tracing(cycle)) $display("trace %0d: AW %s", cycle, txn.describe());
      by_id[id].push_back(txn);
      w_txns.push_back(txn);
      outstanding++;
      aw_count++;
      if (outstanding > outstanding_peak) outstanding_peak = outstanding;
      if (outstanding > OUTSTANDING && !outstanding_reported) begin
        fail($sformatf("cycle %0d: AW of %s taken while %0d writes had no response, at most %0d may be outstanding",
                       cycle, txn.describe(), outstanding - 1, OUTSTANDING));
        outstanding_reported = 1;
      end
      bind_beats();
    endfunction

    // A region write in flight lets a write take the old or the new endpoint.
    function void add_decode(omb_txn txn, decode_s other);
      decode_s plain;
      decode_s other_plain;
      plain                = txn.decode;
      other_plain          = other;
      plain.endpoint       = 0;
      other_plain.endpoint = 0;
      if (plain != other_plain) begin
        fail($sformatf("bench: a region write in flight changes more than the endpoint of %s", txn.describe()));
        return;
      end
      if (!txn.endpoint_allowed(other.endpoint)) txn.endpoints.push_back(other.endpoint);
    endfunction

    function void widen_recent_decodes();
      region_s table_new [REGIONS];
      for (int n = 0; n < REGIONS; n++) begin
        table_new[n] = region_entry(n, 1);
      end
      foreach (w_txns[i]) begin
        omb_txn txn;
        txn = w_txns[i];
        add_decode(txn, decode_write(table_new, txn.address, txn.length, txn.size, txn.burst, txn.cache));
        if (txn.endpoints.size() > 1) mark_beats_ambiguous(txn);
      end
    endfunction

    function void mark_beats_ambiguous(omb_txn txn);
      foreach (endpoint_queue[e]) begin
        for (int i = 0; i < endpoint_queue[e].size(); i++) begin
          if (endpoint_queue[e][i].txn == txn) endpoint_queue[e][i].ambiguous = 1;
        end
      end
    endfunction

    // ----------------------------------------------------------
    // Write data channel
    // ----------------------------------------------------------
    function void w(int cycle, bit [255:0] data, bit [31:0] strb);
      raw_beat_s raw;
      raw.data  = data;
      raw.strb  = strb;
      raw.cycle = cycle;
      if (tracing(cycle)) $display("trace %0d: W strobes 0x%08h", cycle, strb);
      w_raw.push_back(raw);
      beat_count++;
      bind_beats();
    endfunction

    // Pair W beats with their AW in order and file them under their line address.
    function void bind_beats();
      while (w_raw.size() > 0 && w_txns.size() > 0) begin
        omb_txn    txn;
        raw_beat_s raw;
        txn = w_txns[0];
        raw = w_raw.pop_front();
        add_beat(txn, raw);
        txn.beats_seen++;
        if (txn.all_beats()) begin
          txn.last_w_cycle = raw.cycle;
          void'(w_txns.pop_front());
          start_watch(txn);
        end
      end
    endfunction

    function void add_beat(omb_txn txn, raw_beat_s raw);
      omb_beat         beat;
      omb_line_history record;
      bit [47:0]       address;
      bit [47:0]       previous_address;
      bit [47:0]       next_address;
      bit [47:0]       aligned;
      int              low;
      int              high;
      bit [31:0]       lanes;
      int              index;

      if (txn.error()) return;

      index            = txn.beats_seen;
      aligned          = txn.address & ~((48'd1 << txn.size) - 1);
      address          = (index == 0) ? txn.address : aligned + (48'(index) << txn.size);
      previous_address = (index <= 1) ? txn.address : aligned + (48'(index - 1) << txn.size);
      next_address     = aligned + (48'(index + 1) << txn.size);
      low              = int'(address[4:0]);
      high             = (int'(address[4:0]) & ~((1 << txn.size) - 1)) + (1 << txn.size) - 1;
      lanes            = 0;
      for (int lane = low; lane <= high; lane++) begin
        lanes[lane] = 1;
      end

      beat          = new();
      beat.txn      = txn;
      beat.number   = beat_number++;
      beat.index    = index;
      beat.cycle    = raw.cycle;
      beat.line     = address[47:6];
      beat.half     = address[5];
      beat.strb     = raw.strb & lanes;
      beat.data     = raw.data;
      beat.line_end = (index == int'(txn.length)) || (next_address[47:6] != address[47:6]);
      beat.opens    = (index == 0) || (previous_address[47:6] != address[47:6]);

      if (!history.exists(beat.line)) begin
        record = new(beat.line);
        history[beat.line] = record;
      end
      record        = history[beat.line];
      beat.position = record.end_position();
      record.beats.push_back(beat);
      txn.unconsumed++;

      beat.ambiguous = txn.endpoints.size() > 1;
      foreach (txn.endpoints[i]) begin
        endpoint_queue[txn.endpoints[i]].push_back(beat);
        if (is_nr(txn.decode.kind) && beat.opens) begin
          nr_open_cycles[txn.endpoints[i]].push_back(beat.cycle);
          if (nr_open_cycles[txn.endpoints[i]].size() > 64) void'(nr_open_cycles[txn.endpoints[i]].pop_front());
        end
      end
    endfunction

    function void start_watch(omb_txn txn);
      if (txn.decode.late && !txn.error()) return;
      if (txn.aw_cycle > txn.last_w_cycle || by_id[txn.id].size() == 0 || by_id[txn.id][0] != txn) begin
        early_skipped++;
        return;
      end
      txn.deadline = txn.last_w_cycle + EARLY_CYCLES + early_slack;
      watch.push_back(txn);
    endfunction

    // ----------------------------------------------------------
    // Write response channel, once a cycle
    // ----------------------------------------------------------
    function void b_observe(int cycle, bit valid, bit ready, bit [11:0] id, bit [1:0] resp);
      omb_txn txn;
      bit     ours;

      current_cycle = cycle;
      if (tracing(cycle) && valid) $display("trace %0d: B id 0x%03h resp %02b ready %0b", cycle, id, resp, ready);
      if (valid) begin
        if (by_id[id].size() == 0) begin
          fail($sformatf("cycle %0d: BVALID with id 0x%03h and no write outstanding (a repeated response?)",
                         cycle, id));
        end else begin
          txn = by_id[id][0];
          if (!txn.presented) begin
            txn.presented       = 1;
            txn.presented_cycle = cycle;
            check_response(cycle, txn, resp);
          end
          if (ready) begin
            void'(by_id[id].pop_front());
            outstanding--;
            responses_total++;
            if (resp != RESP_OKAY) error_count++;
          end
        end
      end

      // Early bound: another response in the channel delays ours by a cycle, a stalled channel voids it.
      for (int i = watch.size() - 1; i >= 0; i--) begin
        txn  = watch[i];
        ours = valid && id == txn.id && by_id[txn.id].size() > 0 && by_id[txn.id][0] == txn;
        if (txn.presented) begin
          int latency;
          latency = txn.presented_cycle - txn.last_w_cycle;
          if (early_slack == 0) begin
            if (latency > early_worst) early_worst = latency;
            early_checked++;
          end
          watch.delete(i);
        end else if (valid && !ready) begin
          early_skipped++;
          watch.delete(i);
        end else if (valid && !ours) begin
          txn.deadline++;
        end else if (cycle > txn.deadline) begin
          early_misses++;
          if (early_misses <= 5) begin
            fail($sformatf("cycle %0d: BVALID not high by cycle %0d after the last W beat (cycle %0d) of %s",
                           cycle, txn.deadline - txn.last_w_cycle, txn.last_w_cycle, txn.describe()));
          end
          watch.delete(i);
        end
      end
    endfunction

    function void check_response(int cycle, omb_txn txn, bit [1:0] resp);
      if (!txn.all_beats()) begin
        fail($sformatf("cycle %0d: response before the last W beat of %s", cycle, txn.describe()));
      end
      if (resp != txn.decode.resp) begin
        fail($sformatf("cycle %0d: BRESP %02b, expected %02b for %s", cycle, resp, txn.decode.resp, txn.describe()));
      end
      if (txn.decode.late && !txn.error()) begin
        if (txn.unconsumed != 0) begin
          fail($sformatf("cycle %0d: late response before %0d beat(s) of %s reached the link", cycle,
                         txn.unconsumed, txn.describe()));
        end else if (txn.last_line_cycle >= cycle) begin
          fail($sformatf("cycle %0d: late response in the cycle of the last line of %s", cycle, txn.describe()));
        end
      end
    endfunction

    // ----------------------------------------------------------
    // Link: one received line, called in the cycle of its beat 1
    // ----------------------------------------------------------
    function void line(int cycle, bit [68:0] header, bit [255:0] data0, bit [31:0] be0,
                       bit [255:0] data1, bit [31:0] be1);
      bit [41:0]       line_address;
      bit [11:0]       stream;
      bit [5:0]        endpoint;
      bit [6:0]        byte_count;
      bit [1:0]        kind;
      bit [63:0]       enables;
      bit [511:0]      data;
      omb_line_history record;
      int              next_frontier [$];
      int              start;
      int              first_beat;
      int              first_cycle;
      int              group_beats;
      string           reason;

      line_address = header[41:0];
      stream       = header[53:42];
      endpoint     = header[59:54];
      byte_count   = header[66:60];
      kind         = header[68:67];
      enables      = {be1, be0};
      data         = {data1, data0};
      line_count++;
      lines_total++;
      if (tracing(cycle)) begin
        $display("trace %0d: line 0x%011h stream 0x%03h endpoint %0d %s enables 0x%016h", cycle, line_address, stream,
                 endpoint, type_name(kind), enables);
      end

      if (int'(byte_count) != popcount64(enables)) begin
        fail($sformatf("cycle %0d: line 0x%011h header byte count %0d, byte enables hold %0d", cycle,
                       line_address, byte_count, popcount64(enables)));
      end
      if (!history.exists(line_address)) begin
        fail($sformatf("cycle %0d: line 0x%011h stream 0x%03h arrived, but nothing waits to be written there",
                       cycle, line_address, stream));
        return;
      end

      record      = history[line_address];
      start       = record.frontier[0];
      first_beat  = -1;
      first_cycle = -1;
      group_beats = 0;
      reason      = "every beat written there has already left";
      foreach (record.frontier[f]) begin
        match_groups(record, record.frontier[f], stream, endpoint, kind, enables, data, next_frontier, first_beat,
                     first_cycle, group_beats, reason);
      end

      if (next_frontier.size() == 0) begin
        fail($sformatf("cycle %0d: line 0x%011h stream 0x%03h endpoint %0d %s bytes %0d fits no written group: %s",
                       cycle, line_address, stream, endpoint, type_name(kind), byte_count, reason));
        return;
      end

      check_order(cycle, line_address, endpoint, kind, first_beat);
      if (record.frontier.size() == 1 && next_frontier.size() == 1) begin
        check_merges(record, start, next_frontier[0]);
      end

      record.frontier = next_frontier;
      commit(record, cycle);
      delivered.push_back('{cycle, line_address, stream, endpoint, kind, popcount64(enables), first_beat,
                            first_cycle, group_beats});
    endfunction

    // Each run of beats from `position` that explains the line adds its end to the frontier.
    function void match_groups(omb_line_history record, int position, bit [11:0] stream, bit [5:0] endpoint,
                               bit [1:0] kind, bit [63:0] enables, bit [511:0] data, ref int next_frontier [$],
                               ref int first_beat, ref int first_cycle, ref int group_beats, ref string reason);
      omb_beat    head;
      omb_beat    beat;
      bit [63:0]  union_enables;
      bit [511:0] union_data;
      bit         half_full [2];
      int         count;

      head = record.at(position);
      if (head == null) return;
      if (head.txn.id != stream) begin
        reason = $sformatf("the oldest waiting beat there is of stream 0x%03h (%s)", head.txn.id, head.txn.describe());
        return;
      end
      if (head.txn.decode.kind != kind) begin
        reason = $sformatf("header type %s, the write is %s (%s)", type_name(kind), type_name(head.txn.decode.kind),
                           head.txn.describe());
        return;
      end
      if (!head.txn.endpoint_allowed(endpoint)) begin
        reason = $sformatf("header endpoint %0d, the write has endpoint %0d (%s)", endpoint, head.txn.endpoints[0],
                           head.txn.describe());
        return;
      end

      union_enables = 0;
      union_data    = 0;
      half_full[0]  = 0;
      half_full[1]  = 0;
      count         = 0;
      forever begin
        beat = record.at(position + count);
        if (beat == null) break;
        if (count > 0) begin
          if (beat.txn.id != stream) break;
          if (head.txn.decode.gathering && !beat.txn.decode.gathering) break;
          if (!head.txn.decode.gathering && beat.txn != head.txn) break;
        end
        for (int lane = 0; lane < 32; lane++) begin
          if (beat.strb[lane]) begin
            union_enables[32 * beat.half + lane]         = 1;
            union_data[8 * (32 * beat.half + lane) +: 8] = beat.data[8 * lane +: 8];
          end
        end
        if (beat.strb == 32'hFFFF_FFFF) half_full[beat.half] = 1;
        count++;

        if (head.txn.decode.gathering || beat.line_end) begin
          if (union_enables == enables && data_equal(union_data, data, enables)) begin
            add_position(next_frontier, position + count);
            if (first_beat < 0 || head.number < first_beat) begin
              first_beat  = head.number;
              first_cycle = head.cycle;
              group_beats = count;
            end
          end else begin
            reason = $sformatf("%0d beat(s) from %s give enables 0x%016h, the line has 0x%016h%s", count,
                               head.txn.describe(), union_enables, enables,
                               union_enables == enables ? " (data differs)" : "");
          end
        end
        if (!head.txn.decode.gathering && beat.line_end) break;
        if (head.txn.decode.gathering && half_full[0] && half_full[1]) break;
      end
    endfunction

    function bit data_equal(bit [511:0] expected, bit [511:0] actual, bit [63:0] enables);
      for (int b = 0; b < 64; b++) begin
        if (enables[b] && expected[8*b +: 8] != actual[8*b +: 8]) return 0;
      end
      return 1;
    endfunction

    function void add_position(ref int positions [$], input int position);
      foreach (positions[i]) begin
        if (positions[i] == position) return;
      end
      positions.push_back(position);
    endfunction

    // Beats below every hypothesis have left for certain.
    function void commit(omb_line_history record, int cycle);
      int low;
      low = record.frontier_low();
      while (record.base < low) begin
        omb_beat beat;
        beat = record.beats.pop_front();
        beat.consumed             = 1;
        beat.txn.unconsumed--;
        beat.txn.last_line_cycle = cycle;
        record.base++;
      end
      if (record.beats.size() == 0 && record.frontier.size() == 1) begin
        history.delete(record.line);
      end
    endfunction

    function bit possibly_consumed(omb_beat beat);
      if (beat.consumed) return 1;
      if (!history.exists(beat.line)) return 1;
      return beat.position < history[beat.line].frontier_high();
    endfunction

    // Lines of one endpoint leave in first-beat order unless both are R types.
    function void check_order(int cycle, bit [41:0] line_address, bit [5:0] endpoint, bit [1:0] kind,
                              int first_beat);
      while (endpoint_queue[endpoint].size() > 0 && endpoint_queue[endpoint][0].consumed) begin
        void'(endpoint_queue[endpoint].pop_front());
      end
      for (int i = 0; i < endpoint_queue[endpoint].size(); i++) begin
        omb_beat older;
        older = endpoint_queue[endpoint][i];
        if (older.number >= first_beat) break;
        if (older.ambiguous) continue;
        if (!(is_nr(kind) || is_nr(older.txn.decode.kind))) continue;
        if (!possibly_consumed(older)) begin
          fail($sformatf("cycle %0d: %s line 0x%011h (first beat #%0d) passed the older line 0x%011h (beat #%0d of %s) of endpoint %0d",
                         cycle, type_name(kind), line_address, first_beat, older.line, older.number,
                         older.txn.describe(), endpoint));
          return;
        end
      end
    endfunction

    // A gathering beat soon after the first beat of its open line must merge (interface section 3.4).
    function void check_merges(omb_line_history record, int start, int stop);
      omb_beat first;
      omb_beat last;
      omb_beat next;
      int      ticks;
      bit      full [2];

      if (!merge_check) return;
      first = record.at(start);
      last  = record.at(stop - 1);
      next  = record.at(stop);
      if (first == null || !first.txn.decode.gathering) return;
      if (!timeout_stable_since(first.cycle - 1)) return;
      ticks = timeout_ticks();

      if (ticks == 0 && stop - start > 2) begin
        fail($sformatf("line 0x%011h took %0d beats with GATHER_TIMEOUT 0", record.line, stop - start));
      end
      if (next == null || next.txn.id != first.txn.id || !next.txn.decode.gathering) return;

      full[0] = 0;
      full[1] = 0;
      for (int position = start; position < stop; position++) begin
        omb_beat beat;
        beat = record.at(position);
        if (beat.strb == 32'hFFFF_FFFF) full[beat.half] = 1;
      end
      if (full[0] && full[1]) return;
      // A beat may wait a few cycles in the ingress stages for its AW, so the window is cut by that much.
      if (next.cycle + INGRESS_WAIT - first.cycle >= 16 * (ticks - 1)) return;
      foreach (first.txn.endpoints[e]) begin
        bit [5:0] endpoint;
        endpoint = first.txn.endpoints[e];
        for (int i = 0; i < nr_open_cycles[endpoint].size(); i++) begin
          int nr_cycle;
          nr_cycle = nr_open_cycles[endpoint][i];
          if (nr_cycle >= first.cycle && nr_cycle <= next.cycle) return;
        end
      end
      fail($sformatf("line 0x%011h closed after beat #%0d, but beat #%0d of %s came %0d cycles after its first beat, under the timeout of %0d ticks",
                     record.line, last.number, next.number, next.txn.describe(), next.cycle - first.cycle, ticks));
    endfunction

    // ----------------------------------------------------------
    // End of a run
    // ----------------------------------------------------------
    function void final_check();
      int shown;
      shown = 0;
      foreach (by_id[id]) begin
        for (int i = 0; i < by_id[id].size(); i++) begin
          if (shown < 5) fail($sformatf("no response for %s", by_id[id][i].describe()));
          shown++;
        end
      end
      foreach (history[line]) begin
        omb_line_history record;
        omb_beat         beat;
        record = history[line];
        beat   = record.at(record.frontier_high());
        if (beat != null) begin
          if (shown < 10) fail($sformatf("line 0x%011h: beat #%0d of %s never reached the link", line,
                                         beat.number, beat.txn.describe()));
          shown++;
        end
      end
      if (w_raw.size() > 0) fail($sformatf("%0d W beats without a write address", w_raw.size()));
      if (early_misses > 5) fail($sformatf("%0d early responses in all missed the bound", early_misses));
    endfunction

    function void summary();
      $display("model: %0d writes, %0d beats, %0d lines, %0d responses, at most %0d writes outstanding", txn_number,
               beat_number, lines_total, responses_total, outstanding_peak);
      $display("model: early bound checked on %0d responses, latest BVALID in cycle %0d, %0d not covered by the bound",
               early_checked, early_worst, early_skipped);
    endfunction

  endclass

endpackage
