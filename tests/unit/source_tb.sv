// Source unit testbench

`timescale 1ns/1ps

module source_tb;

  localparam int WAIT_LIMIT = 200;
  localparam int WATCHDOG_CYCLES = 20000;

  // Clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic reset = 1'b1;
  logic port_enable = 1'b0;

  always #0.5555 clk = !clk;

  // Ports
  logic         ld_valid = 1'b0;
  logic         ld_ready;
  logic [255:0] ld_data = '0;
  logic         ld_first = 1'b0;
  logic         op_begin = 1'b0;
  logic         op_open = 1'b0;
  logic         op_ended = 1'b0;
  logic [19:0]  op_src_len = '0;
  logic [4:0]   op_src_offset = '0;
  logic [63:0]  src_window;
  logic [3:0]   src_avail;
  logic         src_last;
  logic [3:0]   src_consume = '0;
  logic         src_first_taken;

  cmp_source u_source (
    .clk(clk),
    .rst_n(rst_n),
    .reset(reset),
    .port_enable(port_enable),
    .ld_valid(ld_valid),
    .ld_ready(ld_ready),
    .ld_data(ld_data),
    .ld_first(ld_first),
    .op_begin(op_begin),
    .op_open(op_open),
    .op_ended(op_ended),
    .op_src_len(op_src_len),
    .op_src_offset(op_src_offset),
    .src_window(src_window),
    .src_avail(src_avail),
    .src_last(src_last),
    .src_consume(src_consume),
    .src_first_taken(src_first_taken)
  );

  // Errors and cycles
  int errors = 0;
  int test_errors = 0;
  int cycle = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, message);
  endtask

  always @(negedge clk) begin
    cycle <= cycle + 1;
    if (cycle > WATCHDOG_CYCLES) begin
      $display("ERROR: watchdog expired");
      $fatal(1, "source_tb: FAIL (watchdog)");
    end
  end

  // Random numbers
  logic [63:0] random_state = 64'h9e37_79b9_7f4a_7c15;

  function automatic logic [63:0] random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic logic [255:0] random_beat();
    return {random_next(), random_next(), random_next(), random_next()};
  endfunction

  // Sample what the coming rising edge takes
  // Inputs change at the falling edge, so 0.3 ns later every
  // input and ld_ready hold the values that the next rising edge samples.
  bit           ld_take = 1'b0;
  bit           keep_expected = 1'b0;
  bit           kept_waiting = 1'b0;
  int           kept_accepts = 0;
  int           kept_cycle = 0;
  logic [255:0] kept_data;
  int           transfers = 0;
  int           ready_cycles = 0;
  int           taken_while_kept = 0;

  always begin
    @(negedge clk);
    #0.3;
    ld_take = ld_valid && ld_ready && rst_n;
    if (ld_take) begin
      transfers++;
    end

    // Check the held beat until the next operation starts
    if (kept_waiting) begin
      if (ld_ready) begin
        if (ready_cycles == 0) begin
          fail($sformatf("ld_ready high %0d cycles after the kept beat, before the next operation starts",
                         cycle - kept_cycle));
        end
        ready_cycles++;
      end
      if (ld_take) begin
        if (taken_while_kept == 0) begin
          fail("a beat is taken while the kept beat waits");
        end
        taken_while_kept++;
      end
      if (op_begin) begin
        $display("  next operation starts %0d cycles after the kept beat, with ld_ready high in %0d of them and %0d beats taken",
                 cycle - kept_cycle, ready_cycles, taken_while_kept);
        kept_waiting = 1'b0;
      end
    end else if (keep_expected && ld_take && ld_first) begin
      kept_accepts++;
      kept_waiting = 1'b1;
      kept_cycle = cycle;
      ready_cycles = 0;
      taken_while_kept = 0;
      kept_data = ld_data;
      keep_expected = 1'b0;
      $display("  marked beat taken at cycle %0d, while the operation's beats are all in", cycle);
    end
  end

  // Offer one beat and wait for its transfer
  int send_wait = 0;

  task automatic send_beat(input bit first, input logic [255:0] data, input string what);
    int waited = 0;
    ld_valid = 1'b1;
    ld_first = first;
    ld_data = data;
    do begin
      @(negedge clk);
      waited++;
    end while (!ld_take && waited < WAIT_LIMIT);
    if (!ld_take) begin
      fail($sformatf("%s not taken after %0d cycles", what, waited));
    end
    send_wait = waited;
    ld_valid = 1'b0;
    ld_first = 1'b0;
  endtask

  // Offer a beat and leave it offered
  task automatic offer_beat(input bit first, input logic [255:0] data);
    ld_valid = 1'b1;
    ld_first = first;
    ld_data = data;
  endtask

  // Wait for the offered beat's transfer
  task automatic wait_transfer(input string what);
    int waited = 0;
    do begin
      @(negedge clk);
      waited++;
    end while (!ld_take && waited < WAIT_LIMIT);
    if (!ld_take) begin
      fail($sformatf("%s not taken after %0d cycles", what, waited));
    end
    ld_valid = 1'b0;
    ld_first = 1'b0;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // Consume source bytes at a random rate of 1 to 8 a cycle
  byte unsigned consumed [$];

  task automatic consume_bytes(input int count);
    int taken = 0;
    int idle = 0;
    int take;
    while (taken < count && idle < WAIT_LIMIT) begin
      @(negedge clk);
      take = 1 + int'(random_next() % 8);
      if (take > int'(src_avail)) take = int'(src_avail);
      if (take > count - taken) take = count - taken;
      src_consume = 4'(take);
      for (int i = 0; i < take; i++) begin
        consumed.push_back(src_window[8*i +: 8]);
      end
      taken += take;
      idle = (take == 0) ? idle + 1 : 0;
    end
    @(negedge clk);
    src_consume = '0;
    if (taken < count) begin
      fail($sformatf("only %0d of %0d source bytes came, no byte for %0d cycles", taken, count, idle));
    end
  endtask

  // Compare consumed bytes with the operation's beats
  task automatic check_stream(input string what, input logic [255:0] beats [$], input int offset, input int length);
    int wrong = 0;
    if (consumed.size() != length) begin
      fail($sformatf("%s: %0d bytes consumed, expected %0d", what, consumed.size(), length));
    end
    for (int i = 0; i < consumed.size() && i < length; i++) begin
      int position = offset + i;
      byte unsigned expected = beats[position / 32][8*(position % 32) +: 8];
      if (consumed[i] !== expected) begin
        if (wrong < 4) begin
          fail($sformatf("%s: byte %0d is %02x, expected %02x", what, i, consumed[i], expected));
        end
        wrong++;
      end
    end
    $display("  %s: %0d bytes consumed, %0d wrong", what, consumed.size(), wrong);
    consumed.delete();
  endtask

  // Start and close operations as the command unit does
  task automatic start_operation(input int length, input int offset);
    @(negedge clk);
    op_begin = 1'b1;
    op_open = 1'b1;
    op_ended = 1'b0;
    op_src_len = 20'(length);
    op_src_offset = 5'(offset);
    @(negedge clk);
    op_begin = 1'b0;
  endtask

  task automatic end_engine();
    @(negedge clk);
    op_ended = 1'b1;
  endtask

  task automatic take_record();
    @(negedge clk);
    op_open = 1'b0;
    op_ended = 1'b0;
  endtask

  task automatic make_beats(output logic [255:0] beats [$], input int offset, input int length);
    beats.delete();
    for (int i = 0; i < (offset + length + 31) / 32; i++) begin
      beats.push_back(random_beat());
    end
  endtask

  // Offer an unmarked beat, which is taken and dropped
  task automatic drop_unmarked(input string what);
    int earlier = transfers;
    int waited = 0;
    send_beat(1'b0, random_beat(), what);
    if (transfers != earlier + 1) begin
      fail($sformatf("%s: %0d transfers, expected 1", what, transfers - earlier));
    end
    while (!ld_ready && waited < 4) begin
      @(negedge clk);
      waited++;
    end
    if (!ld_ready) begin
      fail($sformatf("%s: ld_ready still low %0d cycles after it", what, waited));
    end else begin
      $display("  %s taken, ld_ready high again after %0d cycles", what, waited);
    end
  endtask

  // Offer the next operation's marked beat, then its second beat at once
  task automatic keep_marked(input logic [255:0] marked, input logic [255:0] second);
    int earlier = kept_accepts;
    if (!ld_ready) begin
      fail("ld_ready low when the next operation's marked beat is offered");
    end
    keep_expected = 1'b1;
    send_beat(1'b1, marked, "next operation's marked beat");
    if (send_wait != 1) begin
      fail($sformatf("the marked beat was taken after %0d edges with ld_ready high, expected the first", send_wait));
    end
    if (kept_accepts != earlier + 1 || kept_data !== marked) begin
      fail("the marked beat was not taken once as the kept beat");
    end
    offer_beat(1'b0, second);
  endtask

  task automatic report(input string name);
    if (errors == test_errors) begin
      $display("PASS %s", name);
    end else begin
      $display("FAIL %s (%0d errors)", name, errors - test_errors);
    end
    test_errors = errors;
  endtask

  // Kept beat while the engine still runs
  task automatic test_kept_while_running();
    logic [255:0] first_beats [$];
    logic [255:0] next_beats [$];

    $display("source_tb: marked beat while the engine runs");
    make_beats(first_beats, 7, 80);
    make_beats(next_beats, 20, 40);
    start_operation(80, 7);
    fork
      foreach (first_beats[i]) send_beat(i == 0, first_beats[i], $sformatf("beat %0d", i));
      consume_bytes(70);
    join
    drop_unmarked("unmarked beat after the last one");
    keep_marked(next_beats[0], next_beats[1]);
    consume_bytes(10);
    check_stream("first operation", first_beats, 7, 80);
    wait_cycles(3);
    end_engine();
    wait_cycles(5);
    take_record();
    wait_cycles(6);
    start_operation(40, 20);
    fork
      wait_transfer("second beat of the next operation");
      consume_bytes(40);
    join
    check_stream("next operation", next_beats, 20, 40);
    end_engine();
    take_record();
    report("kept beat while the engine runs");
  endtask

  // Kept beat after the engine has ended, with the record and a clear to wait for
  task automatic test_kept_after_end();
    logic [255:0] first_beats [$];
    logic [255:0] next_beats [$];

    $display("source_tb: marked beat after the engine ends");
    make_beats(first_beats, 0, 50);
    make_beats(next_beats, 31, 33);
    start_operation(50, 0);
    fork
      foreach (first_beats[i]) send_beat(i == 0, first_beats[i], $sformatf("beat %0d", i));
      consume_bytes(50);
    join
    check_stream("first operation", first_beats, 0, 50);
    end_engine();
    wait_cycles(2);
    drop_unmarked("unmarked beat after the engine ends");
    keep_marked(next_beats[0], next_beats[1]);
    wait_cycles(20);
    take_record();
    wait_cycles(30);
    start_operation(33, 31);
    fork
      wait_transfer("second beat of the next operation");
      consume_bytes(33);
    join
    check_stream("next operation", next_beats, 31, 33);
    end_engine();
    take_record();
    report("kept beat after the engine ends");
  endtask

  // Main sequence
  int seed = 1;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    random_state ^= 64'(seed);
    $display("source_tb: reset, seed %0d", seed);
    rst_n = 1'b0;
    reset = 1'b1;
    wait_cycles(5);
    rst_n = 1'b1;
    wait_cycles(2);
    reset = 1'b0;
    wait_cycles(2);
    port_enable = 1'b1;
    wait_cycles(2);
    test_kept_while_running();
    test_kept_after_end();
    wait_cycles(5);
    if (errors != 0) begin
      $fatal(1, "source_tb: FAIL (%0d errors)", errors);
    end
    $display("source_tb: PASS");
    $finish;
  end

endmodule
