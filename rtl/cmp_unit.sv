// Compression and expansion unit

module cmp_unit #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         scan_clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out,

  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [63:0]  cmd_data,
  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [63:0]  rsp_data,
  input  logic         int_req,

  input  logic         ld_valid,
  output logic         ld_ready,
  input  logic [255:0] ld_data,
  input  logic         ld_first,

  output logic         st_valid,
  input  logic         st_ready,
  output logic [255:0] st_data,
  output logic [31:0]  st_strb,

  output logic         l2_req_valid,
  output logic [45:5]  l2_req_addr,
  output logic [1:0]   l2_req_tag,
  input  logic         l2_req_credit,
  input  logic         l2_rsp_valid,
  input  logic [1:0]   l2_rsp_tag,
  input  logic [255:0] l2_rsp_data,
  input  logic         l2_rsp_error
);

  localparam int REQS = LANES + 1;

  // Tie off the scan outputs
  // The chains are stitched after placement.
  assign scan_out = 8'd0;

  // Build the clock tree
  logic clk_root;
  logic clk_free;
  logic clk_core;
  logic clk_compress;
  logic clk_expand;
  logic gate_enable;
  logic compress_enable;
  logic expand_enable;

  cmp_clock_mux u_clock_mux (
    .clk(clk),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .clk_out(clk_root)
  );

  cmp_clock_gate u_free_gate (
    .clk(clk_root),
    .enable(1'b1),
    .test_enable(scan_en),
    .gated_clock(clk_free)
  );

  // Open the root gate at the first edge with rst_n low. The enable register
  // opens it one edge later, so a one-edge pulse on an idle unit would never
  // reach the L2 credit count, which only rst_n clears.
  cmp_clock_gate u_root_gate (
    .clk(clk_root),
    .enable(gate_enable || !rst_n),
    .test_enable(scan_en),
    .gated_clock(clk_core)
  );

  cmp_clock_gate u_compress_gate (
    .clk(clk_core),
    .enable(compress_enable),
    .test_enable(scan_en),
    .gated_clock(clk_compress)
  );

  cmp_clock_gate u_expand_gate (
    .clk(clk_core),
    .enable(expand_enable),
    .test_enable(scan_en),
    .gated_clock(clk_expand)
  );

  // Operation fields
  logic        reset_out;
  logic        port_enable;
  logic        op_start;
  logic        op_active;
  logic        op_expand;
  /* verilator lint_off UNUSEDSIGNAL */
  logic        op_keep;
  /* verilator lint_on UNUSEDSIGNAL */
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

  // Engine results
  logic        walk_done;
  logic [2:0]  walk_status;
  logic [19:0] walk_src_done;
  logic        pack_done;
  logic [19:0] pack_tgt_done;
  logic [2:0]  pack_bit_offset;
  logic [6:0]  pack_partial;
  logic        pack_idle;
  logic        exp_done;
  logic [2:0]  exp_status;
  logic [19:0] exp_symbols;
  logic [19:0] exp_tgt_done;

  // Source window
  logic [63:0] src_window;
  logic [3:0]  src_avail;
  logic        src_last;
  logic [3:0]  src_consume;
  logic [3:0]  walk_consume;
  logic [3:0]  unpack_consume;
  logic        src_first_taken;

  // Target stream
  logic         out_valid;
  logic         out_ready;
  logic [127:0] out_bytes;
  logic [4:0]   out_count;
  logic         pack_out_valid;
  logic [127:0] pack_out_bytes;
  logic [4:0]   pack_out_count;
  logic         drain_out_valid;
  logic [127:0] drain_out_bytes;
  logic [4:0]   drain_out_count;
  logic         tgt_idle;

  // Cache requesters
  logic [REQS-1:0]    req_valid;
  logic [REQS*13-1:0] req_index;
  logic [REQS-1:0]    req_ready;
  logic [REQS-1:0]    rsp_valid_cache;
  logic [REQS*64-1:0] rsp_entry;
  logic [REQS-1:0]    rsp_error;
  logic               cache_clearing;
  logic               cache_idle;
  logic               credits_away;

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
    .pack_bit_offset(pack_bit_offset),
    .pack_partial(pack_partial),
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

  // Select the active engine
  // Each engine keeps its last outputs while its clock is stopped, so the
  // idle engine is masked rather than trusted to drive zeros.
  assign src_consume = op_expand ? unpack_consume : walk_consume;
  assign out_valid = op_expand ? drain_out_valid : pack_out_valid;
  assign out_bytes = op_expand ? drain_out_bytes : pack_out_bytes;
  assign out_count = op_expand ? drain_out_count : pack_out_count;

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

  cmp_cache #(
    .REQS(REQS)
  ) u_cache (
    .clk(clk_core),
    .reset(reset_out),
    .rst_n(rst_n),
    .req_valid(req_valid),
    .req_index(req_index),
    .req_ready(req_ready),
    .rsp_valid(rsp_valid_cache),
    .rsp_entry(rsp_entry),
    .rsp_error(rsp_error),
    .cache_clear(cache_clear),
    .cache_clearing(cache_clearing),
    .cache_idle(cache_idle),
    .credits_away(credits_away),
    .cfg_dict_base(cfg_dict_base),
    .l2_req_valid(l2_req_valid),
    .l2_req_addr(l2_req_addr),
    .l2_req_tag(l2_req_tag),
    .l2_req_credit(l2_req_credit),
    .l2_rsp_valid(l2_rsp_valid),
    .l2_rsp_tag(l2_rsp_tag),
    .l2_rsp_data(l2_rsp_data),
    .l2_rsp_error(l2_rsp_error)
  );

  // Compression engines
  logic        sym_valid;
  logic        sym_ready;
  logic [12:0] sym_code;
  logic        pack_end;
  logic        pack_flush;

  cmp_walker u_walker (
    .clk(clk_compress),
    .reset(reset_out),
    .op_start(op_start),
    .op_active(op_active),
    .op_more(op_more),
    .op_src_len(op_src_len),
    .op_tgt_len(op_tgt_len),
    .op_bit_offset(op_bit_offset),
    .cfg_symbol_size(cfg_symbol_size),
    .op_stop(op_stop),
    .src_window(src_window),
    .src_avail(src_avail),
    .src_last(src_last),
    .src_consume(walk_consume),
    .req_valid(req_valid[0]),
    .req_index(req_index[12:0]),
    .req_ready(req_ready[0]),
    .rsp_valid(rsp_valid_cache[0]),
    .rsp_entry(rsp_entry[63:0]),
    .rsp_error(rsp_error[0]),
    .sym_valid(sym_valid),
    .sym_ready(sym_ready),
    .sym_code(sym_code),
    .pack_end(pack_end),
    .pack_flush(pack_flush),
    .walk_done(walk_done),
    .walk_status(walk_status),
    .walk_src_done(walk_src_done)
  );

  cmp_packer u_packer (
    .clk(clk_compress),
    .reset(reset_out),
    .op_start(op_start),
    .op_bit_offset(op_bit_offset),
    .op_partial(op_partial),
    .cfg_symbol_size(cfg_symbol_size),
    .sym_valid(sym_valid),
    .sym_ready(sym_ready),
    .sym_code(sym_code),
    .pack_end(pack_end),
    .pack_flush(pack_flush),
    .out_valid(pack_out_valid),
    .out_ready(out_ready && !op_expand),
    .out_bytes(pack_out_bytes),
    .out_count(pack_out_count),
    .pack_done(pack_done),
    .pack_tgt_done(pack_tgt_done),
    .pack_bit_offset(pack_bit_offset),
    .pack_partial(pack_partial),
    .pack_idle(pack_idle)
  );

  // Expansion engines
  logic        code_valid;
  logic        code_ready;
  logic [12:0] code;
  logic        code_exhausted;

  cmp_unpacker u_unpacker (
    .clk(clk_expand),
    .reset(reset_out),
    .op_start(op_start),
    .op_active(op_active),
    .op_expand(op_expand),
    .op_src_len(op_src_len),
    .op_bit_offset(op_bit_offset),
    .cfg_symbol_size(cfg_symbol_size),
    .src_window(src_window),
    .src_avail(src_avail),
    .src_consume(unpack_consume),
    .code_valid(code_valid),
    .code_ready(code_ready),
    .code(code),
    .code_exhausted(code_exhausted)
  );

  cmp_dispatch #(
    .LANES(LANES)
  ) u_dispatch (
    .clk(clk_expand),
    .reset(reset_out),
    .op_start(op_start),
    .op_expand(op_expand),
    .op_tgt_len(op_tgt_len),
    .cfg_symbol_size(cfg_symbol_size),
    .op_stop(op_stop),
    .code_valid(code_valid),
    .code_ready(code_ready),
    .code(code),
    .code_exhausted(code_exhausted),
    .req_valid(req_valid[REQS-1:1]),
    .req_index(req_index[REQS*13-1:13]),
    .req_ready(req_ready[REQS-1:1]),
    .rsp_valid(rsp_valid_cache[REQS-1:1]),
    .rsp_entry(rsp_entry[REQS*64-1:64]),
    .rsp_error(rsp_error[REQS-1:1]),
    .out_valid(drain_out_valid),
    .out_ready(out_ready && op_expand),
    .out_bytes(drain_out_bytes),
    .out_count(drain_out_count),
    .exp_done(exp_done),
    .exp_status(exp_status),
    .exp_symbols(exp_symbols),
    .exp_tgt_done(exp_tgt_done)
  );

endmodule
