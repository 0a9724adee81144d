// Target buffer

module cmp_target (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reset,
  input  logic         port_enable,

  output logic         st_valid,
  input  logic         st_ready,
  output logic [255:0] st_data,
  output logic [31:0]  st_strb,

  input  logic         out_valid,
  output logic         out_ready,
  input  logic [127:0] out_bytes,
  input  logic [4:0]   out_count,

  input  logic         op_begin,
  input  logic [4:0]   op_tgt_offset,
  input  logic         tgt_flush,
  output logic         tgt_idle
);

  // Re-register the reset
  logic reset_unit;

  always_ff @(posedge clk) begin
    reset_unit <= reset;
  end

  // Hold the partial beat
  logic [4:0]   fill;
  logic [255:0] beat_data;
  logic [31:0]  beat_strb;
  logic         flush_pending;

  // Place incoming bytes
  // Byte k of a transfer lands at beat position (fill + k) mod 32. Positions
  // below fill that receive bytes belong to the following beat.
  logic         transfer;
  logic [5:0]   fill_sum;
  logic         complete;
  logic [255:0] placed;
  logic [31:0]  placed_low;
  logic [31:0]  placed_wrap;

  assign transfer = out_valid && out_ready;
  assign fill_sum = {1'b0, fill} + {1'b0, out_count};
  assign complete = transfer && fill_sum[5];

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      logic [4:0] k;
      k = 5'(i) - fill;
      placed[i*8 +: 8] = out_bytes[k[3:0]*8 +: 8];
      placed_low[i] = transfer && ({1'b0, k} < {1'b0, out_count}) && (5'(i) >= fill);
      placed_wrap[i] = transfer && ({1'b0, k} < {1'b0, out_count}) && (5'(i) < fill);
    end
  end

  // Merge into the assembly beat
  logic [255:0] merged_data;
  logic [31:0]  merged_strb;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      merged_data[i*8 +: 8] = placed_low[i] ? placed[i*8 +: 8] : beat_data[i*8 +: 8];
    end
    merged_strb = beat_strb | placed_low;
  end

  // Emit full and flushed beats
  logic         spare_valid;
  logic         flush_go;
  logic         produce;
  logic [255:0] produce_data;
  logic [31:0]  produce_strb;

  assign flush_go = flush_pending && !transfer && !spare_valid && (beat_strb != 32'd0);
  assign produce = complete || flush_go;
  assign produce_data = merged_data;
  assign produce_strb = merged_strb;

  always_ff @(posedge clk) begin
    if (reset_unit || op_begin) begin
      fill <= op_tgt_offset;
      beat_strb <= '0;
    end else if (complete) begin
      fill <= fill_sum[4:0];
      beat_strb <= placed_wrap;
    end else if (flush_go) begin
      fill <= 5'd0;
      beat_strb <= '0;
    end else if (transfer) begin
      fill <= fill_sum[4:0];
      beat_strb <= merged_strb;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 32; i++) begin
      if (placed_low[i] || placed_wrap[i]) begin
        beat_data[i*8 +: 8] <= placed[i*8 +: 8];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset_unit) begin
      flush_pending <= 1'b0;
    end else if (tgt_flush) begin
      flush_pending <= 1'b1;
    end else if (flush_go || (beat_strb == 32'd0)) begin
      flush_pending <= 1'b0;
    end
  end

  // Offer beats on the store port
  // A spare slot behind the port register lets out_ready come from a flop,
  // because at most one beat completes per transfer.
  logic         st_accept;
  logic         st_free;
  logic [255:0] spare_data;
  logic [31:0]  spare_strb;
  logic         spare_valid_next;

  assign st_accept = st_valid && st_ready && rst_n;
  assign st_free = !st_valid || st_accept;

  always_comb begin
    spare_valid_next = spare_valid;
    if (st_free) begin
      spare_valid_next = spare_valid && produce;
    end else if (produce) begin
      spare_valid_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_unit) begin
      spare_valid <= 1'b0;
    end else begin
      spare_valid <= spare_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (produce && !(st_free && !spare_valid)) begin
      spare_data <= produce_data;
      spare_strb <= produce_strb;
    end
  end

  always_ff @(posedge clk) begin
    st_valid <= rst_n && port_enable && !reset_unit && (st_free ? (spare_valid || produce) : 1'b1);
  end

  always_ff @(posedge clk) begin
    if (reset_unit || !rst_n) begin
      st_strb <= '0;
    end else if (st_free) begin
      if (spare_valid) begin
        st_data <= spare_data;
        st_strb <= spare_strb;
      end else if (produce) begin
        st_data <= produce_data;
        st_strb <= produce_strb;
      end
    end
  end

  // Register the stream ready
  always_ff @(posedge clk) begin
    out_ready <= rst_n && port_enable && !reset_unit && !spare_valid_next && !flush_pending;
  end

  assign tgt_idle = !st_valid && !spare_valid && !flush_pending && (beat_strb == 32'd0);

endmodule
