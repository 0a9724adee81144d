--- a/tb/cmp_tb_pkg.sv
+++ b/tb/cmp_tb_pkg.sv
@@ -125,7 +125,7 @@
   endclass
 
   function automatic string show_record(bit [63:0] word);
-    return $sformatf("%s src_done %0d tgt_done %0d bit_offset %0d partial 0x%02x low 0x%03x",
+    return $sformatf("%s src_done %0d tgt_done %0d bit_offset %0d partial 0x%02x lines %0d",
                      status_name(int'(word[63:61])), word[60:41], word[40:21], word[20:18],
                      word[17:11], word[10:0]);
   endfunction
@@ -163,6 +163,7 @@
     bit [63:0] record;
     byte unsigned stored[$];
     int store_beats;
+    int lines_sent;
 
     function bit [63:0] descriptor();
       bit [63:0] word = 64'h0;
--- a/tb/cmp_unit_tb.sv
+++ b/tb/cmp_unit_tb.sv
@@ -154,6 +154,15 @@
   l2_log_t l2_log[$];
   longint last_record_cycle;
 
+  // Line requests since the last record transfer or reset edge
+  int window_lines;
+  bit window_offered;
+  int offered_lines;
+  int record_lines;
+
+  // Requests after the parent error of the last record
+  int late_requests;
+
   // Reset bookkeeping
   longint reset_rise_cycle;
   bit rst_seen_low;
@@ -255,6 +264,11 @@
     l2_errors_sent = 0;
     l2_log.delete();
     last_record_cycle = 0;
+    window_lines = 0;
+    window_offered = 1'b0;
+    offered_lines = 0;
+    record_lines = 0;
+    late_requests = -1;
     foreach (tag_busy[i]) tag_busy[i] = 1'b0;
     reset_rise_cycle = 0;
     rst_seen_low = 1'b0;
@@ -423,7 +437,7 @@
     int status = int'(word[63:61]);
     cmp_result expected;
     bit matched;
-    if (word[10:0] != 0) fail($sformatf("op %0d record low bits 0x%03x", op.id, word[10:0]));
+    check_lines(op);
     if (status == STATUS_INTERRUPTED && op.symbol_size >= 9 && op.symbol_size <= 13) begin
       int bits;
       if (op.expand) bits = int'(word[60:41]) * 8 + int'(word[20:18]) - op.bit_offset;
@@ -449,12 +463,22 @@
   endfunction
 
   function automatic bit same_outcome(cmp_op op, cmp_result expected);
-    if (op.record != expected.record()) return 1'b0;
+    bit [63:0] model_record = expected.record();
+    if (op.record[63:11] != model_record[63:11]) return 1'b0;
     if (op.stored.size() != expected.out.size()) return 1'b0;
     foreach (expected.out[i]) if (op.stored[i] != expected.out[i]) return 1'b0;
     return 1'b1;
   endfunction
 
+  // Compare the line count with the requests sent in the record's window
+  function automatic void check_lines(cmp_op op);
+    int expected = record_lines > 2047 ? 2047 : record_lines;
+    op.lines_sent = record_lines;
+    if (int'(op.record[10:0]) != expected)
+      fail($sformatf("op %0d record counts %0d line requests, %0d sent in its window (%s)", op.id,
+                     op.record[10:0], record_lines, show_record(op.record)));
+  endfunction
+
   function automatic string first_difference(byte unsigned actual[$], byte unsigned expected[$]);
     int length = actual.size() < expected.size() ? actual.size() : expected.size();
     for (int i = 0; i < length; i++)
@@ -512,6 +536,7 @@
     int fail_step;
     int requested = 0;
     int fewest = 2 * SYMBOL_REACH + 1;
+    late_requests = -1;
 
     // Find the failing parent entry and its line
     fail_step = chain_lines(op, symbol_code(op, failing), own);
@@ -546,6 +571,7 @@
       end
       readers.push_back(mask);
     end
+    late_requests = readers.size();
 
     // Find the fewest symbols that account for every later request
     for (int set = 0; set < (1 << (2 * SYMBOL_REACH + 1)); set++) begin
@@ -709,6 +735,7 @@
     sample_l2_addr = l2_req_addr;
     sample_l2_tag = l2_req_tag;
     sample_ld_first = ld_first;
+    track_lines();
 
     if (armed) begin
       // Unknown control outputs
@@ -748,6 +775,43 @@
     last_st_strb = st_strb;
   endfunction
 
+  // Count line requests in the window of the next record
+  // The window opens at a reset edge or a record transfer. Its count is
+  // taken in the first cycle in which the record is offered, and from then
+  // until the next operation starts no request may be sent. A keep 0
+  // operation starts no earlier than 256 cycles after it reaches the head.
+  function automatic void track_lines();
+    cmp_op head = null;
+    if (!rst_n) begin
+      window_lines = 0;
+      window_offered = 1'b0;
+      return;
+    end
+    if (rsp_valid && !window_offered) begin
+      window_offered = 1'b1;
+      offered_lines = window_lines;
+    end
+    if (take_l2_req) begin
+      longint head_cycle = 0;
+      if (record_ops.size() > 0 && record_ops[0].accepted) begin
+        head = record_ops[0];
+        head_cycle = head.accept_cycle > last_record_cycle ? head.accept_cycle : last_record_cycle;
+      end
+      if (window_offered)
+        fail($sformatf("line request 0x%011x after the record was offered", sample_l2_addr));
+      else if (head == null)
+        fail($sformatf("line request 0x%011x while no operation runs", sample_l2_addr));
+      else if (!head.keep && cycle - head_cycle < 256)
+        fail($sformatf("line request 0x%011x in the tag clear of op %0d", sample_l2_addr, head.id));
+      window_lines++;
+    end
+    if (take_rsp) begin
+      record_lines = offered_lines;
+      window_lines = 0;
+      window_offered = 1'b0;
+    end
+  endfunction
+
   // Wait for a number of cycles
   task automatic step(int cycles);
     repeat (cycles) @(posedge clk);
@@ -2146,18 +2210,13 @@
     end
   endtask
 
-  // Line requests after a parent error on a cold cache
+  // Build a parent error behind a long chain
   // Symbol 0 is a chain of 20 entries, each on a line of its own, so it stays
   // in flight long after symbol 1 fails the span rule on its parent. Symbols 2
   // and 3 have one parent each, which keeps every lane busy until that parent
   // arrives, and single-entry symbols follow. No two symbols share a line, so
   // a symbol taken after the error shows as a request for a line of its own.
-  task automatic review_error_requests();
-    int codes[$];
-    cmp_op op;
-    int latencies[2] = '{40, 90};
-
-    note("review: line requests after a parent error");
+  function automatic void error_chain_table(ref int codes[$]);
     copy_table(BASE_D9_EXP, BASE_SCRATCH, 9);
     memory.write_entry(BASE_SCRATCH, 256, {3'd5, 1'b0, 4'd0, 56'h20_6f_6c_6c_65_68});
     for (int i = 1; i < 20; i++)
@@ -2172,6 +2231,16 @@
       memory.write_entry(BASE_SCRATCH, 448 + 4 * i, {3'(1 + i % 7), 1'b0, 4'd0, 56'(64'h30_31_32_33_34_35_36 + i)});
     codes = {332, 400, 416, 432};
     for (int i = 0; i < 10; i++) codes.push_back(448 + 4 * i);
+  endfunction
+
+  // Line requests after a parent error on a cold cache
+  task automatic review_error_requests();
+    int codes[$];
+    cmp_op op;
+    int latencies[2] = '{40, 90};
+
+    note("review: line requests after a parent error");
+    error_chain_table(codes);
     configure(9, BASE_SCRATCH);
     foreach (latencies[trial]) begin
       l2_latency_min = latencies[trial];
@@ -2187,6 +2256,239 @@
     set_default_channels();
   endtask
 
+  // Distinct lines that the symbols of a stream read
+  function automatic int distinct_lines(int codes[$], int size, longint base);
+    bit seen[longint];
+    cmp_op dictionary = table_op(size, base);
+    foreach (codes[k]) begin
+      longint lines[$];
+      void'(chain_lines(dictionary, codes[k], lines));
+      foreach (lines[i]) seen[lines[i]] = 1'b1;
+    end
+    return seen.num();
+  endfunction
+
+  // Pick d9 codes whose entries all lie within lines first to last of the table
+  function automatic void codes_in_lines(ref int codes[$], input int count, longint base, int first, int last);
+    cmp_op dictionary = table_op(9, base);
+    int usable[$];
+    foreach (d9_codes[i]) begin
+      longint lines[$];
+      bit fits = 1'b1;
+      void'(chain_lines(dictionary, d9_codes[i], lines));
+      foreach (lines[j]) if (lines[j] - (base << 11) < first || lines[j] - (base << 11) > last) fits = 1'b0;
+      if (fits) usable.push_back(d9_codes[i]);
+    end
+    if (usable.size() < 8) fail($sformatf("lines: only %0d codes within lines %0d to %0d", usable.size(), first, last));
+    else pick_codes(codes, usable, count);
+  endfunction
+
+  // Find a single-entry d9 code on a line that no symbol before place reads
+  function automatic int lone_code(int codes[$], int place);
+    cmp_op dictionary = table_op(9, BASE_D9_EXP);
+    bit used[longint];
+    for (int k = 0; k < place; k++) begin
+      longint lines[$];
+      void'(chain_lines(dictionary, codes[k], lines));
+      foreach (lines[i]) used[lines[i]] = 1'b1;
+    end
+    foreach (d9_codes[i]) begin
+      bit [63:0] entry = memory.entry(BASE_D9_EXP, d9_codes[i]);
+      longint line = ((BASE_D9_EXP << 16) + 8 * longint'(d9_codes[i])) >> 5;
+      if (!entry[60] && !used.exists(line)) return d9_codes[i];
+    end
+    return -1;
+  endfunction
+
+  // Compare the requests of an operation with the number that the case needs
+  function automatic void expect_lines(string name, cmp_op op, int expected);
+    note($sformatf("lines: %s ended %s, %0d requests sent, record %0d", name, status_name(status_of(op)),
+                   op.lines_sent, op.record[10:0]));
+    if (op.lines_sent != expected || int'(op.record[10:0]) != (expected > 2047 ? 2047 : expected))
+      fail($sformatf("lines: %s sent %0d line requests and counted %0d, expected %0d", name, op.lines_sent,
+                     op.record[10:0], expected));
+  endfunction
+
+  // Line request counts
+  task automatic test_lines();
+    int codes[$];
+    int first_codes[$];
+    int second_codes[$];
+    int head_codes[$];
+    byte unsigned stream[$];
+    cmp_op op;
+    cmp_op next;
+    cmp_job job;
+    int total;
+    int errors_before;
+    int abandoned;
+    int place;
+
+    // Cold lines, every lookup a hit, then the same lines after a tag clear
+    note("lines: cold operation, all hits with keep set, then keep clear");
+    configure(9, BASE_D9_EXP);
+    pick_codes(codes, d9_codes, 60);
+    op = stream_op(codes, 9, BASE_D9_EXP, 1'b0, 0, 0);
+    run_op(op);
+    expect_lines("cold", op, distinct_lines(codes, 9, BASE_D9_EXP));
+    op = stream_op(codes, 9, BASE_D9_EXP, 1'b1, 0, 0);
+    run_op(op);
+    expect_lines("all hits", op, 0);
+    op = stream_op(codes, 9, BASE_D9_EXP, 1'b0, 0, 0);
+    run_op(op);
+    expect_lines("keep clear after cached lines", op, distinct_lines(codes, 9, BASE_D9_EXP));
+
+    // No request for a bad configuration or an interrupt at the start
+    note("lines: BAD_CONFIG and an interrupt at the first boundary");
+    configure(8, BASE_D9_EXP);
+    op = stream_op(codes, 9, BASE_D9_EXP, 1'b0, 0, 0);
+    run_op(op);
+    expect_lines("BAD_CONFIG", op, 0);
+    configure(9, BASE_D9_EXP);
+    interrupt_level = 1'b1;
+    op = stream_op(codes, 9, BASE_D9_EXP, 1'b0, 0, 0);
+    run_op(op);
+    interrupt_level = 1'b0;
+    step(4);
+    expect_lines("interrupt at the start", op, 0);
+
+    // Next descriptor held in the command register while the first runs
+    note("lines: two operations back to back on separate lines");
+    codes_in_lines(first_codes, 40, BASE_D9_EXP, 0, 63);
+    codes_in_lines(second_codes, 40, BASE_D9_EXP, 64, 127);
+    cmd_gap_percent = 0;
+    op = stream_op(first_codes, 9, BASE_D9_EXP, 1'b0, 0, 0);
+    next = stream_op(second_codes, 9, BASE_D9_EXP, 1'b1, 0, 0);
+    issue(op);
+    issue(next);
+    wait_op(next);
+    set_default_channels();
+    if (next.accept_cycle >= op.record_cycle) fail("lines: second descriptor was not held while the first ran");
+    expect_lines("first of two", op, distinct_lines(first_codes, 9, BASE_D9_EXP));
+    expect_lines("second of two", next, distinct_lines(second_codes, 9, BASE_D9_EXP));
+
+    // Interrupted expansion and its reissue, each counting its own lines
+    note("lines: interrupted expansion and its reissue");
+    pick_codes(codes, d9_codes, 100);
+    pack_codes(stream, codes, 9, 0);
+    job = new_job(1'b1, stream, output_length(codes, 9, BASE_D9_EXP));
+    job_start(job, 1'b0);
+    for (int i = 0; i < 4000 && window_lines < 10; i++) step(1);
+    interrupt_level = 1'b1;
+    wait_op(job.current);
+    interrupt_level = 1'b0;
+    step(4);
+    job_advance(job);
+    while (!job.finished) begin
+      wait_op(job.current);
+      job_advance(job);
+    end
+    total = 0;
+    foreach (job.ops[i]) begin
+      note($sformatf("lines: piece %0d ended %s, %0d requests sent, record %0d", i, status_name(status_of(job.ops[i])),
+                     job.ops[i].lines_sent, job.ops[i].record[10:0]));
+      total += job.ops[i].lines_sent;
+    end
+    if (status_of(job.ops[0]) != STATUS_INTERRUPTED || job.ops[0].record[60:41] == 0 || job.ops.size() < 2)
+      fail("lines: first piece was not interrupted in mid-operation");
+    if (total != distinct_lines(codes, 9, BASE_D9_EXP))
+      fail($sformatf("lines: pieces sent %0d line requests for %0d distinct lines", total,
+                     distinct_lines(codes, 9, BASE_D9_EXP)));
+
+    // Error response counts, and the next lookup of its line counts again
+    note("lines: error response, then the same line again");
+    pick_codes(codes, d9_codes, 40);
+    place = 20;
+    codes[place] = lone_code(codes, place);
+    if (codes[place] < 0) begin
+      fail("lines: no single-entry code on a line of its own");
+      codes[place] = codes[0];
+    end
+    memory.mark_error(BASE_D9_EXP, codes[place]);
+    errors_before = l2_errors_sent;
+    op = stream_op(codes, 9, BASE_D9_EXP, 1'b0, 0, 0);
+    run_op(op);
+    memory.clear_errors();
+    for (int k = 0; k <= place; k++) head_codes.push_back(codes[k]);
+    note($sformatf("lines: error operation ended %s, %0d requests sent, record %0d", status_name(status_of(op)),
+                   op.lines_sent, op.record[10:0]));
+    if (status_of(op) != STATUS_L2_ERROR || l2_errors_sent == errors_before)
+      fail("lines: no error response in the operation");
+    if (op.lines_sent < distinct_lines(head_codes, 9, BASE_D9_EXP))
+      fail($sformatf("lines: %0d requests for %0d lines up to the error", op.lines_sent,
+                     distinct_lines(head_codes, 9, BASE_D9_EXP)));
+    op = stream_op(head_codes, 9, BASE_D9_EXP, 1'b1, 0, 0);
+    run_op(op);
+    expect_lines("error line again", op, 1);
+
+    // Requests after a dictionary error count
+    note("lines: requests sent after a parent error");
+    error_chain_table(codes);
+    configure(9, BASE_SCRATCH);
+    l2_latency_min = 40;
+    l2_latency_max = 40;
+    credit_delay_min = 1;
+    credit_delay_max = 1;
+    op = stream_op(codes, 9, BASE_SCRATCH, 1'b0, 0, 0);
+    op.tgt_len = 4000;
+    run_op(op);
+    set_default_channels();
+    note($sformatf("lines: parent error ended %s, %0d requests sent, %0d after the error, record %0d",
+                   status_name(status_of(op)), op.lines_sent, late_requests, op.record[10:0]));
+    if (status_of(op) != STATUS_DICT_ERROR || late_requests <= 0)
+      fail("lines: no line request after the parent error");
+
+    // Exactly 2,047 lines, then more requests than the count holds
+    // Every entry of the 13-bit table is a one-byte string, so symbols 4k
+    // to 4k + 3 read line k alone. The cache holds 512 of the 2,048 lines,
+    // so the first lines miss again after the sweep.
+    note("lines: 2,047 lines of a 13-bit table in one expansion");
+    for (int i = 0; i < 8192; i++) memory.write_entry(BASE_SCRATCH, i, {3'd1, 1'b0, 52'd0, 8'(8'h41 + i % 26)});
+    configure(13, BASE_SCRATCH);
+    set_fast_channels();
+    l2_latency_min = 2;
+    l2_latency_max = 4;
+    codes.delete();
+    for (int line = 0; line < 2047; line++) codes.push_back(4 * line + rng.range(0, 3));
+    op = stream_op(codes, 13, BASE_SCRATCH, 1'b0, 0, 0);
+    run_op(op);
+    expect_lines("2,047 lines", op, 2047);
+    note("lines: 2,048 lines and the first 100 again");
+    codes.delete();
+    for (int line = 0; line < 2048; line++) codes.push_back(4 * line + rng.range(0, 3));
+    for (int line = 0; line < 100; line++) codes.push_back(4 * line + rng.range(0, 3));
+    op = stream_op(codes, 13, BASE_SCRATCH, 1'b0, 0, 0);
+    run_op(op);
+    note($sformatf("lines: saturation ended %s, %0d requests sent, record %0d", status_name(status_of(op)),
+                   op.lines_sent, op.record[10:0]));
+    if (op.lines_sent <= 2047 || op.record[10:0] != 11'd2047)
+      fail($sformatf("lines: %0d requests counted as %0d, expected 2047", op.lines_sent, op.record[10:0]));
+
+    // Reset in mid-operation, then a command and credits in the first cycle after it
+    note("lines: reset in mid-operation, the next count from 0");
+    set_default_channels();
+    configure(9, BASE_D9_EXP);
+    l2_latency_min = 60;
+    l2_latency_max = 120;
+    pick_codes(codes, d9_codes, 80);
+    issue(stream_op(codes, 9, BASE_D9_EXP, 1'b0, 0, 0));
+    for (int i = 0; i < 4000 && window_lines < 3; i++) step(1);
+    abandoned = window_lines;
+    apply_reset(4);
+    set_fast_channels();
+    credit_after_reset_min = 0;
+    credit_after_reset_spread = 0;
+    pick_codes(codes, d9_codes, 40);
+    next = stream_op(codes, 9, 0, 1'b1, 0, 0);
+    issue(next);
+    release_reset();
+    wait_op(next);
+    set_default_channels();
+    note($sformatf("lines: %0d requests of the abandoned operation", abandoned));
+    if (abandoned < 3) fail("lines: the operation sent too few requests before the reset");
+    expect_lines("first operation after the reset", next, distinct_lines(codes, 9, 0));
+  endtask
+
   // Golden cases of the Python model
   task automatic test_vectors();
     string names[] = '{"c9_basic", "c13_long", "e9_basic", "e13_multi", "c9_tfull", "c9_piece",
@@ -2279,6 +2581,7 @@
       "limits": test_limits();
       "reset": test_reset();
       "review": test_review();
+      "lines": test_lines();
       "vectors": test_vectors();
       "model": test_vectors();
       default: fail($sformatf("unknown test %s", test_name));
--- a/tests/unit/control_tb.sv
+++ b/tests/unit/control_tb.sv
@@ -87,6 +87,7 @@
   logic        cache_clearing = 1'b0;
   logic        cache_idle = 1'b1;
   logic        credits_away = 1'b0;
+  logic        line_sent = 1'b0;
 
   cmp_clock_mux u_clock_mux (
     .clk(clk),
@@ -181,7 +182,8 @@
     .out_ready(out_ready),
     .out_count(out_count),
     .ld_ready(ld_ready),
-    .st_valid(st_valid)
+    .st_valid(st_valid),
+    .line_sent(line_sent)
   );
 
   cmp_source u_source (
@@ -610,6 +612,39 @@
     end
   end
 
+  // Line request driver
+  // Requests are sent only while an operation runs and its engine has not
+  // ended, as the cache does, either at random or as a burst of one a cycle.
+  int  line_percent = 30;
+  int  line_burst = 0;
+  int  lines_model = 0;
+
+  always @(negedge clk) begin
+    if (abort_traffic || !rst_n || !op_open || op_ended) begin
+      line_sent <= 1'b0;
+    end else if (line_burst > 0) begin
+      line_sent <= 1'b1;
+      line_burst--;
+    end else begin
+      line_sent <= (($urandom % 100) < line_percent);
+    end
+  end
+
+  // Count the requests since the operation started
+  always @(negedge clk) begin
+    #0.01;
+    if (!rst_n) begin
+      lines_model = 0;
+    end else begin
+      if (op_begin) begin
+        lines_model = 0;
+      end
+      if (line_sent) begin
+        lines_model++;
+      end
+    end
+  end
+
   task automatic check_record(input operation_t operation, input logic [63:0] record);
     int status;
     int source_done;
@@ -620,8 +655,8 @@
     source_done = int'(record[60:41]);
     target_done = int'(record[40:21]);
     offset = int'(record[20:18]);
-    if (record[10:0] != 11'd0) begin
-      fail("record low bits not zero");
+    if (int'(record[10:0]) != ((lines_model > 2047) ? 2047 : lines_model)) begin
+      fail($sformatf("record counts %0d line requests, %0d sent", record[10:0], lines_model));
     end
     if (target_done != stored_bytes) begin
       fail($sformatf("record tgt_done %0d but %0d bytes stored", target_done, stored_bytes));
@@ -652,8 +687,8 @@
     if (status == 2 && target_done != operation.tgt_len) begin
       fail("TARGET_FULL short of tgt_len");
     end
-    $display("  record %0d: status %0d src_done %0d tgt_done %0d at cycle %0d",
-             records_seen, status, source_done, target_done, cycle);
+    $display("  record %0d: status %0d src_done %0d tgt_done %0d lines %0d at cycle %0d",
+             records_seen, status, source_done, target_done, record[10:0], cycle);
   endtask
 
   // Port rules
@@ -1283,6 +1318,60 @@
     report("target rate");
   endtask
 
+  // Line counter at its limit
+  // The store channel is held so that the operation stays open until the
+  // burst has been sent, and the engine ends only after it.
+  task automatic send_lines(input int count);
+    int base;
+    base = records_seen;
+    store_stall = 1'b1;
+    line_burst = count;
+    add_operation(1'b0, 1'b1, 300, 300, 0);
+    while (line_burst > 0) begin
+      @(negedge clk);
+    end
+    wait_cycles(4);
+    $display("  %0d requests sent, counter at %0d", lines_model, u_command.line_count);
+    store_stall = 1'b0;
+    wait_records(base + 1, 4000);
+  endtask
+
+  task automatic test_line_limit();
+    $display("test: line counter counts to 2,047 and stays there");
+    line_percent = 0;
+    send_lines(2047);
+    send_lines(2046);
+    send_lines(2200);
+    line_percent = 30;
+    report("line limit");
+  endtask
+
+  task automatic test_line_reset();
+    $display("test: reset clears the line counter in mid-operation");
+    line_percent = 0;
+    store_stall = 1'b1;
+    line_burst = 500;
+    add_operation(1'b1, 1'b1, 300, 300, -1);
+    while (line_burst > 0) begin
+      @(negedge clk);
+    end
+    wait_cycles(4);
+    if (u_command.line_count != 11'd500) begin
+      fail($sformatf("line counter at %0d after 500 requests", u_command.line_count));
+    end
+    apply_reset(1);
+    store_stall = 1'b0;
+    wait_reset_done();
+    if (u_command.line_count != 11'd0) begin
+      fail($sformatf("line counter at %0d after reset", u_command.line_count));
+    end
+    line_percent = 30;
+    add_operation(1'b0, 1'b1, 200, 200, 0);
+    add_operation(1'b1, 1'b0, 200, 200, 0);
+    wait_records(2, 8000);
+    report("line reset");
+  endtask
+
   // Main sequence
   initial begin
     test_errors = 0;
@@ -1306,6 +1395,8 @@
     test_reset_port("load");
     test_reset_port("store");
     test_reset_port("rsp");
+    test_line_limit();
+    test_line_reset();
     wait_cycles(20);
     if (errors != 0) begin
       $fatal(1, "control_tb: FAIL (%0d errors)", errors);
