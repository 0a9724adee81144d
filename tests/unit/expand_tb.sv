// Expansion engine unit testbench

module expand_tb #(
    parameter int LANES = 4
);

    localparam int STATUS_DONE        = 0;
    localparam int STATUS_TARGET_FULL = 2;
    localparam int STATUS_INTERRUPTED = 3;
    localparam int STATUS_L2_ERROR    = 4;
    localparam int STATUS_DICT_ERROR  = 5;
    localparam int NO_LIMIT           = 32'h7fffffff;
    localparam int LARGEST_TARGET     = 1048575;

    logic clk = 1'b0;
    logic reset;

    always #5 clk = ~clk;

    // Command unit side
    logic        op_start;
    logic        op_active;
    logic        op_expand;
    logic        op_stop;
    logic [19:0] op_src_len;
    logic [19:0] op_tgt_len;
    logic [2:0]  op_bit_offset;
    logic [3:0]  cfg_symbol_size;

    // Source window
    logic [63:0] src_window;
    logic [3:0]  src_avail;
    logic [3:0]  src_consume;

    // Codes
    logic        code_valid;
    logic        code_ready;
    logic [12:0] code;
    logic        code_exhausted;

    // Cache requesters
    logic [LANES-1:0]    req_valid;
    logic [LANES*13-1:0] req_index;
    logic [LANES-1:0]    req_ready;
    logic [LANES-1:0]    rsp_valid;
    logic [LANES*64-1:0] rsp_entry;
    logic [LANES-1:0]    rsp_error;

    // Target stream and result
    logic         out_valid;
    logic         out_ready;
    logic [127:0] out_bytes;
    logic [4:0]   out_count;
    logic         exp_done;
    logic [2:0]   exp_status;
    logic [19:0]  exp_symbols;
    logic [19:0]  exp_tgt_done;

    cmp_unpacker u_unpacker (
        .clk             (clk),
        .reset           (reset),
        .op_start        (op_start),
        .op_active       (op_active),
        .op_expand       (op_expand),
        .op_src_len      (op_src_len),
        .op_bit_offset   (op_bit_offset),
        .cfg_symbol_size (cfg_symbol_size),
        .src_window      (src_window),
        .src_avail       (src_avail),
        .src_consume     (src_consume),
        .code_valid      (code_valid),
        .code_ready      (code_ready),
        .code            (code),
        .code_exhausted  (code_exhausted)
    );

    cmp_dispatch #(
        .LANES (LANES)
    ) u_dispatch (
        .clk             (clk),
        .reset           (reset),
        .op_start        (op_start),
        .op_expand       (op_expand),
        .op_tgt_len      (op_tgt_len),
        .cfg_symbol_size (cfg_symbol_size),
        .op_stop         (op_stop),
        .code_valid      (code_valid),
        .code_ready      (code_ready),
        .code            (code),
        .code_exhausted  (code_exhausted),
        .req_valid       (req_valid),
        .req_index       (req_index),
        .req_ready       (req_ready),
        .rsp_valid       (rsp_valid),
        .rsp_entry       (rsp_entry),
        .rsp_error       (rsp_error),
        .out_valid       (out_valid),
        .out_ready       (out_ready),
        .out_bytes       (out_bytes),
        .out_count       (out_count),
        .exp_done        (exp_done),
        .exp_status      (exp_status),
        .exp_symbols     (exp_symbols),
        .exp_tgt_done    (exp_tgt_done)
    );

    // Test data and knobs
    logic [63:0] dict [8192];
    int          entry_length [8192];
    bit          l2_bad [8192];
    logic [7:0]  source [$];
    logic [7:0]  got [$];
    logic [7:0]  expected [$];

    int miss_percent;
    int latency_min;
    int latency_max;
    int ready_percent;
    int starve_percent;
    int errors;
    int operations;

    int unsigned cycle;
    int unsigned grants;

    // Model the source window
    int src_position;

    always @(posedge clk) begin
        automatic int next;
        automatic int most;
        automatic int avail;
        if (op_start) begin
            next = 0;
        end else begin
            next = src_position + int'(src_consume);
        end
        if (src_consume > src_avail) begin
            $error("consume %0d above avail %0d", src_consume, src_avail);
            errors++;
        end
        most = source.size() - next;
        if (most > 8) begin
            most = 8;
        end
        if (most < 0) begin
            most = 0;
        end
        avail = most;
        if (($urandom % 100) < starve_percent) begin
            avail = $urandom % (most + 1);
        end
        src_position <= next;
        src_avail    <= 4'(avail);
        for (int i = 0; i < 8; i++) begin
            if (i < avail) begin
                src_window[8*i +: 8] <= source[next + i];
            end else begin
                src_window[8*i +: 8] <= 8'($urandom);
            end
        end
    end

    // Model the cache with round-robin grants
    // One lookup is granted per cycle and none in a refill cycle, as in the cache.
    bit          line_cached [2048];
    logic [LANES-1:0] pending;
    int unsigned pending_due [LANES];
    logic [12:0] pending_index [LANES];
    logic        refill_cycle;
    int          round_robin;

    always_comb begin
        req_ready = '0;
        if (!refill_cycle && !reset) begin
            for (int i = 0; i < LANES; i++) begin
                automatic int k = (round_robin + i) % LANES;
                if (req_valid[k] && (req_ready == '0)) begin
                    req_ready[k] = 1'b1;
                end
            end
        end
    end

    always @(posedge clk) begin
        automatic bit refill_next = 1'b0;
        automatic logic [12:0] index;
        cycle     <= cycle + 1;
        rsp_valid <= '0;
        if (reset) begin
            pending      <= '0;
            refill_cycle <= 1'b0;
            round_robin  <= 0;
        end else begin
            for (int k = 0; k < LANES; k++) begin
                if (pending[k] && (pending_due[k] == cycle + 1)) begin
                    index = pending_index[k];
                    rsp_valid[k]            <= 1'b1;
                    rsp_entry[k*64 +: 64]   <= dict[index];
                    rsp_error[k]            <= l2_bad[index];
                    pending[k]              <= 1'b0;
                    line_cached[11'(index >> 2)] <= !l2_bad[index];
                    refill_next = 1'b1;
                end
            end
            for (int k = 0; k < LANES; k++) begin
                if (req_valid[k] && req_ready[k]) begin
                    index = req_index[k*13 +: 13];
                    grants <= grants + 1;
                    round_robin <= (k + 1) % LANES;
                    if ((32'(index) >> cfg_symbol_size) != 0) begin
                        $error("lane %0d requests index %0d beyond the dictionary", k, index);
                        errors++;
                    end
                    if (!l2_bad[index] && line_cached[11'(index >> 2)] && (($urandom % 100) >= miss_percent)) begin
                        rsp_valid[k]          <= 1'b1;
                        rsp_entry[k*64 +: 64] <= dict[index];
                        rsp_error[k]          <= 1'b0;
                    end else begin
                        pending[k]       <= 1'b1;
                        pending_due[k]   <= cycle + latency_min + ($urandom % (latency_max - latency_min + 1));
                        pending_index[k] <= index;
                    end
                end
            end
            refill_cycle <= refill_next;
        end
    end

    // Collect the target stream under random back-pressure
    always @(posedge clk) begin
        if (out_valid && out_ready) begin
            if ((out_count == 5'd0) || (out_count > 5'd16)) begin
                $error("out_count %0d", out_count);
                errors++;
            end
            for (int i = 0; i < int'(out_count); i++) begin
                got.push_back(out_bytes[8*i +: 8]);
            end
        end
        out_ready <= (($urandom % 100) < ready_percent);
    end

    // Check for a single write grant
    always @(posedge clk) begin
        if (!reset && ($countones(u_dispatch.lane_write_grant) > 1)) begin
            $error("two write grants in one cycle");
            errors++;
        end
    end

    // Record the least free staging space
    int least_space;

    always @(posedge clk) begin
        if ((u_dispatch.state != 0) && (int'(u_dispatch.space) < least_space)) begin
            least_space = int'(u_dispatch.space);
        end
    end

    // Check that no staging word is read in the cycle it is written
    always @(posedge clk) begin
        begin
            if (u_dispatch.even_read && u_dispatch.even_write && (u_dispatch.even_write_address == u_dispatch.even_read_address)) begin
                $error("staging macro 0 word %0d read and written in one cycle", u_dispatch.even_read_address);
                errors++;
            end
            if (u_dispatch.odd_read && u_dispatch.odd_write && (u_dispatch.odd_write_address == u_dispatch.drain_word[7:1])) begin
                $error("staging macro 1 word %0d read and written in one cycle", u_dispatch.drain_word[7:1]);
                errors++;
            end
        end
    end

    // Build entries
    function automatic logic [63:0] plain_entry(int count, logic [55:0] chars);
        return {3'(count), 1'b0, 4'($urandom), chars};
    endfunction

    function automatic logic [63:0] preceded_entry(int count, int parent, int offset, logic [39:0] chars);
        return {3'(count), 1'b1, 13'(parent), 7'(offset), chars};
    endfunction

    function automatic logic [55:0] random_chars();
        return {24'($urandom), $urandom};
    endfunction

    int longest_string;

    // Build a dictionary of single-entry strings, or of chains up to 132 bytes
    task automatic build_dictionary(int size, bit chains, int long_bias);
        automatic int count = 1 << size;
        automatic int order [] = new[count];
        automatic int built [$];
        automatic int longest = -1;
        automatic int first = 0;
        for (int i = 0; i < 8192; i++) begin
            dict[i]         = 64'd0;
            entry_length[i] = 0;
            l2_bad[i]       = 1'b0;
        end
        for (int i = 0; i < count; i++) begin
            order[i] = i;
        end
        order.shuffle();
        longest_string = -1;

        // Lay one string of 132 bytes through 26 entries first
        if (chains && (count >= 64)) begin
            dict[order[0]]         = plain_entry(7, random_chars());
            entry_length[order[0]] = 7;
            for (int n = 1; n <= 25; n++) begin
                dict[order[n]]         = preceded_entry(5, order[n-1], entry_length[order[n-1]], 40'(random_chars()));
                entry_length[order[n]] = entry_length[order[n-1]] + 5;
            end
            for (int n = 0; n <= 24; n++) begin
                built.push_back(order[n]);
            end
            longest        = order[24];
            longest_string = order[25];
            first          = 26;
        end

        for (int n = first; n < count; n++) begin
            automatic int index = order[n];
            if (!chains || (built.size() == 0) || (($urandom % 100) < 30)) begin
                automatic int characters = 1 + ($urandom % 7);
                dict[index]         = plain_entry(characters, random_chars());
                entry_length[index] = characters;
            end else begin
                automatic int parent;
                automatic int characters = 1 + ($urandom % 5);
                if ((longest >= 0) && (($urandom % 100) < long_bias)) begin
                    parent = longest;
                end else begin
                    parent = built[$urandom % built.size()];
                end
                dict[index]         = preceded_entry(characters, parent, entry_length[parent], 40'(random_chars()));
                entry_length[index] = entry_length[parent] + characters;
            end
            if (entry_length[index] <= 127) begin
                built.push_back(index);
                if ((longest < 0) || (entry_length[index] > entry_length[longest])) begin
                    longest = index;
                end
            end
        end
    endtask

    // Pack the symbols after b0 used bits
    task automatic build_source(int size, int b0, int symbols [$], int tail_bits);
        automatic int total_bits = b0 + symbols.size() * size + tail_bits;
        automatic int length = (total_bits + 7) / 8;
        source.delete();
        for (int i = 0; i < length; i++) begin
            source.push_back(8'($urandom));
        end
        for (int n = 0; n < symbols.size(); n++) begin
            for (int b = 0; b < size; b++) begin
                automatic int position = b0 + n * size + b;
                source[position / 8][position % 8] = 1'((symbols[n] >> b) & 1);
            end
        end
    endtask

    function automatic int source_bits(int position, int size);
        automatic int value = 0;
        for (int b = 0; b < size; b++) begin
            value |= int'(source[(position + b) / 8][(position + b) % 8]) << b;
        end
        return value;
    endfunction

    // Check one entry of a string
    function automatic int entry_status(int index, int size);
        automatic logic [63:0] entry = dict[index];
        automatic int count = int'(entry[63:61]);
        automatic bit preceded = entry[60];
        if (l2_bad[index]) begin
            return STATUS_L2_ERROR;
        end
        if ((count == 0) || (preceded && (count > 5))) begin
            return STATUS_DICT_ERROR;
        end
        if (preceded && ((int'(entry[59:47]) >> size) != 0)) begin
            return STATUS_DICT_ERROR;
        end
        return STATUS_DONE;
    endfunction

    function automatic int entry_start(logic [63:0] entry);
        return entry[60] ? int'(entry[46:40]) : 0;
    endfunction

    // Expand by the reference rules
    int ref_status;
    int ref_symbols;
    int ref_target;

    task automatic reference(int size, int b0, int src_len, int tgt_len, int limit);
        automatic int n = 0;
        automatic int target = 0;
        expected.delete();
        forever begin
            automatic int symbol;
            automatic int index;
            automatic logic [63:0] entry;
            automatic int status;
            automatic int length;
            automatic logic [7:0] text [132];
            automatic bit failed = 1'b0;
            if (n == limit) begin
                ref_status = STATUS_INTERRUPTED;
                break;
            end
            if (b0 + (n + 1) * size > 8 * src_len) begin
                ref_status = STATUS_DONE;
                break;
            end
            symbol = source_bits(b0 + n * size, size);
            index  = symbol;
            entry  = dict[index];
            status = entry_status(index, size);
            if (status != STATUS_DONE) begin
                ref_status = status;
                break;
            end
            length = entry_start(entry) + int'(entry[63:61]);
            if (target + length > tgt_len) begin
                ref_status = STATUS_TARGET_FULL;
                break;
            end
            forever begin
                automatic int start = entry_start(entry);
                automatic int expect_length;
                for (int c = 0; c < int'(entry[63:61]); c++) begin
                    text[start + c] = entry[8*c +: 8];
                end
                if (!entry[60]) begin
                    break;
                end
                expect_length = int'(entry[46:40]);
                index  = int'(entry[59:47]);
                entry  = dict[index];
                status = entry_status(index, size);
                if (status == STATUS_DONE && (entry_start(entry) + int'(entry[63:61]) != expect_length)) begin
                    status = STATUS_DICT_ERROR;
                end
                if (status != STATUS_DONE) begin
                    ref_status = status;
                    failed     = 1'b1;
                    break;
                end
            end
            if (failed) begin
                break;
            end
            for (int c = 0; c < length; c++) begin
                expected.push_back(text[c]);
            end
            target += length;
            n++;
        end
        ref_symbols = n;
        ref_target  = target;
    endtask

    // Run one operation and check it against the reference
    int dut_status;
    int dut_symbols;
    int dut_target;
    int unsigned op_cycles;

    task automatic run_op(string name, int size, int b0, int tgt_len, int stop_cycle);
        automatic int unsigned start_cycle;
        automatic int limit;
        automatic int timeout = 400000;
        automatic bit stopped = 1'b0;
        got.delete();
        @(negedge clk);
        cfg_symbol_size = 4'(size);
        op_src_len      = 20'(source.size());
        op_tgt_len      = 20'(tgt_len);
        op_bit_offset   = 3'(b0);
        op_expand       = 1'b1;
        op_active       = 1'b1;
        op_start        = 1'b1;
        op_stop         = (stop_cycle == 0);
        start_cycle     = cycle;
        @(negedge clk);
        op_start = 1'b0;
        while (!exp_done) begin
            if ((stop_cycle > 0) && ((cycle - start_cycle) >= stop_cycle)) begin
                op_stop = 1'b1;
            end
            @(negedge clk);
            timeout--;
            if (timeout == 0) begin
                $error("%s: no exp_done", name);
                errors++;
                $finish;
            end
        end
        op_cycles   = cycle - start_cycle;
        dut_status  = int'(exp_status);
        dut_symbols = int'(exp_symbols);
        dut_target  = int'(exp_tgt_done);
        stopped     = op_stop;

        // Wait for every miss, as the command unit does before the record
        while (pending != '0) begin
            @(negedge clk);
        end
        repeat (3) @(negedge clk);
        op_active = 1'b0;
        op_stop   = 1'b0;
        @(negedge clk);

        limit = NO_LIMIT;
        if (stopped && (dut_status == STATUS_INTERRUPTED)) begin
            limit = dut_symbols;
        end
        reference(size, b0, source.size(), tgt_len, limit);
        check_op(name);
    endtask

    task automatic check_op(string name);
        automatic int errors_before = errors;
        operations++;
        if (dut_status != ref_status) begin
            $error("%s: status %0d, expected %0d", name, dut_status, ref_status);
            errors++;
        end
        if (dut_symbols != ref_symbols) begin
            $error("%s: symbols %0d, expected %0d", name, dut_symbols, ref_symbols);
            errors++;
        end
        if (dut_target != ref_target) begin
            $error("%s: tgt_done %0d, expected %0d", name, dut_target, ref_target);
            errors++;
        end
        if (got.size() != expected.size()) begin
            $error("%s: %0d bytes streamed, expected %0d", name, got.size(), expected.size());
            errors++;
        end else begin
            for (int i = 0; i < got.size(); i++) begin
                if (got[i] !== expected[i]) begin
                    $error("%s: byte %0d is %02x, expected %02x", name, i, got[i], expected[i]);
                    errors++;
                    break;
                end
            end
        end
        $display("%-34s %s status %0d symbols %0d bytes %0d cycles %0d",
                 name, (errors == errors_before) ? "pass" : "FAIL", dut_status, dut_symbols, dut_target, op_cycles);
    endtask

    // Draw random symbols
    function automatic void random_symbols(int size, int count, ref int symbols [$]);
        symbols.delete();
        for (int n = 0; n < count; n++) begin
            if ((longest_string >= 0) && (($urandom % 16) == 0)) begin
                symbols.push_back(longest_string & ((1 << size) - 1));
            end else begin
                symbols.push_back($urandom % (1 << size));
            end
        end
    endfunction

    function automatic void traffic(int misses, int ready, int starve);
        miss_percent   = misses;
        ready_percent  = ready;
        starve_percent = starve;
    endfunction

    task automatic warm_cache(bit warm);
        for (int i = 0; i < 2048; i++) begin
            line_cached[i] = warm;
        end
    endtask

    // Measure the steady rate on single-entry strings and a warm cache
    localparam int unsigned RATE_SKIP   = 300;
    localparam int unsigned RATE_WINDOW = 2000;

    bit          rate_armed;
    int unsigned rate_start;
    int unsigned first_symbols;
    int unsigned first_grants;
    real         rate;
    real         lookups;

    always @(posedge clk) begin
        if (rate_armed && ((cycle - rate_start) == RATE_SKIP)) begin
            first_symbols <= 32'(exp_symbols);
            first_grants  <= grants;
        end
        if (rate_armed && ((cycle - rate_start) == RATE_SKIP + RATE_WINDOW)) begin
            rate    <= real'(32'(exp_symbols) - first_symbols) / real'(RATE_WINDOW * LANES);
            lookups <= real'(grants - first_grants) / real'(RATE_WINDOW);
        end
    end

    task automatic measure_rate();
        automatic int symbols [$];
        build_dictionary(9, 1'b0, 0);
        random_symbols(9, 3000, symbols);
        build_source(9, 0, symbols, 0);
        warm_cache(1'b1);
        traffic(0, 100, 0);
        rate       = 0.0;
        rate_start = cycle;
        rate_armed = 1'b1;
        run_op("rate, single-entry, warm", 9, 0, LARGEST_TARGET, -1);
        rate_armed = 1'b0;
        $display("expand_symbols_per_lane_cycle %0.4f", rate);
        $display("lookups_per_cycle %0.4f", lookups);
        if (rate < 0.25) begin
            $error("rate %0.4f below 0.25 symbols per lane cycle", rate);
            errors++;
        end
    endtask

    // Replace an entry by a faulty one
    task automatic corrupt(int index, int kind, int size);
        automatic logic [63:0] entry = dict[index];
        automatic int parent = int'(entry[59:47]);
        case (kind)
            0: dict[index] = {3'd0, entry[60:0]};
            1: dict[index] = preceded_entry(6, parent, int'(entry[46:40]), entry[39:0]);
            2: dict[index] = preceded_entry(2, parent, (entry_length[parent] + 1) % 128, entry[39:0]);
            3: dict[index] = preceded_entry(3, index, 9, entry[39:0]);
            default: dict[index] = preceded_entry(2, (1 << size) + ($urandom % ((1 << 13) - (1 << size))), 3, entry[39:0]);
        endcase
    endtask

    // Count the entries of a string
    function automatic int chain_entries(int index);
        automatic int n = 1;
        while (dict[index][60] && (n < 200)) begin
            index = int'(dict[index][59:47]);
            n++;
        end
        return n;
    endfunction

    function automatic int find_symbol(int size, int min_entries);
        for (int tries = 0; tries < 20000; tries++) begin
            automatic int index = $urandom % (1 << size);
            if (chain_entries(index) >= min_entries) begin
                return index;
            end
        end
        return 0;
    endfunction

    initial begin
        automatic int seed = 1;
        automatic int symbols [$];
        automatic string kinds [5] = '{"count 0", "preceded count 6", "bad span", "looping parent", "index beyond 2^size"};
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        $display("expand_tb: LANES %0d seed %0d", LANES, seed);

        errors         = 0;
        operations            = 0;
        cycle          = 0;
        grants         = 0;
        latency_min    = 4;
        latency_max    = 40;
        longest_string = -1;
        op_start       = 1'b0;
        op_active      = 1'b0;
        op_expand      = 1'b0;
        op_stop        = 1'b0;
        op_src_len     = '0;
        op_tgt_len     = '0;
        op_bit_offset  = '0;
        cfg_symbol_size = 4'd9;
        traffic(0, 100, 0);
        reset = 1'b1;
        repeat (5) @(negedge clk);
        reset = 1'b0;
        repeat (3) @(negedge clk);

        // Expand single-entry strings
        $display("-- single-entry strings");
        build_dictionary(9, 1'b0, 0);
        random_symbols(9, 200, symbols);
        build_source(9, 3, symbols, 5);
        warm_cache(1'b0);
        traffic(10, 100, 0);
        run_op("single-entry, cold cache", 9, 3, LARGEST_TARGET, -1);
        traffic(30, 60, 30);
        run_op("single-entry, misses, back-pressure", 9, 3, LARGEST_TARGET, -1);

        // Expand chains at every symbol size
        $display("-- multi-entry strings");
        for (int size = 9; size <= 13; size++) begin
            automatic int b0 = $urandom % 8;
            build_dictionary(size, 1'b1, 20);
            random_symbols(size, 250, symbols);
            build_source(size, b0, symbols, $urandom % size);
            warm_cache(1'b0);
            traffic(15, 70, 20);
            run_op($sformatf("chains, size %0d, b0 %0d", size, b0), size, b0, LARGEST_TARGET, -1);
        end

        // Fill the staging buffer behind a slow target
        $display("-- slow target");
        build_dictionary(12, 1'b1, 30);
        random_symbols(12, 200, symbols);
        build_source(12, 4, symbols, 0);
        warm_cache(1'b1);
        traffic(5, 4, 0);
        least_space = 4096;
        run_op("slow target", 12, 4, LARGEST_TARGET, -1);
        $display("least free staging space %0d bytes", least_space);
        if (least_space > 132) begin
            $error("staging buffer never filled");
            errors++;
        end

        // Fill the target at several points
        $display("-- target full");
        build_dictionary(11, 1'b1, 30);
        random_symbols(11, 200, symbols);
        build_source(11, 5, symbols, 0);
        for (int t = 0; t < 6; t++) begin
            automatic int limit;
            reference(11, 5, source.size(), LARGEST_TARGET, NO_LIMIT);
            limit = (t == 0) ? 0 : (t == 1) ? 3 : (t == 5) ? ref_target : $urandom % ref_target;
            traffic(20, 50 + 10 * t, 20);
            run_op($sformatf("target full, tgt_len %0d", limit), 11, 5, limit, -1);
        end

        // Raise L2 errors on symbols cancelled by a full target
        build_dictionary(12, 1'b0, 0);
        random_symbols(12, 120, symbols);
        build_source(12, 0, symbols, 0);
        reference(12, 0, source.size(), LARGEST_TARGET, 40);
        for (int n = 41; n < 44; n++) begin
            automatic bit seen = 1'b0;
            for (int m = 0; m <= 40; m++) begin
                if (symbols[m] == symbols[n]) begin
                    seen = 1'b1;
                end
            end
            if (!seen) begin
                l2_bad[symbols[n]] = 1'b1;
            end
        end
        warm_cache(1'b0);
        traffic(0, 90, 0);
        run_op("L2 errors after a full target", 12, 0, ref_target + int'(dict[symbols[40]][63:61]) - 1, -1);
        if (dut_status != STATUS_TARGET_FULL) begin
            $error("late L2 errors changed the status");
            errors++;
        end

        // Interrupt at random points
        $display("-- interrupt");
        build_dictionary(10, 1'b1, 25);
        random_symbols(10, 300, symbols);
        build_source(10, 6, symbols, 3);
        for (int t = 0; t < 6; t++) begin
            automatic int when = (t == 0) ? 0 : 1 + ($urandom % 600);
            traffic(20, 80, 10);
            run_op($sformatf("interrupt at cycle %0d", when), 10, 6, LARGEST_TARGET, when);
            if (dut_status != STATUS_INTERRUPTED) begin
                $error("interrupt at cycle %0d not reported", when);
                errors++;
            end
            if ((when == 0) && (dut_symbols != 0)) begin
                $error("stop before the first symbol made progress");
                errors++;
            end
        end

        // Break the dictionary
        $display("-- dictionary errors");
        for (int kind = 0; kind < 5; kind++) begin
            for (int depth = 0; depth < 2; depth++) begin
                automatic int size = (kind == 4) ? 10 : 12;
                automatic int bad;
                automatic int victim;
                automatic int position;
                build_dictionary(size, 1'b1, 30);
                random_symbols(size, 120, symbols);
                position = 20 + ($urandom % 60);
                if (depth == 0) begin
                    bad    = find_symbol(size, 2);
                    victim = bad;
                end else begin
                    bad    = find_symbol(size, 4);
                    victim = int'(dict[int'(dict[bad][59:47])][59:47]);
                end
                corrupt(victim, kind, size);
                symbols[position] = bad;
                build_source(size, 1, symbols, 0);
                traffic(15, 70, 10);
                run_op($sformatf("%s, %s", kinds[kind], (depth != 0) ? "in a parent" : "first entry"), size, 1, LARGEST_TARGET, -1);
                if (dut_status != STATUS_DICT_ERROR) begin
                    $error("no dictionary error");
                    errors++;
                end
            end
        end

        // End on short failing strings, so the end can meet a write to the last word
        for (int round = 0; round < 80; round++) begin
            automatic int parent = 3;
            automatic int bad = 4;
            build_dictionary(9, 1'b0, 0);
            for (int i = 0; i < 512; i++) begin
                dict[i] = plain_entry(1 + ($urandom % 2), random_chars());
            end
            dict[parent] = plain_entry(0, random_chars());
            dict[bad]    = preceded_entry(1, parent, 2, 40'(random_chars()));
            symbols.delete();
            for (int n = 0; n < 80; n++) begin
                symbols.push_back(8 + ($urandom % 504));
            end
            for (int n = 5 + round; n < 80; n += 9) begin
                symbols[n] = bad;
            end
            build_source(9, 0, symbols, 0);
            warm_cache(1'b1);
            traffic(round % 50, 100, 0);
            run_op($sformatf("failing parent, round %0d", round), 9, 0, LARGEST_TARGET, -1);
        end

        // Raise L2 errors on a first entry and on a parent
        $display("-- L2 errors");
        for (int depth = 0; depth < 2; depth++) begin
            automatic int bad;
            automatic int position;
            build_dictionary(11, 1'b1, 30);
            random_symbols(11, 150, symbols);
            position = 30 + ($urandom % 60);
            bad = find_symbol(11, 3);
            symbols[position] = bad;
            if (depth == 0) begin
                l2_bad[bad] = 1'b1;
            end else begin
                l2_bad[int'(dict[int'(dict[bad][59:47])][59:47])] = 1'b1;
            end
            build_source(11, 0, symbols, 0);
            warm_cache(1'b0);
            traffic(20, 70, 10);
            run_op((depth != 0) ? "L2 error, parent" : "L2 error, first entry", 11, 0, LARGEST_TARGET, -1);
            if (dut_status != STATUS_L2_ERROR) begin
                $error("no L2 error");
                errors++;
            end
        end

        // Run short sources
        $display("-- short sources");
        build_dictionary(13, 1'b1, 20);
        symbols.delete();
        build_source(13, 0, symbols, 0);
        run_op("source length 0", 13, 0, LARGEST_TARGET, -1);
        symbols.push_back(5);
        build_source(13, 7, symbols, 0);
        run_op("one symbol, b0 7", 13, 7, LARGEST_TARGET, -1);
        source.pop_back();
        run_op("source one bit short", 13, 7, LARGEST_TARGET, -1);

        // Reset in the middle of an operation, then run a full one
        $display("-- reset during an operation");
        build_dictionary(9, 1'b1, 20);
        random_symbols(9, 300, symbols);
        build_source(9, 2, symbols, 0);
        traffic(20, 70, 10);
        @(negedge clk);
        cfg_symbol_size = 4'd9;
        op_src_len      = 20'(source.size());
        op_tgt_len      = 20'(LARGEST_TARGET);
        op_bit_offset   = 3'd2;
        op_expand       = 1'b1;
        op_active       = 1'b1;
        op_start        = 1'b1;
        @(negedge clk);
        op_start = 1'b0;
        repeat (150) @(negedge clk);
        reset = 1'b1;
        op_active = 1'b0;
        repeat (3) @(negedge clk);
        reset = 1'b0;
        run_op("operation after reset", 9, 2, LARGEST_TARGET, -1);

        // Measure the steady rate
        $display("-- steady rate");
        measure_rate();

        $display("expand_tb: %0d operations, %0d errors", operations, errors);
        if (errors != 0) begin
            $fatal(1, "FAIL");
        end
        $display("PASS");
        $finish;
    end

endmodule
