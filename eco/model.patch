diff -uN a/model/omb_ref_model.sv b/model/omb_ref_model.sv
--- a/model/omb_ref_model.sv
+++ b/model/omb_ref_model.sv
@@ -42,7 +42,7 @@
 
   localparam bit [31:0]  MASK_ADDRESS_LO   = 32'hFFFF_F000;
   localparam bit [31:0]  MASK_ADDRESS_HI   = 32'h0000_FFFF;
-  localparam bit [31:0]  MASK_ATTR         = 32'h3F07_3F07;
+  localparam bit [31:0]  MASK_ATTR         = 32'h3F07_3F0F;
 
   localparam int         AHB_OKAY          = 0;
   localparam int         AHB_ERROR         = 1;
@@ -162,6 +162,7 @@
   // Region table and write decode
   // ------------------------------------------------------------
   typedef struct packed {
+    bit        late;
     bit        valid;
     bit [35:0] base;
     bit [35:0] limit;
@@ -218,7 +219,7 @@
     result.resp      = RESP_OKAY;
     result.kind      = table_in[found].kind;
     result.endpoint  = 6'(64'(table_in[found].endpoint_base) + selected);
-    result.late      = (table_in[found].kind == TYPE_NGNRNE) || !cache[0];
+    result.late      = (table_in[found].kind == TYPE_NGNRNE) || !cache[0] || table_in[found].late;
     result.gathering = (table_in[found].kind == TYPE_GRE) && !result.late;
     return result;
   endfunction
@@ -244,6 +245,8 @@
     bit        presented;
     int        presented_cycle;
     int        deadline;
+    bit        late_open;
+    bit        gather_either;
 
     function bit error();
       return decode.resp != RESP_OKAY;
@@ -263,7 +266,8 @@
     function string describe();
       string kind;
       kind = error() ? "errored" : type_name(decode.kind);
-      if (decode.late && !error()) kind = {kind, " late"};
+      if (late_open && !error()) kind = {kind, " late or early"};
+      else if (decode.late && !error()) kind = {kind, " late"};
       return $sformatf("write #%0d id 0x%03h addr 0x%012h len %0d size %0d %s", number, id, address, length, size,
                        kind);
     endfunction
@@ -384,6 +388,11 @@
     int              early_misses;
     int              lines_total;
     int              responses_total;
+    int              late_checked;
+    int              late_gap_low;
+    int              late_gap_high;
+    int              either_early;
+    int              either_late;
 
     // Register mirror
     bit [31:0]       reg_value [bit [11:0]];
@@ -487,7 +496,7 @@
     // ----------------------------------------------------------
     // Register mirror
     // ----------------------------------------------------------
-    function region_s region_entry(int n, bit pending);
+    function region_s region_entry(int n, bit pending, bit alternative = 0);
       region_s   entry;
       bit [31:0] field [5];
       for (int i = 0; i < 5; i++) begin
@@ -497,9 +506,11 @@
         if (pending && write_active && write_address == address) begin
           field[i] = write_data & register_mask(address);
         end
+        if (alternative && reg_ambiguous[address]) field[i] = reg_alternative[address];
       end
       entry.valid          = field[4][0];
       entry.kind           = field[4][2:1];
+      entry.late           = field[4][3];
       entry.endpoint_base  = field[4][13:8];
       entry.endpoint_bits  = field[4][18:16];
       entry.endpoint_shift = field[4][29:24];
@@ -622,6 +633,8 @@
       omb_txn  txn;
       region_s table_now [REGIONS];
       region_s table_new [REGIONS];
+      region_s table_alternative [REGIONS];
+      bit      unsure;
 
       txn              = new();
       txn.number       = txn_number++;
@@ -634,15 +647,20 @@
       txn.aw_cycle     = cycle;
       txn.last_w_cycle = -1;
 
+      unsure = 0;
       for (int n = 0; n < REGIONS; n++) begin
-        table_now[n] = region_entry(n, 0);
-        table_new[n] = region_entry(n, 1);
+        table_now[n]         = region_entry(n, 0);
+        table_new[n]         = region_entry(n, 1);
+        table_alternative[n] = region_entry(n, 0, 1);
+        if (table_alternative[n] != table_now[n]) unsure = 1;
       end
       txn.decode = decode_write(table_now, address, length, size, burst, cache);
       txn.endpoints.push_back(txn.decode.endpoint);
       if (write_active && write_address >= REG_REGION) begin
         add_decode(txn, decode_write(table_new, address, length, size, burst, cache));
       end
+      // A region write cut short by an AHB reset left the old or the new value.
+      if (unsure) add_decode(txn, decode_write(table_alternative, address, length, size, burst, cache));
 
       if (tracing(cycle)) $display("trace %0d: AW %s", cycle, txn.describe());
       by_id[id].push_back(txn);
@@ -658,31 +676,51 @@
       bind_beats();
     endfunction
 
