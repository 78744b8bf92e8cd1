diff --git a/rtl/top/edge_input.sv b/rtl/top/edge_input.sv
index 026a6c4..5bb85a9 100644
--- a/rtl/top/edge_input.sv
+++ b/rtl/top/edge_input.sv
@@ -8,10 +8,9 @@ module edge_input
 
   input  logic         edge_valid,
   output logic         edge_ready,
-  /* verilator lint_off UNUSEDSIGNAL */
-  input  logic [255:0] edge_data,        // reserved bits are ignored
-  /* verilator lint_on UNUSEDSIGNAL */
+  input  logic [255:0] edge_data,        // reserved bits reach reserved_seen alone
   input  logic         grid_ready,
+  output logic         reserved_seen,    // the record accepted at the last edge had a reserved bit set
 
   input  logic         record_read,      // one-cycle pulse, only while record_available
   output logic         record_available,
@@ -75,6 +74,12 @@ module edge_input
       skid_record <= edge_data[RECORD_BITS-1:0];
   end
 
+  // RESERVED BITS
+  // An edge port register like the skid registers, so nothing but the OR and the accept may go
+  // ahead of it. It needs no reset, because accept is low from the edge at which reset takes hold.
+  always_ff @(posedge clk)
+    reserved_seen <= accept & (|edge_data[255:EDGE_RESERVED_LSB]);
+
   // QUEUE COMMAND
   // Reads win, so the head waits a cycle whenever the interpolator fetches.
   assign read_next  = record_read;
diff --git a/rtl/top/front_end.sv b/rtl/top/front_end.sv
index 7810d68..ae67b21 100644
--- a/rtl/top/front_end.sv
+++ b/rtl/top/front_end.sv
@@ -9,6 +9,7 @@ module front_end
   output logic         edge_ready,
   input  logic [255:0] edge_data,
   input  logic         grid_ready,
+  output logic         reserved_seen,
 
   input  logic         sine_write,
   input  logic [7:0]   sine_address,
@@ -77,6 +78,7 @@ module front_end
     .edge_ready       (edge_ready),
     .edge_data        (edge_data),
     .grid_ready       (grid_ready),
+    .reserved_seen    (reserved_seen),
     .record_read      (record_read),
     .record_available (record_available),
     .record_valid     (record_valid),
diff --git a/rtl/top/register_bridge.sv b/rtl/top/register_bridge.sv
index e1a83d5..fa3ff66 100644
--- a/rtl/top/register_bridge.sv
+++ b/rtl/top/register_bridge.sv
@@ -19,6 +19,7 @@ module register_bridge (
   input  logic        grid_ready,
   input  logic [8:0]  queue_count,
   input  logic [31:0] edge_count,
+  input  logic        reserved_seen,
 
   // CONFIGURATION WRITES
   output logic        sine_request,
@@ -69,6 +70,7 @@ module register_bridge (
     .grid_ready       (grid_ready),
     .queue_count      (queue_count),
     .edge_count       (edge_count),
+    .reserved_seen    (reserved_seen),
     .sine_request     (sine_request),
     .link_request     (link_request),
     .template_request (template_request),
diff --git a/rtl/top/register_core.sv b/rtl/top/register_core.sv
index 1aaa8d9..7c2d734 100644
--- a/rtl/top/register_core.sv
+++ b/rtl/top/register_core.sv
@@ -19,6 +19,7 @@ module register_core
   input  logic        grid_ready,
   input  logic [8:0]  queue_count,
   input  logic [31:0] edge_count,
+  input  logic        reserved_seen,
 
   // CONFIGURATION WRITES
   output logic        sine_request,
@@ -100,14 +101,14 @@ module register_core
   assign config_write = copy_write && config_hit && !busy;
 
   // ERROR
-  logic [1:0] error;                              // [1] unmapped address, [0] write while busy
+  logic [2:0] error;                              // [2] reserved bit, [1] unmapped address, [0] write while busy
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      error <= '0;
+      error[1:0] <= '0;
     end else if (perform) begin
       if (copy_write && copy_address == REG_ERROR) begin
-        error <= error & ~copy_data[1:0];
+        error[1:0] <= error[1:0] & ~copy_data[1:0];
       end
       if (copy_write && config_hit && busy) begin
         error[0] <= 1'b1;
@@ -118,6 +119,17 @@ module register_core
     end
   end
 
+  // The reserved-bit flag is set outside register accesses too, and the set wins over a clear
+  // performed at the same edge.
+  always_ff @(posedge clk) begin
+    if (!rst_n)
+      error[2] <= 1'b0;
+    else if (reserved_seen)
+      error[2] <= 1'b1;
+    else if (perform && copy_write && copy_address == REG_ERROR && copy_data[2])
+      error[2] <= 1'b0;
+  end
+
   // READ DATA
   logic [31:0] read_value;
 
@@ -125,7 +137,7 @@ module register_core
     case (copy_address)
       REG_ID:         read_value = BLOCK_ID;
       REG_STATUS:     read_value = {7'b0, queue_count, 14'b0, grid_ready, busy};
-      REG_ERROR:      read_value = {30'b0, error};
+      REG_ERROR:      read_value = {29'b0, error};
       REG_EDGE_COUNT: read_value = edge_count;
       REG_PARAMETERS: read_value = 32'(BANK_QUEUE_DEPTH);
       default:        read_value = '0;
diff --git a/rtl/top/voxelizer.sv b/rtl/top/voxelizer.sv
index dbc5fdb..7f0262c 100644
--- a/rtl/top/voxelizer.sv
+++ b/rtl/top/voxelizer.sv
@@ -71,6 +71,7 @@ module voxelizer
   logic [15:0]           drain_tag;
   logic [8:0]            queue_count;
   logic                  front_busy;
+  logic                  reserved_seen;
 
   front_end u_front_end (
     .clk          (clk),
@@ -79,6 +80,7 @@ module voxelizer
     .edge_ready   (edge_ready),
     .edge_data    (edge_data),
     .grid_ready   (grid_ready),
+    .reserved_seen (reserved_seen),
     .sine_write   (sine_write),
     .sine_address (sine_address),
     .sine_data    (sine_data),
@@ -293,6 +295,7 @@ module voxelizer
     .grid_ready       (grid_ready),
     .queue_count      (queue_count),
     .edge_count       (edge_count),
+    .reserved_seen    (reserved_seen),
     .sine_request     (sine_request),
     .link_request     (link_request),
     .template_request (template_request),
