// Cache unit testbench

module cache_tb;

  localparam int REQS = 5;
  localparam int TIMEOUT = 5000;

  logic                clk = 1'b0;
  logic                rst_n = 1'b0;
  logic                reset = 1'b1;
  logic [REQS-1:0]     req_valid = '0;
  logic [REQS*13-1:0]  req_index;
  logic [12:0]         index_reg [REQS];
  logic [REQS-1:0]     req_ready;
  logic [REQS-1:0]     rsp_valid;
  logic [REQS*64-1:0]  rsp_entry;
  logic [REQS-1:0]     rsp_error;
  logic                cache_clear = 1'b0;
  logic                cache_clearing;
  logic                cache_idle;
  logic                credits_away;
  logic [45:16]        cfg_dict_base = 30'h1234_5678;
  logic                l2_req_valid;
  logic [45:5]         l2_req_addr;
  logic [1:0]          l2_req_tag;
  logic                l2_req_credit = 1'b0;
  logic                l2_rsp_valid = 1'b0;
  logic [1:0]          l2_rsp_tag = '0;
  logic [255:0]        l2_rsp_data = '0;
  logic                l2_rsp_error = 1'b0;

  always #1 clk = ~clk;

  for (genvar r = 0; r < REQS; r++) begin : g_index
    assign req_index[13 * r +: 13] = index_reg[r];
  end

  // Unit reset, two registers behind rst_n as on the free-running branch
  logic reset_early = 1'b1;

  always @(posedge clk) begin
    reset_early <= !rst_n;
    reset <= reset_early;
  end

  cmp_cache #(
    .REQS (REQS)
  ) dut (
    .clk            (clk),
    .reset          (reset),
    .rst_n          (rst_n),
    .req_valid      (req_valid),
    .req_index      (req_index),
    .req_ready      (req_ready),
    .rsp_valid      (rsp_valid),
    .rsp_entry      (rsp_entry),
    .rsp_error      (rsp_error),
    .cache_clear    (cache_clear),
    .cache_clearing (cache_clearing),
    .cache_idle     (cache_idle),
    .credits_away   (credits_away),
    .cfg_dict_base  (cfg_dict_base),
    .l2_req_valid   (l2_req_valid),
    .l2_req_addr    (l2_req_addr),
    .l2_req_tag     (l2_req_tag),
    .l2_req_credit  (l2_req_credit),
    .l2_rsp_valid   (l2_rsp_valid),
    .l2_rsp_tag     (l2_rsp_tag),
    .l2_rsp_data    (l2_rsp_data),
    .l2_rsp_error   (l2_rsp_error)
  );

  // Cycle count, advanced between edges so that every process sees one value
  longint cycle = 0;

  always @(negedge clk) begin
    cycle <= cycle + 1;
  end

  // Dictionary contents, changed by the salt as a keep=0 operation may do
  logic [15:0] salt = 16'h5a5a;

  function automatic logic [63:0] entry_of(logic [45:3] word);
    logic [63:0] x;
    x = {21'd0, word} ^ {salt, 48'd0};
    x = x * 64'h9e37_79b9_7f4a_7c15;
    return x ^ (x >> 29);
  endfunction

  function automatic logic [45:5] line_of(logic [12:0] index);
    return {cfg_dict_base, index[12:2]};
  endfunction

  // L2 model settings
  bit     hold = 1'b0;
  int     error_percent = 0;
  int     latency_max = 40;
  int     credit_delay_max = 30;

  // L2 model state
  bit            pending [4];
  bit            released [4];
  bit            fail [4];
  logic [45:5]   pending_line [4];
  longint        due [4];
  int            unit_credits = 0;
  int            credits_to_grant = 0;
  longint        credit_due [$];
  int            requests = 0;
  int            responses = 0;
  int            error_responses = 0;
  int            request_count [logic [45:5]];
  bit            line_failed [logic [45:5]];
  bit            refill_next = 1'b0;
  bit            refill_soon = 1'b0;
  longint        last_refill = -100;
  bit            force_error = 1'b0;

  function automatic int pick(int low, int high);
    return low + int'($urandom_range(high - low));
  endfunction

  // Take requests, answer them out of order, return credits
  always @(posedge clk) begin
    int choices [$];
    int chosen;
    logic [255:0] data;

    if (refill_next) begin
      last_refill = cycle;
      if (req_ready != '0) begin
        $fatal(1, "cache_tb: grant in the refill cycle %0d", cycle);
      end
    end
    refill_next = refill_soon;
    refill_soon = l2_rsp_valid && rst_n;

    if (!rst_n) begin
      for (int t = 0; t < 4; t++) begin
        pending[t] = 1'b0;
        released[t] = 1'b0;
      end
      unit_credits = 0;
      credits_to_grant = 4;
      credit_due.delete();
      l2_rsp_valid <= 1'b0;
      l2_req_credit <= 1'b0;
    end else begin
      if (l2_req_valid) begin
        if (unit_credits <= 0) begin
          $fatal(1, "cache_tb: request without a credit at cycle %0d", cycle);
        end
        if (pending[l2_req_tag]) begin
          $fatal(1, "cache_tb: tag %0d reused while outstanding", l2_req_tag);
        end
        for (int t = 0; t < 4; t++) begin
          if (pending[t] && pending_line[t] == l2_req_addr) begin
            $fatal(1, "cache_tb: second request for line %h", l2_req_addr);
          end
        end
        unit_credits--;
        requests++;
        if (request_count.exists(l2_req_addr)) begin
          request_count[l2_req_addr]++;
        end else begin
          request_count[l2_req_addr] = 1;
        end
        pending[l2_req_tag] = 1'b1;
        released[l2_req_tag] = 1'b0;
        pending_line[l2_req_tag] = l2_req_addr;
        due[l2_req_tag] = cycle + longint'(pick(1, latency_max));
        fail[l2_req_tag] = force_error || (pick(0, 99) < error_percent);
        credit_due.push_back(cycle + longint'(pick(0, credit_delay_max)));
      end

      choices.delete();
      for (int t = 0; t < 4; t++) begin
        if (pending[t] && (hold ? released[t] : due[t] <= cycle)) begin
          choices.push_back(t);
        end
      end
      if (choices.size() > 0) begin
        chosen = choices[pick(0, choices.size() - 1)];
        for (int b = 0; b < 4; b++) begin
          data[64 * b +: 64] = entry_of({pending_line[chosen], 2'(b)});
        end
        if (fail[chosen]) begin
          data = {8{$urandom()}};
          error_responses++;
        end
        line_failed[pending_line[chosen]] = fail[chosen];
        pending[chosen] = 1'b0;
        released[chosen] = 1'b0;
        responses++;
        l2_rsp_valid <= 1'b1;
        l2_rsp_tag <= 2'(chosen);
        l2_rsp_data <= data;
        l2_rsp_error <= fail[chosen];
      end else begin
        l2_rsp_valid <= 1'b0;
        l2_rsp_tag <= 2'(pick(0, 3));
        l2_rsp_data <= {8{$urandom()}};
        l2_rsp_error <= 1'b0;
      end

      if (credits_to_grant > 0 && pick(0, 3) != 0) begin
        credits_to_grant--;
        unit_credits++;
        l2_req_credit <= 1'b1;
      end else if (credit_due.size() > 0 && credit_due[0] <= cycle && credits_to_grant == 0) begin
        void'(credit_due.pop_front());
        unit_credits++;
        l2_req_credit <= 1'b1;
      end else begin
        l2_req_credit <= 1'b0;
      end
    end
  end

  // Requesters: hold each request until granted, then expect exactly one entry
  bit           automatic_mode [REQS];
  int           want [REQS][$];
  bit           outstanding [REQS];
  logic [12:0]  asked [REQS];
  longint       granted_at [REQS];
  longint       answered_at [REQS];
  bit           answered_error [REQS];
  int           lookups = 0;
  int           errors_seen = 0;
  int           hits_fast = 0;
  int           grants [REQS];
  int           pool_kind = 0;

  function automatic logic [12:0] random_index(int kind);
    logic [12:0] index;
    index = 13'($urandom());
    case (kind)
      // Few lines on two sets: collisions and evictions
      0: begin
        index[9:3] = 7'd0;
        index[12:10] = 3'(pick(0, 3));
      end
      // Whole dictionary
      1: begin
      end
      // One line
      default: begin
        index[12:2] = 11'h155;
      end
    endcase
    return index;
  endfunction

  always @(posedge clk) begin
    logic [63:0] entry;
    logic [12:0] next_index;

    for (int r = 0; r < REQS; r++) begin
      if (!rst_n || reset) begin
        outstanding[r] = 1'b0;
        req_valid[r] <= 1'b0;
        want[r].delete();
      end else begin
        if (req_valid[r] && req_ready[r]) begin
          if (outstanding[r]) begin
            $fatal(1, "cache_tb: requester %0d granted twice", r);
          end
          outstanding[r] = 1'b1;
          asked[r] = req_index[13 * r +: 13];
          granted_at[r] = cycle;
          grants[r]++;
          lookups++;
          req_valid[r] <= 1'b0;
        end else if (rsp_valid[r]) begin
          if (!outstanding[r]) begin
            $fatal(1, "cache_tb: entry for requester %0d without a lookup", r);
          end
          entry = rsp_entry[64 * r +: 64];
          if (rsp_error[r]) begin
            if (!line_failed.exists(line_of(asked[r])) || !line_failed[line_of(asked[r])]) begin
              $fatal(1, "cache_tb: requester %0d got an error its line never had", r);
            end
            errors_seen++;
          end else if (entry !== entry_of({cfg_dict_base, asked[r]})) begin
            $fatal(1, "cache_tb: requester %0d index %h got %h, expected %h", r, asked[r], entry, entry_of({cfg_dict_base, asked[r]}));
          end
          if (granted_at[r] + 1 == cycle) begin
            hits_fast++;
          end
          answered_at[r] = cycle;
          answered_error[r] = rsp_error[r];
          outstanding[r] = 1'b0;
        end else if (!req_valid[r] && !outstanding[r]) begin
          if (want[r].size() > 0) begin
            req_valid[r] <= 1'b1;
            next_index = 13'(want[r][0]);
            want[r].delete(0);
            index_reg[r] <= next_index;
          end else if (automatic_mode[r] && pick(0, 3) == 0) begin
            req_valid[r] <= 1'b1;
            index_reg[r] <= random_index(pool_kind);
          end
        end

        if (outstanding[r] && cycle - granted_at[r] > longint'(TIMEOUT)) begin
          $fatal(1, "cache_tb: requester %0d waits forever for index %h", r, asked[r]);
        end
      end
    end
  end

  // Port rules checked every cycle
  always @(posedge clk) begin
    if (rst_n && !reset) begin
      if ($isunknown({req_ready, rsp_valid, rsp_error, cache_clearing, cache_idle, credits_away, l2_req_valid})) begin
        $fatal(1, "cache_tb: unknown control output at cycle %0d", cycle);
      end
      for (int m = 0; m < 4; m++) begin
        if (dut.lookup_valid && dut.line_match[m] != (dut.miss_valid[m] && dut.miss_line[m] == line_of(dut.lookup_index))) begin
          $fatal(1, "cache_tb: forwarded miss match differs from the address compare at cycle %0d", cycle);
        end
      end
      if (cache_clearing && req_ready != '0) begin
        $fatal(1, "cache_tb: grant during the tag clear");
      end
      if ($countones(req_ready) > 1) begin
        $fatal(1, "cache_tb: two grants in one cycle");
      end
      if ((req_ready & ~req_valid) != '0) begin
        $fatal(1, "cache_tb: grant without a request");
      end
    end
  end

  // Sequencing tasks
  task automatic cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic lookup(int r, logic [12:0] index);
    @(negedge clk);
    want[r].push_back(int'(index));
  endtask

  task automatic wait_quiet();
    longint start;
    start = cycle;
    forever begin
      @(posedge clk);
      if (all_quiet()) begin
        break;
      end
      if (cycle - start > 20 * TIMEOUT) begin
        $fatal(1, "cache_tb: traffic never drains");
      end
    end
    cycles(3);
    if (!cache_idle) begin
      $fatal(1, "cache_tb: cache_idle low with nothing outstanding");
    end
  endtask

  function automatic bit all_quiet();
    for (int r = 0; r < REQS; r++) begin
      if (outstanding[r] || req_valid[r] || want[r].size() > 0) begin
        return 1'b0;
      end
    end
    for (int t = 0; t < 4; t++) begin
      if (pending[t]) begin
        return 1'b0;
      end
    end
    return !l2_rsp_valid;
  endfunction

  task automatic wait_credits();
    longint start;
    start = cycle;
    while (credits_away) begin
      @(posedge clk);
      if (cycle - start > 1000) begin
        $fatal(1, "cache_tb: credits never all returned");
      end
    end
  endtask

  task automatic wait_pending(logic [45:5] line, output int tag);
    longint start;
    start = cycle;
    tag = -1;
    while (tag < 0) begin
      @(posedge clk);
      for (int t = 0; t < 4; t++) begin
        if (pending[t] && pending_line[t] == line) begin
          tag = t;
        end
      end
      if (cycle - start > 1000) begin
        $fatal(1, "cache_tb: request for line %h never sent", line);
      end
    end
  endtask

  task automatic do_reset();
    @(negedge clk);
    rst_n = 1'b0;
    cycles(6);
    @(negedge clk);
    rst_n = 1'b1;
    cycles(3);
    if (!cache_clearing) begin
      $fatal(1, "cache_tb: no tag clear after reset");
    end
    while (cache_clearing) begin
      @(posedge clk);
    end
  endtask

  task automatic set_automatic(bit on);
    for (int r = 0; r < REQS; r++) begin
      automatic_mode[r] = on;
    end
  endtask

  // Lookup of requester 2 against the refill of the same line, at a given distance
  task automatic refill_race(int distance, logic [12:0] index, output int relation);
    int tag;
    logic [45:5] line;
    longint refill_cycle;

    line = line_of(index);
    hold = 1'b1;
    lookup(1, index);
    wait_pending(line, tag);
    cycles(2);
    for (int n = 0; n < 16; n++) begin
      @(negedge clk);
      if (n == 8) begin
        released[tag] = 1'b1;
      end
      if (n == 8 + distance) begin
        want[2].push_back(int'(index));
      end
    end
    wait_quiet();
    hold = 1'b0;
    refill_cycle = last_refill;
    relation = int'(granted_at[2] + 1 - refill_cycle);
    if (request_count[line] != 1) begin
      $fatal(1, "cache_tb: line %h requested %0d times", line, request_count[line]);
    end
    if (answered_error[1] || answered_error[2]) begin
      $fatal(1, "cache_tb: error in a refill race");
    end
    $display("cache_tb: race distance %0d: lookup cycle R at refill %0d, requests %0d", distance, relation, request_count[line]);
  endtask

  // Test sequence
  initial begin
    int relation;
    bit seen [int];
    int seed;
    logic [12:0] base_index;
    int tag;
    int before_clear;

    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    set_automatic(1'b0);

    $display("cache_tb: reset and tag clear");
    do_reset();
    wait_credits();

    // Refill race, each distance with a new line
    $display("cache_tb: lookup against a refill of the same line");
    for (int distance = -6; distance <= 3; distance++) begin
      refill_race(distance, 13'h0100 + 13'(4 * (distance + 8)), relation);
      seen[relation] = 1'b1;
    end
    if (!seen.exists(-1) || !seen.exists(0) || !seen.exists(2) || seen.exists(1)) begin
      $fatal(1, "cache_tb: the race sweep missed the join, bypass or hit case");
    end

    // Four waiters on the four banks of one line, and the walker on it too
    $display("cache_tb: several waiters woken by one refill");
    hold = 1'b1;
    base_index = 13'h0400;
    for (int r = 0; r < REQS; r++) begin
      lookup(r, base_index + 13'(r % 4));
    end
    wait_pending(line_of(base_index), tag);
    cycles(10);
    released[tag] = 1'b1;
    wait_quiet();
    for (int r = 1; r < REQS; r++) begin
      if (answered_at[r] != answered_at[0]) begin
        $fatal(1, "cache_tb: waiters woken in different cycles");
      end
    end
    hold = 1'b0;
    if (request_count[line_of(base_index)] != 1) begin
      $fatal(1, "cache_tb: shared line requested %0d times", request_count[line_of(base_index)]);
    end

    // Hits on every bank of the refilled line
    for (int r = 0; r < REQS; r++) begin
      lookup(r, base_index + 13'(3 - r % 4));
    end
    wait_quiet();
    if (request_count[line_of(base_index)] != 1) begin
      $fatal(1, "cache_tb: refilled line missed");
    end

    // Two refills of one set in consecutive cycles must fill both ways
    $display("cache_tb: back-to-back refills of one set");
    hold = 1'b1;
    lookup(1, 13'h0600);
    lookup(2, 13'h0e00);
    wait_pending(line_of(13'h0600), tag);
    wait_pending(line_of(13'h0e00), tag);
    cycles(4);
    @(negedge clk);
    for (int t = 0; t < 4; t++) begin
      released[t] = pending[t];
    end
    wait_quiet();
    hold = 1'b0;
    lookup(3, 13'h0601);
    lookup(4, 13'h0e02);
    wait_quiet();
    if (request_count[line_of(13'h0600)] != 1 || request_count[line_of(13'h0e00)] != 1) begin
      $fatal(1, "cache_tb: back-to-back refills of one set evicted each other");
    end

    // Every miss register busy: the fifth line must wait for a free one
    $display("cache_tb: miss registers exhausted");
    hold = 1'b1;
    for (int r = 0; r < REQS; r++) begin
      lookup(r, 13'h0800 + 13'(64 * r));
    end
    cycles(40);
    if (requests_pending() != 4) begin
      $fatal(1, "cache_tb: %0d requests outstanding with every register busy", requests_pending());
    end
    for (int t = 3; t >= 0; t--) begin
      released[t] = 1'b1;
      cycles(5);
    end
    cycles(40);
    for (int t = 0; t < 4; t++) begin
      released[t] = pending[t];
    end
    wait_quiet();
    hold = 1'b0;

    // An error on a line that two requesters wait on
    $display("cache_tb: L2 error on a shared line");
    hold = 1'b1;
    force_error = 1'b1;
    lookup(1, 13'h0a00);
    lookup(3, 13'h0a03);
    wait_pending(line_of(13'h0a00), tag);
    cycles(10);
    force_error = 1'b0;
    released[tag] = 1'b1;
    wait_quiet();
    if (!answered_error[1] || !answered_error[3] || answered_at[1] != answered_at[3]) begin
      $fatal(1, "cache_tb: error did not wake both waiters");
    end
    hold = 1'b0;
    lookup(1, 13'h0a00);
    wait_quiet();
    if (answered_error[1] || request_count[line_of(13'h0a00)] != 2) begin
      $fatal(1, "cache_tb: failed line not fetched again");
    end

    // Random traffic on few lines, then on the whole dictionary
    $display("cache_tb: random traffic, 5 requesters");
    error_percent = 5;
    pool_kind = 0;
    set_automatic(1'b1);
    cycles(20000);
    pool_kind = 1;
    cycles(20000);
    pool_kind = 2;
    cycles(5000);
    set_automatic(1'b0);
    wait_quiet();
    error_percent = 0;
    wait_credits();
    $display("cache_tb: %0d lookups, %0d one-cycle entries, %0d requests, %0d errors delivered", lookups, hits_fast, requests, errors_seen);

    // Tag clear with a changed dictionary: every line must be fetched again
    $display("cache_tb: tag clear");
    base_index = 13'h0400;
    before_clear = request_count[line_of(base_index)];
    @(negedge clk);
    cache_clear = 1'b1;
    salt = salt + 16'd1;
    @(negedge clk);
    cache_clear = 1'b0;
    for (int r = 0; r < REQS; r++) begin
      lookup(r, base_index + 13'(r % 4));
    end
    wait_quiet();
    if (request_count[line_of(base_index)] != before_clear + 1) begin
      $fatal(1, "cache_tb: line not fetched again after the tag clear");
    end

    // Round robin: four lanes that always request get one grant in four
    $display("cache_tb: round robin");
    for (int r = 0; r < REQS; r++) begin
      grants[r] = 0;
    end
    for (int k = 0; k < 400; k++) begin
      for (int r = 1; r < REQS; r++) begin
        if (want[r].size() < 2) begin
          want[r].push_back(int'(base_index) + r % 4);
        end
      end
      @(posedge clk);
    end
    for (int r = 1; r < REQS; r++) begin
      want[r].delete();
    end
    wait_quiet();
    for (int r = 1; r < REQS; r++) begin
      if (grants[r] < 95 || grants[r] > 105) begin
        $fatal(1, "cache_tb: lane %0d got %0d grants in 400 cycles", r, grants[r]);
      end
    end

    // Reset in mid-traffic, then a lookup in the first cycle after the clear
    $display("cache_tb: reset in mid-traffic");
    error_percent = 5;
    pool_kind = 0;
    set_automatic(1'b1);
    cycles(3000);
    do_reset();
    set_automatic(1'b0);
    lookup(0, 13'h0555);
    wait_quiet();
    set_automatic(1'b1);
    cycles(5000);
    set_automatic(1'b0);
    wait_quiet();
    wait_credits();

    $display("cache_tb: %0d lookups, %0d requests, %0d responses, %0d error responses", lookups, requests, responses, error_responses);
    $display("cache_tb: PASS");
    $finish;
  end

  function automatic int requests_pending();
    int count;
    count = 0;
    for (int t = 0; t < 4; t++) begin
      count += int'(pending[t]);
    end
    return count;
  endfunction

endmodule
