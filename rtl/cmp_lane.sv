// Expansion lane

module cmp_lane (
    input  logic        clk,
    input  logic        reset,
    input  logic [12:0] index_mask,

    input  logic        take,
    input  logic [12:0] take_code,
    input  logic [2:0]  take_slot,
    input  logic        cancel,
    output logic        accept,
    output logic        busy,
    output logic [2:0]  slot,

    output logic        req_valid,
    output logic [12:0] req_index,
    input  logic        req_ready,
    input  logic        rsp_valid,
    input  logic [63:0] rsp_entry,
    input  logic        rsp_error,

    output logic        first_valid,
    output logic [7:0]  first_length,
    output logic [2:0]  first_status,
    input  logic        assign_offset,
    input  logic [10:0] assign_base,

    output logic        write_valid,
    output logic [10:0] write_address,
    output logic [55:0] write_chars,
    output logic [2:0]  write_count,
    output logic        write_last,
    input  logic        write_grant,

    output logic        chain_fail,
    output logic [2:0]  chain_status
);

    localparam logic [2:0] STATUS_OK         = 3'd0;
    localparam logic [2:0] STATUS_L2_ERROR   = 3'd4;
    localparam logic [2:0] STATUS_DICT_ERROR = 3'd5;

    typedef enum logic [2:0] {
        IDLE,
        REQUEST,
        RESPONSE,
        DECODE,
        WRITE,
        HOLD
    } lane_state_t;

    lane_state_t state;

    logic        reset_q;
    logic        first;
    logic [63:0] entry;
    logic        entry_error;
    logic [10:0] base;
    logic [6:0]  expect_length;

    // Register the local reset
    always_ff @(posedge clk) begin
        reset_q <= reset;
    end

    // Split the entry fields
    logic [2:0]  entry_count;
    logic        entry_preceded;
    logic [12:0] entry_parent;
    logic [6:0]  entry_offset;
    logic [6:0]  entry_start;
    logic [7:0]  entry_length;

    assign entry_count    = entry[63:61];
    assign entry_preceded = entry[60];
    assign entry_parent   = entry[59:47];
    assign entry_offset   = entry[46:40];
    assign entry_start    = entry_preceded ? entry_offset : 7'd0;
    assign entry_length   = {1'b0, entry_start} + {5'd0, entry_count};

    // Check the entry
    logic        count_bad;
    logic        parent_bad;
    logic        span_bad;
    logic [2:0]  entry_status;

    assign count_bad  = (entry_count == 3'd0) || (entry_preceded && (entry_count > 3'd5));
    assign parent_bad = entry_preceded && ((entry_parent & ~index_mask) != 13'd0);
    assign span_bad   = !first && (entry_length != {1'b0, expect_length});

    always_comb begin
        if (entry_error) begin
            entry_status = STATUS_L2_ERROR;
        end else if (count_bad || parent_bad || span_bad) begin
            entry_status = STATUS_DICT_ERROR;
        end else begin
            entry_status = STATUS_OK;
        end
    end

    // Report the first entry
    assign first_valid  = (state == DECODE) && first;
    assign first_length = entry_length;
    assign first_status = entry_status;

    // Report a failing parent
    assign chain_fail   = (state == DECODE) && !first && (entry_status != STATUS_OK);
    assign chain_status = entry_status;

    // Request the staging write
    assign write_valid   = (state == WRITE);
    assign write_address = base + {4'd0, entry_start};
    assign write_chars   = entry_preceded ? {16'd0, entry[39:0]} : entry[55:0];
    assign write_count   = entry_count;
    assign write_last    = !entry_preceded;

    assign accept = (state == IDLE) || ((state == WRITE) && write_grant && !entry_preceded);
    assign busy   = (state != IDLE);

    // Step through A, R, D and W
    // A cancel drops a waiting request and leaves a late response unread.
    always_ff @(posedge clk) begin
        if (reset_q || cancel) begin
            state     <= IDLE;
            req_valid <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (take) begin
                        state     <= REQUEST;
                        req_valid <= 1'b1;
                    end
                end
                REQUEST: begin
                    if (req_ready) begin
                        state     <= RESPONSE;
                        req_valid <= 1'b0;
                    end
                end
                RESPONSE: begin
                    if (rsp_valid) begin
                        state <= DECODE;
                    end
                end
                DECODE: begin
                    if (first) begin
                        if (assign_offset) begin
                            state <= WRITE;
                        end
                    end else if (entry_status != STATUS_OK) begin
                        state <= HOLD;
                    end else begin
                        state <= WRITE;
                    end
                end
                WRITE: begin
                    if (write_grant) begin
                        if (entry_preceded) begin
                            state     <= REQUEST;
                            req_valid <= 1'b1;
                        end else if (take) begin
                            state     <= REQUEST;
                            req_valid <= 1'b1;
                        end else begin
                            state <= IDLE;
                        end
                    end
                end
                default: begin
                    state <= HOLD;
                end
            endcase
        end
    end

    // Load the symbol and entry registers
    always_ff @(posedge clk) begin
        if (take) begin
            req_index <= take_code;
            slot      <= take_slot;
            first     <= 1'b1;
        end else if ((state == WRITE) && write_grant && entry_preceded) begin
            req_index     <= entry_parent;
            expect_length <= entry_offset;
            first         <= 1'b0;
        end

        if ((state == RESPONSE) && rsp_valid) begin
            entry       <= rsp_entry;
            entry_error <= rsp_error;
        end

        if ((state == DECODE) && first && assign_offset) begin
            base <= assign_base;
        end
    end

endmodule
