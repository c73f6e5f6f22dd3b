diff -ru a/rtl/omb_axi_ingress.sv b/rtl/omb_axi_ingress.sv
--- a/rtl/omb_axi_ingress.sv
+++ b/rtl/omb_axi_ingress.sv
@@ -222,7 +222,8 @@
   assign lookup.address        = main_request.address;
   assign lookup.length         = main_request.length;
   assign lookup.size           = main_request.size;
-  assign lookup.bufferable     = main_request.cache[0];
+  // A region with LATE set answers its writes as non-bufferable ones.
+  assign lookup.bufferable     = main_request.cache[0] && !region.late;
   assign lookup.kind           = region.kind;
   assign lookup.endpoint_base  = region.endpoint_base;
   assign lookup.endpoint_bits  = region.endpoint_bits;
diff -ru a/rtl/omb_pkg.sv b/rtl/omb_pkg.sv
--- a/rtl/omb_pkg.sv
+++ b/rtl/omb_pkg.sv
@@ -86,6 +86,7 @@
   // Region entry
   // ------------------------------------------------------------
   typedef struct packed {
+    logic                  late;
     logic                  valid;
     logic [35:0]           base;
     logic [35:0]           limit;
diff -ru a/rtl/omb_region_table.sv b/rtl/omb_region_table.sv
--- a/rtl/omb_region_table.sv
+++ b/rtl/omb_region_table.sv
@@ -62,6 +62,7 @@
         FIELD_ATTR: begin
           written.valid          = csr_wdata[0];
           written.kind           = region_type_t'(csr_wdata[2:1]);
+          written.late           = csr_wdata[3];
           written.endpoint_base  = csr_wdata[13:8];
           written.endpoint_bits  = csr_wdata[18:16];
           written.endpoint_shift = csr_wdata[29:24];
@@ -105,6 +106,7 @@
       FIELD_ATTR: begin
         csr_rdata[0]     = read_region.valid;
         csr_rdata[2:1]   = read_region.kind;
+        csr_rdata[3]     = read_region.late;
         csr_rdata[13:8]  = read_region.endpoint_base;
         csr_rdata[18:16] = read_region.endpoint_bits;
         csr_rdata[29:24] = read_region.endpoint_shift;
