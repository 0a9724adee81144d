// Command and record control

module cmp_command (
  input  logic        clk_free,
  input  logic        clk_core,
  input  logic        rst_n,

  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic [63:0] cmd_data,
  output logic        rsp_valid,
  input  logic        rsp_ready,
  output logic [63:0] rsp_data,
  input  logic        int_req,

  output logic        op_start,
  output logic        op_active,
  output logic        op_expand,
  output logic        op_keep,
  output logic        op_more,
  output logic [19:0] op_src_len,
  output logic [19:0] op_tgt_len,
  output logic [2:0]  op_bit_offset,
  output logic [6:0]  op_partial,
  output logic [4:0]  op_src_offset,
  output logic [4:0]  op_tgt_offset,
  output logic [3:0]  cfg_symbol_size,
  output logic [45:16] cfg_dict_base,
  output logic        op_stop,

  output logic        op_begin,
  output logic        op_open,
  output logic        op_ended,
  output logic        port_enable,

  output logic        reset_out,
  output logic        cache_clear,
  output logic        tgt_flush,
  output logic        gate_enable,
  output logic        compress_enable,
  output logic        expand_enable,

  input  logic        walk_done,
  input  logic [2:0]  walk_status,
  input  logic [19:0] walk_src_done,
  input  logic        pack_done,
  input  logic [19:0] pack_tgt_done,
  input  logic [2:0]  pack_bit_offset,
  input  logic [6:0]  pack_partial,
  input  logic        pack_idle,
  input  logic        exp_done,
  input  logic [2:0]  exp_status,
  input  logic [19:0] exp_symbols,
  input  logic [19:0] exp_tgt_done,

  input  logic        tgt_idle,
  input  logic        cache_idle,
  input  logic        cache_clearing,
  input  logic        credits_away,
  input  logic        src_first_taken,
  input  logic [3:0]  src_consume,
  input  logic        out_valid,
  input  logic        out_ready,
  input  logic [4:0]  out_count,
  input  logic        ld_ready,
  input  logic        st_valid
);

  localparam logic [2:0] STATUS_BAD_CONFIG = 3'd6;

  typedef enum logic [2:0] {
    STATE_RESET,
    STATE_CLEAR,
    STATE_IDLE,
    STATE_PREPARE,
    STATE_RUN,
    STATE_FLUSH,
    STATE_DRAIN,
    STATE_RECORD
  } state_t;

  // Sample on the free clock
  logic reset_in;
  logic cmd_valid_seen;
  logic core_busy;

  always_ff @(posedge clk_free) begin
    reset_in <= !rst_n;
    reset_out <= reset_in;
    cmd_valid_seen <= cmd_valid && rst_n;
    gate_enable <= !rst_n || reset_in || reset_out || cmd_valid_seen || core_busy;
  end

  // Re-register the reset
  logic reset_core;

  always_ff @(posedge clk_core) begin
    reset_core <= reset_out;
  end

  // Block ports in reset and clear
  logic clear_active;

  assign port_enable = !reset_in && !reset_out && !reset_core && !clear_active;

  // Register the interrupt
  always_ff @(posedge clk_core) begin
    op_stop <= int_req;
  end

  // Hold one command
  state_t      state;
  logic        cmd_held;
  logic [63:0] cmd_word;
  logic        cmd_accept;
  logic        cmd_dispatch;
  logic        cmd_held_next;

  assign cmd_accept = cmd_valid && cmd_ready && rst_n;
  assign cmd_dispatch = cmd_held && (state == STATE_IDLE);
  assign cmd_held_next = (cmd_held && !cmd_dispatch) || cmd_accept;
  assign clear_active = (state == STATE_RESET) || (state == STATE_CLEAR) || cache_clearing;

  always_ff @(posedge clk_core) begin
    cmd_ready <= rst_n && port_enable && cmd_valid_seen && !cmd_held_next;
  end

  always_ff @(posedge clk_core) begin
    if (reset_core) begin
      cmd_held <= 1'b0;
    end else begin
      cmd_held <= cmd_held_next;
    end
  end

  always_ff @(posedge clk_core) begin
    if (cmd_accept) begin
      cmd_word <= cmd_data;
    end
  end

  // Apply configuration packets
  logic config_bad;
  logic config_load;

  assign config_load = cmd_dispatch && cmd_word[63];

  always_ff @(posedge clk_core) begin
    if (reset_core) begin
      cfg_symbol_size <= 4'd9;
      cfg_dict_base <= '0;
      config_bad <= 1'b0;
    end else if (config_load) begin
      cfg_symbol_size <= cmd_word[62:59];
      cfg_dict_base <= cmd_word[58:29];
      config_bad <= (cmd_word[62:59] < 4'd9) || (cmd_word[62:59] > 4'd13);
    end
  end

  // Load the descriptor
  logic descriptor_load;

  assign descriptor_load = cmd_dispatch && !cmd_word[63];

  always_ff @(posedge clk_core) begin
    if (reset_core) begin
      op_expand <= 1'b0;
      op_keep <= 1'b0;
      op_more <= 1'b0;
      op_src_len <= '0;
      op_tgt_len <= '0;
      op_bit_offset <= '0;
      op_partial <= '0;
      op_src_offset <= '0;
      op_tgt_offset <= '0;
    end else if (descriptor_load) begin
      op_expand <= cmd_word[62];
      op_keep <= cmd_word[61];
      op_more <= cmd_word[60];
      op_src_len <= cmd_word[59:40];
      op_tgt_len <= cmd_word[39:20];
      op_bit_offset <= cmd_word[19:17];
      op_partial <= cmd_word[16:10];
      op_src_offset <= cmd_word[9:5];
      op_tgt_offset <= cmd_word[4:0];
    end
  end

  // Wait for the tag clear
  // The wait ignores cache_clearing for three cycles after the pulse, so that
  // a clear flag registered late in the cache cannot end it early.
  logic [1:0] clear_grace;
  logic       clear_for_op;
  logic       clear_done;
  logic       clear_issue;

  assign clear_done = (state == STATE_CLEAR) && (clear_grace == 2'd0) && !cache_clearing;
  assign clear_issue = (state == STATE_RESET) || ((state == STATE_PREPARE) && !op_keep);

  always_ff @(posedge clk_core) begin
    if (clear_issue) begin
      clear_grace <= 2'd3;
    end else if (clear_grace != 2'd0) begin
      clear_grace <= clear_grace - 2'd1;
    end
  end

  // Start the operation
  // cmd_ready is a flop that rises on the first edge after the root gate
  // opens, so no operation can start before the second edge.
  logic start_now;
  logic start_bad;
  logic start_good;
  logic op_bad;

  assign start_now = ((state == STATE_PREPARE) && op_keep) || (clear_done && clear_for_op);
  assign start_bad = start_now && config_bad;
  assign start_good = start_now && !config_bad;

  // Collect engine results
  logic        walk_seen;
  logic        pack_seen;
  logic        exp_seen;
  logic        engine_ended;
  logic [2:0]  result_status;
  logic [19:0] result_src_done;
  logic [2:0]  result_bit_offset;
  logic [6:0]  result_partial;
  logic [19:0] result_symbols;
  logic [19:0] engine_tgt_done;

  assign engine_ended = op_bad || (op_expand ? exp_seen : (walk_seen && pack_seen));

  always_ff @(posedge clk_core) begin
    if (start_now) begin
      op_bad <= config_bad;
    end
  end

  always_ff @(posedge clk_core) begin
    if (reset_core || start_now) begin
      walk_seen <= 1'b0;
      pack_seen <= 1'b0;
      exp_seen <= 1'b0;
    end else if (state == STATE_RUN) begin
      if (walk_done) begin
        walk_seen <= 1'b1;
      end
      if (pack_done) begin
        pack_seen <= 1'b1;
      end
      if (exp_done) begin
        exp_seen <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (start_bad) begin
      result_status <= STATUS_BAD_CONFIG;
      result_src_done <= '0;
      result_bit_offset <= op_bit_offset;
      result_partial <= op_expand ? 7'd0 : (op_partial & ~(7'h7f << op_bit_offset));
      result_symbols <= '0;
      engine_tgt_done <= '0;
    end else if (state == STATE_RUN) begin
      if (walk_done && !op_expand) begin
        result_status <= walk_status;
        result_src_done <= walk_src_done;
      end
      if (pack_done && !op_expand) begin
        result_bit_offset <= pack_bit_offset;
        result_partial <= pack_partial;
        engine_tgt_done <= pack_tgt_done;
      end
      if (exp_done && op_expand) begin
        result_status <= exp_status;
        result_symbols <= exp_symbols;
        result_partial <= 7'd0;
        engine_tgt_done <= exp_tgt_done;
      end
    end
  end

  // Compute the expansion stream bits
  logic [22:0] stream_bits;

  always_ff @(posedge clk_core) begin
    stream_bits <= 23'({21'd0, op_bit_offset} + (result_symbols * {20'd0, cfg_symbol_size}));
  end

  // Count bytes in and out
  // The counters are 20 bits wide, as in the HP-DC data compression chip
  // (HP Journal, June 1989, interface section).
  logic [19:0] input_bytes;
  logic [19:0] output_bytes;

  always_ff @(posedge clk_core) begin
    if (reset_core || start_now) begin
      input_bytes <= '0;
      output_bytes <= '0;
    end else if (op_active) begin
      input_bytes <= input_bytes + {16'd0, src_consume};
      if (out_valid && out_ready) begin
        output_bytes <= output_bytes + {15'd0, out_count};
      end
    end
  end

  // Qualify the record
  logic flush_now;
  logic record_ready;
  logic record_accept;
  logic source_seen;

  assign source_seen = src_first_taken || (op_src_len == 20'd0);
  assign flush_now = (state == STATE_RUN) && engine_ended && !out_valid && (op_expand || op_bad || pack_idle);
  assign record_ready = (state == STATE_DRAIN) && tgt_idle && cache_idle && source_seen;
  // Register the record handshake before it ends the operation, to keep
  // rsp_ready away from the unit clock enables.
  logic record_taken;

  always_ff @(posedge clk_core) begin
    record_taken <= rsp_valid && rsp_ready && rst_n;
  end

  assign record_accept = record_taken && (state == STATE_RECORD);

  // Build the record
  logic [63:0] record_word;
  logic [19:0] record_src_done;
  logic [2:0]  record_bit_offset;

  always_comb begin
    record_src_done = result_src_done;
    record_bit_offset = result_bit_offset;
    if (op_expand && !op_bad) begin
      record_src_done = stream_bits[22:3];
      record_bit_offset = stream_bits[2:0];
    end
    record_word = {result_status, record_src_done, output_bytes, record_bit_offset, result_partial, 11'd0};
  end

  always_ff @(posedge clk_core) begin
    if (reset_core) begin
      rsp_data <= '0;
    end else if (record_ready) begin
      rsp_data <= record_word;
    end
  end

  always_ff @(posedge clk_core) begin
    rsp_valid <= rst_n && !reset_in && !reset_out && !reset_core && ((rsp_valid && !rsp_ready) || record_ready);
  end

  // Step the controller
  state_t state_next;

  always_comb begin
    state_next = state;
    case (state)
      STATE_RESET: state_next = STATE_CLEAR;
      STATE_CLEAR: begin
        if (clear_done) begin
          state_next = clear_for_op ? STATE_RUN : STATE_IDLE;
        end
      end
      STATE_IDLE: begin
        if (descriptor_load) begin
          state_next = STATE_PREPARE;
        end
      end
      STATE_PREPARE: state_next = op_keep ? STATE_RUN : STATE_CLEAR;
      STATE_RUN: begin
        if (flush_now) begin
          state_next = STATE_FLUSH;
        end
      end
      STATE_FLUSH: state_next = STATE_DRAIN;
      STATE_DRAIN: begin
        if (record_ready) begin
          state_next = STATE_RECORD;
        end
      end
      STATE_RECORD: begin
        if (record_accept) begin
          state_next = STATE_IDLE;
        end
      end
      default: state_next = STATE_RESET;
    endcase
  end

  always_ff @(posedge clk_core) begin
    if (reset_core) begin
      state <= STATE_RESET;
    end else begin
      state <= state_next;
    end
  end

  // Issue unit pulses
  always_ff @(posedge clk_core) begin
    if (reset_core) begin
      cache_clear <= 1'b0;
      clear_for_op <= 1'b0;
      op_start <= 1'b0;
      op_begin <= 1'b0;
      tgt_flush <= 1'b0;
    end else begin
      cache_clear <= clear_issue;
      clear_for_op <= (state != STATE_RESET) && (clear_for_op || clear_issue);
      op_start <= start_good;
      op_begin <= start_now;
      tgt_flush <= flush_now;
    end
  end

  // Track the operation
  always_ff @(posedge clk_core) begin
    if (reset_core || record_accept) begin
      op_open <= 1'b0;
      op_active <= 1'b0;
      op_ended <= 1'b0;
    end else begin
      if (start_now) begin
        op_open <= 1'b1;
        op_active <= !config_bad;
        op_ended <= config_bad;
      end
      if (flush_now) begin
        op_ended <= 1'b1;
      end
    end
  end

  // Enable the unit clocks
  logic run_compress;
  logic run_expand;

  assign run_compress = (op_active && !op_expand && !record_accept) || (start_good && !op_expand);
  assign run_expand = (op_active && op_expand && !record_accept) || (start_good && op_expand);

  always_ff @(posedge clk_core) begin
    compress_enable <= !rst_n || reset_in || reset_out || reset_core || run_compress;
    expand_enable <= !rst_n || reset_in || reset_out || reset_core || run_expand;
  end

  // Collect pending work
  assign core_busy = reset_core || (state != STATE_IDLE) || cmd_held || cmd_ready || rsp_valid
                     || op_open || ld_ready || st_valid || !tgt_idle || !cache_idle
                     || credits_away || cache_clearing;

  // Check counters against the engines
  logic record_checked;

  assign record_checked = !reset_core && record_ready && !op_bad;

  assert property (@(posedge clk_core) (record_checked !== 1'b1) || (output_bytes == engine_tgt_done));

  assert property (@(posedge clk_core) (record_checked !== 1'b1) || op_expand || (result_src_done <= input_bytes));

endmodule
