// Source buffer and aligner

module cmp_source (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reset,
  input  logic         port_enable,

  input  logic         ld_valid,
  output logic         ld_ready,
  input  logic [255:0] ld_data,
  input  logic         ld_first,

  input  logic         op_begin,
  input  logic         op_open,
  input  logic         op_ended,
  input  logic [19:0]  op_src_len,
  input  logic [4:0]   op_src_offset,

  output logic [63:0]  src_window,
  output logic [3:0]   src_avail,
  output logic         src_last,
  input  logic [3:0]   src_consume,
  output logic         src_first_taken
);

  // Re-register the reset
  logic reset_unit;

  always_ff @(posedge clk) begin
    reset_unit <= reset;
  end

  // Track the operation
  logic        source_open;
  logic [15:0] beats_left;
  logic [19:0] remaining;
  logic [15:0] source_beats;

  assign source_beats = 16'(({16'd0, op_src_offset} + {1'b0, op_src_len} + 21'd31) >> 5);

  always_ff @(posedge clk) begin
    if (reset_unit) begin
      source_open <= 1'b0;
    end else begin
      source_open <= op_open && (source_open || op_begin);
    end
  end

  // Capture load beats
  logic         in_valid;
  logic [255:0] in_data;
  logic         in_first;
  logic         accept;

  assign accept = ld_valid && ld_ready && rst_n;

  always_ff @(posedge clk) begin
    if (accept) begin
      in_data <= ld_data;
      in_first <= ld_first;
    end
  end

  // Classify the held beat
  // A marked beat that does not open the current operation stays in the
  // input register, with ld_ready low, until the next operation begins.
  logic first_taken;
  logic take_first;
  logic take_data;
  logic drop_beat;
  logic drain;
  logic next_valid;

  assign take_first = in_valid && in_first && source_open && !first_taken && (op_src_len != 20'd0);
  assign take_data = in_valid && !in_first && source_open && first_taken && (beats_left != 16'd0) && !op_ended;
  assign drop_beat = in_valid && !in_first && !take_data;
  assign drain = take_first || drop_beat || (take_data && !next_valid);

  always_ff @(posedge clk) begin
    if (reset_unit) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= (in_valid && !drain) || accept;
    end
  end

  always_ff @(posedge clk) begin
    ld_ready <= rst_n && port_enable && op_open && source_open && !((in_valid && !drain) || accept);
  end

  // Count the operation's beats
  always_ff @(posedge clk) begin
    if (reset_unit || op_begin) begin
      first_taken <= 1'b0;
      beats_left <= source_beats;
    end else if (take_first) begin
      first_taken <= 1'b1;
      beats_left <= beats_left - 16'd1;
    end else if (take_data && drain) begin
      beats_left <= beats_left - 16'd1;
    end
  end

  assign src_first_taken = first_taken;

  // Hold two beats
  logic         cur_valid;
  logic [255:0] cur_data;
  logic [255:0] next_data;
  logic [4:0]   position;

  // Cut sixteen bytes ahead
  logic [511:0] pair;
  logic [127:0] ahead;
  logic [6:0]   buffered;
  logic [4:0]   ahead_count;
  logic [4:0]   ahead_avail;

  assign pair = {next_data, cur_data};
  assign ahead = 128'(pair >> {position, 3'b000});

  always_comb begin
    buffered = 7'd0;
    if (cur_valid) begin
      buffered = 7'd32 - {2'b00, position};
    end
    if (next_valid) begin
      buffered = buffered + 7'd32;
    end
    ahead_count = (buffered > 7'd16) ? 5'd16 : buffered[4:0];
    ahead_avail = (remaining < {15'd0, ahead_count}) ? remaining[4:0] : ahead_count;
  end

  // Consume and retire beats
  logic         flush_buffer;
  logic [5:0]   position_sum;
  logic         retire;
  logic         cur_valid_next;
  logic [255:0] cur_data_next;
  logic         next_valid_next;
  logic [255:0] next_data_next;
  logic [4:0]   position_next;

  assign flush_buffer = op_begin || op_ended || !source_open;
  assign position_sum = {1'b0, position} + {2'b00, src_consume};
  assign retire = cur_valid && position_sum[5];

  always_comb begin
    cur_valid_next = cur_valid;
    cur_data_next = cur_data;
    next_valid_next = next_valid;
    next_data_next = next_data;
    position_next = position_sum[4:0];

    if (retire) begin
      cur_valid_next = next_valid;
      cur_data_next = next_data;
      next_valid_next = 1'b0;
    end

    if (take_first) begin
      cur_valid_next = 1'b1;
      cur_data_next = in_data;
      position_next = op_src_offset;
    end else if (take_data && drain) begin
      if (!cur_valid_next) begin
        cur_valid_next = 1'b1;
        cur_data_next = in_data;
      end else begin
        next_valid_next = 1'b1;
        next_data_next = in_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset_unit || flush_buffer) begin
      cur_valid <= 1'b0;
      next_valid <= 1'b0;
      position <= 5'd0;
    end else begin
      cur_valid <= cur_valid_next;
      next_valid <= next_valid_next;
      position <= position_next;
    end
  end

  always_ff @(posedge clk) begin
    cur_data <= cur_data_next;
    next_data <= next_data_next;
  end

  // Count remaining bytes
  logic [19:0] remaining_next;

  assign remaining_next = remaining - {16'd0, src_consume};

  always_ff @(posedge clk) begin
    if (reset_unit || op_begin) begin
      remaining <= op_src_len;
    end else begin
      remaining <= remaining_next;
    end
  end

  // Register the window
  // The window for the next cycle is cut from the look-ahead bytes by this
  // cycle's consume count, so a late consume only drives a 9:1 byte select.
  logic [4:0] avail_after;
  logic [3:0] avail_next;

  assign avail_after = ahead_avail - {1'b0, src_consume};
  assign avail_next = (avail_after > 5'd8) ? 4'd8 : avail_after[3:0];

  always_ff @(posedge clk) begin
    src_window <= 64'(ahead >> {src_consume, 3'b000});
  end

  always_ff @(posedge clk) begin
    if (reset_unit || flush_buffer) begin
      src_avail <= 4'd0;
      src_last <= 1'b0;
    end else begin
      src_avail <= avail_next;
      src_last <= (remaining_next == {16'd0, avail_next});
    end
  end

endmodule