-    // A region write in flight lets a write take the old or the new endpoint.
+    // A region write in flight lets a write take the old or the new endpoint, and the old or the new LATE.
+    // With LATE open the write may be answered early or late and, in a GRE region, gather or not.
     function void add_decode(omb_txn txn, decode_s other);
       decode_s plain;
       decode_s other_plain;
-      plain                = txn.decode;
-      other_plain          = other;
-      plain.endpoint       = 0;
-      other_plain.endpoint = 0;
+      plain                 = txn.decode;
+      other_plain           = other;
+      plain.endpoint        = 0;
+      other_plain.endpoint  = 0;
+      plain.late            = 0;
+      other_plain.late      = 0;
+      plain.gathering       = 0;
+      other_plain.gathering = 0;
       if (plain != other_plain) begin
-        fail($sformatf("bench: a region write in flight changes more than the endpoint of %s", txn.describe()));
+        fail($sformatf("bench: a region write in flight changes more than the endpoint and LATE of %s",
+                       txn.describe()));
         return;
       end
       if (!txn.endpoint_allowed(other.endpoint)) txn.endpoints.push_back(other.endpoint);
+      if (other.late != txn.decode.late && !txn.late_open) begin
+        txn.late_open = 1;
+        for (int i = watch.size() - 1; i >= 0; i--) begin
+          if (watch[i] == txn) begin
+            watch.delete(i);
+            early_skipped++;
+          end
+        end
+      end
+      if (other.gathering != txn.decode.gathering) txn.gather_either = 1;
     endfunction
 
+    // Every write still without a response may not have been looked up yet, also one whose beats are all in.
     function void widen_recent_decodes();
       region_s table_new [REGIONS];
       for (int n = 0; n < REGIONS; n++) begin
         table_new[n] = region_entry(n, 1);
       end
-      foreach (w_txns[i]) begin
-        omb_txn txn;
-        txn = w_txns[i];
-        add_decode(txn, decode_write(table_new, txn.address, txn.length, txn.size, txn.burst, txn.cache));
-        if (txn.endpoints.size() > 1) mark_beats_ambiguous(txn);
+      foreach (by_id[id]) begin
+        foreach (by_id[id][i]) begin
+          omb_txn txn;
+          txn = by_id[id][i];
+          if (txn.presented) continue;
+          add_decode(txn, decode_write(table_new, txn.address, txn.length, txn.size, txn.burst, txn.cache));
+          if (txn.endpoints.size() > 1) mark_beats_ambiguous(txn);
+        end
       end
     endfunction
 
@@ -784,6 +822,10 @@
 
     function void start_watch(omb_txn txn);
       if (txn.decode.late && !txn.error()) return;
+      if (txn.late_open) begin
+        early_skipped++;
+        return;
+      end
       if (txn.aw_cycle > txn.last_w_cycle || by_id[txn.id].size() == 0 || by_id[txn.id][0] != txn) begin
         early_skipped++;
         return;
@@ -850,18 +892,32 @@
     endfunction
 
     function void check_response(int cycle, omb_txn txn, bit [1:0] resp);
+      int gap;
       if (!txn.all_beats()) begin
         fail($sformatf("cycle %0d: response before the last W beat of %s", cycle, txn.describe()));
       end
       if (resp != txn.decode.resp) begin
         fail($sformatf("cycle %0d: BRESP %02b, expected %02b for %s", cycle, resp, txn.decode.resp, txn.describe()));
       end
-      if (txn.decode.late && !txn.error()) begin
+      if (txn.error()) return;
+
+      // With LATE open, a response ahead of the write's lines shows that it took the early value.
+      if (txn.late_open) begin
+        if (txn.unconsumed != 0 || txn.last_line_cycle >= cycle) either_early++;
+        else either_late++;
+        return;
+      end
+      if (txn.decode.late) begin
         if (txn.unconsumed != 0) begin
           fail($sformatf("cycle %0d: late response before %0d beat(s) of %s reached the link", cycle,
                          txn.unconsumed, txn.describe()));
         end else if (txn.last_line_cycle >= cycle) begin
           fail($sformatf("cycle %0d: late response in the cycle of the last line of %s", cycle, txn.describe()));
+        end else begin
+          gap = cycle - txn.last_line_cycle;
+          if (late_checked == 0 || gap < late_gap_low) late_gap_low = gap;
+          if (gap > late_gap_high) late_gap_high = gap;
+          late_checked++;
         end
       end
     endfunction
@@ -948,6 +1004,7 @@
       bit [511:0] union_data;
       bit         half_full [2];
       int         count;
+      bit         gathering;
 
       head = record.at(position);
       if (head == null) return;
@@ -966,44 +1023,49 @@
         return;
       end
 
