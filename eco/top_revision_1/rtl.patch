diff --git a/rtl/top/ultx_regs.sv b/rtl/top/ultx_regs.sv
--- a/rtl/top/ultx_regs.sv
+++ b/rtl/top/ultx_regs.sv
@@ -54,7 +54,7 @@ module ultx_regs (
   localparam logic [7:0]  PAGE_PRECODER       = 8'h02;
 
   // base revision in [15:8], metal revision in [7:0]
-  localparam logic [15:0] REVISION_VALUE      = 16'h0200;
+  localparam logic [15:0] REVISION_VALUE      = 16'h0201;
 
   // request handshake
   logic        request_sync;
