// Compression unit testbench

`timescale 1ns / 1ps

module cmp_unit_tb;
  import cmp_tb_pkg::*;

  // Ports
  logic clk;
  logic scan_clk;
  logic rst_n;
  logic test_mode;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;
  logic cmd_valid;
  logic cmd_ready;
  logic [63:0] cmd_data;
  logic rsp_valid;
  logic rsp_ready;
  logic [63:0] rsp_data;
  logic int_req;
  logic ld_valid;
  logic ld_ready;
  logic [255:0] ld_data;
  logic ld_first;
  logic st_valid;
  logic st_ready;
  logic [255:0] st_data;
  logic [31:0] st_strb;
  logic l2_req_valid;
  logic [45:5] l2_req_addr;
  logic [1:0] l2_req_tag;
  logic l2_req_credit;
  logic l2_rsp_valid;
  logic [1:0] l2_rsp_tag;
  logic [255:0] l2_rsp_data;
  logic l2_rsp_error;

  cmp_unit dut (
    .clk(clk),
    .scan_clk(scan_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_data(cmd_data),
    .rsp_valid(rsp_valid),
    .rsp_ready(rsp_ready),
    .rsp_data(rsp_data),
    .int_req(int_req),
    .ld_valid(ld_valid),
    .ld_ready(ld_ready),
    .ld_data(ld_data),
    .ld_first(ld_first),
    .st_valid(st_valid),
    .st_ready(st_ready),
    .st_data(st_data),
    .st_strb(st_strb),
    .l2_req_valid(l2_req_valid),
    .l2_req_addr(l2_req_addr),
    .l2_req_tag(l2_req_tag),
    .l2_req_credit(l2_req_credit),
    .l2_rsp_valid(l2_rsp_valid),
    .l2_rsp_tag(l2_rsp_tag),
    .l2_rsp_data(l2_rsp_data),
    .l2_rsp_error(l2_rsp_error)
  );

  // Dictionary bases (address bits 45:16)
  // Every table sets bits in each part of the tag, so a tag bit that is
  // lost turns warm hits into misses that the workload counts.
  localparam longint BASE_D9_COMP = 64'h2a5_e610;
  localparam longint BASE_D9_EXP = 64'h2a5_e611;
  localparam longint BASE_D13_COMP = 64'h2a5_e612;
  localparam longint BASE_D13_EXP = 64'h2a5_e613;
  localparam longint BASE_D11_COMP = 64'h2a5_e614;
  localparam longint BASE_D11_EXP = 64'h2a5_e615;
  localparam longint BASE_SCRATCH = 64'h3ff_fe20;
  localparam longint BASE_SCRATCH_2 = 64'h3ff_fe21;

  // Run settings
  real period_ns;
  int seed;
  string test_name;
  longint max_cycles;

  // Channel behaviour, changed by the tests
  int cmd_gap_percent;
  int ld_gap_percent;
  int st_ready_percent;
  int rsp_ready_percent;
  int l2_latency_min;
  int l2_latency_max;
  int credit_delay_min;
  int credit_delay_max;
  int credit_after_reset_min;
  int credit_after_reset_spread;
  bit hold_rsp_ready_low;
  bit hold_st_ready_low;
  bit interrupt_level;
  bit interrupt_storm;
  int interrupt_gap_max;
  bit reset_active;

  cmp_random rng;
  cmp_memory memory;
  longint cycle;
  int errors;
  int status_count[8];
  bit armed;
  int next_op_id;
  int config_size;
  longint config_base;

  // Command channel state
  bit [63:0] command_words[$];
  cmp_op command_ops[$];
  bit command_offering;

  // Load channel state
  cmp_op load_ops[$];
  cmp_op load_op;
  int load_beat;
  int load_wait;

  // Operations that wait for their record
  cmp_op record_ops[$];

  // L2 model state
  typedef struct {
    longint line;
    int tag;
    longint due;
    int log_index;
  } l2_request_t;
  l2_request_t l2_pending[$];
  longint credit_due[$];
  int credits_held;
  bit tag_busy[4];
  int l2_requests;
  int l2_most_open;
  int l2_errors_sent;

  // Every line request of the run, with the cycle of its response
  typedef struct {
    longint line;
    longint sent;
    longint answered;
  } l2_log_t;
  l2_log_t l2_log[$];
  longint last_record_cycle;

  // Reset bookkeeping
  longint reset_rise_cycle;
  bit rst_seen_low;

  // Samples taken just before each rising edge
  bit sample_rst_n;
  bit take_cmd;
  bit take_ld;
  bit take_st;
  bit take_rsp;
  bit take_l2_req;
  bit take_credit;
  bit [63:0] sample_rsp_data;
  bit [255:0] sample_st_data;
  bit [31:0] sample_st_strb;
  bit [40:0] sample_l2_addr;
  bit [1:0] sample_l2_tag;
  bit sample_ld_first;
  bit last_rsp_valid;
  bit last_rsp_ready;
  bit [63:0] last_rsp_data;
  bit last_st_valid;
  bit last_st_ready;
  bit [255:0] last_st_data;
  bit [31:0] last_st_strb;

  // Dictionary string lists
  int d9_long[$];
  int d13_long[$];
  int d11_long[$];
  int d9_codes[$];
  int d13_codes[$];
  int d11_single[$];
  int d11_multi[$];

  // Failures and the end of a run
  // Some simulators stop at the first $error, so the verdict is printed first
  function automatic void fail(string message);
    errors++;
    $display("[%0d] FAIL %s", cycle, message);
    $display("BENCH FAIL");
    $error("cycle %0d: %s", cycle, message);
    if (errors >= 20) $finish;
  endfunction

  task automatic finish_run();
    string counts = "";
    for (int status = 0; status < 8; status++)
      if (status_count[status] > 0) counts = {counts, $sformatf(" %s %0d", status_name(status), status_count[status])};
    $display("[%0d] %s: records%s, %0d line requests", cycle, test_name, counts, l2_requests);
    if (errors == 0) begin
      $display("[%0d] %s: finished after %0d cycles", cycle, test_name, cycle);
      $display("BENCH PASS");
    end else begin
      $display("[%0d] %s: %0d errors", cycle, test_name, errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  function automatic void note(string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  // Clocks
  task automatic run_clock();
    forever #(period_ns / 2.0) clk = ~clk;
  endtask

  task automatic run_scan_clock();
    forever #5.0 scan_clk = ~scan_clk;
  endtask

  // Settings and initial state
  task automatic setup();
    period_ns = 1.111;
    void'($value$plusargs("period_ns=%f", period_ns));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    max_cycles = 400000;
    void'($value$plusargs("max_cycles=%d", max_cycles));
    rng = new(longint'(seed) * 64'h1_0000_0001 + 7);
    memory = new();
    cycle = 0;
    errors = 0;
    foreach (status_count[i]) status_count[i] = 0;
    armed = 1'b0;
    next_op_id = 0;
    config_size = 9;
    config_base = 0;
    load_op = null;
    load_beat = 0;
    load_wait = 0;
    command_offering = 1'b0;
    credits_held = 0;
    l2_requests = 0;
    l2_most_open = 0;
    l2_errors_sent = 0;
    l2_log.delete();
    last_record_cycle = 0;
    foreach (tag_busy[i]) tag_busy[i] = 1'b0;
    reset_rise_cycle = 0;
    rst_seen_low = 1'b0;
    sample_rst_n = 1'b0;
    {take_cmd, take_ld, take_st, take_rsp, take_l2_req, take_credit} = '0;
    {last_rsp_valid, last_rsp_ready, last_st_valid, last_st_ready} = '0;
    last_rsp_data = '0;
    last_st_data = '0;
    last_st_strb = '0;
    set_default_channels();
    interrupt_level = 1'b0;
    reset_active = 1'b1;
    rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'h0;
    cmd_valid = 1'b0;
    cmd_data = '0;
    rsp_ready = 1'b0;
    int_req = 1'b0;
    ld_valid = 1'b0;
    ld_data = '0;
    ld_first = 1'b0;
    st_ready = 1'b0;
    l2_req_credit = 1'b0;
    l2_rsp_valid = 1'b0;
    l2_rsp_tag = '0;
    l2_rsp_data = '0;
    l2_rsp_error = 1'b0;
    clk = 1'b0;
    scan_clk = 1'b0;
    interrupt_storm = 1'b0;
    interrupt_gap_max = 200;
  endtask

  function automatic void set_default_channels();
    cmd_gap_percent = 10;
    ld_gap_percent = 10;
    st_ready_percent = 90;
    rsp_ready_percent = 90;
    l2_latency_min = 4;
    l2_latency_max = 30;
    credit_delay_min = 1;
    credit_delay_max = 8;
    credit_after_reset_min = 8;
    credit_after_reset_spread = 20;
    hold_rsp_ready_low = 1'b0;
    hold_st_ready_low = 1'b0;
  endfunction

  function automatic void set_fast_channels();
    cmd_gap_percent = 0;
    ld_gap_percent = 0;
    st_ready_percent = 100;
    rsp_ready_percent = 100;
    l2_latency_min = 10;
    l2_latency_max = 10;
    credit_delay_min = 1;
    credit_delay_max = 1;
  endfunction

  // Cycle loop
  // Inputs change at the falling edge and every port is sampled a quarter
  // period later, so nothing races the rising edge, gated clocks included.
  task automatic run_cycles();
    forever begin
      @(negedge clk);
      cycle++;
      commit_edge();
      drive_ports();
      #(period_ns / 4.0);
      sample_ports();
      if (cycle > max_cycles) begin
        fail($sformatf("watchdog: %0d cycles", cycle));
        finish_run();
      end
    end
  endtask

  // Apply the transfers of the last rising edge
  function automatic void commit_edge();
    if (!sample_rst_n) return;

    // Command accepted
    if (take_cmd) begin
      cmp_op op = command_ops.pop_front();
      void'(command_words.pop_front());
      if (op != null) begin
        op.accepted = 1'b1;
        op.accept_cycle = cycle;
        op.accept_ns = $realtime - period_ns / 2.0;
      end
    end

    // Load beat accepted
    if (take_ld) begin
      if (load_op == null) fail("load beat accepted with no beat offered");
      else begin
        if (sample_ld_first) load_op.first_taken = 1'b1;
        load_beat++;
        if (load_beat == 1) load_wait = load_op.second_beat_delay;
      end
    end

    // Store beat accepted
    if (take_st) store_beat();

    // Record accepted
    if (take_rsp) take_record();

    // Line request
    if (take_l2_req) l2_request();

    // Credit returned to the unit
    if (take_credit) credits_held++;
  endfunction

  function automatic void store_beat();
    cmp_op op;
    if (record_ops.size() == 0) begin
      fail("store beat with no operation waiting for a record");
      return;
    end
    op = record_ops[0];
    for (int lane = 0; lane < 32; lane++) begin
      if (sample_st_strb[lane]) begin
        int position = op.store_beats * 32 + lane - op.tgt_offset;
        if (position != op.stored.size()) begin
          fail($sformatf("op %0d store beat %0d byte %0d lands at target byte %0d, expected %0d",
                         op.id, op.store_beats, lane, position, op.stored.size()));
          return;
        end
        if (position >= op.tgt_len) begin
          fail($sformatf("op %0d stores target byte %0d beyond tgt_len %0d", op.id, position, op.tgt_len));
          return;
        end
        op.stored.push_back(sample_st_data[lane*8 +: 8]);
      end
    end
    op.store_beats++;
  endfunction

  function automatic void take_record();
    cmp_op op;
    if (record_ops.size() == 0) begin
      fail($sformatf("record %016x with no operation outstanding", sample_rsp_data));
      return;
    end
    op = record_ops.pop_front();
    op.record = sample_rsp_data;
    op.record_cycle = cycle;
    op.record_ns = $realtime - period_ns / 2.0;
    op.done = 1'b1;
    status_count[sample_rsp_data[63:61]]++;
    if (!op.accepted) fail($sformatf("op %0d record before its descriptor was accepted", op.id));
    if (op.src_len > 0 && !op.first_taken)
      fail($sformatf("op %0d record before its marked load beat was taken", op.id));
    check_record(op);
    if (op.expand && sample_rsp_data[63:61] == STATUS_DICT_ERROR) check_error_requests(op);
    last_record_cycle = cycle;
  endfunction

  // Compare a record and the stored bytes with the reference model
  function automatic void check_record(cmp_op op);
    bit [63:0] word = op.record;
    int status = int'(word[63:61]);
    cmp_result expected;
    bit matched;
    if (word[10:0] != 0) fail($sformatf("op %0d record low bits 0x%03x", op.id, word[10:0]));
    if (status == STATUS_INTERRUPTED && op.symbol_size >= 9 && op.symbol_size <= 13) begin
      int bits;
      if (op.expand) bits = int'(word[60:41]) * 8 + int'(word[20:18]) - op.bit_offset;
      else bits = int'(word[40:21]) * 8 + int'(word[20:18]) - op.bit_offset;
      if (bits < 0 || bits % op.symbol_size != 0) begin
        fail($sformatf("op %0d interrupted off a symbol boundary: %s", op.id, show_record(word)));
        return;
      end
      expected = cmp_reference::run(memory, op, bits / op.symbol_size);
    end else if (op.expected != null) begin
      expected = op.expected;
    end else begin
      expected = cmp_reference::run(memory, op, -1);
    end
    matched = same_outcome(op, expected);
    if (!matched && op.alternate != null) matched = same_outcome(op, op.alternate);
    if (!matched) begin
      fail($sformatf("%s\n    record   %s\n    expected %s\n    stored %0d bytes, expected %0d%s",
                     op.show(), show_record(word), expected.show(), op.stored.size(), expected.out.size(),
                     first_difference(op.stored, expected.out)));
    end
    op.expected = expected;
  endfunction

  function automatic bit same_outcome(cmp_op op, cmp_result expected);
    if (op.record != expected.record()) return 1'b0;
    if (op.stored.size() != expected.out.size()) return 1'b0;
    foreach (expected.out[i]) if (op.stored[i] != expected.out[i]) return 1'b0;
    return 1'b1;
  endfunction

  function automatic string first_difference(byte unsigned actual[$], byte unsigned expected[$]);
    int length = actual.size() < expected.size() ? actual.size() : expected.size();
    for (int i = 0; i < length; i++)
      if (actual[i] != expected[i])
        return $sformatf(", first difference at byte %0d: 0x%02x, expected 0x%02x", i, actual[i], expected[i]);
    return "";
  endfunction

  // Line requests after a dictionary error
  // Once a parent entry has failed the unit takes no further symbol, so every
  // request sent after the response that carries that entry is for one of the
  // symbols then in lanes: at most LANES - 1 besides the failing one, and all
  // within SYMBOL_REACH places of it. The check applies when that line is read
  // from L2 once in the operation and by no other symbol of it.
  localparam int SYMBOL_REACH = 7;

  function automatic int symbol_code(cmp_op op, int position);
    int bits = op.bit_offset + position * op.symbol_size;
    int code = 0;
    for (int i = 0; i < op.symbol_size; i++) code[i] = op.src[(bits + i) / 8][(bits + i) % 8];
    return code;
  endfunction

  // List the lines that a lane reads for a symbol, up to the entry that fails;
  // return the place of the failing entry in the list, or -1
  function automatic int chain_lines(cmp_op op, int code, ref longint lines[$]);
    int index = code;
    int expect_length = 0;
    lines.delete();
    for (int step = 0; step < 140; step++) begin
      bit [63:0] entry = memory.entry(op.dict_base, index);
      int count = int'(entry[63:61]);
      int start = entry[60] ? int'(entry[46:40]) : 0;
      lines.push_back(((op.dict_base << 16) + 8 * longint'(index)) >> 5);
      if (count == 0 || (entry[60] && count > 5) || (entry[60] && int'(entry[59:47]) >= (1 << op.symbol_size))
          || (step > 0 && start + count != expect_length))
        return step;
      if (!entry[60]) return -1;
      expect_length = start;
      index = int'(entry[59:47]);
    end
    return -1;
  endfunction

  function automatic void check_error_requests(cmp_op op);
    int bits = int'(op.record[60:41]) * 8 + int'(op.record[20:18]) - op.bit_offset;
    int failing = bits / op.symbol_size;
    int total = (8 * op.src_len - op.bit_offset) / op.symbol_size;
    longint start = op.accept_cycle > last_record_cycle ? op.accept_cycle : last_record_cycle;
    longint own[$];
    longint near[2 * SYMBOL_REACH + 1][$];
    bit [2 * SYMBOL_REACH:0] readers[$];
    longint fail_line;
    longint answered = -1;
    int fail_step;
    int requested = 0;
    int fewest = 2 * SYMBOL_REACH + 1;

    // Find the failing parent entry and its line
    fail_step = chain_lines(op, symbol_code(op, failing), own);
    if (fail_step <= 0) return;
    fail_line = own[fail_step];
    for (int i = 0; i < fail_step; i++) if (own[i] == fail_line) return;
    for (int position = 0; position < total; position++) begin
      longint lines[$];
      if (position == failing) continue;
      void'(chain_lines(op, symbol_code(op, position), lines));
      foreach (lines[i]) if (lines[i] == fail_line) return;
      if (position >= failing - SYMBOL_REACH && position <= failing + SYMBOL_REACH)
        near[position - failing + SYMBOL_REACH] = lines;
    end
    foreach (l2_log[i]) begin
      if (l2_log[i].sent > start && l2_log[i].line == fail_line) begin
        requested++;
        answered = l2_log[i].answered;
      end
    end
    if (requested != 1 || answered < 0) return;

    // Name the symbols in reach that read each later line
    foreach (l2_log[i]) begin
      bit [2 * SYMBOL_REACH:0] mask = '0;
      if (l2_log[i].sent <= answered) continue;
      foreach (near[d]) foreach (near[d][j]) if (near[d][j] == l2_log[i].line) mask[d] = 1'b1;
      if (mask == '0) begin
        fail($sformatf("op %0d: line 0x%011x requested after the parent error of symbol %0d is read by no symbol within %0d places",
                       op.id, l2_log[i].line, failing, SYMBOL_REACH));
        return;
      end
      readers.push_back(mask);
    end

    // Find the fewest symbols that account for every later request
    for (int set = 0; set < (1 << (2 * SYMBOL_REACH + 1)); set++) begin
      bit covered = 1'b1;
      if ($countones(set) >= fewest) continue;
      foreach (readers[i]) if ((readers[i] & (2 * SYMBOL_REACH + 1)'(set)) == '0) covered = 1'b0;
      if (covered) fewest = $countones(set);
    end
    note($sformatf("op %0d: parent error at symbol %0d, %0d line requests after its entry arrived, from %0d other symbols",
                   op.id, failing, readers.size(), fewest));
    if (fewest > LANES - 1)
      fail($sformatf("op %0d: line requests after the parent error of symbol %0d need %0d other symbols, at most %0d can be in lanes",
                     op.id, failing, fewest, LANES - 1));
  endfunction

  // L2 side
  function automatic void l2_request();
    l2_request_t request;
    l2_requests++;
    if (credits_held <= 0) fail($sformatf("line request 0x%011x sent without a credit", sample_l2_addr));
    else credits_held--;
    if (tag_busy[sample_l2_tag]) fail($sformatf("line request reuses busy tag %0d", sample_l2_tag));
    if (!memory.word.exists(longint'(sample_l2_addr) << 2))
      fail($sformatf("line request 0x%011x outside every dictionary table", sample_l2_addr));
    tag_busy[sample_l2_tag] = 1'b1;
    request.line = longint'(sample_l2_addr);
    request.tag = int'(sample_l2_tag);
    request.due = cycle + rng.range(l2_latency_min, l2_latency_max);
    request.log_index = l2_log.size();
    l2_log.push_back('{request.line, cycle, -1});
    l2_pending.push_back(request);
    if (l2_pending.size() > l2_most_open) l2_most_open = l2_pending.size();
    credit_due.push_back(cycle + rng.range(credit_delay_min, credit_delay_max));
  endfunction

  function automatic void drive_l2();
    int ready[$];
    l2_rsp_valid <= 1'b0;
    l2_rsp_error <= 1'b0;
    l2_req_credit <= 1'b0;

    // Answer one due request, chosen at random
    foreach (l2_pending[i]) if (l2_pending[i].due <= cycle) ready.push_back(i);
    if (ready.size() > 0) begin
      int pick = ready[rng.range(0, ready.size() - 1)];
      l2_request_t request = l2_pending[pick];
      bit error = memory.error_line.exists(request.line);
      l2_pending.delete(pick);
      l2_log[request.log_index].answered = cycle;
      tag_busy[request.tag] = 1'b0;
      l2_rsp_valid <= 1'b1;
      l2_rsp_tag <= 2'(request.tag);
      l2_rsp_data <= error ? rng.wide() : memory.read_line(request.line);
      l2_rsp_error <= error;
      if (error) l2_errors_sent++;
    end else begin
      l2_rsp_tag <= 2'(rng.range(0, 3));
      l2_rsp_data <= rng.wide();
    end

    // Return one due credit
    for (int i = 0; i < credit_due.size(); i++) begin
      if (credit_due[i] <= cycle) begin
        credit_due.delete(i);
        l2_req_credit <= 1'b1;
        break;
      end
    end
  endfunction

  // Drive every input for the next rising edge
  function automatic void drive_ports();
    bit entering_reset = reset_active && rst_n;
    bit leaving_reset = !reset_active && !rst_n;
    rst_n <= !reset_active;
    int_req <= interrupt_level;

    // Reset drops the L2 side as the core's queue does
    if (entering_reset) begin
      l2_pending.delete();
      credit_due.delete();
      credits_held = 0;
      foreach (tag_busy[i]) tag_busy[i] = 1'b0;
    end
    if (leaving_reset) begin
      reset_rise_cycle = cycle;
      for (int i = 0; i < 4; i++)
        credit_due.push_back(cycle + credit_after_reset_min + rng.range(0, credit_after_reset_spread) + i);
    end

    drive_command();
    drive_load();
    if (reset_active) begin
      st_ready <= rng.chance(50);
      rsp_ready <= rng.chance(50);
    end else begin
      st_ready <= !hold_st_ready_low && rng.chance(st_ready_percent);
      rsp_ready <= !hold_rsp_ready_low && rng.chance(rsp_ready_percent);
    end
    if (reset_active) begin
      l2_rsp_valid <= 1'b0;
      l2_rsp_error <= 1'b0;
      l2_req_credit <= 1'b0;
    end else begin
      drive_l2();
    end
  endfunction

  function automatic void drive_command();
    if (command_offering && !take_cmd) return;
    command_offering = 1'b0;
    cmd_valid <= 1'b0;
    cmd_data <= {rng.next()};
    if (command_words.size() > 0 && !rng.chance(cmd_gap_percent)) begin
      command_offering = 1'b1;
      cmd_valid <= 1'b1;
      cmd_data <= command_words[0];
      if (command_ops[0] != null) command_ops[0].offered = 1'b1;
    end
  endfunction

  function automatic void drive_load();
    if (ld_valid && !take_ld && load_op != null) return;
    ld_valid <= 1'b0;
    ld_first <= rng.chance(50);
    ld_data <= rng.wide();
    forever begin
      if (load_op == null) begin
        if (load_ops.size() == 0) return;
        load_op = load_ops.pop_front();
        load_beat = 0;
        load_wait = load_op.first_beat_delay;
      end
      if (load_op.done || load_op.aborted || load_beat >= load_op.beats()) load_op = null;
      else break;
    end
    if (!load_op.offered) return;
    if (load_wait > 0) begin
      load_wait--;
      return;
    end
    if (rng.chance(ld_gap_percent)) return;
    ld_valid <= 1'b1;
    ld_first <= load_beat == 0;
    ld_data <= load_op.beat_data(load_beat, rng.wide());
  endfunction

  // Sample the ports just before the rising edge
  function automatic void sample_ports();
    bit after_reset = armed && rst_n && cycle - reset_rise_cycle < 256 && reset_rise_cycle > 0;
    sample_rst_n = rst_n;
    take_cmd = rst_n && cmd_valid && cmd_ready;
    take_ld = rst_n && ld_valid && ld_ready;
    take_st = rst_n && st_valid && st_ready;
    take_rsp = rst_n && rsp_valid && rsp_ready;
    take_l2_req = rst_n && l2_req_valid;
    take_credit = rst_n && l2_req_credit;
    sample_rsp_data = rsp_data;
    sample_st_data = st_data;
    sample_st_strb = st_strb;
    sample_l2_addr = l2_req_addr;
    sample_l2_tag = l2_req_tag;
    sample_ld_first = ld_first;

    if (armed) begin
      // Unknown control outputs
      if ($isunknown({cmd_ready, rsp_valid, ld_ready, st_valid, l2_req_valid}))
        fail("unknown value on a ready or valid output");

      // Ports quiet after the first edge of reset
      if (rst_seen_low && (cmd_ready || ld_ready || rsp_valid || st_valid || l2_req_valid))
        fail($sformatf("port active in reset: cmd_ready %b ld_ready %b rsp_valid %b st_valid %b l2_req_valid %b",
                       cmd_ready, ld_ready, rsp_valid, st_valid, l2_req_valid));

      // Readies low and nothing requested while the tags clear
      if (after_reset && (cmd_ready || ld_ready || l2_req_valid))
        fail($sformatf("port active %0d cycles after reset: cmd_ready %b ld_ready %b l2_req_valid %b",
                       cycle - reset_rise_cycle, cmd_ready, ld_ready, l2_req_valid));

      // No record while a line request is outstanding
      if (rst_n && rsp_valid && l2_pending.size() > 0)
        fail($sformatf("record offered with %0d line requests outstanding", l2_pending.size()));

      // Valid held with stable data until the transfer
      if (last_rsp_valid && !last_rsp_ready && !rst_seen_low && (!rsp_valid || rsp_data != last_rsp_data))
        fail("rsp_valid dropped or rsp_data changed before the transfer");
      if (last_st_valid && !last_st_ready && !rst_seen_low
          && (!st_valid || st_data != last_st_data || st_strb != last_st_strb))
        fail("st_valid dropped or store beat changed before the transfer");
    end

    rst_seen_low = !rst_n;
    if (!rst_n) armed = 1'b1;
    last_rsp_valid = rst_n && rsp_valid;
    last_rsp_ready = rsp_ready;
    last_rsp_data = rsp_data;
    last_st_valid = rst_n && st_valid;
    last_st_ready = st_ready;
    last_st_data = st_data;
    last_st_strb = st_strb;
  endfunction

  // Wait for a number of cycles
  task automatic step(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // Issue commands
  function automatic void configure(int size, longint base);
    command_words.push_back(config_packet(size, base));
    command_ops.push_back(null);
    config_size = size;
    config_base = base;
  endfunction

  function automatic cmp_op make_op(bit expand, bit keep, bit more, byte unsigned src[$], int tgt_len,
                                    int bit_offset, int partial, int src_offset, int tgt_offset);
    cmp_op op = new();
    op.expand = expand;
    op.keep = keep;
    op.more = more;
    op.src = src;
    op.src_len = src.size();
    op.tgt_len = tgt_len;
    op.bit_offset = bit_offset;
    op.partial = partial;
    op.src_offset = src_offset;
    op.tgt_offset = tgt_offset;
    return op;
  endfunction

  function automatic void issue(cmp_op op);
    op.id = next_op_id++;
    op.symbol_size = config_size;
    op.dict_base = config_base;
    command_words.push_back(op.descriptor());
    command_ops.push_back(op);
    if (op.src_len > 0) load_ops.push_back(op);
    record_ops.push_back(op);
  endfunction

  task automatic wait_op(cmp_op op, int limit = 100000);
    longint start = cycle;
    while (!op.done && !op.aborted) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("no record for %s after %0d cycles (offered %b accepted %b first beat %b, %0d bytes stored, %0d lines outstanding, %0d credits held)",
                       op.show(), limit, op.offered, op.accepted, op.first_taken, op.stored.size(), l2_pending.size(),
                       credits_held));
        finish_run();
      end
    end
  endtask

  task automatic run_op(cmp_op op, int limit = 100000);
    issue(op);
    wait_op(op, limit);
  endtask

  task automatic wait_idle(int limit = 100000);
    longint start = cycle;
    while (command_words.size() > 0 || record_ops.size() > 0) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("unit not idle after %0d cycles: %0d commands, %0d records outstanding",
                       limit, command_words.size(), record_ops.size()));
        finish_run();
      end
    end
  endtask

  // Drop every outstanding transfer, as the core does in reset
  function automatic void flush_channels();
    foreach (record_ops[i]) record_ops[i].aborted = 1'b1;
    foreach (command_ops[i]) if (command_ops[i] != null) command_ops[i].aborted = 1'b1;
    foreach (load_ops[i]) load_ops[i].aborted = 1'b1;
    if (load_op != null) load_op.aborted = 1'b1;
    record_ops.delete();
    command_ops.delete();
    command_words.delete();
    command_offering = 1'b0;
    load_ops.delete();
    load_op = null;
  endfunction

  // Hold rst_n low; commands queued before it ends meet the first cycle after it
  task automatic apply_reset(int low_cycles);
    reset_active = 1'b1;
    @(posedge clk);
    step(low_cycles);
    flush_channels();
    config_size = 9;
    config_base = 0;
  endtask

  task automatic release_reset();
    reset_active = 1'b0;
    @(posedge clk);
  endtask

  task automatic reset_unit(int low_cycles = 6);
    apply_reset(low_cycles);
    release_reset();
  endtask

  // Load the dictionary tables
  function automatic void load_table(string path, int size, longint base);
    bit [63:0] words[0:8191];
    foreach (words[i]) words[i] = 64'h0;
    $readmemh(path, words);
    for (int i = 0; i < (1 << size); i++) memory.write_entry(base, i, words[i]);
  endfunction

  function automatic cmp_op table_op(int size, longint base);
    cmp_op op = new();
    op.symbol_size = size;
    op.dict_base = base;
    op.expand = 1'b1;
    return op;
  endfunction

  // Sort the symbols of an expansion table by kind of string
  function automatic void list_strings(int size, longint base, ref int long_codes[$], ref int single[$],
                                       ref int multi[$]);
    cmp_op op = table_op(size, base);
    int longest = 0;
    for (int code = 0; code < (1 << size); code++) begin
      byte unsigned text[$];
      if (cmp_reference::symbol_string(memory, op, code, 1000, text) < 0) begin
        bit [63:0] entry = memory.entry(base, code);
        if (entry[60]) multi.push_back(code);
        else single.push_back(code);
        if (text.size() > longest) begin
          longest = text.size();
          long_codes.delete();
        end
        if (text.size() == longest) long_codes.push_back(code);
      end
    end
  endfunction

  function automatic void load_dictionaries();
    int single[$];
    int multi[$];
    load_table("tests/cases/d9_comp.hex", 9, BASE_D9_COMP);
    load_table("tests/cases/d9_exp.hex", 9, BASE_D9_EXP);
    load_table("tests/cases/d13_comp.hex", 13, BASE_D13_COMP);
    load_table("tests/cases/d13_exp.hex", 13, BASE_D13_EXP);
    load_table("tests/cases/d11w_comp.hex", 11, BASE_D11_COMP);
    load_table("tests/cases/d11w_exp.hex", 11, BASE_D11_EXP);
    load_table("tests/cases/d9_exp.hex", 9, 0);
    list_strings(9, BASE_D9_EXP, d9_long, single, multi);
    d9_codes = {single, multi};
    single.delete();
    multi.delete();
    list_strings(13, BASE_D13_EXP, d13_long, single, multi);
    d13_codes = {single, multi};
    list_strings(11, BASE_D11_EXP, d11_long, d11_single, d11_multi);
    note($sformatf("dictionaries: d9 %0d strings, d13 %0d, d11w %0d single and %0d multi-entry, longest %0d/%0d/%0d codes",
                   d9_codes.size(), d13_codes.size(), d11_single.size(), d11_multi.size(),
                   d9_long.size(), d13_long.size(), d11_long.size()));
    if (d9_codes.size() < 256 || d13_codes.size() < 256 || d11_single.size() < 64 || d11_multi.size() < 64)
      fail("dictionary tables missing or too small");
  endfunction

  // Source texts and symbol streams
  function automatic void append_string(ref byte unsigned text[$], input int size, longint base, int code);
    byte unsigned piece[$];
    if (cmp_reference::symbol_string(memory, table_op(size, base), code, 1000, piece) < 0)
      foreach (piece[i]) text.push_back(piece[i]);
  endfunction

  function automatic void make_text(ref byte unsigned text[$], input int length, int size, longint exp_base,
                                    int codes[$], int long_codes[$], int random_percent);
    text.delete();
    while (text.size() < length) begin
      int pick = rng.range(0, 99);
      if (pick < random_percent) text.push_back(8'(rng.next()));
      else if (pick < random_percent + 10 && long_codes.size() > 0)
        append_string(text, size, exp_base, long_codes[rng.range(0, long_codes.size() - 1)]);
      else append_string(text, size, exp_base, codes[rng.range(0, codes.size() - 1)]);
    end
    while (text.size() > length) void'(text.pop_back());
  endfunction

  function automatic void pack_codes(ref byte unsigned stream[$], input int codes[$], int size, int bit_offset);
    int bits = bit_offset;
    stream.delete();
    stream.push_back(8'(rng.next()));
    foreach (codes[k]) begin
      for (int i = 0; i < size; i++) begin
        if (bits / 8 >= stream.size()) stream.push_back(8'h0);
        stream[bits / 8][bits % 8] = codes[k][i];
        bits++;
      end
    end
  endfunction

  function automatic int output_length(int codes[$], int size, longint base);
    int total = 0;
    foreach (codes[k]) begin
      byte unsigned text[$];
      if (cmp_reference::symbol_string(memory, table_op(size, base), codes[k], 1000, text) < 0) total += text.size();
    end
    return total;
  endfunction

  // Operand jobs

  function automatic cmp_job new_job(bit expand, byte unsigned src[$], int tgt_len);
    cmp_job job = new();
    job.expand = expand;
    job.src = src;
    job.piece_ends.push_back(src.size());
    job.tgt_len = tgt_len;
    job.tgt_final = 0;
    job.bit_offset = 0;
    job.partial = 0;
    job.src_address = rng.range(0, 4095);
    job.tgt_address = rng.range(0, 4095);
    return job;
  endfunction

  function automatic void job_issue(cmp_job job, bit keep);
    byte unsigned piece[$];
    int end_at = job.piece_ends[job.piece];
    cmp_op op;
    for (int i = job.consumed; i < end_at; i++) piece.push_back(job.src[i]);
    op = make_op(job.expand, keep, job.piece < job.piece_ends.size() - 1, piece, job.tgt_capacity - job.written,
                 job.carry_offset, job.carry_partial, (job.src_address + job.consumed) % 32,
                 (job.tgt_address + job.written) % 32);
    if (job.expand) op.partial = rng.range(0, 127);
    else op.partial = job.carry_partial | (rng.range(0, 127) & ~((1 << job.carry_offset) - 1));
    if (job.ops.size() == 0) op.first_beat_delay = job.first_beat_delay;
    job.current = op;
    job.ops.push_back(op);
    issue(op);
  endfunction

  function automatic void job_start(cmp_job job, bit keep);
    cmp_op whole;
    job.piece = 0;
    job.consumed = 0;
    job.written = 0;
    job.carry_offset = job.bit_offset;
    job.carry_partial = job.partial;
    job.tgt_capacity = job.tgt_len;
    job.finished = 1'b0;
    job.target.delete();
    job.ops.delete();
    whole = make_op(job.expand, 1'b1, 1'b0, job.src, job.tgt_final > 0 ? job.tgt_final : job.tgt_len,
                    job.bit_offset, job.partial, 0, 0);
    whole.symbol_size = config_size;
    whole.dict_base = config_base;
    job.expected = cmp_reference::run(memory, whole, -1);
    job_issue(job, keep);
  endfunction

  // Take a record into the job and reissue when the operand goes on
  function automatic void job_advance(cmp_job job);
    cmp_op op = job.current;
    int status = int'(op.record[63:61]);
    bit go_on = 1'b0;
    foreach (op.stored[i]) job.target.push_back(op.stored[i]);
    job.consumed += int'(op.record[60:41]);
    job.written += int'(op.record[40:21]);
    job.carry_offset = int'(op.record[20:18]);
    job.carry_partial = int'(op.record[17:11]);
    if (status == STATUS_INTERRUPTED) go_on = 1'b1;
    if ((status == STATUS_PIECE_END || status == STATUS_DONE) && op.more) begin
      job.piece++;
      go_on = 1'b1;
    end
    if (status == STATUS_TARGET_FULL && job.tgt_final > job.tgt_capacity) begin
      job.tgt_capacity = job.tgt_final;
      go_on = 1'b1;
    end
    if (go_on && job.ops.size() < 200) begin
      job_issue(job, 1'b1);
      return;
    end
    job.finished = 1'b1;
    job_check(job, status);
  endfunction

  function automatic void job_check(cmp_job job, int status);
    cmp_op last = job.current;
    bit good = status == job.expected.status && job.consumed == job.expected.src_done
               && job.written == job.expected.tgt_done && job.target.size() == job.expected.out.size();
    if (!job.expand) good &= last.record[20:18] == 3'(job.expected.bit_offset)
                             && last.record[17:11] == 7'(job.expected.partial);
    else good &= last.record[20:18] == 3'(job.expected.bit_offset);
    foreach (job.target[i]) if (i < job.expected.out.size() && job.target[i] != job.expected.out[i]) good = 1'b0;
    if (!good)
      fail($sformatf("%s operand of %0d bytes over %0d operations: ended %s src %0d tgt %0d, expected %s%s",
                     job.expand ? "expand" : "compress", job.src.size(), job.ops.size(), status_name(status),
                     job.consumed, job.written, job.expected.show(), first_difference(job.target, job.expected.out)));
  endfunction

  task automatic run_jobs(cmp_job jobs[$], bit keep = 1'b1, int limit = 200000);
    longint start = cycle;
    bit busy = 1'b1;
    foreach (jobs[i]) job_start(jobs[i], keep);
    while (busy) begin
      @(posedge clk);
      busy = 1'b0;
      foreach (jobs[i]) begin
        if (!jobs[i].finished) begin
          if (jobs[i].current.done) job_advance(jobs[i]);
          if (jobs[i].current.aborted) jobs[i].finished = 1'b1;
          busy |= !jobs[i].finished;
        end
      end
      if (cycle - start > limit) begin
        fail($sformatf("operands not finished after %0d cycles", limit));
        finish_run();
      end
    end
  endtask

  task automatic run_job(cmp_job job, bit keep = 1'b1);
    cmp_job jobs[$];
    jobs.push_back(job);
    run_jobs(jobs, keep);
  endtask

  // Random interrupt pulses while enabled
  task automatic run_interrupts();
    forever begin
      @(posedge clk);
      if (interrupt_storm) begin
        step(rng.range(5, interrupt_gap_max));
        if (interrupt_storm) begin
          interrupt_level = 1'b1;
          step(rng.range(1, 4));
          interrupt_level = 1'b0;
        end
      end
    end
  endtask

  // Build a symbol stream and its operation
  function automatic cmp_op stream_op(int codes[$], int size, longint base, bit keep, int bit_offset,
                                      int tgt_slack);
    byte unsigned stream[$];
    pack_codes(stream, codes, size, bit_offset);
    return make_op(1'b1, keep, 1'b0, stream, output_length(codes, size, base) + tgt_slack, bit_offset,
                   rng.range(0, 127), rng.range(0, 31), rng.range(0, 31));
  endfunction

  function automatic bit valid_code(int size, longint base, int code);
    byte unsigned text[$];
    return cmp_reference::symbol_string(memory, table_op(size, base), code, 1000, text) < 0;
  endfunction

  function automatic cmp_op text_op(byte unsigned text[$], bit keep, int tgt_len);
    return make_op(1'b0, keep, 1'b0, text, tgt_len, 0, 0, rng.range(0, 31), rng.range(0, 31));
  endfunction

  function automatic void pick_codes(ref int codes[$], input int from[$], int count);
    codes.delete();
    repeat (count) codes.push_back(from[rng.range(0, from.size() - 1)]);
  endfunction

  function automatic void copy_table(longint from, longint to, int size);
    for (int i = 0; i < (1 << size); i++) memory.write_entry(to, i, memory.entry(from, i));
  endfunction

  function automatic int status_of(cmp_op op);
    return int'(op.record[63:61]);
  endfunction

  // Start every measured operation from the same idle state and offsets
  // so that the fixed cycles of two runs cancel.
  task automatic run_measured(cmp_op op);
    wait_idle();
    step(100);
    op.src_offset = 0;
    op.tgt_offset = 0;
    run_op(op);
  endtask

  // Check that a table read once stays in the cache
  // A table of at most 2,048 entries fills exactly the two ways of every set,
  // so a warm operation with keep set must not request a line.
  function automatic void check_warm(string phase, int requests);
    if (requests != 0) fail($sformatf("%s: %0d line requests on a warm table of 2,048 entries", phase, requests));
    else note($sformatf("%s: no line requests on the warm table", phase));
  endfunction

  // Throughput figures and the power windows
  function automatic void repeat_text(ref byte unsigned text[$], input byte unsigned block[$], int copies);
    text.delete();
    repeat (copies) foreach (block[i]) text.push_back(block[i]);
  endfunction

  function automatic cmp_result model_compress(byte unsigned text[$], int size, longint base);
    cmp_op op = make_op(1'b0, 1'b1, 1'b0, text, 8 * text.size() + 8, 0, 0, 0, 0);
    op.symbol_size = size;
    op.dict_base = base;
    return cmp_reference::run(memory, op, -1);
  endfunction

  function automatic int gcd(int a, int b);
    while (b != 0) begin
      int rest = a % b;
      a = b;
      b = rest;
    end
    return a;
  endfunction

  task automatic test_workload();
    byte unsigned block[$];
    byte unsigned text[$];
    byte unsigned longer[$];
    int block_codes[$];
    int codes[$];
    int warm[$];
    int all_codes[$];
    int copies;
    int total;
    cmp_op op;
    cmp_op short_op;
    cmp_op long_op;
    longint short_cycles;
    longint long_cycles;
    int requests;
    real idle_start;
    real walk;
    real rate;

    set_fast_channels();
    all_codes = {d11_single, d11_multi};

    // Find a 32-byte block whose walks repeat exactly from copy to copy.
    // The added copies hold a multiple of 256 symbols, so both measured runs
    // end on the same source and target beat alignment.
    copies = 0;
    for (int attempt = 0; attempt < 1000 && copies != 8; attempt++) begin
      byte unsigned candidate[$];
      cmp_result one;
      cmp_result two;
      make_text(candidate, 32, 11, BASE_D11_EXP, all_codes, d11_long, 0);
      one = model_compress(candidate, 11, BASE_D11_COMP);
      repeat_text(text, candidate, 2);
      two = model_compress(text, 11, BASE_D11_COMP);
      if (one.status == STATUS_DONE && two.symbols == 2 * one.symbols && two.steps == 2 * one.steps
          && (copies == 0 || 256 / gcd(one.symbols, 256) < copies)) begin
        copies = 256 / gcd(one.symbols, 256);
        block = candidate;
      end
    end
    if (copies == 0) fail("no repeating text block found for the walk measurement");

    // Measure the walker on a warm table
    note($sformatf("walk: warm the d11w compression table, blocks of %0d copies", copies));
    configure(11, BASE_D11_COMP);
    repeat_text(text, block, copies);
    repeat_text(longer, block, 2 * copies);
    run_op(text_op(text, 1'b0, 2 * text.size()));
    requests = l2_requests;
    short_op = text_op(text, 1'b1, 2 * text.size());
    run_measured(short_op);
    long_op = text_op(longer, 1'b1, 2 * longer.size());
    run_measured(long_op);
    check_warm("walk", l2_requests - requests);
    short_cycles = short_op.record_cycle - short_op.accept_cycle;
    long_cycles = long_op.record_cycle - long_op.accept_cycle;
    note($sformatf("walk: %0d steps in %0d cycles, %0d steps in %0d cycles", short_op.expected.steps, short_cycles,
                   long_op.expected.steps, long_cycles));
    walk = real'(long_cycles - short_cycles) / real'(long_op.expected.steps - short_op.expected.steps);
    $display("FIGURE walk_cycles_per_step %0.4f", walk);
    if (walk > 3.0) fail($sformatf("walk: %0.4f cycles per step, at most 3.0 allowed", walk));

    // Build 256 single-entry symbols whose strings fill whole target beats
    note("expand: warm the d11w expansion table");
    configure(11, BASE_D11_EXP);
    pick_codes(warm, d11_single, 64);
    run_op(stream_op(warm, 11, BASE_D11_EXP, 1'b0, 0, 0));
    pick_codes(block_codes, warm, 256);
    total = output_length(block_codes, 11, BASE_D11_EXP);
    while (total % 32 != 0) begin
      int at = rng.range(0, 255);
      int single[$];
      single.push_back(block_codes[at]);
      total -= output_length(single, 11, BASE_D11_EXP);
      block_codes[at] = warm[rng.range(0, warm.size() - 1)];
      single[0] = block_codes[at];
      total += output_length(single, 11, BASE_D11_EXP);
    end

    // Measure single-entry expansion over whole rounds of grants
    requests = l2_requests;
    short_op = stream_op(block_codes, 11, BASE_D11_EXP, 1'b1, 0, 0);
    run_measured(short_op);
    codes = {block_codes, block_codes, block_codes};
    long_op = stream_op(codes, 11, BASE_D11_EXP, 1'b1, 0, 0);
    run_measured(long_op);
    check_warm("expand", l2_requests - requests);
    short_cycles = short_op.record_cycle - short_op.accept_cycle;
    long_cycles = long_op.record_cycle - long_op.accept_cycle;
    note($sformatf("expand: 256 symbols in %0d cycles, 768 symbols in %0d cycles", short_cycles, long_cycles));
    rate = real'(768 - 256) / (real'(long_cycles - short_cycles) * LANES);
    $display("FIGURE expand_symbols_per_lane_cycle %0.4f", rate);
    if (rate < 0.25) fail($sformatf("expand: %0.4f symbols per lane and cycle, at least 0.25 required", rate));

    // Keep every lane busy on multi-entry strings
    note("peak: multi-entry strings on a warm table");
    pick_codes(codes, d11_multi, 48);
    for (int i = 0; i < 16; i++) codes.push_back(d11_long[rng.range(0, d11_long.size() - 1)]);
    run_op(stream_op(codes, 11, BASE_D11_EXP, 1'b1, 0, 0));
    warm = codes;
    codes.delete();
    repeat (4) foreach (warm[i]) codes.push_back(warm[rng.range(0, warm.size() - 1)]);
    op = stream_op(codes, 11, BASE_D11_EXP, 1'b1, 0, 0);
    run_op(op);
    note($sformatf("peak: %0d symbols, %0d bytes in %0d cycles", codes.size(), op.stored.size(),
                   op.record_cycle - op.accept_cycle));
    $display("FIGURE peak_start_ns %0.1f", op.accept_ns + 40 * period_ns);
    $display("FIGURE peak_end_ns %0.1f", op.record_ns - 40 * period_ns);

    // Idle with the clock running
    wait_idle();
    step(300);
    idle_start = $realtime;
    step(int'(2200.0 / period_ns) + 1);
    $display("FIGURE idle_start_ns %0.1f", idle_start);
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    $display("FIGURE cycles %0d", cycle);
  endtask

  // Round trips through both tables
  task automatic test_round();
    int size = 9;
    longint comp_base;
    longint exp_base;
    int codes[$];
    int long_codes[$];
    cmp_job jobs[$];
    cmp_job back[$];
    byte unsigned texts[$][$];

    void'($value$plusargs("size=%d", size));
    comp_base = size == 13 ? BASE_D13_COMP : BASE_D9_COMP;
    exp_base = size == 13 ? BASE_D13_EXP : BASE_D9_EXP;
    codes = size == 13 ? d13_codes : d9_codes;
    long_codes = size == 13 ? d13_long : d9_long;

    for (int round = 0; round < 2; round++) begin
      note($sformatf("round %0d: compress with d%0d", round, size));
      configure(size, comp_base);
      jobs.delete();
      texts.delete();
      for (int i = 0; i < 4; i++) begin
        byte unsigned text[$];
        cmp_job job;
        make_text(text, rng.range(40, size == 13 ? 300 : 500), size, exp_base, codes, long_codes,
                  i == 3 ? 30 : 5);
        job = new_job(1'b0, text, 2 * text.size() + 8);
        if (i == 1) begin
          job.bit_offset = rng.range(1, 7);
          job.partial = rng.range(0, 127);
        end
        texts.push_back(text);
        jobs.push_back(job);
      end
      run_jobs(jobs, round == 0 ? 1'b0 : 1'b1);

      // Expand what the unit wrote
      note($sformatf("round %0d: expand with d%0d", round, size));
      configure(size, exp_base);
      back.delete();
      foreach (jobs[i]) begin
        cmp_job job = new_job(1'b1, jobs[i].target, texts[i].size());
        job.bit_offset = jobs[i].bit_offset;
        back.push_back(job);
      end

      // Add streams of random and longest strings
      for (int i = 0; i < 2; i++) begin
        int stream_codes[$];
        byte unsigned stream[$];
        cmp_job job;
        pick_codes(stream_codes, i == 0 ? codes : long_codes, i == 0 ? 120 : 12);
        pack_codes(stream, stream_codes, size, i * 3);
        job = new_job(1'b1, stream, output_length(stream_codes, size, exp_base));
        job.bit_offset = i * 3;
        back.push_back(job);
      end
      run_jobs(back, round == 0 ? 1'b0 : 1'b1);
      for (int i = 0; i < jobs.size(); i++) begin
        bit same = back[i].target.size() == texts[i].size();
        for (int k = 0; k < texts[i].size(); k++)
          if (k < back[i].target.size() && back[i].target[k] != texts[i][k]) same = 1'b0;
        if (!same) fail($sformatf("round trip %0d: %0d bytes back from %0d%s", i, back[i].target.size(),
                                  texts[i].size(), first_difference(back[i].target, texts[i])));
      end
      note($sformatf("round %0d: %0d operands back unchanged", round, jobs.size()));
    end
  endtask

  // L2 latency, order, credits and errors
  task automatic test_l2();
    int codes[$];
    cmp_job jobs[$];
    cmp_op op;
    byte unsigned text[$];

    l2_latency_min = 1;
    l2_latency_max = 120;
    credit_delay_min = 1;
    credit_delay_max = 150;

    // Neighbouring symbols of one line from a cold cache
    note("l2: cold cache, neighbouring symbols in one line");
    configure(9, BASE_D9_EXP);
    for (int group = 0; group < 24; group++) begin
      int first = 4 * rng.range(0, 127);
      for (int k = 0; k < 4; k++) if (valid_code(9, BASE_D9_EXP, first + k)) codes.push_back(first + k);
    end
    run_op(stream_op(codes, 9, BASE_D9_EXP, 1'b0, 0, 4));

    // Lanes that meet on one line at each short latency
    note("l2: lanes joining one line, latency 1 to 6");
    for (int latency = 1; latency <= 6; latency++) begin
      l2_latency_min = latency;
      l2_latency_max = latency;
      credit_delay_min = 1;
      credit_delay_max = 1;
      codes.delete();
      for (int group = 0; group < 10; group++) begin
        int first = 4 * rng.range(0, 127);
        for (int k = 0; k < 4; k++) begin
          int code = first + (k + group) % 4;
          if (valid_code(9, BASE_D9_EXP, code)) codes.push_back(code);
        end
        if (group % 3 == 0) codes.push_back(d9_codes[rng.range(0, d9_codes.size() - 1)]);
      end
      run_op(stream_op(codes, 9, BASE_D9_EXP, 1'b0, 0, 0));
    end
    l2_latency_min = 1;
    l2_latency_max = 120;
    credit_delay_min = 1;
    credit_delay_max = 150;
    codes.delete();

    // Fourth miss while three are open and the lookup port is idle
    // The first beat holds three codes and a part of the fourth, and the
    // last beat comes after the tag clear and the three requests, so the
    // fourth lane misses alone while the others wait for their lines.
    note("l2: fourth miss behind three open ones");
    l2_latency_min = 300;
    l2_latency_max = 300;
    credit_delay_min = 1;
    credit_delay_max = 1;
    codes.delete();
    while (codes.size() < 4) begin
      int code = d9_codes[rng.range(0, d9_codes.size() - 1)];
      bit fresh = 1'b1;
      foreach (codes[i]) if (codes[i] / 4 == code / 4) fresh = 1'b0;
      if (fresh) codes.push_back(code);
    end
    op = stream_op(codes, 9, BASE_D9_EXP, 1'b0, 0, 0);
    op.src_offset = 28;
    op.second_beat_delay = 400;
    wait_idle();
    l2_most_open = 0;
    run_op(op);
    note($sformatf("l2: %0d line requests open at most", l2_most_open));
    if (l2_most_open < 4) fail($sformatf("only %0d of four miss registers in use under a long L2 latency", l2_most_open));
    l2_latency_min = 1;
    l2_latency_max = 120;
    credit_delay_min = 1;
    credit_delay_max = 150;

    // Random latency and credit stalls on both directions
    note("l2: operands under random latency and credit stalls");
    for (int i = 0; i < 3; i++) begin
      int stream_codes[$];
      byte unsigned stream[$];
      cmp_job job;
      pick_codes(stream_codes, d9_codes, 80);
      pack_codes(stream, stream_codes, 9, 0);
      job = new_job(1'b1, stream, output_length(stream_codes, 9, BASE_D9_EXP));
      jobs.push_back(job);
    end
    run_jobs(jobs, 1'b0);
    configure(9, BASE_D9_COMP);
    jobs.delete();
    for (int i = 0; i < 3; i++) begin
      make_text(text, 250, 9, BASE_D9_EXP, d9_codes, d9_long, 10);
      jobs.push_back(new_job(1'b0, text, 600));
    end
    run_jobs(jobs, 1'b0);

    // Error on a symbol in the middle of an expansion
    note("l2: error response in the middle of an expansion");
    configure(9, BASE_D9_EXP);
    for (int trial = 0; trial < 3; trial++) begin
      pick_codes(codes, d9_codes, 40);
      op = stream_op(codes, 9, BASE_D9_EXP, 1'b0, 0, 0);
      memory.mark_error(BASE_D9_EXP, codes[20 + trial * 5]);
      run_op(op);
      note($sformatf("l2: error trial %0d ended %s after %0d bytes", trial, status_name(status_of(op)),
                     op.stored.size()));
      if (status_of(op) != STATUS_L2_ERROR) fail("expansion over an error line did not end with L2_ERROR");
      memory.clear_errors();
    end

    // Error on a line that two lanes wait on
    note("l2: error on a line shared by two symbols");
    pick_codes(codes, d9_codes, 30);
    for (int k = 0; k < 2; k++) begin
      int first = 4 * rng.range(16, 127);
      while (!valid_code(9, BASE_D9_EXP, first) || !valid_code(9, BASE_D9_EXP, first + 1))
        first = 4 * rng.range(16, 127);
      codes.insert(12, first + 1);
      codes.insert(12, first);
    end
    op = stream_op(codes, 9, BASE_D9_EXP, 1'b0, 0, 0);
    memory.mark_error(BASE_D9_EXP, codes[14]);
    run_op(op);
    if (status_of(op) != STATUS_L2_ERROR) fail("shared error line did not end with L2_ERROR");
    memory.clear_errors();

    // Error behind a target-full stop must not change the status
    note("l2: error behind a target-full stop");
    for (int trial = 0; trial < 3; trial++) begin
      int stop_at = 10 + trial;
      int fitting[$];
      pick_codes(codes, d9_codes, 24);
      for (int i = 0; i < stop_at; i++) fitting.push_back(codes[i]);
      codes[stop_at] = d9_long[0];
      op = stream_op(codes, 9, BASE_D9_EXP, 1'b0, 0, 0);
      op.tgt_len = output_length(fitting, 9, BASE_D9_EXP) + rng.range(0, 100);
      op.symbol_size = 9;
      op.dict_base = BASE_D9_EXP;

      // Mark only lines that no symbol up to the stop reads
      for (int i = stop_at + 1; i < codes.size(); i++) begin
        bit [63:0] address = (BASE_D9_EXP << 16) + 8 * codes[i];
        cmp_result probe;
        if (memory.is_error(address)) continue;
        memory.mark_error(BASE_D9_EXP, codes[i]);
        probe = cmp_reference::run(memory, op, -1);
        if (probe.status != STATUS_TARGET_FULL) memory.error_line.delete(address >> 5);
      end
      run_op(op);
      if (status_of(op) != STATUS_TARGET_FULL) fail("error behind a target-full stop changed the status");
      memory.clear_errors();
    end

    // Error in a compression walk
    note("l2: error response in a compression walk");
    configure(9, BASE_D9_COMP);
    make_text(text, 200, 9, BASE_D9_EXP, d9_codes, d9_long, 5);
    op = text_op(text, 1'b0, 600);
    op.symbol_size = 9;
    op.dict_base = BASE_D9_COMP;

    // Fail the line of the root that starts the middle symbol
    begin
      cmp_result probe;
      probe = cmp_reference::run(memory, op, -1);
      probe = cmp_reference::run(memory, op, probe.symbols / 2);
      memory.mark_error(BASE_D9_COMP, text[probe.src_done]);
    end
    run_op(op);
    note($sformatf("l2: compression ended %s after %0d source bytes", status_name(status_of(op)),
                   op.record[60:41]));
    if (status_of(op) != STATUS_L2_ERROR) fail("compression over an error line did not end with L2_ERROR");
    memory.clear_errors();

    // Recover with a clean cache
    note("l2: clean operands after the errors");
    jobs.delete();
    make_text(text, 300, 9, BASE_D9_EXP, d9_codes, d9_long, 5);
    jobs.push_back(new_job(1'b0, text, 700));
    run_jobs(jobs, 1'b0);
    note($sformatf("l2: %0d line requests, %0d error responses", l2_requests, l2_errors_sent));
  endtask

  // Back-pressure on every channel
  task automatic test_stall();
    cmp_job jobs[$];
    byte unsigned text[$];
    int codes[$];

    cmd_gap_percent = 50;
    ld_gap_percent = 60;
    st_ready_percent = 30;
    rsp_ready_percent = 25;

    // Queue several operands back to back
    note("stall: back-to-back compression under back-pressure");
    configure(9, BASE_D9_COMP);
    for (int i = 0; i < 6; i++) begin
      make_text(text, rng.range(20, 200), 9, BASE_D9_EXP, d9_codes, d9_long, 10);
      jobs.push_back(new_job(1'b0, text, 500));
    end
    fork
      run_jobs(jobs, 1'b0);
      begin
        step(300);
        hold_rsp_ready_low = 1'b1;
        step(400);
        hold_rsp_ready_low = 1'b0;
      end
    join

    note("stall: back-to-back expansion under back-pressure");
    configure(9, BASE_D9_EXP);
    jobs.delete();
    for (int i = 0; i < 6; i++) begin
      byte unsigned stream[$];
      pick_codes(codes, d9_codes, rng.range(10, 60));
      pack_codes(stream, codes, 9, 0);
      jobs.push_back(new_job(1'b1, stream, output_length(codes, 9, BASE_D9_EXP)));
    end
    fork
      run_jobs(jobs);
      begin
        step(200);
        hold_st_ready_low = 1'b1;
        step(300);
        hold_st_ready_low = 1'b0;
        step(100);
        hold_rsp_ready_low = 1'b1;
        step(300);
        hold_rsp_ready_low = 1'b0;
      end
    join

    // Offer the next command at every distance from the last record
    note("stall: commands arriving as the unit goes idle");
    set_default_channels();
    configure(9, BASE_D9_COMP);
    for (int gap = 0; gap < 40; gap += 2) begin
      make_text(text, rng.range(1, 24), 9, BASE_D9_EXP, d9_codes, d9_long, 10);
      run_op(text_op(text, 1'b1, 64));
      step(gap);
    end
  endtask

  // Interrupts at random points and reissue identity
  task automatic test_interrupt();
    cmp_job jobs[$];
    cmp_job job;
    byte unsigned text[$];
    int codes[$];

    note("interrupt: compression under random interrupts");
    interrupt_gap_max = 120;
    interrupt_storm = 1'b1;
    configure(9, BASE_D9_COMP);
    for (int i = 0; i < 4; i++) begin
      make_text(text, rng.range(150, 400), 9, BASE_D9_EXP, d9_codes, d9_long, 5);
      job = new_job(1'b0, text, 1000);
      if (i == 2) begin
        job.bit_offset = 3;
        job.partial = 5;
      end
      jobs.push_back(job);
    end
    run_jobs(jobs, 1'b0);

    note("interrupt: expansion under random interrupts");
    configure(9, BASE_D9_EXP);
    jobs.delete();
    for (int i = 0; i < 4; i++) begin
      byte unsigned stream[$];
      pick_codes(codes, i == 3 ? d9_long : d9_codes, i == 3 ? 10 : 100);
      pack_codes(stream, codes, 9, i);
      job = new_job(1'b1, stream, output_length(codes, 9, BASE_D9_EXP));
      job.bit_offset = i;
      jobs.push_back(job);
    end
    run_jobs(jobs);
    interrupt_storm = 1'b0;
    step(10);
    interrupt_level = 1'b0;

    // Request high when the operation starts
    note("interrupt: request high at the start");
    configure(9, BASE_D9_COMP);
    make_text(text, 120, 9, BASE_D9_EXP, d9_codes, d9_long, 5);
    job = new_job(1'b0, text, 400);
    interrupt_level = 1'b1;
    job_start(job, 1'b1);
    wait_op(job.current);
    note($sformatf("interrupt: record %s", show_record(job.current.record)));
    if (status_of(job.current) != STATUS_INTERRUPTED || job.current.record[60:41] != 0
        || job.current.record[40:21] != 0)
      fail($sformatf("request high at the start: %s", show_record(job.current.record)));

    // Interrupt, stay idle, then reissue in the cycle the request falls
    step(300);
    interrupt_level = 1'b0;
    job_advance(job);
    wait_op(job.current);
    if (status_of(job.current) == STATUS_INTERRUPTED)
      fail("reissue after the request fell was interrupted by a stale request");
    job_advance(job);

    note("interrupt: stop in mid-operation, idle, reissue");
    job = new_job(1'b0, text, 400);
    job_start(job, 1'b1);
    while (!job.current.first_taken) step(1);
    step(rng.range(20, 40));
    interrupt_level = 1'b1;
    wait_op(job.current);
    step(400);
    interrupt_level = 1'b0;
    job_advance(job);
    while (!job.finished) begin
      wait_op(job.current);
      if (status_of(job.current) == STATUS_INTERRUPTED) fail("reissue after idle was interrupted");
      job_advance(job);
    end
  endtask

  // Lengths, sizes and pieces at their limits
  task automatic test_limits();
    byte unsigned text[$];
    byte unsigned none[$];
    byte unsigned stream[$];
    int codes[$];
    cmp_job job;
    cmp_op op;
    cmp_op first;

    // Target full and reissue
    note("limits: target full, then reissue with more target");
    configure(9, BASE_D9_COMP);
    make_text(text, 300, 9, BASE_D9_EXP, d9_codes, d9_long, 5);
    job = new_job(1'b0, text, 37);
    job.tgt_final = 800;
    run_job(job, 1'b0);
    configure(9, BASE_D9_EXP);
    pick_codes(codes, d9_codes, 60);
    pack_codes(stream, codes, 9, 0);
    job = new_job(1'b1, stream, 41);
    job.tgt_final = output_length(codes, 9, BASE_D9_EXP);
    run_job(job);

    // Source that ends inside a symbol
    note("limits: expansion source ends inside a symbol");
    for (int cut = 1; cut < 4; cut++) begin
      pick_codes(codes, d9_codes, 20 + cut);
      pack_codes(stream, codes, 9, cut);
      repeat (cut) void'(stream.pop_back());
      op = make_op(1'b1, 1'b1, 1'b0, stream, 2000, cut, 0, rng.range(0, 31), rng.range(0, 31));
      run_op(op);
      if (status_of(op) != STATUS_DONE) fail("expansion of a cut stream did not end DONE");
    end
    pick_codes(codes, d9_codes, 90);
    pack_codes(stream, codes, 9, 0);
    job = new_job(1'b1, stream, output_length(codes, 9, BASE_D9_EXP));
    job.piece_ends = {37, stream.size()};
    run_job(job);

    // Zero lengths
    note("limits: zero source and target lengths");
    run_op(make_op(1'b1, 1'b1, 1'b0, none, 100, 0, 0, 3, 4));
    run_op(make_op(1'b1, 1'b1, 1'b0, stream, 0, 0, 0, 5, 6));
    configure(9, BASE_D9_COMP);
    run_op(make_op(1'b0, 1'b1, 1'b0, none, 10, 5, 8'h15, 0, 9));
    run_op(make_op(1'b0, 1'b1, 1'b1, none, 10, 6, 8'h2a, 0, 31));
    run_op(make_op(1'b0, 1'b1, 1'b0, none, 10, 0, 0, 0, 0));
    run_op(make_op(1'b0, 1'b1, 1'b0, text, 0, 0, 0, 7, 3));
    run_op(make_op(1'b0, 1'b1, 1'b0, text, 1, 0, 0, 7, 3));

    // Symbol sizes out of range
    note("limits: symbol sizes 8 and 14");
    configure(8, BASE_D9_COMP);
    op = text_op(text, 1'b1, 400);
    op.bit_offset = 2;
    op.partial = 7'h5f;
    run_op(op);
    configure(14, BASE_D9_EXP);
    run_op(make_op(1'b1, 1'b0, 1'b0, stream, 400, 4, 0, 1, 2));
    configure(0, BASE_D9_EXP);
    run_op(make_op(1'b1, 1'b1, 1'b0, none, 400, 0, 0, 1, 2));
    configure(9, BASE_D9_COMP);
    run_op(text_op(text, 1'b1, 800));

    // Pieces with more set
    note("limits: compression in pieces");
    for (int trial = 0; trial < 3; trial++) begin
      make_text(text, 260, 9, BASE_D9_EXP, d9_codes, d9_long, 5);
      job = new_job(1'b0, text, 600);
      job.piece_ends = {rng.range(1, 80), rng.range(81, 200), text.size()};
      run_job(job);
    end

    // Configuration packet behind a running operation
    note("limits: configuration packet behind a running operation");
    make_text(text, 400, 9, BASE_D9_EXP, d9_codes, d9_long, 5);
    first = text_op(text, 1'b1, 900);
    issue(first);
    configure(13, BASE_D13_EXP);
    pick_codes(codes, d13_codes, 40);
    op = stream_op(codes, 13, BASE_D13_EXP, 1'b0, 0, 0);
    hold_rsp_ready_low = 1'b1;
    issue(op);
    step(600);
    hold_rsp_ready_low = 1'b0;
    wait_op(op);
  endtask

  // Wait for a condition of the traffic, with a limit
  task automatic wait_for_phase(int phase, int limit);
    longint start = cycle;
    forever begin
      @(posedge clk);
      case (phase)
        0: if (cmd_valid && !cmd_ready) return;
        1: if (ld_valid && load_beat > 0) return;
        2: if (st_valid) return;
        3: if (rsp_valid) return;
        default: if (l2_pending.size() > 0) return;
      endcase
      if (cycle - start > limit) begin
        note($sformatf("reset: phase %0d not reached, reset anyway", phase));
        return;
      end
    end
  endtask

  // Resets in mid-traffic, while idle, and the first cycle after
  task automatic test_reset();
    string phases[5] = '{"command", "load", "store", "record", "line refill"};
    byte unsigned text[$];
    int codes[$];
    cmp_op op;

    for (int phase = 0; phase < 5; phase++) begin
      note($sformatf("reset: during %s traffic", phases[phase]));
      set_default_channels();
      if (phase == 4) begin
        l2_latency_min = 80;
        l2_latency_max = 200;
      end
      if (phase == 3) rsp_ready_percent = 0;
      configure(9, BASE_D9_COMP);
      make_text(text, 300, 9, BASE_D9_EXP, d9_codes, d9_long, 10);
      issue(text_op(text, 1'b0, 700));
      issue(text_op(text, 1'b1, 700));
      wait_for_phase(phase, 4000);
      apply_reset(rng.range(4, 9));

      // Offer a descriptor and its first beat in the first cycle after reset
      set_default_channels();
      cmd_gap_percent = 0;
      ld_gap_percent = 0;
      pick_codes(codes, d9_codes, 50);
      op = stream_op(codes, 9, 0, 1'b1, 0, 0);
      issue(op);
      release_reset();
      wait_op(op);
    end

    // Reset with the clock gate closed, then a cold cache
    note("reset: idle with the gate closed, table changed, reset");
    copy_table(BASE_D9_EXP, BASE_SCRATCH, 9);
    configure(9, BASE_SCRATCH);
    pick_codes(codes, d9_codes, 60);
    run_op(stream_op(codes, 9, BASE_SCRATCH, 1'b0, 0, 0));
    step(400);
    foreach (codes[i]) begin
      bit [63:0] entry = memory.entry(BASE_SCRATCH, codes[i]);
      entry[7:0] = entry[7:0] ^ 8'h5a;
      memory.write_entry(BASE_SCRATCH, codes[i], entry);
    end
    reset_unit(6);
    configure(9, BASE_SCRATCH);
    run_op(stream_op(codes, 9, BASE_SCRATCH, 1'b1, 0, 0));

    // Return the credits and offer a packet in the first cycles after reset
    note("reset: credits and a configuration packet in the first cycle");
    apply_reset(5);
    set_fast_channels();
    credit_after_reset_min = 0;
    credit_after_reset_spread = 0;
    l2_latency_min = 150;
    l2_latency_max = 150;
    configure(9, BASE_D9_EXP);
    pick_codes(codes, d9_codes, 80);
    op = stream_op(codes, 9, BASE_D9_EXP, 1'b1, 0, 0);
    issue(op);
    release_reset();
    l2_most_open = 0;
    wait_op(op);
    note($sformatf("reset: %0d line requests open at most with credits from the first cycle", l2_most_open));
    if (l2_most_open < 4) fail($sformatf("only %0d of four miss registers in use under a long L2 latency", l2_most_open));
    set_default_channels();

    // Pulse rst_n low for two edges, then for one, while idle, then compress and expand
    for (int low_edges = 2; low_edges >= 1; low_edges--) begin
      note($sformatf("reset: %0d-cycle pulse while idle with the gate closed", low_edges));
      wait_idle();
      step(300);
      reset_unit(low_edges - 1);
      configure(9, BASE_D9_COMP);
      make_text(text, 200, 9, BASE_D9_EXP, d9_codes, d9_long, 5);
      run_op(text_op(text, 1'b0, 600));
      configure(9, BASE_D9_EXP);
      pick_codes(codes, d9_codes, 40);
      run_op(stream_op(codes, 9, BASE_D9_EXP, 1'b0, 0, 0));
    end
  endtask

  // Directed hazard cases
  task automatic test_review();
    int codes[$];
    int stream_codes[$];
    byte unsigned text[$];
    cmp_op op;
    cmp_op next;
    cmp_job job;
    cmp_job jobs[$];
    int loop_a;
    int loop_b;
    int root;

    // Stale dictionary with keep clear and set
    note("review: dictionary changed between operations");
    copy_table(BASE_D9_EXP, BASE_SCRATCH, 9);
    configure(9, BASE_SCRATCH);
    pick_codes(codes, d9_codes, 50);
    run_op(stream_op(codes, 9, BASE_SCRATCH, 1'b0, 0, 0));
    foreach (codes[i]) begin
      bit [63:0] entry = memory.entry(BASE_SCRATCH, codes[i]);
      entry[7:0] = entry[7:0] + 8'd1;
      memory.write_entry(BASE_SCRATCH, codes[i], entry);
    end
    op = stream_op(codes, 9, BASE_SCRATCH, 1'b0, 0, 0);
    run_op(op);
    op = stream_op(codes, 9, BASE_SCRATCH, 1'b1, 0, 0);
    op.symbol_size = 9;
    op.dict_base = BASE_SCRATCH;
    op.alternate = cmp_reference::run(memory, op, -1);
    foreach (codes[i]) begin
      bit [63:0] entry = memory.entry(BASE_SCRATCH, codes[i]);
      entry[7:0] = entry[7:0] + 8'd1;
      memory.write_entry(BASE_SCRATCH, codes[i], entry);
    end
    run_op(op);

    // Looping parent in the expansion table
    note("review: looping parent chain");
    copy_table(BASE_D9_EXP, BASE_SCRATCH, 9);
    loop_a = d9_codes[0];
    loop_b = d9_codes[1];
    memory.write_entry(BASE_SCRATCH, loop_a, {3'd2, 1'b1, 13'(loop_b), 7'd6, 40'h41_42_43_44_45});
    memory.write_entry(BASE_SCRATCH, loop_b, {3'd3, 1'b1, 13'(loop_a), 7'd3, 40'h46_47_48_49_4a});
    for (int trial = 0; trial < 2; trial++) begin
      pick_codes(codes, d9_codes, 30);
      codes.insert(trial == 0 ? 12 : 0, loop_a);
      op = stream_op(codes, 9, BASE_SCRATCH, trial == 1, 0, 0);
      op.tgt_len = 4000;
      issue(op);
      if (trial == 1) begin
        while (!op.first_taken) step(1);
        step(8);
        interrupt_level = 1'b1;
      end
      wait_op(op);
      interrupt_level = 1'b0;
      note($sformatf("review: looping parent ended %s", status_name(status_of(op))));
      if (trial == 0 && status_of(op) != STATUS_DICT_ERROR) fail("looping parent did not end with DICT_ERROR");
    end

    // Looping sibling descriptors in the compression table
    note("review: looping sibling chain");
    copy_table(BASE_D9_COMP, BASE_SCRATCH_2, 9);
    root = 8'h7e;
    memory.write_entry(BASE_SCRATCH_2, root, {2'b10, 5'b0, 1'b1, 3'b0, 13'(root), 40'h0});
    configure(9, BASE_SCRATCH_2);
    for (int trial = 0; trial < 2; trial++) begin
      make_text(text, 80, 9, BASE_D9_EXP, d9_codes, d9_long, 5);
      foreach (text[i]) if (text[i] == root) text[i] = 8'h20;
      text[trial == 0 ? 40 : 0] = root;
      op = text_op(text, trial == 1, 400);
      issue(op);

      // Raise the request while the walker is inside the chain
      if (trial == 1) begin
        while (!op.first_taken) step(1);
        step(40);
        interrupt_level = 1'b1;
      end
      wait_op(op);
      interrupt_level = 1'b0;
      note($sformatf("review: looping sibling chain ended %s", status_name(status_of(op))));
      if (status_of(op) != STATUS_DICT_ERROR) fail("looping sibling chain did not end with DICT_ERROR");
    end

    // Walk error while the packer holds the symbol before it
    review_walk_error_held();

    // Chain failures in every tracker slot
    review_chain_failures();

    // Operation that ends before its first load beat arrives
    note("review: stop before the marked beat, next operation queued");
    configure(9, BASE_D9_COMP);
    jobs.delete();
    make_text(text, 200, 9, BASE_D9_EXP, d9_codes, d9_long, 5);
    job = new_job(1'b0, text, 600);
    job.first_beat_delay = 60;
    jobs.push_back(job);
    make_text(text, 150, 9, BASE_D9_EXP, d9_codes, d9_long, 5);
    jobs.push_back(new_job(1'b0, text, 600));
    interrupt_level = 1'b1;
    fork
      run_jobs(jobs);
      begin
        while (!jobs[0].ops[0].done) step(1);
        interrupt_level = 1'b0;
      end
    join
    if (status_of(jobs[0].ops[0]) != STATUS_INTERRUPTED) fail("first operation was not stopped at its start");

    // Store beats of the next operation wait for the record
    note("review: next operation runs while a record waits");
    configure(9, BASE_D9_EXP);
    pick_codes(codes, d9_codes, 40);
    op = stream_op(codes, 9, BASE_D9_EXP, 1'b1, 0, 0);
    pick_codes(stream_codes, d9_codes, 40);
    next = stream_op(stream_codes, 9, BASE_D9_EXP, 1'b1, 0, 0);
    hold_rsp_ready_low = 1'b1;
    issue(op);
    issue(next);
    step(800);
    hold_rsp_ready_low = 1'b0;
    wait_op(next);

    // Descriptor and first beat together on a stopped unit
    note("review: descriptor and first beat in one cycle after idle");
    step(400);
    cmd_gap_percent = 0;
    ld_gap_percent = 0;
    run_op(stream_op(codes, 9, BASE_D9_EXP, 1'b1, 0, 0));
    set_default_channels();

    // Early end with the next descriptor queued
    note("review: target full with beats left and the next descriptor queued");
    configure(9, BASE_D9_COMP);
    make_text(text, 600, 9, BASE_D9_EXP, d9_codes, d9_long, 5);
    op = text_op(text, 1'b1, 20);
    fill_target(op, 9, BASE_D9_COMP);
    issue(op);
    make_text(text, 100, 9, BASE_D9_EXP, d9_codes, d9_long, 5);
    next = text_op(text, 1'b1, 300);
    issue(next);
    wait_op(next);
    if (status_of(op) != STATUS_TARGET_FULL) fail("short target did not end TARGET_FULL");
    configure(9, BASE_D9_EXP);
    pick_codes(codes, d9_codes, 200);
    op = stream_op(codes, 9, BASE_D9_EXP, 1'b1, 0, 0);
    op.tgt_len = 30;
    fill_target(op, 9, BASE_D9_EXP);
    issue(op);
    next = stream_op(stream_codes, 9, BASE_D9_EXP, 1'b1, 0, 0);
    issue(next);
    wait_op(next);

    // Split source gives the unsplit output
    note("review: source split over two pieces");
    configure(9, BASE_D9_COMP);
    make_text(text, 300, 9, BASE_D9_EXP, d9_codes, d9_long, 5);
    job = new_job(1'b0, text, 700);
    job.piece_ends = {150, text.size()};
    run_job(job);
    configure(9, BASE_D9_EXP);
    pick_codes(codes, d9_codes, 70);
    pack_codes(text, codes, 9, 0);
    job = new_job(1'b1, text, output_length(codes, 9, BASE_D9_EXP));
    job.piece_ends = {text.size() / 2, text.size()};
    run_job(job);

    // Reset with the gate closed
    note("review: reset with the gate closed");
    step(400);
    reset_unit(5);
    pick_codes(codes, d9_codes, 30);
    run_op(stream_op(codes, 9, 0, 1'b1, 0, 0));

    // Line requests after a parent error, last so that the steps above keep their draws
    review_error_requests();
  endtask

  // Shrink the target until the model ends TARGET_FULL with source beats left
  // A compressible text can fit a short target whole, so the length that the
  // step asks for is only an upper bound. At least two whole beats must follow
  // the beat of the stop point, so that beats are still offered after the end.
  function automatic void fill_target(cmp_op op, int size, longint base);
    int asked = op.tgt_len;
    op.symbol_size = size;
    op.dict_base = base;
    for (; op.tgt_len > 0; op.tgt_len--) begin
      cmp_result expected = cmp_reference::run(memory, op, -1);
      int stop_beat = (op.src_offset + expected.src_done) / 32;
      if (expected.status == STATUS_TARGET_FULL && stop_beat + 2 < op.beats()) begin
        note($sformatf("review: %0d-byte target (%0d asked), model ends TARGET_FULL in source beat %0d of %0d",
                       op.tgt_len, asked, stop_beat, op.beats()));
        return;
      end
    end
    fail($sformatf("review: no target length fills with source beats left, %0d source bytes", op.src_len));
  endfunction

  // Dictionary error in a walk while the target holds every earlier symbol
  // The store channel is held low from the start, so the walker stops with
  // one symbol waiting at the packer. The error symbol is moved over the
  // fill point by the length of a prefix of one-byte symbols. Root 0x7d
  // points past the table and root 0x7e is the looping sibling chain above.
  task automatic review_walk_error_held();
    byte unsigned text[$];
    cmp_op op;
    int ended = 0;

    note("review: walk error behind a symbol held by the packer");
    for (int i = 0; i < 8; i++)
      memory.write_entry(BASE_SCRATCH_2, 8'hf0 + i, {2'b01, 5'b0, 1'b0, 3'b0, 13'd0, 40'h0});
    memory.write_entry(BASE_SCRATCH_2, 8'h7d, {2'b10, 5'b0, 1'b1, 3'b0, 13'd600, 40'h0});
    configure(9, BASE_SCRATCH_2);
    for (int prefix = 48; prefix < 76; prefix++) begin
      text.delete();
      repeat (prefix) text.push_back(8'hf0 + 8'(rng.range(0, 7)));
      text.push_back(prefix % 4 == 3 ? 8'h7e : 8'h7d);
      repeat (8) text.push_back(8'hf0 + 8'(rng.range(0, 7)));
      op = make_op(1'b0, prefix > 48, 1'b0, text, 200, 0, 0, 0, 0);
      hold_st_ready_low = 1'b1;
      issue(op);
      while (!op.first_taken) step(1);
      step(prefix % 4 == 3 ? 900 : 300);
      hold_st_ready_low = 1'b0;
      wait_op(op);
      if (status_of(op) != STATUS_DICT_ERROR)
        fail($sformatf("walk error after %0d symbols ended %s", prefix, status_name(status_of(op))));
      else ended++;
    end
    note($sformatf("review: %0d walk errors behind a held symbol", ended));
  endtask

  // Dictionary error on a parent entry, with the failing symbol in each slot
  // Long strings ahead keep earlier symbols in flight when the chain fails,
  // and the next operation is queued behind it.
  task automatic review_chain_failures();
    int codes[$];
    int stream_codes[$];
    int broken[$];
    cmp_op op;
    cmp_op next;

    note("review: parent errors in every slot");
    copy_table(BASE_D9_EXP, BASE_SCRATCH, 9);
    foreach (d9_codes[i]) begin
      bit [63:0] entry = memory.entry(BASE_SCRATCH, d9_codes[i]);
      if (entry[60] && broken.size() < 2) broken.push_back(d9_codes[i]);
    end
    if (broken.size() < 2) begin
      fail("no multi-entry strings for the parent errors");
      return;
    end

    // Point one parent out of range and break the span of the other
    begin
      bit [63:0] entry = memory.entry(BASE_SCRATCH, broken[0]);
      entry[59:47] = 13'd700;
      memory.write_entry(BASE_SCRATCH, broken[0], entry);
      entry = memory.entry(BASE_SCRATCH, broken[1]);
      entry[46:40] = entry[46:40] + 7'd1;
      memory.write_entry(BASE_SCRATCH, broken[1], entry);
    end
    configure(9, BASE_SCRATCH);
    for (int trial = 0; trial < 32; trial++) begin

      // Mix long strings with single-entry ones from the front of the list
      codes.delete();
      repeat (8 + trial % 16) codes.push_back(rng.chance(50) ? d9_long[rng.range(0, d9_long.size() - 1)]
                                                              : d9_codes[rng.range(0, 63)]);
      codes.push_back(broken[trial % 2]);
      repeat (12) codes.push_back(d9_long[rng.range(0, d9_long.size() - 1)]);
      op = stream_op(codes, 9, BASE_SCRATCH, trial > 0, 0, 0);
      op.tgt_len = 4000;
      issue(op);
      pick_codes(stream_codes, d9_codes, 24);
      next = stream_op(stream_codes, 9, BASE_SCRATCH, 1'b1, 0, 0);
      next.tgt_len = 4000;
      issue(next);
      wait_op(next);
      if (status_of(op) != STATUS_DICT_ERROR)
        fail($sformatf("parent error at symbol %0d ended %s", 8 + trial % 16, status_name(status_of(op))));
    end
  endtask

  // Line requests after a parent error on a cold cache
  // Symbol 0 is a chain of 20 entries, each on a line of its own, so it stays
  // in flight long after symbol 1 fails the span rule on its parent. Symbols 2
  // and 3 have one parent each, which keeps every lane busy until that parent
  // arrives, and single-entry symbols follow. No two symbols share a line, so
  // a symbol taken after the error shows as a request for a line of its own.
  task automatic review_error_requests();
    int codes[$];
    cmp_op op;
    int latencies[2] = '{40, 90};

    note("review: line requests after a parent error");
    copy_table(BASE_D9_EXP, BASE_SCRATCH, 9);
    memory.write_entry(BASE_SCRATCH, 256, {3'd5, 1'b0, 4'd0, 56'h20_6f_6c_6c_65_68});
    for (int i = 1; i < 20; i++)
      memory.write_entry(BASE_SCRATCH, 256 + 4 * i, {3'd5, 1'b1, 13'(256 + 4 * (i - 1)), 7'(5 * i), 40'(64'h61_62_63_64_65 + i)});
    memory.write_entry(BASE_SCRATCH, 400, {3'd3, 1'b1, 13'd408, 7'd6, 40'h78_79_7a});
    memory.write_entry(BASE_SCRATCH, 408, {3'd5, 1'b0, 4'd0, 56'h70_71_72_73_74});
    for (int i = 0; i < 2; i++) begin
      memory.write_entry(BASE_SCRATCH, 416 + 16 * i, {3'd2, 1'b1, 13'(424 + 16 * i), 7'd5, 40'h4b_4c});
      memory.write_entry(BASE_SCRATCH, 424 + 16 * i, {3'd5, 1'b0, 4'd0, 56'h41_42_43_44_45});
    end
    for (int i = 0; i < 10; i++)
      memory.write_entry(BASE_SCRATCH, 448 + 4 * i, {3'(1 + i % 7), 1'b0, 4'd0, 56'(64'h30_31_32_33_34_35_36 + i)});
    codes = {332, 400, 416, 432};
    for (int i = 0; i < 10; i++) codes.push_back(448 + 4 * i);
    configure(9, BASE_SCRATCH);
    foreach (latencies[trial]) begin
      l2_latency_min = latencies[trial];
      l2_latency_max = latencies[trial];
      credit_delay_min = 1;
      credit_delay_max = 1;
      op = stream_op(codes, 9, BASE_SCRATCH, 1'b0, 0, 0);
      op.tgt_len = 4000;
      run_op(op);
      if (status_of(op) != STATUS_DICT_ERROR)
        fail($sformatf("parent error behind a long chain ended %s", status_name(status_of(op))));
    end
    set_default_channels();
  endtask

  // Golden cases of the Python model
  task automatic test_vectors();
    string names[] = '{"c9_basic", "c13_long", "e9_basic", "e13_multi", "c9_tfull", "c9_piece",
                       "e9_dicterr", "c9_resume", "c9_steps", "c9_flush", "e9_tfull"};
    bit model_only = test_name == "model";
    set_fast_channels();
    foreach (names[n]) begin
      bit [63:0] commands[0:1];
      bit [31:0] lengths[0:1];
      bit [63:0] record_word[0:0];
      bit [7:0] bytes[0:65535];
      bit [63:0] words[0:8191];
      string path = {"tests/cases/", names[n]};
      cmp_op op = new();
      cmp_result golden = new();
      cmp_result model;
      int size;
      longint base;

      // Read the case
      foreach (commands[i]) commands[i] = 64'h0;
      foreach (lengths[i]) lengths[i] = 32'h0;
      foreach (words[i]) words[i] = 64'h0;
      record_word[0] = 64'h0;
      $readmemh({path, ".cmd.hex"}, commands);
      $readmemh({path, ".len.hex"}, lengths);
      $readmemh({path, ".rsp.hex"}, record_word);
      $readmemh({path, ".dict.hex"}, words);
      size = int'(commands[0][62:59]);
      base = longint'(commands[0][58:29]);
      for (int i = 0; i < (1 << size); i++) memory.write_entry(base, i, words[i]);
      op.expand = commands[1][62];
      op.keep = 1'b0;
      op.more = commands[1][60];
      op.src_len = int'(commands[1][59:40]);
      op.tgt_len = int'(commands[1][39:20]);
      op.bit_offset = int'(commands[1][19:17]);
      op.partial = int'(commands[1][16:10]);
      op.src_offset = int'(commands[1][9:5]);
      op.tgt_offset = int'(commands[1][4:0]);
      op.symbol_size = size;
      op.dict_base = base;
      if (op.src_len != int'(lengths[0])) fail($sformatf("%s: source length %0d in the descriptor, %0d in the length file",
                                                         names[n], op.src_len, lengths[0]));
      if (lengths[0] > 0) begin
        $readmemh({path, ".src.hex"}, bytes, 0, int'(lengths[0]) - 1);
        for (int i = 0; i < int'(lengths[0]); i++) op.src.push_back(bytes[i]);
      end
      if (lengths[1] > 0) begin
        $readmemh({path, ".out.hex"}, bytes, 0, int'(lengths[1]) - 1);
        for (int i = 0; i < int'(lengths[1]); i++) golden.out.push_back(bytes[i]);
      end
      golden.status = int'(record_word[0][63:61]);
      golden.src_done = int'(record_word[0][60:41]);
      golden.tgt_done = int'(record_word[0][40:21]);
      golden.bit_offset = int'(record_word[0][20:18]);
      golden.partial = int'(record_word[0][17:11]);

      // Compare the bench model with the golden case
      model = cmp_reference::run(memory, op, -1);
      if (model.record() != record_word[0] || model.out != golden.out)
        fail($sformatf("%s: bench model gives %s and %0d bytes, golden %s and %0d bytes%s", names[n], model.show(),
                       model.out.size(), golden.show(), golden.out.size(), first_difference(model.out, golden.out)));
      else note($sformatf("%s: bench model agrees, %s", names[n], golden.show()));
      if (model_only) continue;

      // Run the case on the unit
      command_words.push_back(commands[0]);
      command_ops.push_back(null);
      config_size = size;
      config_base = base;
      op.expected = golden;
      run_op(op);
    end
  endtask

  // Test sequence
  task automatic run_test();
    note($sformatf("%s: seed %0d, period %0.3f ns", test_name, seed, period_ns));
    if (test_name != "vectors" && test_name != "model") load_dictionaries();
    reset_active = 1'b1;
    step(8);
    release_reset();
    case (test_name)
      "workload": test_workload();
      "round": test_round();
      "l2": test_l2();
      "stall": test_stall();
      "interrupt": test_interrupt();
      "limits": test_limits();
      "reset": test_reset();
      "review": test_review();
      "vectors": test_vectors();
      "model": test_vectors();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_idle();
    step(20);
    if (l2_pending.size() > 0) fail($sformatf("%0d line requests still open at the end", l2_pending.size()));
    finish_run();
  endtask

  initial begin
    setup();
    fork
      run_clock();
      run_scan_clock();
      run_cycles();
      run_interrupts();
      run_test();
    join_none
  end

endmodule
