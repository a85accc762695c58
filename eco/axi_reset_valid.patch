# -----------------------------------------------------------------------------
# axi_reset_valid.patch
# AXI4-Lite response valids held low during cfg_rst_n
# -----------------------------------------------------------------------------
diff -ru a/rtl/lielupe_ce.sv b/rtl/lielupe_ce.sv
--- a/rtl/lielupe_ce.sv
+++ b/rtl/lielupe_ce.sv
@@ -84,6 +84,8 @@
   // ---------------------------------------------------------------------------
   cfg_t          cfg;
   status_event_t status_event;
+  logic          cfg_bvalid_held;
+  logic          cfg_rvalid_held;
 
   cfg_regs u_cfg_regs (
     .cfg_clk          (cfg_clk),
@@ -98,13 +100,13 @@
     .s_axi_wready     (s_axi_wready),
     .s_axi_wdata      (s_axi_wdata),
     .s_axi_wstrb      (s_axi_wstrb),
-    .s_axi_bvalid     (s_axi_bvalid),
+    .s_axi_bvalid     (cfg_bvalid_held),
     .s_axi_bready     (s_axi_bready),
     .s_axi_bresp      (s_axi_bresp),
     .s_axi_arvalid    (s_axi_arvalid),
     .s_axi_arready    (s_axi_arready),
     .s_axi_araddr     (s_axi_araddr),
-    .s_axi_rvalid     (s_axi_rvalid),
+    .s_axi_rvalid     (cfg_rvalid_held),
     .s_axi_rready     (s_axi_rready),
     .s_axi_rdata      (s_axi_rdata),
     .s_axi_rresp      (s_axi_rresp),
@@ -112,6 +114,13 @@
     .status_event     (status_event)
   );
 
+  // Response valids in a cfg_clk reset
+  // The early reset clears the response registers only at edge E + 2, so the
+  // pin itself also gates both valids, low while cfg_rst_n is low as AXI asks
+  // of a slave. No register samples the pin here, so nothing can go metastable.
+  assign s_axi_bvalid = cfg_bvalid_held && cfg_rst_n;
+  assign s_axi_rvalid = cfg_rvalid_held && cfg_rst_n;
+
   // ---------------------------------------------------------------------------
   // SRAMs
   // ---------------------------------------------------------------------------
