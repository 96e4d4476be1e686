diff -ruN a/rtl/top/csr.sv b/rtl/top/csr.sv
--- a/rtl/top/csr.sv
+++ b/rtl/top/csr.sv
@@ -28,6 +28,7 @@
 
   // Configuration
   output logic        enable,
+  output logic        force_unique,
   output logic [27:0] cache_base,
 
   // Status
@@ -154,7 +155,7 @@
   always_comb begin
     read_value = 32'd0;
     case (read_word)
-      CTRL: read_value = {31'd0, enable};
+      CTRL: read_value = {30'd0, force_unique, enable};
       STATUS: read_value = {30'd0, idle, index_ready};
       ERROR: read_value = {30'd0, error};
       CACHE_BASE_LO: read_value = {cache_base[19:0], 12'd0};
@@ -196,10 +197,12 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       enable <= 1'b0;
+      force_unique <= 1'b0;
       cache_base <= 28'd0;
     end else if (write_pulse) begin
       if (write_word == CTRL && write_strobe[0]) begin
         enable <= write_data[0];
+        force_unique <= write_data[1];
       end
       if (write_word == CACHE_BASE_LO) begin
         if (write_strobe[1]) begin
diff -ruN a/rtl/top/dde_top.sv b/rtl/top/dde_top.sv
--- a/rtl/top/dde_top.sv
+++ b/rtl/top/dde_top.sv
@@ -86,6 +86,7 @@
 
   // Configuration and status
   logic                    enable;
+  logic                    force_unique;
   logic [27:0]             cache_base;
   logic                    index_ready;
   logic                    idle;
@@ -473,6 +474,7 @@
   index_router u_router (
     .clk(clk),
     .rst_n(top_rst_n),
+    .force_unique(force_unique),
     .idx_req_valid(idx_req_valid),
     .idx_req_bank(idx_req_bank),
     .idx_req_op(idx_req_op),
@@ -611,6 +613,7 @@
     .csr_rdata(csr_rdata),
     .csr_rresp(csr_rresp),
     .enable(enable),
+    .force_unique(force_unique),
     .cache_base(cache_base),
     .index_ready(index_ready),
     .idle(idle),
diff -ruN a/rtl/top/index_router.sv b/rtl/top/index_router.sv
--- a/rtl/top/index_router.sv
+++ b/rtl/top/index_router.sv
@@ -3,6 +3,7 @@
 module index_router (
   input  logic             clk,
   input  logic             rst_n,
+  input  logic             force_unique,
 
   // Verify side
   input  logic             idx_req_valid,
@@ -135,10 +136,12 @@
     end
   end
 
+  // Clear the hit on its way to the corner while every block must be unique
   always_ff @(posedge clk) begin
     for (int bank = 0; bank < 4; bank++) begin
       if (link_rsp_valid[bank]) begin
         corner_response[bank] <= link_response[bank];
+        corner_response[bank][RESPONSE_BITS-1] <= link_response[bank][RESPONSE_BITS-1] && !force_unique;
       end
     end
   end
