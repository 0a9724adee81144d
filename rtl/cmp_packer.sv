// Compression symbol packer

module cmp_packer (
    input  logic         clk,
    input  logic         reset,

    input  logic         op_start,
    input  logic [2:0]   op_bit_offset,
    input  logic [6:0]   op_partial,
    input  logic [3:0]   cfg_symbol_size,

    input  logic         sym_valid,
    output logic         sym_ready,
    input  logic [12:0]  sym_code,
    input  logic         pack_end,
    input  logic         pack_flush,

    output logic         out_valid,
    input  logic         out_ready,
    output logic [127:0] out_bytes,
    output logic [4:0]   out_count,

    output logic         pack_done,
    output logic [19:0]  pack_tgt_done,
    output logic [2:0]   pack_bit_offset,
    output logic [6:0]   pack_partial,
    output logic         pack_idle
);

    localparam int DEPTH = 4;

    typedef enum logic [1:0] {
        IDLE,
        PACK,
        FLUSH,
        DRAIN
    } pack_state_t;

    pack_state_t state;

    logic       reset_q;
    logic [6:0] pending;
    logic [2:0] pending_bits;
    logic       flush_wanted;

    // Hold one or two bytes per FIFO entry
    logic [DEPTH-1:0][15:0] fifo_data;
    logic [DEPTH-1:0]       fifo_pair;
    logic [1:0]             fifo_head;
    logic [1:0]             fifo_tail;
    logic [2:0]             fifo_count;

    // Register the reset
    always_ff @(posedge clk) begin
        reset_q <= reset;
    end

    // Merge the next symbol behind the pending bits
    logic [19:0] merged;
    logic [4:0]  merged_bits;
    logic        merged_pair;

    assign merged = {13'd0, pending} | ({7'd0, sym_code} << pending_bits);
    assign merged_bits = {2'd0, pending_bits} + {1'd0, cfg_symbol_size};
    assign merged_pair = merged_bits >= 5'd16;

    // Push and pop
    logic        fifo_full;
    logic        symbol_take;
    logic        flush_push;
    logic        push;
    logic [15:0] push_data;
    logic        push_pair;
    logic        pop;

    assign fifo_full = fifo_count == 3'(DEPTH);
    assign sym_ready = state == PACK && !fifo_full;
    assign symbol_take = sym_valid && sym_ready;
    assign flush_push = state == FLUSH && flush_wanted && pending_bits != 3'd0 && !fifo_full;
    assign push = symbol_take || flush_push;
    assign push_data = symbol_take ? (merged_pair ? merged[15:0] : {8'd0, merged[7:0]}) : {9'd0, pending};
    assign push_pair = symbol_take && merged_pair;
    assign pop = out_valid && out_ready;

    // Drive the stream from the head
    assign out_valid = fifo_count != 3'd0;
    assign out_bytes = {112'd0, fifo_data[fifo_head]};
    assign out_count = fifo_pair[fifo_head] ? 5'd2 : 5'd1;

    assign pack_bit_offset = pending_bits;
    assign pack_partial = pending;
    assign pack_idle = fifo_count == 3'd0 && (state == IDLE || state == PACK);

    // Store the entry
    always_ff @(posedge clk) begin
        if (push) begin
            fifo_data[fifo_tail] <= push_data;
            fifo_pair[fifo_tail] <= push_pair;
        end
    end

    // Move the pointers and count bytes
    always_ff @(posedge clk) begin
        if (reset_q) begin
            fifo_head <= 2'd0;
            fifo_tail <= 2'd0;
            fifo_count <= 3'd0;
            pack_tgt_done <= 20'd0;
        end else begin
            if (push) begin
                fifo_tail <= fifo_tail + 2'd1;
            end
            if (pop) begin
                fifo_head <= fifo_head + 2'd1;
            end
            if (push && !pop) begin
                fifo_count <= fifo_count + 3'd1;
            end else if (pop && !push) begin
                fifo_count <= fifo_count - 3'd1;
            end
            if (op_start) begin
                pack_tgt_done <= 20'd0;
            end else if (pop) begin
                pack_tgt_done <= pack_tgt_done + (fifo_pair[fifo_head] ? 20'd2 : 20'd1);
            end
        end
    end

    // Keep the pending bits and end the operation
    always_ff @(posedge clk) begin
        if (reset_q) begin
            state <= IDLE;
            pending <= 7'd0;
            pending_bits <= 3'd0;
            flush_wanted <= 1'b0;
            pack_done <= 1'b0;
        end else begin
            pack_done <= 1'b0;

            case (state)
                IDLE: begin
                    if (op_start) begin
                        pending <= op_partial & ~(7'h7f << op_bit_offset);
                        pending_bits <= op_bit_offset;
                        state <= PACK;
                    end
                end

                PACK: begin
                    if (symbol_take) begin
                        pending <= merged_pair ? {3'd0, merged[19:16]} : merged[14:8];
                        pending_bits <= merged_bits[2:0];
                    end
                    if (pack_end) begin
                        flush_wanted <= pack_flush;
                        state <= FLUSH;
                    end
                end

                // Write the zero-padded partial byte
                FLUSH: begin
                    if (!flush_wanted || pending_bits == 3'd0) begin
                        state <= DRAIN;
                    end else if (flush_push) begin
                        pending <= 7'd0;
                        pending_bits <= 3'd0;
                        state <= DRAIN;
                    end
                end

                DRAIN: begin
                    if (fifo_count == 3'd0) begin
                        pack_done <= 1'b1;
                        state <= IDLE;
                    end
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

endmodule
