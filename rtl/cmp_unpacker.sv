// Expansion symbol unpacker

module cmp_unpacker (
    input  logic        clk,
    input  logic        reset,

    input  logic        op_start,
    input  logic        op_active,
    input  logic        op_expand,
    input  logic [19:0] op_src_len,
    input  logic [2:0]  op_bit_offset,
    input  logic [3:0]  cfg_symbol_size,

    // Only the first three bytes of the window can hold the next code
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [63:0] src_window,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [3:0]  src_avail,
    output logic [3:0]  src_consume,

    output logic        code_valid,
    input  logic        code_ready,
    output logic [12:0] code,
    output logic        code_exhausted
);

    logic        reset_q;
    logic        running;
    logic [2:0]  bit_position;
    logic [23:0] bits_left;

    // Hold up to two codes
    logic [12:0] fifo_code [2];
    logic [1:0]  fifo_count;

    // Register the local reset
    always_ff @(posedge clk) begin
        reset_q <= reset;
    end

    // Cut the next code from the window
    logic [4:0]  span_bits;
    logic [1:0]  span_bytes;
    logic [12:0] window_bits;
    logic [12:0] size_mask;
    logic [12:0] next_code;
    logic        bits_remain;
    logic        extract;

    assign span_bits   = {2'd0, bit_position} + {1'b0, cfg_symbol_size};
    assign span_bytes  = 2'((span_bits + 5'd7) >> 3);
    assign window_bits = 13'(src_window[23:0] >> bit_position);
    assign size_mask   = (13'd1 << cfg_symbol_size) - 13'd1;
    assign next_code   = window_bits & size_mask;
    assign bits_remain = !bits_left[23] && (bits_left[22:0] >= {19'd0, cfg_symbol_size});

    // Take nothing in the start cycle, where the position still belongs to the last operation.
    // The fill test ignores this cycle's pop, so code_ready never reaches src_consume.
    assign extract = running && op_active && !op_start && bits_remain && (fifo_count < 2'd2)
                     && (src_avail >= {2'd0, span_bytes});

    assign src_consume = extract ? {2'd0, span_bits[4:3]} : 4'd0;

    // Advance the stream position
    always_ff @(posedge clk) begin
        if (reset_q) begin
            running <= 1'b0;
        end else if (op_start) begin
            running <= op_expand;
        end

        if (op_start) begin
            bit_position <= op_bit_offset;
            bits_left    <= {1'b0, op_src_len, 3'd0} - {21'd0, op_bit_offset};
        end else if (extract) begin
            bit_position <= span_bits[2:0];
            bits_left    <= bits_left - {20'd0, cfg_symbol_size};
        end
    end

    // Queue the codes
    logic pop;

    assign pop            = code_valid && code_ready;
    assign code_valid     = (fifo_count != 2'd0);
    assign code           = fifo_code[0];
    assign code_exhausted = running && !bits_remain && (fifo_count == 2'd0);

    always_ff @(posedge clk) begin
        if (reset_q || op_start) begin
            fifo_count <= 2'd0;
        end else begin
            fifo_count <= fifo_count + {1'b0, extract} - {1'b0, pop};
        end

        if (pop) begin
            fifo_code[0] <= fifo_code[1];
        end

        if (extract) begin
            if (fifo_count == 2'd0 || (fifo_count == 2'd1 && pop)) begin
                fifo_code[0] <= next_code;
            end else begin
                fifo_code[1] <= next_code;
            end
        end
    end

endmodule
