--- a/rtl/rxeq_sequencer.sv
+++ b/rtl/rxeq_sequencer.sv
@@ -84,16 +84,27 @@
   // INIT
   // Every reset value here is zero, so that a two-state simulation that never sees
   // the reset edge still starts with an init.
+  // An AFE reset starts init once, on the first edge at which the core side sees
+  // it, so that init ends, and reads are answered, while afe_rst_n is held low.
   logic init_done;
   logic init_start;
   logic init_next;
+  logic afe_running_last;          // the core side saw no AFE reset on the last edge
 
-  assign init_start = cfg_init || core_afe_flush;
+  assign init_start = cfg_init || (core_afe_flush && afe_running_last);
   assign init_next = init_start || (cmd_init && (cmd_init_addr != 8'd255));
   assign cmd_init = !init_done;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
+      afe_running_last <= 1'b0;
+    end else begin
+      afe_running_last <= !core_afe_flush;
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
       init_done <= 1'b0;
       cmd_init_addr <= 8'd0;
     end else if (init_start) begin
