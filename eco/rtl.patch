--- a/rtl/cfg_decoder.v
+++ b/rtl/cfg_decoder.v
@@ -29,6 +29,7 @@
     input  wire         idle,
     input  wire         sweep_busy,
     input  wire         iommu_fault_event,
+    input  wire         permission_fault_event,
     input  wire         credit_overflow_event,
     input  wire         axi_error_event,
 
@@ -365,6 +366,7 @@
 
     // sticky status, an event wins over a clear in the same cycle
     reg status_iommu_fault;
+    reg status_permission_fault;
     reg status_credit_overflow;
     reg status_axi_error;
     reg status_config_error;
@@ -374,11 +376,13 @@
     always @(posedge clk) begin
         if (!reset_n) begin
             status_iommu_fault <= 1'b0;
+            status_permission_fault <= 1'b0;
             status_credit_overflow <= 1'b0;
             status_axi_error <= 1'b0;
             status_config_error <= 1'b0;
         end else begin
             status_iommu_fault <= iommu_fault_event | (status_iommu_fault & ~(write_status & write_data[2]));
+            status_permission_fault <= permission_fault_event | (status_permission_fault & ~(write_status & write_data[3]));
             status_credit_overflow <= credit_overflow_event | (status_credit_overflow & ~(write_status & write_data[4]));
             status_axi_error <= axi_error_event | (status_axi_error & ~(write_status & write_data[5]));
             status_config_error <= config_error_event | (status_config_error & ~(write_status & write_data[6]));
@@ -504,8 +508,8 @@
 
     // register reads, registered because the address is held for the whole packet
     wire idle_status = idle & ~sweep_busy;
-    wire [31:0] status_value = {25'd0, status_config_error, status_axi_error, status_credit_overflow, 1'b0,
-                                status_iommu_fault, sweep_busy, idle_status};
+    wire [31:0] status_value = {25'd0, status_config_error, status_axi_error, status_credit_overflow,
+                                status_permission_fault, status_iommu_fault, sweep_busy, idle_status};
 
     always @(*) begin
         register_value = 32'd0;
--- a/rtl/pcg.v
+++ b/rtl/pcg.v
@@ -87,6 +87,7 @@
     wire idle;
     wire sweep_busy;
     wire iommu_fault_event;
+    wire permission_fault_event;
     wire credit_overflow_event;
     wire axi_error_event;
 
@@ -215,6 +216,7 @@
         .idle                  (idle),
         .sweep_busy            (sweep_busy),
         .iommu_fault_event     (iommu_fault_event),
+        .permission_fault_event (permission_fault_event),
         .credit_overflow_event (credit_overflow_event),
         .axi_error_event       (axi_error_event),
         .ctx_req_valid         (ctx_req_valid),
@@ -361,6 +363,7 @@
         .xl_status         (xl_status),
         .lane_release      (lane_release),
         .iommu_fault_event (iommu_fault_event),
+        .permission_fault_event (permission_fault_event),
         .busy              (translation_busy)
     );
 
--- a/rtl/translation_cache.v
+++ b/rtl/translation_cache.v
@@ -33,6 +33,7 @@
     input  wire [LANES-1:0] lane_release,
 
     output reg              iommu_fault_event,
+    output reg              permission_fault_event,
     output wire             busy
 );
 
@@ -302,6 +303,18 @@
 
     wire hit = |way_hit;
 
+    // write permission, bit 2 of the entry, checked for receive requests
+    wire [3:0] way_writable;
+
+    generate
+        for (e = 0; e < 4; e = e + 1) begin : g_permission
+            assign way_writable[e] = way_word[64*e+2];
+        end
+    endgenerate
+
+    wire receive = s3_request[104];
+    wire permission_fault = receive & (|(way_select & ~way_writable));
+
     // later requests of a parked queue stay behind it
     wire [PARK_ENTRIES-1:0] queue_match;
     wire [PARK_ENTRIES-1:0] queue_tail;
@@ -319,7 +332,7 @@
     assign xl_queue = s3_queue;
     assign xl_request = s3_request;
     assign xl_bus_addr = {hit_frame, s3_request[15:0] & {16{~s3_error}}};
-    assign xl_status = {7'd0, s3_error};
+    assign xl_status = {6'd0, permission_fault, s3_error};
 
     // stage 3 outcome
     wire park_wait = s3_dispatch & queue_held;
@@ -471,6 +484,13 @@
     end
 
     always @(posedge clk) begin
+        if (!reset_n)
+            permission_fault_event <= 1'b0;
+        else
+            permission_fault_event <= xl_valid & permission_fault;
+    end
+
+    always @(posedge clk) begin
         if (fill_owner) begin
             fill_set <= fill_page[7:0];
             fill_way <= fill_victim;
