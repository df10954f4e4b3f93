diff -ruN a/rtl/common/sf_pkg.sv b/rtl/common/sf_pkg.sv
--- a/rtl/common/sf_pkg.sv
+++ b/rtl/common/sf_pkg.sv
@@ -88,6 +88,7 @@
   localparam logic [1:0] RING_RESP_BUSY = 2'b11;
 
   localparam logic [7:0] REG_CONTROL        = 8'h00;
+  localparam logic [7:0] REG_FENCE          = 8'h01;
   localparam logic [7:0] REG_BYPASS_COUNT   = 8'h02;
   localparam logic [7:0] REG_SNOOP_COUNT    = 8'h03;
   localparam logic [7:0] REG_PROBE_COUNT    = 8'h04;
diff -ruN a/rtl/top/sf_regs.sv b/rtl/top/sf_regs.sv
--- a/rtl/top/sf_regs.sv
+++ b/rtl/top/sf_regs.sv
@@ -24,12 +24,13 @@
   // Control
   output logic                  cfg_filter_enable,
   output logic                  cfg_install_enable,
+  output logic [NUM_SLICES-1:0] cfg_slice_fence,
 
   // Ring crossing, ring side held
   input  logic                  request_toggle,
   input  logic                  request_write,
   input  logic [7:0]            request_register,
-  input  logic [1:0]            request_control,
+  input  logic [7:0]            request_control,
   input  logic                  ring_ready,
 
   // Ring crossing, core side held
@@ -48,6 +49,7 @@
   localparam logic [HOLD_BITS-1:0] HOLD_CYCLES = '1;
 
   logic [1:0]            control;
+  logic [7:0]            fence;
   logic                  dec_sent_q;
   logic                  dec_bypass_q;
   logic                  snp_sent_q;
@@ -78,6 +80,7 @@
   logic                  ready_now;
   logic                  transfer;
   logic                  control_write;
+  logic                  fence_write;
   logic [31:0]           access_value;
   logic                  response_clk;
 
@@ -239,19 +242,29 @@
   // Register access
   // ---------------------------------------------------------------------------
   assign control_write = transfer && request_write && (request_register == REG_CONTROL);
+  assign fence_write   = transfer && request_write && (request_register == REG_FENCE);
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       control <= 2'b11;
     end else if (control_write) begin
-      control <= request_control;
+      control <= request_control[1:0];
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      fence <= '0;
+    end else if (fence_write) begin
+      fence <= request_control;
     end
   end
 
   // Value after the access
   always_comb begin
     case (request_register)
-      REG_CONTROL:        access_value = {30'b0, (request_write ? request_control : control)};
+      REG_CONTROL:        access_value = {30'b0, (request_write ? request_control[1:0] : control)};
+      REG_FENCE:          access_value = {24'b0, (request_write ? request_control : fence)};
       REG_BYPASS_COUNT:   access_value = bypass_count;
       REG_SNOOP_COUNT:    access_value = snoop_count;
       REG_PROBE_COUNT:    access_value = probe_count;
@@ -276,5 +289,6 @@
 
   assign cfg_filter_enable  = control[0];
   assign cfg_install_enable = control[1];
+  assign cfg_slice_fence    = fence;
 
 endmodule
diff -ruN a/rtl/top/sf_ring_node.sv b/rtl/top/sf_ring_node.sv
--- a/rtl/top/sf_ring_node.sv
+++ b/rtl/top/sf_ring_node.sv
@@ -21,7 +21,7 @@
   output logic                 request_toggle,
   output logic                 request_write,
   output logic [7:0]           request_register,
-  output logic [1:0]           request_control,
+  output logic [7:0]           request_control,
   output logic                 ring_ready,
 
   // Ring crossing, core side held
@@ -313,7 +313,7 @@
     request_data_high <= acknowledge_event ? response_data[31:16] : head_flit;
   end
 
-  assign request_control = request_data_low[1:0];
+  assign request_control = request_data_low[7:0];
 
   // ---------------------------------------------------------------------------
   // Output
diff -ruN a/rtl/top/sf_top.sv b/rtl/top/sf_top.sv
--- a/rtl/top/sf_top.sv
+++ b/rtl/top/sf_top.sv
@@ -64,6 +64,7 @@
   logic [NUM_SLICES-1:0]                  slice_rst_n;
   logic [NUM_SLICES-1:0]                  slice_filter_enable;
   logic [NUM_SLICES-1:0]                  slice_install_enable;
+  logic [NUM_SLICES-1:0]                  slice_fence;
   logic [WAIT_BITS-1:0]                   wait_count;
   logic                                   wait_done;
   logic                                   merge_credit_start;
@@ -147,7 +148,7 @@
   logic                                   request_toggle;
   logic                                   request_write;
   logic [7:0]                             request_register;
-  logic [1:0]                             request_control;
+  logic [7:0]                             request_control;
   logic                                   ring_ready;
   logic                                   acknowledge_toggle;
   logic [31:0]                            response_data;
@@ -336,8 +337,8 @@
     (* keep *)
     always_ff @(posedge clk) begin
       reset_q          <= core_rst_n;
-      filter_enable_q  <= cfg_filter_enable;
-      install_enable_q <= cfg_install_enable;
+      filter_enable_q  <= cfg_filter_enable && !slice_fence[i];
+      install_enable_q <= cfg_install_enable && !slice_fence[i];
     end
 
     assign slice_rst_n[i]          = reset_q;
@@ -466,6 +467,7 @@
     .stat_parity_error   (stat_parity_error),
     .cfg_filter_enable   (cfg_filter_enable),
     .cfg_install_enable  (cfg_install_enable),
+    .cfg_slice_fence     (slice_fence),
     .request_toggle      (request_toggle),
     .request_write       (request_write),
     .request_register    (request_register),
