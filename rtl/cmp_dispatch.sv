// Expansion dispatch, staging and drain

module cmp_dispatch #(
    parameter int LANES = 4
) (
    input  logic                clk,
    input  logic                reset,

    input  logic                op_start,
    input  logic                op_expand,
    input  logic [19:0]         op_tgt_len,
    input  logic [3:0]          cfg_symbol_size,
    input  logic                op_stop,

    input  logic                code_valid,
    output logic                code_ready,
    input  logic [12:0]         code,
    input  logic                code_exhausted,

    output logic [LANES-1:0]    req_valid,
    output logic [LANES*13-1:0] req_index,
    input  logic [LANES-1:0]    req_ready,
    input  logic [LANES-1:0]    rsp_valid,
    input  logic [LANES*64-1:0] rsp_entry,
    input  logic [LANES-1:0]    rsp_error,

    output logic                out_valid,
    input  logic                out_ready,
    output logic [127:0]        out_bytes,
    output logic [4:0]          out_count,

    output logic                exp_done,
    output logic [2:0]          exp_status,
    output logic [19:0]         exp_symbols,
    output logic [19:0]         exp_tgt_done
);

    localparam int SLOTS = 8;

    localparam logic [2:0] STATUS_DONE        = 3'd0;
    localparam logic [2:0] STATUS_TARGET_FULL = 3'd2;
    localparam logic [2:0] STATUS_INTERRUPTED = 3'd3;

    typedef enum logic [1:0] {
        IDLE,
        RUN,
        FINISH
    } dispatch_state_t;

    dispatch_state_t state;

    logic reset_q;
    logic start;
    logic cancel;
    logic stop_seen;
    logic halt;

    // Register the local reset
    always_ff @(posedge clk) begin
        reset_q <= reset;
    end

    assign start = op_start && op_expand;

    // Hold the lanes idle outside a running operation, which also cancels the symbols after an end
    assign cancel = (state != RUN);

    // Register the index limit for the lanes
    logic [12:0] index_mask;

    always_ff @(posedge clk) begin
        index_mask <= (13'd1 << cfg_symbol_size) - 13'd1;
    end

    // Instantiate the lanes
    logic [LANES-1:0] lane_take;
    logic [LANES-1:0] lane_accept;
    logic [LANES-1:0] lane_busy;
    logic [LANES-1:0] lane_first_valid;
    logic [LANES-1:0] lane_assign;
    logic [LANES-1:0] lane_write_valid;
    logic [LANES-1:0] lane_write_last;
    logic [LANES-1:0] lane_write_grant;
    logic [LANES-1:0] lane_chain_fail;

    logic [2:0]  lane_slot          [LANES];
    logic [7:0]  lane_first_length  [LANES];
    logic [2:0]  lane_first_status  [LANES];
    logic [2:0]  lane_chain_status  [LANES];
    logic [10:0] lane_write_address [LANES];
    logic [55:0] lane_write_chars   [LANES];
    logic [2:0]  lane_write_count   [LANES];

    logic [3:0]  tail_pointer;
    logic [11:0] assigned_position;

    for (genvar k = 0; k < LANES; k++) begin : g_lane
        cmp_lane u_lane (
            .clk             (clk),
            .reset           (reset),
            .index_mask      (index_mask),
            .take            (lane_take[k]),
            .take_code       (code),
            .take_slot       (tail_pointer[2:0]),
            .cancel          (cancel),
            .accept          (lane_accept[k]),
            .busy            (lane_busy[k]),
            .slot            (lane_slot[k]),
            .req_valid       (req_valid[k]),
            .req_index       (req_index[k*13 +: 13]),
            .req_ready       (req_ready[k]),
            .rsp_valid       (rsp_valid[k]),
            .rsp_entry       (rsp_entry[k*64 +: 64]),
            .rsp_error       (rsp_error[k]),
            .first_valid     (lane_first_valid[k]),
            .first_length    (lane_first_length[k]),
            .first_status    (lane_first_status[k]),
            .assign_offset   (lane_assign[k]),
            .assign_base     (assigned_position[10:0]),
            .write_valid     (lane_write_valid[k]),
            .write_address   (lane_write_address[k]),
            .write_chars     (lane_write_chars[k]),
            .write_count     (lane_write_count[k]),
            .write_last      (lane_write_last[k]),
            .write_grant     (lane_write_grant[k]),
            .chain_fail      (lane_chain_fail[k]),
            .chain_status    (lane_chain_status[k])
        );
    end

    // Track each symbol in flight
    logic [7:0]       slot_length [SLOTS];
    logic [2:0]       slot_status [SLOTS];
    logic [SLOTS-1:0] slot_done;
    logic [SLOTS-1:0] slot_failed;
    logic [3:0]       assign_pointer;
    logic [3:0]       retire_pointer;
    logic             tracker_full;
    logic             tracker_empty;

    assign tracker_full  = ((tail_pointer - retire_pointer) == 4'd8);
    assign tracker_empty = (tail_pointer == retire_pointer);

    // Hand the next code to the lowest free lane
    logic dispatch_open;
    logic lane_found;

    assign dispatch_open = (state == RUN) && !op_stop && !stop_seen && !halt && !tracker_full;
    assign code_ready    = dispatch_open && (lane_accept != '0);

    always_comb begin
        lane_take  = '0;
        lane_found = 1'b0;
        for (int k = 0; k < LANES; k++) begin
            if (lane_accept[k] && !lane_found) begin
                lane_take[k] = code_ready && code_valid;
                lane_found   = 1'b1;
            end
        end
    end

    // Order the lanes by symbol age (older[i][j]: lane i holds the older one)
    logic [LANES-1:0] older [LANES];

    always_ff @(posedge clk) begin
        for (int i = 0; i < LANES; i++) begin
            for (int j = 0; j < LANES; j++) begin
                if (i == j) begin
                    older[i][j] <= 1'b0;
                end else if (lane_take[j]) begin
                    older[i][j] <= lane_busy[i];
                end else if (lane_take[i]) begin
                    older[i][j] <= 1'b0;
                end
            end
        end
    end

    // Grant the staging write to the oldest waiting lane
    logic [LANES-1:0] write_want;
    logic [LANES-1:0] write_blocked;

    assign write_want = lane_write_valid & {LANES{state == RUN}};

    always_comb begin
        for (int i = 0; i < LANES; i++) begin
            write_blocked[i] = 1'b0;
            for (int j = 0; j < LANES; j++) begin
                if (write_want[j] && older[j][i]) begin
                    write_blocked[i] = 1'b1;
                end
            end
        end
    end

    assign lane_write_grant = write_want & ~write_blocked;

    // Assign offsets in symbol order
    // Each lane's length is compared on its own, so the decision does not wait for the lane select.
    // Assignment also waits for 132 free bytes, which keeps the length out of the space compare
    // and leaves at most 131 bytes of the buffer unused.
    logic [19:0]      target_remaining;
    logic [11:0]      space;
    logic [LANES-1:0] lane_head;
    logic [LANES-1:0] lane_fail;
    logic [7:0]       head_length;
    logic [2:0]       fail_status;
    logic             space_ample;
    logic             assign_open;
    logic             assign_fail;
    logic             assign_go;

    assign space_ample = (space >= 12'd132);
    assign assign_open = (state == RUN) && !halt;

    always_comb begin
        head_length = '0;
        fail_status = '0;
        for (int k = 0; k < LANES; k++) begin
            automatic logic fits_target;
            automatic logic entry_good;
            fits_target  = (target_remaining[19:8] != 12'd0) || (lane_first_length[k] <= target_remaining[7:0]);
            entry_good   = (lane_first_status[k] == STATUS_DONE);
            lane_head[k] = assign_open && lane_first_valid[k] && (lane_slot[k] == assign_pointer[2:0]);
            lane_assign[k] = lane_head[k] && entry_good && fits_target && space_ample;
            lane_fail[k]   = lane_head[k] && !(entry_good && fits_target);
            if (lane_head[k]) begin
                head_length = head_length | lane_first_length[k];
                fail_status = fail_status | (entry_good ? STATUS_TARGET_FULL : lane_first_status[k]);
            end
        end
    end

    assign assign_go   = (lane_assign != '0);
    assign assign_fail = (lane_fail != '0);

    // Retire symbols in order
    logic [2:0]  head_slot;
    logic        retire_go;
    logic        head_failed;
    logic [11:0] retired_position;
    logic [19:0] symbols;
    logic [19:0] target_done;

    assign head_slot   = retire_pointer[2:0];
    assign retire_go   = (state == RUN) && (retire_pointer != assign_pointer) && slot_done[head_slot];
    assign head_failed = !tracker_empty && slot_failed[head_slot];

    // Decide the end and its status
    logic       stop_now;
    logic       end_go;
    logic [2:0] end_status;

    assign stop_now = stop_seen || op_stop;
    assign end_go   = (state == RUN)
                      && (head_failed || (tracker_empty && (stop_now || (code_exhausted && !code_valid))));

    always_comb begin
        if (head_failed) begin
            end_status = slot_status[head_slot];
        end else if (stop_now) begin
            end_status = STATUS_INTERRUPTED;
        end else begin
            end_status = STATUS_DONE;
        end
    end

    // Mark the last write of a symbol
    logic       done_mark;
    logic [2:0] done_slot;

    always_comb begin
        done_mark = 1'b0;
        done_slot = '0;
        for (int k = 0; k < LANES; k++) begin
            if (lane_write_grant[k] && lane_write_last[k]) begin
                done_mark = 1'b1;
                done_slot = done_slot | lane_slot[k];
            end
        end
    end

    // Update the tracker slots
    always_ff @(posedge clk) begin
        for (int s = 0; s < SLOTS; s++) begin
            if ((lane_take != '0) && (tail_pointer[2:0] == 3'(s))) begin
                slot_done[s]   <= 1'b0;
                slot_failed[s] <= 1'b0;
            end else begin
                if (done_mark && (done_slot == 3'(s))) begin
                    slot_done[s] <= 1'b1;
                end
                if (assign_fail && (assign_pointer[2:0] == 3'(s))) begin
                    slot_failed[s] <= 1'b1;
                    slot_status[s] <= fail_status;
                end
                for (int k = 0; k < LANES; k++) begin
                    if (lane_chain_fail[k] && (lane_slot[k] == 3'(s))) begin
                        slot_failed[s] <= 1'b1;
                        slot_status[s] <= lane_chain_status[k];
                    end
                end
            end

            if (assign_go && (assign_pointer[2:0] == 3'(s))) begin
                slot_length[s] <= head_length;
            end
        end
    end

    // Size the next drain read
    logic [11:0] drain_position;
    logic [11:0] drain_available;
    logic [4:0]  drain_length;
    logic        drain_go;
    logic        read_pending;
    logic [1:0]  fifo_count;
    logic        stage_valid;

    assign drain_available = retired_position - drain_position;

    always_comb begin
        if (drain_available >= 12'd16) begin
            drain_length = 5'd16;
        end else if (state == FINISH) begin
            drain_length = drain_available[4:0];
        end else if (drain_available >= 12'd8) begin
            drain_length = 5'd8;
        end else begin
            drain_length = 5'd0;
        end
    end

    // Hold the last partial word while the stage still writes a cancelled symbol into it
    assign drain_go = (state != IDLE) && (drain_length != 5'd0)
                      && !((state == FINISH) && stage_valid)
                      && (({1'b0, fifo_count} + {2'd0, read_pending}) < 3'd2);

    // Return drained space a cycle late to keep the drain out of the assignment path
    logic [4:0]  space_released;
    logic [11:0] space_drained;
    logic [11:0] space_assigned;

    always_ff @(posedge clk) begin
        if (start || !drain_go) begin
            space_released <= 5'd0;
        end else begin
            space_released <= drain_length;
        end
    end

    assign space_drained  = space + {7'd0, space_released};
    assign space_assigned = space_drained - {4'd0, head_length};

    // Subtract the length from the target room
    // The upper half is selected by the borrow, to keep the subtract short.
    logic [8:0]  remaining_low;
    logic [11:0] remaining_high_less;
    logic [19:0] remaining_after;

    assign remaining_low       = {1'b0, target_remaining[7:0]} - {1'b0, head_length};
    assign remaining_high_less = target_remaining[19:8] - 12'd1;
    assign remaining_after     = {remaining_low[8] ? remaining_high_less : target_remaining[19:8], remaining_low[7:0]};

    // Step the operation state and counters
    always_ff @(posedge clk) begin
        if (reset_q) begin
            state    <= IDLE;
            exp_done <= 1'b0;
        end else begin
            exp_done <= 1'b0;
            case (state)
                IDLE: begin
                    if (start) begin
                        state <= RUN;
                    end
                end
                RUN: begin
                    if (end_go) begin
                        state      <= FINISH;
                        exp_status <= end_status;
                    end
                end
                default: begin
                    if ((drain_available == 12'd0) && !read_pending && (fifo_count == 2'd0)) begin
                        state    <= IDLE;
                        exp_done <= 1'b1;
                    end
                end
            endcase
        end

        if (start) begin
            tail_pointer      <= '0;
            assign_pointer    <= '0;
            retire_pointer    <= '0;
            target_remaining  <= op_tgt_len;
            assigned_position <= '0;
            retired_position  <= '0;
            drain_position    <= '0;
            space             <= 12'd2048;
            symbols           <= '0;
            target_done       <= '0;
            stop_seen         <= 1'b0;
            halt              <= 1'b0;
        end else begin
            if (lane_take != '0) begin
                tail_pointer <= tail_pointer + 4'd1;
            end

            if (assign_go) begin
                assign_pointer    <= assign_pointer + 4'd1;
                target_remaining  <= remaining_after;
                assigned_position <= assigned_position + {4'd0, head_length};
            end

            if (retire_go) begin
                retire_pointer   <= retire_pointer + 4'd1;
                retired_position <= retired_position + {4'd0, slot_length[head_slot]};
                symbols          <= symbols + 20'd1;
                target_done      <= target_done + {12'd0, slot_length[head_slot]};
            end

            if (drain_go) begin
                drain_position <= drain_position + {7'd0, drain_length};
            end

            if (assign_go) begin
                space <= space_assigned;
            end else begin
                space <= space_drained;
            end

            if ((state == RUN) && op_stop) begin
                stop_seen <= 1'b1;
            end

            if (assign_fail || (lane_chain_fail != '0)) begin
                halt <= 1'b1;
            end
        end
    end

    assign exp_symbols  = symbols;
    assign exp_tgt_done = target_done;

    // Register the granted write
    logic [10:0] stage_address;
    logic [55:0] stage_chars;
    logic [2:0]  stage_count;

    always_ff @(posedge clk) begin
        if (reset_q) begin
            stage_valid <= 1'b0;
        end else begin
            stage_valid <= (lane_write_grant != '0);
        end

        for (int k = 0; k < LANES; k++) begin
            if (lane_write_grant[k]) begin
                stage_address <= lane_write_address[k];
                stage_chars   <= lane_write_chars[k];
                stage_count   <= lane_write_count[k];
            end
        end
    end

    // Place the characters across two words
    logic [127:0] stage_data;
    logic [15:0]  stage_enable;
    logic [7:0]   stage_word;
    logic [63:0]  low_data;
    logic [63:0]  high_data;
    logic [63:0]  low_mask;
    logic [63:0]  high_mask;

    assign stage_data   = {72'd0, stage_chars} << {stage_address[2:0], 3'd0};
    assign stage_enable = {9'd0, 7'(8'((8'd1 << stage_count) - 8'd1))} << stage_address[2:0];
    assign stage_word   = stage_address[10:3];
    assign low_data     = stage_data[63:0];
    assign high_data    = stage_data[127:64];

    always_comb begin
        for (int b = 0; b < 8; b++) begin
            low_mask[8*b +: 8]  = {8{stage_enable[b]}};
            high_mask[8*b +: 8] = {8{stage_enable[8+b]}};
        end
    end

    // Steer each word to its macro (even words to macro 0)
    logic        even_write;
    logic [6:0]  even_write_address;
    logic [63:0] even_write_data;
    logic [63:0] even_write_mask;
    logic        odd_write;
    logic [6:0]  odd_write_address;
    logic [63:0] odd_write_data;
    logic [63:0] odd_write_mask;

    always_comb begin
        if (stage_word[0]) begin
            even_write_address = stage_word[7:1] + 7'd1;
            even_write_data    = high_data;
            even_write_mask    = high_mask;
            even_write         = stage_valid && (stage_enable[15:8] != 8'd0);
            odd_write_address  = stage_word[7:1];
            odd_write_data     = low_data;
            odd_write_mask     = low_mask;
            odd_write          = stage_valid;
        end else begin
            even_write_address = stage_word[7:1];
            even_write_data    = low_data;
            even_write_mask    = low_mask;
            even_write         = stage_valid;
            odd_write_address  = stage_word[7:1];
            odd_write_data     = high_data;
            odd_write_mask     = high_mask;
            odd_write          = stage_valid && (stage_enable[15:8] != 8'd0);
        end
    end

    logic [7:0]  drain_word;
    logic [6:0]  even_read_address;
    logic [63:0] even_read_data;
    logic [63:0] odd_read_data;

    logic        drain_second;
    logic        even_read;
    logic        odd_read;

    // Read a macro only for a word the drain takes, so a lane may write the other one
    assign drain_word        = drain_position[10:3];
    assign drain_second      = (drain_length > 5'd8);
    assign even_read         = drain_go && (!drain_word[0] || drain_second);
    assign odd_read          = drain_go && (drain_word[0] || drain_second);
    assign even_read_address = drain_word[0] ? drain_word[7:1] + 7'd1 : drain_word[7:1];

    cmp_sram_staging u_staging_even (
        .clk           (clk),
        .read_enable   (even_read),
        .read_address  (even_read_address),
        .read_data     (even_read_data),
        .write_enable  (even_write),
        .write_address (even_write_address),
        .write_data    (even_write_data),
        .write_mask    (even_write_mask)
    );

    cmp_sram_staging u_staging_odd (
        .clk           (clk),
        .read_enable   (odd_read),
        .read_address  (drain_word[7:1]),
        .read_data     (odd_read_data),
        .write_enable  (odd_write),
        .write_address (odd_write_address),
        .write_data    (odd_write_data),
        .write_mask    (odd_write_mask)
    );

    // Track the read in flight
    logic [4:0]   read_length;
    logic         read_odd;
    logic [127:0] read_bytes;

    always_ff @(posedge clk) begin
        if (reset_q) begin
            read_pending <= 1'b0;
        end else begin
            read_pending <= drain_go;
        end

        if (drain_go) begin
            read_length <= drain_length;
            read_odd    <= drain_word[0];
        end
    end

    assign read_bytes = read_odd ? {even_read_data, odd_read_data} : {odd_read_data, even_read_data};

    // Queue the drained words for the target
    // Pop by pointer, so out_ready drives few loads.
    logic [127:0] fifo_bytes  [2];
    logic [4:0]   fifo_length [2];
    logic         fifo_read;
    logic         fifo_write;
    logic         fifo_pop;

    assign out_valid = (fifo_count != 2'd0);
    assign out_bytes = fifo_bytes[fifo_read];
    assign out_count = fifo_length[fifo_read];
    assign fifo_pop  = out_valid && out_ready;

    always_ff @(posedge clk) begin
        if (reset_q) begin
            fifo_count <= 2'd0;
            fifo_read  <= 1'b0;
            fifo_write <= 1'b0;
        end else begin
            fifo_count <= fifo_count + {1'b0, read_pending} - {1'b0, fifo_pop};
            if (fifo_pop) begin
                fifo_read <= !fifo_read;
            end
            if (read_pending) begin
                fifo_write <= !fifo_write;
            end
        end

        if (read_pending) begin
            fifo_bytes[fifo_write]  <= read_bytes;
            fifo_length[fifo_write] <= read_length;
        end
    end

endmodule
