// Compression tree walker

module cmp_walker (
    input  logic        clk,
    input  logic        reset,

    input  logic        op_start,
    input  logic        op_active,
    input  logic        op_more,
    input  logic [19:0] op_src_len,
    input  logic [19:0] op_tgt_len,
    input  logic [2:0]  op_bit_offset,
    input  logic [3:0]  cfg_symbol_size,
    input  logic        op_stop,

    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [63:0] src_window,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [3:0]  src_avail,
    input  logic        src_last,
    output logic [3:0]  src_consume,

    output logic        req_valid,
    output logic [12:0] req_index,
    input  logic        req_ready,
    input  logic        rsp_valid,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [63:0] rsp_entry,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        rsp_error,

    output logic        sym_valid,
    input  logic        sym_ready,
    output logic [12:0] sym_code,

    output logic        pack_end,
    output logic        pack_flush,

    output logic        walk_done,
    output logic [2:0]  walk_status,
    output logic [19:0] walk_src_done
);

    localparam logic [2:0] STATUS_DONE        = 3'd0;
    localparam logic [2:0] STATUS_PIECE_END   = 3'd1;
    localparam logic [2:0] STATUS_TARGET_FULL = 3'd2;
    localparam logic [2:0] STATUS_INTERRUPTED = 3'd3;
    localparam logic [2:0] STATUS_L2_ERROR    = 3'd4;
    localparam logic [2:0] STATUS_DICT_ERROR  = 3'd5;

    typedef enum logic [2:0] {
        IDLE,
        START,
        ROOT,
        REQUEST,
        RESPONSE,
        MATCH,
        FINISH
    } walk_state_t;

    walk_state_t state;

    logic        reset_q;
    logic [60:0] entry;     // reserved bits 55:53 dropped
    logic        entry_error;
    logic [12:0] node;
    logic [7:0]  steps;
    logic [19:0] src_taken;
    logic [23:0] bits_out;
    logic        target_room;
    logic [13:0] index_mask;

    // Register the reset
    always_ff @(posedge clk) begin
        reset_q <= reset;
    end

    // Split the entry
    logic [1:0]  entry_kind;
    logic [4:0]  entry_ends;
    logic        entry_more;
    logic [12:0] entry_first_child;
    logic [39:0] entry_chars;

    assign entry_kind = entry[60:59];
    assign entry_ends = entry[58:54];
    assign entry_more = entry[53];
    assign entry_first_child = entry[52:40];
    assign entry_chars = entry[39:0];

    // Copy the source window
    // The match cycle reads the window as it stood in cycle R. A consume made in cycle A has
    // been refilled by then, and the compare does not wait on the aligner.
    logic [39:0] window;
    logic [4:0]  byte_present;
    logic        window_last;

    always_ff @(posedge clk) begin
        window <= src_window[39:0];
        window_last <= src_last;
        for (int k = 0; k < 5; k++) begin
            byte_present[k] <= 4'(k) < src_avail;
        end
    end

    // Compare characters at every alignment
    // char_equal[s][i] holds for character i against window byte i - s (a child starting at s).
    logic [4:0][4:0] char_equal;

    always_comb begin
        for (int s = 0; s < 5; s++) begin
            for (int i = 0; i < 5; i++) begin
                if (i >= s) begin
                    char_equal[s][i] = entry_chars[8 * i +: 8] == window[8 * (i - s) +: 8];
                end else begin
                    char_equal[s][i] = 1'b0;
                end
            end
        end
    end

    // Decode the children from the ends mask
    logic [4:0]      child_starts;
    logic [4:0][4:0] in_child;
    logic [4:0]      child_listed;
    logic [4:0][2:0] child_length;
    logic [4:0][2:0] child_number;
    logic [2:0]      listed_count;

    assign child_starts = {entry_ends[3:0], 1'b1};

    always_comb begin
        for (int s = 0; s < 5; s++) begin
            logic open;
            open = 1'b1;
            child_length[s] = 3'd0;
            for (int i = 0; i < 5; i++) begin
                in_child[s][i] = (i >= s) && open;
                if (i >= s && open) begin
                    child_length[s] = child_length[s] + 3'd1;
                end
                if (i >= s && entry_ends[i]) begin
                    open = 1'b0;
                end
            end
            child_listed[s] = child_starts[s] && (entry_ends >> s) != 5'd0;
        end
        for (int s = 0; s < 5; s++) begin
            child_number[s] = 3'd0;
            for (int i = 0; i < s; i++) begin
                child_number[s] = child_number[s] + 3'(entry_ends[i]);
            end
        end
        listed_count = 3'd0;
        for (int i = 0; i < 5; i++) begin
            listed_count = listed_count + 3'(entry_ends[i]);
        end
    end

    // Match each child
    logic [4:0] child_full;
    logic [4:0] child_maybe;

    always_comb begin
        for (int s = 0; s < 5; s++) begin
            logic all_equal;
            logic prefix_equal;
            logic cut;
            all_equal = 1'b1;
            prefix_equal = 1'b1;
            cut = 1'b0;
            for (int i = s; i < 5; i++) begin
                if (in_child[s][i]) begin
                    all_equal = all_equal && char_equal[s][i] && byte_present[i - s];
                    prefix_equal = prefix_equal && (char_equal[s][i] || !byte_present[i - s]);
                    cut = cut || !byte_present[i - s];
                end
            end
            child_full[s] = child_listed[s] && all_equal;
            child_maybe[s] = child_listed[s] && cut && prefix_equal;
        end
    end

    // Pick the first full match
    logic [4:0] child_first;
    logic       child_win;
    logic       child_blocked;

    always_comb begin
        logic earlier_full;
        earlier_full = 1'b0;
        child_blocked = 1'b0;
        for (int s = 0; s < 5; s++) begin
            child_first[s] = child_full[s] && !earlier_full;
            child_blocked = child_blocked || (child_maybe[s] && !earlier_full);
            earlier_full = earlier_full || child_full[s];
        end
        child_win = earlier_full;
    end

    // Select the next entry
    // Every candidate index and its range check are formed from the entry alone, and the
    // winner only selects among them, to keep the adders off the compare path.
    logic [4:0][13:0] child_index;
    logic [4:0]       child_out_of_range;
    logic [13:0]      sibling_index;
    logic             sibling_out_of_range;
    logic [13:0]      next_index;
    logic [2:0]       match_length;
    logic             next_out_of_range;

    always_comb begin
        for (int s = 0; s < 5; s++) begin
            child_index[s] = {1'b0, entry_first_child} + {11'd0, child_number[s]};
            child_out_of_range[s] = (child_index[s] & index_mask) != 14'd0;
        end
        sibling_index = {1'b0, entry_first_child} + {11'd0, listed_count};
        sibling_out_of_range = (sibling_index & index_mask) != 14'd0;
        next_index = child_win ? 14'd0 : sibling_index;
        next_out_of_range = !child_win && sibling_out_of_range;
        match_length = 3'd0;
        for (int s = 0; s < 5; s++) begin
            if (child_first[s]) begin
                next_index = next_index | child_index[s];
                next_out_of_range = next_out_of_range || child_out_of_range[s];
                match_length = match_length | child_length[s];
            end
        end
    end

    // Check the entry
    logic entry_bad_kind;
    logic step_limit;

    assign entry_bad_kind = entry_kind != 2'b01 && entry_kind != 2'b10;
    assign step_limit = steps == 8'd255;

    // Decide a symbol start
    logic stop_request;
    logic source_empty;
    logic source_wait;
    logic symbol_held;

    always_ff @(posedge clk) begin
        stop_request <= op_stop && op_active;
    end

    assign source_empty = op_src_len == 20'd0 || (!byte_present[0] && window_last);
    assign source_wait = !byte_present[0] && !window_last;
    assign symbol_held = sym_valid && !sym_ready;

    // Track the index limit and target room
    always_ff @(posedge clk) begin
        index_mask <= ~((14'd1 << cfg_symbol_size) - 14'd1);
        target_room <= bits_out + 24'(cfg_symbol_size) <= {1'b0, op_tgt_len, 3'b000};
    end

    // Capture the entry
    // Load in every cycle of R, without reset, so that neither the hit nor the reset gates
    // these flops on the tightest cycle. On a miss the refill cycle loads the real entry.
    always_ff @(posedge clk) begin
        if (state == RESPONSE) begin
            entry <= {rsp_entry[63:56], rsp_entry[52:0]};
            entry_error <= rsp_error;
        end
    end

    // Walk the tree
    always_ff @(posedge clk) begin
        if (reset_q) begin
            state <= IDLE;
            req_valid <= 1'b0;
            req_index <= 13'd0;
            src_consume <= 4'd0;
            sym_valid <= 1'b0;
            sym_code <= 13'd0;
            pack_end <= 1'b0;
            pack_flush <= 1'b0;
            walk_done <= 1'b0;
            walk_status <= STATUS_DONE;
            walk_src_done <= 20'd0;
            node <= 13'd0;
            steps <= 8'd0;
            src_taken <= 20'd0;
            bits_out <= 24'd0;
        end else begin
            src_consume <= 4'd0;
            pack_end <= 1'b0;
            walk_done <= 1'b0;

            // Count bytes from the registered consume, to keep the adder out of cycle M
            src_taken <= state == IDLE ? 20'd0 : src_taken + {16'd0, src_consume};

            if (sym_valid && sym_ready) begin
                sym_valid <= 1'b0;
            end

            case (state)
                IDLE: begin
                    if (op_start) begin
                        walk_src_done <= 20'd0;
                        bits_out <= {21'd0, op_bit_offset};
                        state <= START;
                    end
                end

                // Skip the window copied at op_start, which may still show the last operation
                START: begin
                    state <= ROOT;
                end

                ROOT: begin
                    if (stop_request) begin
                        walk_status <= STATUS_INTERRUPTED;
                        state <= FINISH;
                    end else if (source_empty) begin
                        walk_status <= STATUS_DONE;
                        state <= FINISH;
                    end else if (!source_wait) begin
                        req_valid <= 1'b1;
                        req_index <= {5'd0, window[7:0]};
                        node <= {5'd0, window[7:0]};
                        steps <= 8'd1;
                        src_consume <= 4'd1;
                        state <= REQUEST;
                    end
                end

                REQUEST: begin
                    if (req_ready) begin
                        req_valid <= 1'b0;
                        state <= RESPONSE;
                    end
                end

                RESPONSE: begin
                    if (rsp_valid) begin
                        state <= MATCH;
                    end
                end

                MATCH: begin
                    if (entry_error) begin
                        walk_status <= STATUS_L2_ERROR;
                        state <= FINISH;
                    end else if (entry_bad_kind) begin
                        walk_status <= STATUS_DICT_ERROR;
                        state <= FINISH;
                    end else if (child_blocked && !window_last) begin
                        state <= MATCH;
                    end else if (child_blocked && op_more) begin
                        walk_status <= STATUS_PIECE_END;
                        state <= FINISH;
                    end else if (child_win || entry_more) begin
                        if (step_limit || next_out_of_range) begin
                            walk_status <= STATUS_DICT_ERROR;
                            state <= FINISH;
                        end else begin
                            req_valid <= 1'b1;
                            req_index <= next_index[12:0];
                            steps <= steps + 8'd1;
                            state <= REQUEST;
                            if (child_win) begin
                                node <= next_index[12:0];
                                src_consume <= {1'b0, match_length};
                            end
                        end
                    end else if (!target_room) begin
                        walk_status <= STATUS_TARGET_FULL;
                        state <= FINISH;
                    end else if (!symbol_held) begin
                        sym_valid <= 1'b1;
                        sym_code <= node;
                        bits_out <= bits_out + 24'(cfg_symbol_size);
                        walk_src_done <= src_taken;

                        // Start the next symbol at once
                        if (stop_request) begin
                            walk_status <= STATUS_INTERRUPTED;
                            state <= FINISH;
                        end else if (source_empty) begin
                            walk_status <= STATUS_DONE;
                            state <= FINISH;
                        end else if (source_wait) begin
                            state <= ROOT;
                        end else begin
                            req_valid <= 1'b1;
                            req_index <= {5'd0, window[7:0]};
                            node <= {5'd0, window[7:0]};
                            steps <= 8'd1;
                            src_consume <= 4'd1;
                            state <= REQUEST;
                        end
                    end
                end

                // Wait for the packer to take the last symbol
                FINISH: begin
                    if (!sym_valid) begin
                        walk_done <= 1'b1;
                        pack_end <= 1'b1;
                        pack_flush <= walk_status == STATUS_DONE && !op_more;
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
