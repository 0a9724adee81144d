// Control unit testbench

`timescale 1ns/1ps

module control_tb;

  localparam int CLEAR_CYCLES = 256;
  localparam int WATCHDOG_CYCLES = 400000;

  // Clocks and reset
  logic clk = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.556 clk = !clk;
  always #5 scan_clk = !scan_clk;

  // Ports
  logic         cmd_valid = 1'b0;
  logic         cmd_ready;
  logic [63:0]  cmd_data = '0;
  logic         rsp_valid;
  logic         rsp_ready = 1'b0;
  logic [63:0]  rsp_data;
  logic         int_req = 1'b0;
  logic         ld_valid = 1'b0;
  logic         ld_ready;
  logic [255:0] ld_data = '0;
  logic         ld_first = 1'b0;
  logic         st_valid;
  logic         st_ready = 1'b0;
  logic [255:0] st_data;
  logic [31:0]  st_strb;

  // Unit wiring
  logic        clk_root;
  logic        clk_free;
  logic        clk_core;
  logic        clk_compress;
  logic        clk_expand;
  logic        gate_enable;
  logic        compress_enable;
  logic        expand_enable;
  logic        reset_out;
  logic        port_enable;
  logic        op_start;
  logic        op_active;
  logic        op_expand;
  logic        op_keep;
  logic        op_more;
  logic [19:0] op_src_len;
  logic [19:0] op_tgt_len;
  logic [2:0]  op_bit_offset;
  logic [6:0]  op_partial;
  logic [4:0]  op_src_offset;
  logic [4:0]  op_tgt_offset;
  logic [3:0]  cfg_symbol_size;
  logic [45:16] cfg_dict_base;
  logic        op_stop;
  logic        op_begin;
  logic        op_open;
  logic        op_ended;
  logic        cache_clear;
  logic        tgt_flush;
  logic        tgt_idle;
  logic        src_first_taken;
  logic [63:0] src_window;
  logic [3:0]  src_avail;
  logic        src_last;
  logic [3:0]  src_consume;
  logic        out_valid;
  logic        out_ready;
  logic [127:0] out_bytes;
  logic [4:0]  out_count;

  logic        walk_done;
  logic [2:0]  walk_status;
  logic [19:0] walk_src_done;
  logic        pack_done;
  logic        pack_idle;
  logic [19:0] pack_tgt_done;
  logic        exp_done;
  logic [2:0]  exp_status;
  logic [19:0] exp_symbols;
  logic [19:0] exp_tgt_done;

  logic        cache_clearing = 1'b0;
  logic        cache_idle = 1'b1;
  logic        credits_away = 1'b0;

  cmp_clock_mux u_clock_mux (
    .clk(clk),
    .scan_clk(scan_clk),
    .test_mode(1'b0),
    .clk_out(clk_root)
  );

  cmp_clock_gate u_free_gate (
    .clk(clk_root),
    .enable(1'b1),
    .test_enable(1'b0),
    .gated_clock(clk_free)
  );

  // Open the root gate at the first edge with rst_n low, as the block does
  cmp_clock_gate u_root_gate (
    .clk(clk_root),
    .enable(gate_enable || !rst_n),
    .test_enable(1'b0),
    .gated_clock(clk_core)
  );

  cmp_clock_gate u_compress_gate (
    .clk(clk_core),
    .enable(compress_enable),
    .test_enable(1'b0),
    .gated_clock(clk_compress)
  );

  cmp_clock_gate u_expand_gate (
    .clk(clk_core),
    .enable(expand_enable),
    .test_enable(1'b0),
    .gated_clock(clk_expand)
  );

  cmp_command u_command (
    .clk_free(clk_free),
    .clk_core(clk_core),
    .rst_n(rst_n),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_data(cmd_data),
    .rsp_valid(rsp_valid),
    .rsp_ready(rsp_ready),
    .rsp_data(rsp_data),
    .int_req(int_req),
    .op_start(op_start),
    .op_active(op_active),
    .op_expand(op_expand),
    .op_keep(op_keep),
    .op_more(op_more),
    .op_src_len(op_src_len),
    .op_tgt_len(op_tgt_len),
    .op_bit_offset(op_bit_offset),
    .op_partial(op_partial),
    .op_src_offset(op_src_offset),
    .op_tgt_offset(op_tgt_offset),
    .cfg_symbol_size(cfg_symbol_size),
    .cfg_dict_base(cfg_dict_base),
    .op_stop(op_stop),
    .op_begin(op_begin),
    .op_open(op_open),
    .op_ended(op_ended),
    .port_enable(port_enable),
    .reset_out(reset_out),
    .cache_clear(cache_clear),
    .tgt_flush(tgt_flush),
    .gate_enable(gate_enable),
    .compress_enable(compress_enable),
    .expand_enable(expand_enable),
    .walk_done(walk_done),
    .walk_status(walk_status),
    .walk_src_done(walk_src_done),
    .pack_done(pack_done),
    .pack_tgt_done(pack_tgt_done),
    .pack_bit_offset(3'd0),
    .pack_partial(7'd0),
    .pack_idle(pack_idle),
    .exp_done(exp_done),
    .exp_status(exp_status),
    .exp_symbols(exp_symbols),
    .exp_tgt_done(exp_tgt_done),
    .tgt_idle(tgt_idle),
    .cache_idle(cache_idle),
    .cache_clearing(cache_clearing),
    .credits_away(credits_away),
    .src_first_taken(src_first_taken),
    .src_consume(src_consume),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_count(out_count),
    .ld_ready(ld_ready),
    .st_valid(st_valid)
  );

  cmp_source u_source (
    .clk(clk_core),
    .rst_n(rst_n),
    .reset(reset_out),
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

  cmp_target u_target (
    .clk(clk_core),
    .rst_n(rst_n),
    .reset(reset_out),
    .port_enable(port_enable),
    .st_valid(st_valid),
    .st_ready(st_ready),
    .st_data(st_data),
    .st_strb(st_strb),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_bytes(out_bytes),
    .out_count(out_count),
    .op_begin(op_begin),
    .op_tgt_offset(op_tgt_offset),
    .tgt_flush(tgt_flush),
    .tgt_idle(tgt_idle)
  );

  // Second target for the stream rate test
  logic         rate_st_valid;
  logic         rate_st_ready = 1'b1;
  logic [255:0] rate_st_data;
  logic [31:0]  rate_st_strb;
  logic         rate_out_valid = 1'b0;
  logic         rate_out_ready;
  logic [127:0] rate_out_bytes = '0;
  logic [4:0]   rate_out_count = '0;
  logic         rate_begin = 1'b0;
  logic [4:0]   rate_offset = '0;
  logic         rate_flush = 1'b0;
  logic         rate_idle;

  cmp_target u_rate_target (
    .clk(clk_root),
    .rst_n(rst_n),
    .reset(reset_out),
    .port_enable(1'b1),
    .st_valid(rate_st_valid),
    .st_ready(rate_st_ready),
    .st_data(rate_st_data),
    .st_strb(rate_st_strb),
    .out_valid(rate_out_valid),
    .out_ready(rate_out_ready),
    .out_bytes(rate_out_bytes),
    .out_count(rate_out_count),
    .op_begin(rate_begin),
    .op_tgt_offset(rate_offset),
    .tgt_flush(rate_flush),
    .tgt_idle(rate_idle)
  );

  // Cache stand-in
  // Tag clear of CLEAR_CYCLES cycles; misses and credits are driven by the tests.
  int clear_count = 0;
  logic reset_cache;

  always_ff @(posedge clk_core) begin
    reset_cache <= reset_out;
    if (reset_cache) begin
      clear_count <= 0;
      cache_clearing <= 1'b0;
    end else if (cache_clear) begin
      clear_count <= CLEAR_CYCLES;
      cache_clearing <= 1'b1;
    end else if (clear_count > 0) begin
      clear_count <= clear_count - 1;
      cache_clearing <= (clear_count > 1);
    end
  end

  // Engine stand-ins
  // Each copies source bytes to the target stream at a random rate of 1 to 8
  // bytes a cycle, and ends on interrupt, exhausted source or full target.
  logic [1:0]   engine_clock;
  logic [3:0]   engine_consume [2];
  logic [1:0]   engine_out_valid;
  logic [127:0] engine_out_bytes [2];
  logic [4:0]   engine_out_count [2];
  logic [1:0]   engine_done;
  logic [2:0]   engine_status [2];
  logic [19:0]  engine_consumed [2];
  logic [19:0]  engine_produced [2];
  logic [1:0]   engine_walk_done;
  int           engine_rate_limit = 8;

  assign engine_clock[0] = clk_compress;
  assign engine_clock[1] = clk_expand;

  for (genvar e = 0; e < 2; e++) begin : g_engine
    logic        running;
    logic        ending;
    logic        reset_engine;
    logic [3:0]  rate;
    logic [3:0]  take;
    logic [19:0] room;
    logic        end_now;
    logic [2:0]  end_status;

    always_comb begin
      room = op_tgt_len - engine_produced[e];
      take = (src_avail < rate) ? src_avail : rate;
      if ({16'd0, take} > room) begin
        take = room[3:0];
      end
      end_now = 1'b0;
      end_status = 3'd0;
      if (op_stop) begin
        end_now = 1'b1;
        end_status = 3'd3;
      end else if (src_last && (src_avail == 4'd0)) begin
        end_now = 1'b1;
        end_status = 3'd0;
      end else if (room == 20'd0) begin
        end_now = 1'b1;
        end_status = 3'd2;
      end
      engine_consume[e] = 4'd0;
      if (running && !end_now && (take != 4'd0) && (!engine_out_valid[e] || out_ready)) begin
        engine_consume[e] = take;
      end
    end

    always_ff @(posedge engine_clock[e]) begin
      reset_engine <= reset_out;
      rate <= 4'(1 + ($urandom % engine_rate_limit));
      engine_done[e] <= 1'b0;
      engine_walk_done[e] <= 1'b0;
      if (reset_engine) begin
        running <= 1'b0;
        ending <= 1'b0;
        engine_out_valid[e] <= 1'b0;
      end else if (op_start && (op_expand == (e == 1))) begin
        running <= 1'b1;
        ending <= 1'b0;
        engine_consumed[e] <= '0;
        engine_produced[e] <= '0;
        engine_out_valid[e] <= 1'b0;
      end else begin
        if (engine_out_valid[e] && out_ready) begin
          engine_out_valid[e] <= 1'b0;
        end
        if (engine_consume[e] != 4'd0) begin
          engine_out_valid[e] <= 1'b1;
          engine_out_bytes[e] <= {64'd0, src_window};
          engine_out_count[e] <= {1'b0, engine_consume[e]};
          engine_consumed[e] <= engine_consumed[e] + {16'd0, engine_consume[e]};
          engine_produced[e] <= engine_produced[e] + {16'd0, engine_consume[e]};
        end else if (running && end_now) begin
          running <= 1'b0;
          ending <= 1'b1;
          engine_status[e] <= end_status;
          engine_walk_done[e] <= 1'b1;
        end
        if (ending && !(engine_out_valid[e] && !out_ready)) begin
          ending <= 1'b0;
          engine_done[e] <= 1'b1;
        end
      end
    end
  end

  // Engine outputs by mode
  assign src_consume = engine_consume[0] | engine_consume[1];
  assign out_valid = op_expand ? engine_out_valid[1] : engine_out_valid[0];
  assign out_bytes = op_expand ? engine_out_bytes[1] : engine_out_bytes[0];
  assign out_count = op_expand ? engine_out_count[1] : engine_out_count[0];
  assign walk_done = engine_walk_done[0];
  assign walk_status = engine_status[0];
  assign walk_src_done = engine_consumed[0];
  assign pack_done = engine_done[0];
  assign pack_idle = !engine_out_valid[0];
  assign pack_tgt_done = engine_produced[0];
  assign exp_done = engine_done[1];
  assign exp_status = engine_status[1];
  assign exp_symbols = engine_consumed[1];
  assign exp_tgt_done = engine_produced[1];

  // Operation list shared by the drivers and monitors
  typedef struct {
    bit        expand;
    bit        keep;
    int        src_len;
    int        tgt_len;
    int        src_offset;
    int        tgt_offset;
    int        bit_offset;
    int        symbol_size;
    int        expect_status;
    int        junk_before;
    int        first_delay;
    byte       source [];
  } operation_t;

  operation_t operations [$];
  int offered_commands = 0;
  int records_seen = 0;
  int marked_accepted = 0;
  int stored_bytes = 0;
  int errors = 0;
  int cycle = 0;
  bit abort_traffic = 1'b0;
  int symbol_size_now = 9;
  bit config_bad_now = 1'b0;

  // Transfers at the coming edge
  // Drivers change inputs at the falling edge, so values read just after it
  // are the ones that the following rising edge samples.
  bit cmd_transfer = 1'b0;
  bit ld_transfer = 1'b0;

  always @(negedge clk) begin
    #0.01;
    cmd_transfer = cmd_valid && cmd_ready && rst_n;
    ld_transfer = ld_valid && ld_ready && rst_n;
  end

  task automatic fail(input string message);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, message);
  endtask

  always @(negedge clk) begin
    cycle <= cycle + 1;
    if (cycle > WATCHDOG_CYCLES) begin
      $display("ERROR: watchdog expired");
      $fatal(1, "watchdog");
    end
  end

  // Command driver
  // Each entry is a command word; descriptors also have an entry in operations.
  logic [63:0] command_queue [$];
  logic [63:0] held_command;
  bit          sending = 1'b0;

  always @(negedge clk) begin
    if (abort_traffic) begin
      command_queue.delete();
      cmd_valid <= 1'b0;
      sending = 1'b0;
    end else begin
      if (sending && cmd_transfer) begin
        sending = 1'b0;
        cmd_valid <= 1'b0;
      end
      if (!sending && (command_queue.size() > 0)) begin
        held_command = command_queue.pop_front();
        sending = 1'b1;
        cmd_valid <= 1'b1;
        cmd_data <= held_command;
        if (!held_command[63]) begin
          offered_commands++;
        end
      end
    end
  end

  // Load driver
  int  load_operation = 0;
  bit  load_beat_active = 1'b0;
  int  load_beat = 0;
  int  load_junk = 0;
  int  load_wait = 0;
  int  load_gap_percent = 20;
  logic load_accept;

  function automatic logic [255:0] source_beat(input int index, input int beat);
    logic [255:0] data;
    for (int j = 0; j < 32; j++) begin
      int position;
      position = beat * 32 + j - operations[index].src_offset;
      if ((position >= 0) && (position < operations[index].src_len)) begin
        data[j*8 +: 8] = operations[index].source[position];
      end else begin
        data[j*8 +: 8] = 8'($urandom);
      end
    end
    return data;
  endfunction

  function automatic int beat_count(input int index);
    if (operations[index].src_len == 0) begin
      return 0;
    end
    return (operations[index].src_offset + operations[index].src_len + 31) / 32;
  endfunction

  always @(negedge clk) begin
    load_accept = ld_transfer;
    if (abort_traffic) begin
      ld_valid <= 1'b0;
      load_beat_active = 1'b0;
    end else begin
      if (load_accept) begin
        load_beat_active = 1'b0;
        ld_valid <= 1'b0;
      end
      if (!load_beat_active && (load_operation < offered_commands) && (load_operation < operations.size())) begin
        if (beat_count(load_operation) == 0) begin
          load_operation++;
          load_beat = 0;
        end else if (load_wait < operations[load_operation].first_delay && load_beat == 0 && load_junk == 0) begin
          load_wait++;
        end else if (($urandom % 100) >= load_gap_percent) begin
          load_beat_active = 1'b1;
          ld_valid <= 1'b1;
          if (load_junk < operations[load_operation].junk_before) begin
            ld_first <= 1'b0;
            ld_data <= {8{32'hdeadbeef}};
            load_junk++;
          end else begin
            ld_first <= (load_beat == 0);
            ld_data <= source_beat(load_operation, load_beat);
            load_beat++;
            if (load_beat == beat_count(load_operation)) begin
              load_operation++;
              load_beat = 0;
              load_junk = 0;
              load_wait = 0;
            end
          end
        end
      end
    end
  end

  // Store and record monitor
  int  store_ready_percent = 80;
  int  rsp_ready_percent = 80;
  int  store_operation = 0;
  int  store_position = 0;
  bit  store_stall = 1'b0;
  bit  rsp_stall = 1'b0;
  int  first_accept_cycle = -1;
  int  last_store_cycle = -1;
  int  record_cycle [$];

  always @(negedge clk) begin
    if (!abort_traffic) begin
      st_ready <= !store_stall && (($urandom % 100) < store_ready_percent);
      rsp_ready <= !rsp_stall && (($urandom % 100) < rsp_ready_percent);
    end
  end

  always @(negedge clk) begin
    #0.01;
    if (st_valid && st_ready && rst_n) begin
      last_store_cycle = cycle;
      if (store_operation >= operations.size()) begin
        fail("store beat with no operation");
      end else begin
        for (int j = 0; j < 32; j++) begin
          int position;
          position = store_position - operations[store_operation].tgt_offset + j;
          if (st_strb[j]) begin
            if (position < 0) begin
              fail($sformatf("strobe before the first target byte, lane %0d", j));
            end else if (position != stored_bytes) begin
              fail($sformatf("strobe gap at byte %0d, expected %0d", position, stored_bytes));
            end else if (position >= operations[store_operation].src_len) begin
              fail("store byte beyond the source");
            end else if (st_data[j*8 +: 8] !== operations[store_operation].source[position]) begin
              fail($sformatf("store byte %0d is %02x, expected %02x", position, st_data[j*8 +: 8],
                             operations[store_operation].source[position]));
            end
            stored_bytes++;
          end
        end
        store_position += 32;
      end
    end
    if (ld_valid && ld_ready && rst_n && ld_first) begin
      first_accept_cycle = cycle;
      marked_accepted++;
    end
  end

  // Record checks
  always @(negedge clk) begin
    #0.01;
    if (rsp_valid && rsp_ready && rst_n) begin
      if (records_seen >= operations.size()) begin
        fail("record with no operation");
      end else begin
        int needed;
        needed = 0;
        for (int i = 0; i <= records_seen; i++) begin
          if (operations[i].src_len > 0) begin
            needed++;
          end
        end
        if (marked_accepted < needed) begin
          fail("record before the first source beat");
        end
        check_record(operations[records_seen], rsp_data);
        records_seen++;
        store_operation++;
        store_position = 0;
        stored_bytes = 0;
        record_cycle.push_back(cycle);
      end
    end
  end

  task automatic check_record(input operation_t operation, input logic [63:0] record);
    int status;
    int source_done;
    int target_done;
    int offset;
    int expected_target;
    status = int'(record[63:61]);
    source_done = int'(record[60:41]);
    target_done = int'(record[40:21]);
    offset = int'(record[20:18]);
    if (record[10:0] != 11'd0) begin
      fail("record low bits not zero");
    end
    if (target_done != stored_bytes) begin
      fail($sformatf("record tgt_done %0d but %0d bytes stored", target_done, stored_bytes));
    end
    if ((operation.expect_status >= 0) && (status != operation.expect_status)) begin
      fail($sformatf("record status %0d, expected %0d", status, operation.expect_status));
    end
    if (status == 6) begin
      if ((source_done != 0) || (target_done != 0) || (offset != operation.bit_offset)) begin
        fail("BAD_CONFIG record shows progress");
      end
    end else if (operation.expand) begin
      int bits;
      bits = operation.bit_offset + target_done * operation.symbol_size;
      if ((source_done != bits / 8) || (offset != bits % 8)) begin
        fail($sformatf("expansion record src_done %0d offset %0d, expected %0d %0d",
                       source_done, offset, bits / 8, bits % 8));
      end
    end else if (source_done != target_done) begin
      fail($sformatf("compression record src_done %0d tgt_done %0d", source_done, target_done));
    end
    if (status == 0) begin
      expected_target = operation.src_len;
      if (target_done != expected_target) begin
        fail($sformatf("DONE with %0d of %0d bytes", target_done, expected_target));
      end
    end
    if (status == 2 && target_done != operation.tgt_len) begin
      fail("TARGET_FULL short of tgt_len");
    end
    $display("  record %0d: status %0d src_done %0d tgt_done %0d at cycle %0d",
             records_seen, status, source_done, target_done, cycle);
  endtask

  // Port rules
  bit  reset_was_low = 1'b0;
  bit  two_beats_seen = 1'b0;
  bit  reset_window = 1'b0;
  bit  saw_clearing = 1'b0;
  int  core_edges = 0;
  logic [3:0] size_at_start;

  int  open_edges = 0;
  bit  clear_seen = 1'b0;
  bit  start_seen = 1'b0;

  always @(posedge clk_core) begin
    core_edges <= core_edges + 1;
    open_edges <= open_edges + 1;
  end

  // Gates held open through the reset pipeline
  // rst_n passes two registers on the free branch and one more in each unit,
  // and the enables register that once again, so every gate must stay enabled
  // up to and including the third edge at which rst_n is high again.
  localparam int RESET_OPEN_EDGES = 3;
  int compress_edges = 0;
  int expand_edges = 0;
  int reset_age = 1000;

  always @(posedge clk_compress) begin
    compress_edges <= compress_edges + 1;
  end

  always @(posedge clk_expand) begin
    expand_edges <= expand_edges + 1;
  end

  always @(posedge clk) begin
    reset_age <= !rst_n ? 0 : ((reset_age < 1000) ? reset_age + 1 : reset_age);
  end

  always @(negedge clk) begin
    if (reset_age <= RESET_OPEN_EDGES) begin
      if (u_root_gate.enable !== 1'b1) begin
        fail($sformatf("root gate enable low %0d edges after rst_n rose", reset_age));
      end
      if (u_compress_gate.enable !== 1'b1) begin
        fail($sformatf("compression gate enable low %0d edges after rst_n rose", reset_age));
      end
      if (u_expand_gate.enable !== 1'b1) begin
        fail($sformatf("expansion gate enable low %0d edges after rst_n rose", reset_age));
      end
    end
  end

  // Operation start rules
  always @(negedge clk) begin
    if (!gate_enable) begin
      open_edges = 0;
    end
    #0.01;
    if (cache_clear) begin
      clear_seen = 1'b1;
    end
    if (op_start && !start_seen) begin
      if (open_edges < 2) begin
        fail($sformatf("operation started %0d edges after the gate opened", open_edges));
      end
      if (cache_clearing) begin
        fail("operation started during the tag clear");
      end
      if (!op_keep && !clear_seen) begin
        fail("operation with keep 0 started without a tag clear");
      end
      if (op_stop != int_req) begin
        fail("op_stop does not follow int_req at the start");
      end
      clear_seen = 1'b0;
    end
    start_seen = op_start;
  end

  always @(negedge clk) begin
    #0.01;
    if (reset_was_low && (cmd_ready || ld_ready || rsp_valid || st_valid)) begin
      fail("port flop high after an edge with rst_n low");
    end
    reset_was_low = !rst_n;
    if (!gate_enable && (cmd_ready || ld_ready || rsp_valid || st_valid)) begin
      fail("port flop high while the root gate is closed");
    end
    if (reset_window && (cmd_ready || ld_ready || rsp_valid || st_valid)) begin
      fail($sformatf("port flop high during reset or the tag clear (%b%b%b%b)", cmd_ready, ld_ready,
                     rsp_valid, st_valid));
    end
    if (two_beats_seen && op_open && !op_ended && !op_begin
        && (src_avail != ((u_source.remaining > 20'd8) ? 4'd8 : u_source.remaining[3:0]))) begin
      fail("window not refilled with two beats buffered");
    end
    two_beats_seen = u_source.cur_valid && u_source.next_valid;
    if (rsp_valid && st_valid) begin
      fail("store beat offered while a record waits");
    end
    if (op_start) begin
      size_at_start = cfg_symbol_size;
    end else if (op_active && (cfg_symbol_size != size_at_start)) begin
      fail("symbol size changed under an operation");
    end
    if (op_start && (cfg_symbol_size < 4'd9 || cfg_symbol_size > 4'd13)) begin
      fail("operation started with an illegal symbol size");
    end
    if (!rst_n) begin
      reset_window = 1'b1;
      saw_clearing = 1'b0;
    end else if (reset_window) begin
      if (cache_clearing) begin
        saw_clearing = 1'b1;
      end else if (saw_clearing) begin
        reset_window = 1'b0;
      end
    end
  end

  // Stimulus tasks
  function automatic logic [63:0] descriptor(input operation_t operation);
    logic [63:0] word;
    word = '0;
    word[62] = operation.expand;
    word[61] = operation.keep;
    word[59:40] = 20'(operation.src_len);
    word[39:20] = 20'(operation.tgt_len);
    word[19:17] = 3'(operation.bit_offset);
    word[9:5] = 5'(operation.src_offset);
    word[4:0] = 5'(operation.tgt_offset);
    return word;
  endfunction

  function automatic logic [63:0] config_word(input int symbol_size, input logic [29:0] base);
    logic [63:0] word;
    word = '0;
    word[63] = 1'b1;
    word[62:59] = 4'(symbol_size);
    word[58:29] = base;
    return word;
  endfunction

  task automatic add_operation(input bit expand, input bit keep, input int src_len, input int tgt_len,
                               input int expect_status);
    operation_t operation;
    operation.expand = expand;
    operation.keep = keep;
    operation.src_len = src_len;
    operation.tgt_len = tgt_len;
    operation.src_offset = $urandom % 32;
    operation.tgt_offset = $urandom % 32;
    operation.bit_offset = expand ? ($urandom % 8) : 0;
    operation.symbol_size = symbol_size_now;
    operation.expect_status = config_bad_now ? 6 : expect_status;
    operation.junk_before = $urandom % 3;
    operation.first_delay = 0;
    operation.source = new[src_len];
    foreach (operation.source[i]) begin
      operation.source[i] = byte'($urandom);
    end
    operations.push_back(operation);
    command_queue.push_back(descriptor(operation));
  endtask

  task automatic add_config(input int symbol_size);
    command_queue.push_back(config_word(symbol_size, 30'h1234));
    symbol_size_now = symbol_size;
    config_bad_now = (symbol_size < 9) || (symbol_size > 13);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_records(input int count, input int limit);
    int start;
    start = cycle;
    while ((records_seen < count) && (cycle - start < limit)) begin
      @(negedge clk);
    end
    if (records_seen < count) begin
      fail($sformatf("waited %0d cycles for record %0d", limit, count));
    end
  endtask

  task automatic wait_gate_closed(input int limit);
    int start;
    start = cycle;
    while (gate_enable && (cycle - start < limit)) begin
      @(negedge clk);
    end
    if (gate_enable) begin
      fail("root gate did not close when idle");
    end
  endtask

  task automatic apply_reset(input int low_cycles);
    abort_traffic = 1'b1;
    rst_n <= 1'b0;
    wait_cycles(low_cycles);
    operations.delete();
    records_seen = 0;
    offered_commands = 0;
    load_operation = 0;
    load_beat = 0;
    load_junk = 0;
    load_wait = 0;
    store_operation = 0;
    store_position = 0;
    stored_bytes = 0;
    first_accept_cycle = -1;
    marked_accepted = 0;
    symbol_size_now = 9;
    config_bad_now = 1'b0;
    cache_idle = 1'b1;
    credits_away = 1'b0;
    int_req = 1'b0;
    rst_n <= 1'b1;
    @(negedge clk);
    abort_traffic = 1'b0;
  endtask

  task automatic wait_reset_done();
    while (reset_window) begin
      @(negedge clk);
    end
  endtask

  // Tests
  int test_errors;

  task automatic report(input string name);
    if (errors == test_errors) begin
      $display("PASS %s", name);
    end else begin
      $display("FAIL %s (%0d errors)", name, errors - test_errors);
    end
    test_errors = errors;
  endtask

  task automatic test_ordered_records();
    int base;
    $display("test: descriptors and records in order");
    base = records_seen;
    for (int i = 0; i < 12; i++) begin
      int length;
      length = 1 + ($urandom % 150);
      add_operation(i % 2 == 1, i % 3 != 0, length, length + ($urandom % 4), 0);
    end
    add_operation(1'b0, 1'b1, 90, 40, 2);
    add_operation(1'b1, 1'b1, 70, 17, 2);
    add_operation(1'b0, 1'b1, 0, 10, 0);
    wait_records(base + 15, 40000);
    report("ordered records");
  endtask

  task automatic test_config_behind_operation();
    int base;
    int accept_cycle;
    $display("test: configuration packet behind a running operation");
    base = records_seen;
    rsp_stall = 1'b1;
    add_operation(1'b0, 1'b1, 300, 300, 0);
    add_config(11);
    add_operation(1'b1, 1'b1, 100, 100, 0);
    accept_cycle = -1;
    while (!(rsp_valid && accept_cycle >= 0) && (records_seen == base)) begin
      @(negedge clk);
      if (u_command.cmd_held && u_command.cmd_word[63] && accept_cycle < 0) begin
        accept_cycle = cycle;
        if (cfg_symbol_size != 4'd9) begin
          fail("configuration applied before the record");
        end
      end
    end
    wait_cycles(20);
    if (cfg_symbol_size != 4'd9) begin
      fail("configuration applied while the record waits");
    end
    rsp_stall = 1'b0;
    if (accept_cycle < 0) begin
      fail("configuration packet not taken behind the operation");
    end
    add_config(15);
    add_operation(1'b0, 1'b0, 64, 64, 6);
    add_config(9);
    add_operation(1'b1, 1'b1, 40, 40, 0);
    wait_records(base + 4, 20000);
    report("configuration behind operation");
  endtask

  task automatic test_stopped_start();
    int base;
    $display("test: descriptor and first beat together on a stopped unit");
    wait_gate_closed(2000);
    base = records_seen;
    @(negedge clk);
    add_operation(1'b0, 1'b1, 64, 64, 0);
    operations[operations.size() - 1].src_offset = 0;
    operations[operations.size() - 1].junk_before = 0;
    command_queue.pop_back();
    cmd_valid <= 1'b1;
    cmd_data <= descriptor(operations[operations.size() - 1]);
    sending = 1'b1;
    offered_commands++;
    ld_valid <= 1'b1;
    ld_first <= 1'b1;
    ld_data <= source_beat(operations.size() - 1, 0);
    load_beat_active = 1'b1;
    load_beat = 1;
    wait_records(base + 1, 4000);
    report("stopped start");
  endtask

  // Gate closing bounds
  // The enable register adds one edge after the last source of work falls.
  // After a record the handshake is registered and the port flops fall one
  // edge after the operation closes, which gives the root gate two more.
  localparam int SOURCE_CLOSE_EDGES = 1;
  localparam int ROOT_CLOSE_EDGES = 3;
  localparam int UNIT_CLOSE_EDGES = 1;

  task automatic test_gate();
    int edges;
    int start;
    $display("test: root gate closes when idle and reopens on cmd_valid");
    credits_away = 1'b1;
    wait_cycles(300);
    if (!gate_enable) begin
      fail("gate closed while a credit is away");
    end
    credits_away = 1'b0;
    cache_idle = 1'b0;
    wait_cycles(50);
    if (!gate_enable) begin
      fail("gate closed while a refill is outstanding");
    end
    cache_idle = 1'b1;
    edges = core_edges;
    wait_cycles(20);
    if (core_edges - edges > SOURCE_CLOSE_EDGES) begin
      fail($sformatf("root gate gave %0d edges after the last refill ended", core_edges - edges));
    end
    wait_gate_closed(100);
    edges = core_edges;
    wait_cycles(50);
    if (core_edges != edges) begin
      fail("core clock ran while the gate was closed");
    end
    add_operation(1'b1, 1'b1, 20, 20, 0);
    start = cycle;
    while (!gate_enable && cycle - start < 10) begin
      @(negedge clk);
    end
    if (cycle - start > 3) begin
      fail($sformatf("gate opened %0d cycles after cmd_valid", cycle - start));
    end
    wait_records(records_seen + 1, 4000);
    report("gate");
  endtask

  // Gates closing after the last record
  task automatic check_gates_close(input bit expand);
    int base;
    int root_start;
    int compress_start;
    int expand_start;
    int root_count;
    int own_count;
    int other_count;
    string mode;
    string other;
    mode = expand ? "expansion" : "compression";
    other = expand ? "compression" : "expansion";
    base = records_seen;
    wait_gate_closed(2000);
    compress_start = compress_edges;
    expand_start = expand_edges;
    add_operation(expand, 1'b1, 40 + ($urandom % 40), 100, 0);
    wait_records(base + 1, 4000);
    other_count = expand ? compress_edges - compress_start : expand_edges - expand_start;
    if (other_count != 0) begin
      fail($sformatf("%s gate gave %0d edges outside its own operation", other, other_count));
    end

    // Count the gated edges after the edge that took the record
    root_start = core_edges;
    compress_start = compress_edges;
    expand_start = expand_edges;
    wait_cycles(300);
    root_count = core_edges - root_start;
    own_count = expand ? expand_edges - expand_start : compress_edges - compress_start;
    other_count = expand ? compress_edges - compress_start : expand_edges - expand_start;
    $display("  %s: %0d root and %0d unit gate edges after the record", mode, root_count, own_count);
    if (root_count > ROOT_CLOSE_EDGES) begin
      fail($sformatf("root gate gave %0d edges after the last record, at most %0d allowed", root_count,
                     ROOT_CLOSE_EDGES));
    end
    if (own_count > UNIT_CLOSE_EDGES) begin
      fail($sformatf("%s gate gave %0d edges after its record, at most %0d allowed", mode, own_count,
                     UNIT_CLOSE_EDGES));
    end
    if (other_count != 0) begin
      fail("a unit gate opened while the unit was idle");
    end
    if (u_root_gate.enable || u_compress_gate.enable || u_expand_gate.enable) begin
      fail("gate enable high after 300 idle cycles");
    end
  endtask

  task automatic test_gates_close();
    $display("test: root and unit gates close after the last record and stay closed");
    check_gates_close(1'b0);
    check_gates_close(1'b1);
    check_gates_close(1'b1);
    check_gates_close(1'b0);
    report("gates close");
  endtask

  task automatic test_idle_reset();
    $display("test: one-edge reset with every gate closed");
    wait_gate_closed(2000);
    if (u_compress_gate.enable || u_expand_gate.enable) begin
      fail("unit gate enabled while idle");
    end
    apply_reset(1);
    wait_reset_done();
    add_operation(1'b0, 1'b1, 50, 50, 0);
    add_operation(1'b1, 1'b1, 50, 50, 0);
    wait_records(2, 4000);
    report("idle reset");
  endtask

  task automatic test_interrupt_at_start();
    int base;
    $display("test: int_req high at operation start");
    base = records_seen;
    int_req = 1'b1;
    wait_cycles(4);
    add_operation(1'b0, 1'b1, 100, 100, 3);
    operations[operations.size() - 1].first_delay = 60;
    wait_records(base + 1, 4000);
    if (first_accept_cycle > record_cycle[record_cycle.size() - 1]) begin
      fail("record before its first beat");
    end
    wait_gate_closed(2000);
    int_req = 1'b0;
    add_operation(1'b1, 1'b1, 50, 50, 0);
    wait_records(base + 2, 4000);
    report("interrupt at start");
  endtask

  task automatic test_record_waits();
    int base;
    int first_cycle;
    $display("test: record waits for the first beat and the last store beat");
    base = records_seen;
    add_operation(1'b0, 1'b1, 100, 0, 2);
    operations[operations.size() - 1].first_delay = 80;
    wait_records(base + 1, 4000);
    first_cycle = first_accept_cycle;
    if (first_cycle < 0 || first_cycle > record_cycle[record_cycle.size() - 1]) begin
      fail("record issued before the first beat of an ended operation");
    end
    store_stall = 1'b1;
    add_operation(1'b1, 1'b1, 30, 30, 0);
    while (!op_ended) begin
      @(negedge clk);
    end
    wait_cycles(100);
    if (rsp_valid || records_seen != base + 1) begin
      fail("record offered before the last store beat");
    end
    store_stall = 1'b0;
    wait_records(base + 2, 4000);
    if (last_store_cycle > record_cycle[record_cycle.size() - 1]) begin
      fail("store beat after the record");
    end
    cache_idle = 1'b0;
    add_operation(1'b0, 1'b1, 30, 30, 0);
    wait_cycles(400);
    if (records_seen != base + 2) begin
      fail("record offered while a refill is outstanding");
    end
    cache_idle = 1'b1;
    wait_records(base + 3, 4000);
    report("record waits");
  endtask

  task automatic test_store_after_record();
    int base;
    $display("test: no store beat of the next operation before the record");
    base = records_seen;
    rsp_stall = 1'b1;
    add_operation(1'b0, 1'b1, 64, 64, 0);
    add_operation(1'b1, 1'b0, 64, 64, 0);
    while (!rsp_valid) begin
      @(negedge clk);
    end
    wait_cycles(500);
    rsp_stall = 1'b0;
    wait_records(base + 2, 4000);
    report("store after record");
  endtask

  task automatic test_reset_port(input string port);
    int start;
    int clear_end;
    bit busy_seen;
    $display("test: reset in mid-traffic on the %s port", port);
    busy_seen = 1'b0;
    rsp_stall = (port == "rsp");
    for (int i = 0; i < 6; i++) begin
      add_operation(i % 2 == 1, 1'b1, 300, 300, -1);
    end
    start = cycle;
    while (!busy_seen && cycle - start < 20000) begin
      @(negedge clk);
      case (port)
        "cmd": busy_seen = cmd_ready && cmd_valid && (records_seen > 0);
        "load": busy_seen = ld_ready && ld_valid && u_source.first_taken;
        "store": busy_seen = st_valid && st_ready;
        default: busy_seen = rsp_valid;
      endcase
    end
    if (!busy_seen) begin
      fail($sformatf("no traffic seen on the %s port", port));
    end
    apply_reset(1 + ($urandom % 3));
    rsp_stall = 1'b0;
    add_operation(1'b0, 1'b1, 40, 40, 0);
    clear_end = -1;
    @(negedge clk);
    while (!cmd_transfer) begin
      @(negedge clk);
      if (!cache_clearing && saw_clearing && clear_end < 0) begin
        clear_end = cycle;
      end
    end
    if (clear_end < 0 || cycle - clear_end > 3) begin
      fail($sformatf("first command taken %0d cycles after the clear", cycle - clear_end));
    end
    wait_records(1, 4000);
    report({"reset on ", port});
  endtask

  task automatic test_target_rate();
    byte stream [];
    int  sent;
    int  received;
    int  block;
    int  stall_cycles;
    int  count;
    $display("test: target takes 16 bytes a cycle");
    stream = new[2000];
    foreach (stream[i]) begin
      stream[i] = byte'($urandom);
    end
    sent = 0;
    received = 0;
    block = 0;
    stall_cycles = 0;
    @(negedge clk);
    rate_offset <= 5'($urandom);
    rate_begin <= 1'b1;
    @(negedge clk);
    rate_begin <= 1'b0;
    @(negedge clk);
    while (received < stream.size()) begin
      #0.01;
      if (rate_st_valid && rate_st_ready) begin
        for (int j = 0; j < 32; j++) begin
          int position;
          position = block * 32 + j - int'(rate_offset);
          if (rate_st_strb[j] != ((position >= 0) && (position < stream.size()))) begin
            fail($sformatf("rate test strobe %0d of block %0d", j, block));
          end else if (rate_st_strb[j] && (rate_st_data[j*8 +: 8] !== stream[position])) begin
            fail($sformatf("rate test byte %0d", position));
          end
          received += int'(rate_st_strb[j]);
        end
        block++;
      end
      if (rate_out_valid && rate_out_ready) begin
        sent += int'(rate_out_count);
      end
      if (rate_out_valid && !rate_out_ready && (sent >= 16) && (sent < 1000)) begin
        stall_cycles++;
      end
      @(negedge clk);
      rate_flush <= 1'b0;
      rate_st_ready <= (sent < 1000) ? 1'b1 : 1'($urandom % 2);
      if (!rate_out_valid || rate_out_ready) begin
        if (sent < stream.size()) begin
          count = (sent < 1000) ? 16 : 1 + ($urandom % 16);
          if (count > stream.size() - sent) begin
            count = stream.size() - sent;
          end
          rate_out_valid <= 1'b1;
          rate_out_count <= 5'(count);
          for (int k = 0; k < 16; k++) begin
            rate_out_bytes[k*8 +: 8] <= (k < count) ? stream[sent + k] : 8'hxx;
          end
        end else begin
          if (rate_out_valid) begin
            rate_flush <= 1'b1;
          end
          rate_out_valid <= 1'b0;
        end
      end
      if (cycle > WATCHDOG_CYCLES - 10) begin
        break;
      end
    end
    if (received != stream.size()) begin
      fail($sformatf("rate test stored %0d of %0d bytes (%0d sent)", received, stream.size(), sent));
    end
    if (stall_cycles != 0) begin
      fail($sformatf("target stalled the stream %0d cycles at 16 bytes a cycle", stall_cycles));
    end
    if (!rate_idle) begin
      @(negedge clk);
    end
    report("target rate");
  endtask

  // Main sequence
  initial begin
    test_errors = 0;
    $display("control_tb: reset");
    rst_n = 1'b0;
    wait_cycles(5);
    rst_n <= 1'b1;
    @(negedge clk);
    wait_reset_done();
    test_ordered_records();
    test_target_rate();
    test_config_behind_operation();
    test_stopped_start();
    test_gate();
    test_gates_close();
    test_idle_reset();
    test_interrupt_at_start();
    test_record_waits();
    test_store_after_record();
    test_reset_port("cmd");
    test_reset_port("load");
    test_reset_port("store");
    test_reset_port("rsp");
    wait_cycles(20);
    if (errors != 0) begin
      $fatal(1, "control_tb: FAIL (%0d errors)", errors);
    end
    $display("control_tb: PASS");
    $finish;
  end

endmodule
