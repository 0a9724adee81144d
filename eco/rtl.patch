--- a/rtl/cmp_command.sv
+++ b/rtl/cmp_command.sv
@@ -63,7 +63,8 @@
   input  logic        out_ready,
   input  logic [4:0]  out_count,
   input  logic        ld_ready,
-  input  logic        st_valid
+  input  logic        st_valid,
+  input  logic        line_sent
 );
 
   localparam logic [2:0] STATUS_BAD_CONFIG = 3'd6;
@@ -307,6 +308,20 @@
     end
   end
 
+  // Count line requests
+  // No request is outstanding when the record is offered, and the next operation
+  // starts only after the record is taken, so every request between two starts
+  // belongs to the operation that runs between them.
+  logic [10:0] line_count;
+
+  always_ff @(posedge clk_core) begin
+    if (reset_core || start_now) begin
+      line_count <= '0;
+    end else if (line_sent && (line_count != 11'h7ff)) begin
+      line_count <= line_count + 11'd1;
+    end
+  end
+
   // Qualify the record
   logic flush_now;
   logic record_ready;
@@ -338,7 +353,7 @@
       record_src_done = stream_bits[22:3];
       record_bit_offset = stream_bits[2:0];
     end
-    record_word = {result_status, record_src_done, output_bytes, record_bit_offset, result_partial, 11'd0};
+    record_word = {result_status, record_src_done, output_bytes, record_bit_offset, result_partial, line_count};
   end
 
   always_ff @(posedge clk_core) begin
--- a/rtl/cmp_unit.sv
+++ b/rtl/cmp_unit.sv
@@ -224,7 +224,8 @@
     .out_ready(out_ready),
     .out_count(out_count),
     .ld_ready(ld_ready),
-    .st_valid(st_valid)
+    .st_valid(st_valid),
+    .line_sent(l2_req_valid)
   );
 
   cmp_source u_source (
