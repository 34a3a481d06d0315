--- a/rtl/mcw_regs.sv
+++ b/rtl/mcw_regs.sv
@@ -5,6 +5,10 @@
 // register and bus_ack rises. The acknowledge falls again after the request. Events are registered on
 // entry, so an access and the events of the cycle in which it was taken meet at the same edge, and a
 // write to a counter wins over them.
+//
+// FREE_CELLS_MIN (from release 1.1) holds the lowest free count of each bank since the core reset or
+// the last write to it. A read returns the lower of the held value and the count of the access cycle,
+// and the register takes that lower value at every edge, or the count of the cycle on a write.
 module mcw_regs (
   input  logic        clk,
   input  logic        rst,
@@ -98,7 +102,7 @@
   logic       write;
 
   assign word          = bus_addr[11:2];
-  assign config_select = (word <= 10'd4);
+  assign config_select = (word <= 10'd5);
   assign global_select = (word >= 10'(GLOBAL_WORD)) && (word < 10'(GLOBAL_WORD + GLOBALS));
   assign port_select   = (word >= 10'(PORT_WORD)) && (word < 10'(PORT_WORD + 48));
   assign mapped        = config_select | global_select | port_select;
@@ -186,6 +190,41 @@
     end
   end
 
+  // lowest free counts, in a clock of their own that runs only while a field falls, on a write to
+  // the register and in reset
+  logic [8:0] free_min [2];
+  logic [8:0] free_low [2];
+  logic [1:0] free_falls;
+  logic       min_write;
+  logic       min_clk;
+
+  for (genvar b = 0; b < 2; b++) begin : g_free_low
+    assign free_falls[b] = pool_count[b] < free_min[b];
+    assign free_low[b]   = free_falls[b] ? pool_count[b] : free_min[b];
+  end
+
+  assign min_write = write && (word == 10'd5);
+
+  mcw_clock_gate u_min_gate (
+    .clk     (clk),
+    .enable  ((|free_falls) | min_write | rst),
+    .scan_en (scan_en),
+    .gclk    (min_clk)
+  );
+
+  always_ff @(posedge min_clk) begin
+    if (rst) begin
+      free_min[0] <= 9'd256;
+      free_min[1] <= 9'd256;
+    end else if (min_write) begin
+      free_min[0] <= pool_count[0];
+      free_min[1] <= pool_count[1];
+    end else begin
+      free_min[0] <= free_low[0];
+      free_min[1] <= free_low[1];
+    end
+  end
+
   // read value
   logic [31:0] config_value;
   logic [31:0] read_value;
@@ -209,6 +248,7 @@
       3'd3:    config_value = {7'd0, pool_count[1], 7'd0, pool_count[0]};
       3'd4:    config_value = {15'd0, writer_in_packet, 1'b0, discard_level, 1'b0, desc_fifo_level,
                                2'd0, desc_credits};
+      3'd5:    config_value = {7'd0, free_low[1], 7'd0, free_low[0]};
       default: config_value = 32'd0;
     endcase
   end
