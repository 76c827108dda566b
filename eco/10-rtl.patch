--- a/rtl/cfr.sv
+++ b/rtl/cfr.sv
@@ -464,6 +464,7 @@
     .fifo_running    (fifo_running),
     .capture_wrapped (capture_wrapped),
     .capture_pointer (capture_pointer),
+    .sample_valid    (sample_valid),
     .delay_filled    (delay_filled),
     .delay_depth     (delay_depth)
   );
--- a/rtl/cfr_core_regs.sv
+++ b/rtl/cfr_core_regs.sv
@@ -38,6 +38,7 @@
   input  logic         fifo_running,
   input  logic         capture_wrapped,
   input  logic [10:0]  capture_pointer,
+  input  logic         sample_valid,       // a sample is offered to the FIFO and capture
   input  logic         delay_filled,
   input  logic [7:0]   delay_depth
 );
@@ -74,6 +75,10 @@
   logic        table_request;
   logic        table_refused;
   logic        ring_start;
+  logic        capture_write;
+  logic        trigger_arm;
+  logic        trigger_drop;
+  logic        trigger_stop;
 
   // REGISTERS
   logic        pulse_write_error;
@@ -83,6 +88,10 @@
   logic [15:0] peak_count;
   logic [15:0] drop_count;
   logic [15:0] discard_count;
+  logic        capture_on_drop;
+  logic        capture_triggered;
+  logic        trigger_armed;
+  logic [9:0]  trigger_count;              // capture writes counted since the strobe
   logic [15:0] tap   [24];                 // clk_taps
   logic [15:0] ring_t  [4];                // clk_ring
   logic [31:0] ring_t2_entry [4];          // clk_ring
@@ -204,8 +213,8 @@
     end else if (decoding && !local_we) begin
       if (select_control) begin
         case (local_address[2:0])
-          3'd0: read_data <= {29'd0, capture_run, cancel_enable, enable};
-          3'd1: read_data <= {25'd0, delay_filled, capture_wrapped, fifo_running, underflow_sticky, overflow_sticky, pulse_write_error, cpg_idle};
+          3'd0: read_data <= {28'd0, capture_on_drop, capture_run, cancel_enable, enable};
+          3'd1: read_data <= {24'd0, capture_triggered, delay_filled, capture_wrapped, fifo_running, underflow_sticky, overflow_sticky, pulse_write_error, cpg_idle};
           3'd2: read_data <= {16'd0, underrun_count};
           3'd3: read_data <= {16'd0, peak_count};
           3'd4: read_data <= {16'd0, drop_count};
@@ -222,23 +231,57 @@
   end
 
   // CTRL
+  // While CAPTURE_TRIGGERED is set a write cannot restart capture, so a stale shadow copy of CTRL
+  // keeps the snapshot. The stop clears CAPTURE_RUN even against a write in the same cycle.
   always_ff @(posedge clk_core or negedge rst_n) begin
     if (!rst_n) begin
-      enable        <= 1'b0;
-      cancel_enable <= 1'b0;
-      capture_run   <= 1'b0;
-      capture_clear <= 1'b0;
+      enable          <= 1'b0;
+      cancel_enable   <= 1'b0;
+      capture_run     <= 1'b0;
+      capture_on_drop <= 1'b0;
+      capture_clear   <= 1'b0;
     end else begin
       capture_clear <= 1'b0;
       if (control_write) begin
-        enable        <= local_wdata[0];
-        cancel_enable <= local_wdata[1];
-        capture_run   <= local_wdata[2];
-        capture_clear <= local_wdata[2] & ~capture_run;
+        enable          <= local_wdata[0];
+        cancel_enable   <= local_wdata[1];
+        capture_run     <= local_wdata[2] & ~capture_triggered;
+        capture_on_drop <= local_wdata[3];
+        capture_clear   <= local_wdata[2] & ~capture_run & ~capture_triggered;
+      end
+      if (trigger_stop) begin
+        capture_run <= 1'b0;
       end
     end
   end
 
+  // CAPTURE STOP BY A DROPPED PEAK
+  // The strobe is judged against the register values ahead of a CTRL write in the same cycle, and
+  // a write that clears ENABLE, CAPTURE_RUN or CAPTURE_ON_DROP keeps it from arming. Writes are
+  // counted from the cycle after the strobe, and the 1,024th ends the run at its own edge.
+  assign capture_write = enable & capture_run & sample_valid;
+  assign trigger_drop  = control_write & ~(local_wdata[0] & local_wdata[2] & local_wdata[3]);
+  assign trigger_arm   = peak_dropped & enable & capture_run & capture_on_drop & ~trigger_armed & ~trigger_drop;
+  assign trigger_stop  = trigger_armed & capture_write & (trigger_count == 10'd1023);
+
+  always_ff @(posedge clk_core or negedge rst_n) begin
+    if (!rst_n) begin
+      trigger_armed <= 1'b0;
+    end else if (trigger_arm) begin
+      trigger_armed <= 1'b1;
+    end else if (trigger_stop || trigger_drop) begin
+      trigger_armed <= 1'b0;
+    end
+  end
+
+  always_ff @(posedge clk_core) begin
+    if (trigger_arm) begin
+      trigger_count <= 10'd0;
+    end else if (trigger_armed && capture_write) begin
+      trigger_count <= trigger_count + 10'd1;
+    end
+  end
+
   // STATUS
   // A new event wins over a write-one-to-clear in the same cycle.
   always_ff @(posedge clk_core or negedge rst_n) begin
@@ -246,6 +289,7 @@
       pulse_write_error <= 1'b0;
       overflow_sticky   <= 1'b0;
       underflow_sticky  <= 1'b0;
+      capture_triggered <= 1'b0;
     end else begin
       if (table_refused) begin
         pulse_write_error <= 1'b1;
@@ -264,6 +308,12 @@
       end else if (status_write && local_wdata[3]) begin
         underflow_sticky <= 1'b0;
       end
+
+      if (trigger_stop) begin
+        capture_triggered <= 1'b1;
+      end else if (status_write && local_wdata[7]) begin
+        capture_triggered <= 1'b0;
+      end
     end
   end
 
