// Dictionary cache

module cmp_cache #(
  parameter int REQS = 5
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                rst_n,

  input  logic [REQS-1:0]     req_valid,
  input  logic [REQS*13-1:0]  req_index,
  output logic [REQS-1:0]     req_ready,
  output logic [REQS-1:0]     rsp_valid,
  output logic [REQS*64-1:0]  rsp_entry,
  output logic [REQS-1:0]     rsp_error,

  input  logic                cache_clear,
  output logic                cache_clearing,
  output logic                cache_idle,
  output logic                credits_away,
  input  logic [45:16]        cfg_dict_base,

  output logic                l2_req_valid,
  output logic [45:5]         l2_req_addr,
  output logic [1:0]          l2_req_tag,
  input  logic                l2_req_credit,
  input  logic                l2_rsp_valid,
  input  logic [1:0]          l2_rsp_tag,
  input  logic [255:0]        l2_rsp_data,
  input  logic                l2_rsp_error
);

  localparam int MISSES = 4;
  localparam int CREDITS = 4;
  localparam int REQ_BITS = (REQS > 1) ? $clog2(REQS) : 1;

  // Reset pipeline
  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  // Tag clear
  logic       clearing;
  logic [7:0] clear_set;

  always_ff @(posedge clk) begin
    if (reset_q || cache_clear) begin
      clearing <= 1'b1;
      clear_set <= 8'd0;
    end else if (clearing) begin
      clear_set <= clear_set + 8'd1;
      if (clear_set == 8'd255) begin
        clearing <= 1'b0;
      end
    end
  end

  assign cache_clearing = clearing;

  // Miss registers
  logic [MISSES-1:0]   miss_valid;
  logic [MISSES-1:0]   miss_sent;
  logic [45:5]         miss_line [MISSES];
  logic [REQS-1:0]     miss_waiters [MISSES];
  logic [1:0]          miss_banks [MISSES][REQS];

  // Lookup in cycle R
  logic                lookup_valid;
  logic [REQ_BITS-1:0] lookup_requester;
  logic [12:0]         lookup_index;
  logic [45:5]         lookup_line;
  logic [7:0]          lookup_set;
  logic [1:0]          lookup_bank;
  logic [MISSES-1:0]   line_match;
  logic                lookup_miss;

  assign lookup_line = {cfg_dict_base, lookup_index[12:2]};
  assign lookup_set = lookup_index[9:2];
  assign lookup_bank = lookup_index[1:0];

  // Most recently used way of each set
  logic [255:0] way_bits;

  // L2 response arrival
  logic         arrive_valid;
  logic [1:0]   arrive_tag;
  logic         arrive_error;
  logic [255:0] arrive_line;
  logic [7:0]   arrive_set;
  logic         arrive_way;
  logic         arrive_join;

  always_ff @(posedge clk) begin
    if (reset_q || !rst_n) begin
      arrive_valid <= 1'b0;
    end else begin
      arrive_valid <= l2_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    arrive_tag <= l2_rsp_tag;
    arrive_error <= l2_rsp_error;
    arrive_line <= l2_rsp_data;
  end

  // Refill line register, prepared in the cycle after arrival
  logic              refill_valid;
  logic [1:0]        refill_tag;
  logic              refill_error;
  logic [255:0]      refill_line;
  logic [7:0]        refill_set;
  logic              refill_way;
  logic [REQS-1:0]   refill_waiters;
  logic [1:0]        refill_banks [REQS];
  logic [45:13]      refill_address;
  logic              refill_write;
  logic [MISSES-1:0] refill_onehot;

  // Choose the way, counting a refill of the same set whose way bit is not yet written
  assign arrive_set = miss_line[arrive_tag][12:5];
  assign arrive_way = (refill_write && refill_set == arrive_set) ? !refill_way : !way_bits[arrive_set];

  // Take a waiter that joins in this cycle along
  assign arrive_join = lookup_miss && line_match[arrive_tag];

  always_ff @(posedge clk) begin
    if (reset_q) begin
      refill_valid <= 1'b0;
    end else begin
      refill_valid <= arrive_valid;
    end
  end

  always_ff @(posedge clk) begin
    refill_tag <= arrive_tag;
    refill_error <= arrive_error;
    refill_line <= arrive_line;
    refill_set <= arrive_set;
    refill_way <= arrive_way;
    for (int r = 0; r < REQS; r++) begin
      if (arrive_join && lookup_requester == REQ_BITS'(r)) begin
        refill_waiters[r] <= 1'b1;
        refill_banks[r] <= lookup_bank;
      end else begin
        refill_waiters[r] <= miss_waiters[arrive_tag][r];
        refill_banks[r] <= miss_banks[arrive_tag][r];
      end
    end
  end

  assign refill_address = miss_line[refill_tag][45:13];
  assign refill_write = refill_valid && !refill_error;

  always_comb begin
    for (int m = 0; m < MISSES; m++) begin
      refill_onehot[m] = refill_valid && (refill_tag == 2'(m));
    end
  end

  // Count free miss registers
  logic [2:0] free_count;

  always_comb begin
    free_count = 3'd0;
    for (int m = 0; m < MISSES; m++) begin
      free_count = free_count + {2'd0, !miss_valid[m]};
    end
  end

  // Arbitrate round robin, keeping a miss register for the lookup in cycle R
  logic [REQ_BITS-1:0] priority_q;
  logic                grant_allowed;
  logic                grant;
  logic [REQ_BITS-1:0] grant_id;
  logic [REQ_BITS-1:0] first_any;
  logic [REQ_BITS-1:0] first_upper;
  logic                found_any;
  logic                found_upper;
  logic [12:0]         grant_index;

  assign grant_allowed = !reset_q && !clearing && !refill_valid && (free_count > {2'd0, lookup_valid});

  always_comb begin
    first_any = '0;
    first_upper = '0;
    found_any = 1'b0;
    found_upper = 1'b0;
    for (int r = REQS - 1; r >= 0; r--) begin
      if (req_valid[r]) begin
        first_any = REQ_BITS'(r);
        found_any = 1'b1;
        if (REQ_BITS'(r) >= priority_q) begin
          first_upper = REQ_BITS'(r);
          found_upper = 1'b1;
        end
      end
    end
  end

  assign grant_id = found_upper ? first_upper : first_any;
  assign grant = grant_allowed && found_any;
  assign grant_index = req_index[grant_id * 13 +: 13];

  always_comb begin
    req_ready = '0;
    req_ready[grant_id] = grant;
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      priority_q <= '0;
    end else if (grant) begin
      if (grant_id == REQ_BITS'(REQS - 1)) begin
        priority_q <= '0;
      end else begin
        priority_q <= grant_id + REQ_BITS'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= grant;
    end
  end

  always_ff @(posedge clk) begin
    if (grant) begin
      lookup_requester <= grant_id;
      lookup_index <= grant_index;
    end
  end

  // Compare index bits only, because the dictionary base cannot change while a miss is outstanding.
  // Compare in cycle A and forward the register that the lookup ahead allocates or joins.
  logic [MISSES-1:0] grant_match;
  logic              grant_same;
  logic [MISSES-1:0] match_q;
  logic              same_q;
  logic [MISSES-1:0] target_q;

  always_comb begin
    for (int m = 0; m < MISSES; m++) begin
      grant_match[m] = miss_valid[m] && (miss_line[m][15:5] == grant_index[12:2]);
    end
  end

  assign grant_same = lookup_valid && (lookup_index[12:2] == grant_index[12:2]);

  always_ff @(posedge clk) begin
    if (grant) begin
      match_q <= grant_match;
      same_q <= grant_same;
    end
  end

  always_comb begin
    for (int m = 0; m < MISSES; m++) begin
      line_match[m] = lookup_valid && (match_q[m] || (same_q && target_q[m]));
    end
  end

  // Macro controls: one address for all ten macros
  logic        macro_enable;
  logic [7:0]  macro_set;
  logic [1:0]  tag_write;
  logic [1:0]  bank_write;
  logic [33:0] tag_data;

  always_comb begin
    if (clearing) begin
      macro_set = clear_set;
    end else if (refill_valid) begin
      macro_set = refill_set;
    end else begin
      macro_set = grant_index[9:2];
    end
  end

  assign macro_enable = grant || refill_write;
  assign tag_write[0] = clearing || (refill_write && !refill_way);
  assign tag_write[1] = clearing || (refill_write && refill_way);
  assign bank_write[0] = refill_write && !refill_way;
  assign bank_write[1] = refill_write && refill_way;
  assign tag_data = clearing ? 34'd0 : {1'b1, refill_address};

  // Tag and bank macros
  logic [33:0] tag_read [2];
  logic [63:0] bank_read [2][4];

  for (genvar w = 0; w < 2; w++) begin : g_way
    cmp_sram_tag u_tag (
      .clk        (clk),
      .enable     (macro_enable || clearing),
      .write      (tag_write[w]),
      .address    (macro_set),
      .write_data (tag_data),
      .read_data  (tag_read[w])
    );

    for (genvar b = 0; b < 4; b++) begin : g_bank
      cmp_sram_bank u_bank (
        .clk        (clk),
        .enable     (macro_enable),
        .write      (bank_write[w]),
        .address    (macro_set),
        .write_data (refill_line[64 * b +: 64]),
        .read_data  (bank_read[w][b])
      );
    end
  end

  // Compare tags and select the entry
  logic [1:0]  way_hit;
  logic        hit;
  logic [63:0] way_entry [2];
  logic [63:0] hit_entry;

  for (genvar w = 0; w < 2; w++) begin : g_compare
    assign way_hit[w] = tag_read[w][33] && (tag_read[w][32:0] == lookup_line[45:13]);
    assign way_entry[w] = bank_read[w][lookup_bank];
  end

  assign hit = lookup_valid && (way_hit != 2'b00);
  assign hit_entry = way_hit[1] ? way_entry[1] : way_entry[0];

  // Join, allocate, or take the line from the refill register in this cycle
  logic              bypass;
  logic              joining;
  logic [MISSES-1:0] allocate;
  logic              free_found;

  assign bypass = lookup_valid && ((line_match & refill_onehot) != '0);
  assign lookup_miss = lookup_valid && !hit && !bypass;
  assign joining = line_match != '0;

  always_comb begin
    allocate = '0;
    free_found = 1'b0;
    for (int m = 0; m < MISSES; m++) begin
      if (!miss_valid[m] && !free_found) begin
        allocate[m] = !joining;
        free_found = 1'b1;
      end
    end
  end

  // Choose the next request for the L2
  logic [MISSES-1:0] send_ready;
  logic [1:0]        send_id;
  logic              send;
  logic [2:0]        credits;

  assign send_ready = miss_valid & ~miss_sent;

  always_comb begin
    send_id = 2'd0;
    for (int m = MISSES - 1; m >= 0; m--) begin
      if (send_ready[m]) begin
        send_id = 2'(m);
      end
    end
  end

  assign send = (send_ready != '0) && (credits != 3'd0);

  // Update the miss registers
  always_ff @(posedge clk) begin
    for (int m = 0; m < MISSES; m++) begin
      if (reset_q) begin
        miss_valid[m] <= 1'b0;
        miss_sent[m] <= 1'b0;
        miss_waiters[m] <= '0;
      end else if (refill_onehot[m]) begin
        miss_valid[m] <= 1'b0;
        miss_waiters[m] <= '0;
      end else if (lookup_miss && allocate[m]) begin
        miss_valid[m] <= 1'b1;
        miss_sent[m] <= 1'b0;
        miss_waiters[m] <= REQS'(1) << lookup_requester;
      end else begin
        if (lookup_miss && line_match[m]) begin
          miss_waiters[m][lookup_requester] <= 1'b1;
        end
        if (send && send_id == 2'(m)) begin
          miss_sent[m] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < MISSES; m++) begin
      if (lookup_miss && allocate[m]) begin
        miss_line[m] <= lookup_line;
      end
      if (lookup_miss && (allocate[m] || line_match[m])) begin
        miss_banks[m][lookup_requester] <= lookup_bank;
      end
    end
  end

  // Remember the register the lookup in cycle R allocated or joined
  always_ff @(posedge clk) begin
    for (int m = 0; m < MISSES; m++) begin
      if (reset_q) begin
        target_q[m] <= 1'b0;
      end else begin
        target_q[m] <= lookup_miss && (allocate[m] || line_match[m]);
      end
    end
  end

  // Mark the most recently used way, a hit one cycle late and a refill at once
  logic       touch_valid;
  logic [7:0] touch_set;
  logic       touch_way;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      touch_valid <= 1'b0;
    end else begin
      touch_valid <= hit;
    end
  end

  always_ff @(posedge clk) begin
    touch_set <= lookup_set;
    touch_way <= way_hit[1];
  end

  always_ff @(posedge clk) begin
    if (reset_q || cache_clear) begin
      way_bits <= '0;
    end else begin
      for (int s = 0; s < 256; s++) begin
        if (refill_write && refill_set == 8'(s)) begin
          way_bits[s] <= refill_way;
        end else if (touch_valid && touch_set == 8'(s)) begin
          way_bits[s] <= touch_way;
        end
      end
    end
  end

  // Return entries from the refill broadcast, the refill register or a hit
  logic [REQS-1:0] refill_wake;
  logic [REQS-1:0] from_refill;
  logic [1:0]      refill_bank [REQS];
  logic [63:0]     refill_entry [REQS];

  for (genvar r = 0; r < REQS; r++) begin : g_return
    logic mine;

    assign mine = lookup_valid && (lookup_requester == REQ_BITS'(r));
    assign refill_wake[r] = refill_valid && refill_waiters[r];
    assign from_refill[r] = refill_wake[r] || (mine && bypass);
    assign refill_bank[r] = refill_wake[r] ? refill_banks[r] : lookup_bank;
    assign refill_entry[r] = refill_line[64 * refill_bank[r] +: 64];
    assign rsp_valid[r] = from_refill[r] || (mine && hit);
    assign rsp_entry[64 * r +: 64] = from_refill[r] ? refill_entry[r] : hit_entry;
    assign rsp_error[r] = from_refill[r] && refill_error;
  end

  // Send requests while a credit is held
  always_ff @(posedge clk) begin
    if (reset_q || !rst_n) begin
      l2_req_valid <= 1'b0;
    end else begin
      l2_req_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      l2_req_addr <= miss_line[send_id];
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q || !rst_n) begin
      l2_req_tag <= '0;
    end else if (send) begin
      l2_req_tag <= send_id;
    end
  end

  // Count credits from the first edge with rst_n high, because the L2 may return them before the unit reset ends
  logic credit_in;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in <= 1'b0;
    end else begin
      credit_in <= l2_req_credit;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 3'd0;
    end else begin
      credits <= credits - {2'd0, send} + {2'd0, credit_in};
    end
  end

  assign credits_away = credits < 3'(CREDITS);
  assign cache_idle = (miss_valid == '0) && !lookup_valid;

endmodule