-      union_enables = 0;
-      union_data    = 0;
-      half_full[0]  = 0;
-      half_full[1]  = 0;
-      count         = 0;
-      forever begin
-        beat = record.at(position + count);
-        if (beat == null) break;
-        if (count > 0) begin
-          if (beat.txn.id != stream) break;
-          if (head.txn.decode.gathering && !beat.txn.decode.gathering) break;
-          if (!head.txn.decode.gathering && beat.txn != head.txn) break;
-        end
-        for (int lane = 0; lane < 32; lane++) begin
-          if (beat.strb[lane]) begin
-            union_enables[32 * beat.half + lane]         = 1;
-            union_data[8 * (32 * beat.half + lane) +: 8] = beat.data[8 * lane +: 8];
+      // A GRE write whose LATE is open is tried both as a gathering and as a non-gathering write.
+      for (int option = 0; option < 2; option++) begin
+        if (option > 0 && !head.txn.gather_either) break;
+        gathering = head.txn.gather_either ? option[0] : head.txn.decode.gathering;
+        union_enables = 0;
+        union_data    = 0;
+        half_full[0]  = 0;
+        half_full[1]  = 0;
+        count         = 0;
+        forever begin
+          beat = record.at(position + count);
+          if (beat == null) break;
+          if (count > 0) begin
+            if (beat.txn.id != stream) break;
+            if (gathering && !(beat.txn.decode.gathering || beat.txn.gather_either)) break;
+            if (!gathering && beat.txn != head.txn) break;
           end
-        end
-        if (beat.strb == 32'hFFFF_FFFF) half_full[beat.half] = 1;
-        count++;
+          for (int lane = 0; lane < 32; lane++) begin
+            if (beat.strb[lane]) begin
+              union_enables[32 * beat.half + lane]         = 1;
+              union_data[8 * (32 * beat.half + lane) +: 8] = beat.data[8 * lane +: 8];
+            end
+          end
+          if (beat.strb == 32'hFFFF_FFFF) half_full[beat.half] = 1;
+          count++;
 
-        if (head.txn.decode.gathering || beat.line_end) begin
-          if (union_enables == enables && data_equal(union_data, data, enables)) begin
-            add_position(next_frontier, position + count);
-            if (first_beat < 0 || head.number < first_beat) begin
-              first_beat  = head.number;
-              first_cycle = head.cycle;
-              group_beats = count;
+          if (gathering || beat.line_end) begin
+            if (union_enables == enables && data_equal(union_data, data, enables)) begin
+              add_position(next_frontier, position + count);
+              if (first_beat < 0 || head.number < first_beat) begin
+                first_beat  = head.number;
+                first_cycle = head.cycle;
+                group_beats = count;
+              end
+            end else begin
+              reason = $sformatf("%0d beat(s) from %s give enables 0x%016h, the line has 0x%016h%s", count,
+                                 head.txn.describe(), union_enables, enables,
+                                 union_enables == enables ? " (data differs)" : "");
             end
-          end else begin
-            reason = $sformatf("%0d beat(s) from %s give enables 0x%016h, the line has 0x%016h%s", count,
-                               head.txn.describe(), union_enables, enables,
-                               union_enables == enables ? " (data differs)" : "");
           end
+          if (!gathering && beat.line_end) break;
+          if (gathering && half_full[0] && half_full[1]) break;
         end
-        if (!head.txn.decode.gathering && beat.line_end) break;
-        if (head.txn.decode.gathering && half_full[0] && half_full[1]) break;
       end
     endfunction
 
@@ -1077,7 +1139,7 @@
       first = record.at(start);
       last  = record.at(stop - 1);
       next  = record.at(stop);
-      if (first == null || !first.txn.decode.gathering) return;
+      if (first == null || !first.txn.decode.gathering || first.txn.gather_either) return;
       if (!timeout_stable_since(first.cycle - 1)) return;
       ticks = timeout_ticks();
 
@@ -1085,6 +1147,7 @@
         fail($sformatf("line 0x%011h took %0d beats with GATHER_TIMEOUT 0", record.line, stop - start));
       end
       if (next == null || next.txn.id != first.txn.id || !next.txn.decode.gathering) return;
+      if (next.txn.gather_either) return;
 
       full[0] = 0;
       full[1] = 0;
@@ -1141,6 +1204,14 @@
                beat_number, lines_total, responses_total, outstanding_peak);
       $display("model: early bound checked on %0d responses, latest BVALID in cycle %0d, %0d not covered by the bound",
                early_checked, early_worst, early_skipped);
+      if (late_checked > 0) begin
+        $display("model: %0d late responses checked, BVALID %0d to %0d cycles after beat 1 of the write's last line",
+                 late_checked, late_gap_low, late_gap_high);
+      end
+      if (either_early + either_late > 0) begin
+        $display("model: %0d writes met a LATE change in flight, %0d answered ahead of their lines, %0d after them",
+                 either_early + either_late, either_early, either_late);
+      end
     endfunction
 
   endclass
