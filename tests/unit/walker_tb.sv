// Walker and packer unit testbench

module walker_tb;

    localparam int STATUS_DONE        = 0;
    localparam int STATUS_PIECE_END   = 1;
    localparam int STATUS_TARGET_FULL = 2;
    localparam int STATUS_INTERRUPTED = 3;
    localparam int STATUS_L2_ERROR    = 4;
    localparam int STATUS_DICT_ERROR  = 5;

    localparam int LETTER_A = 97;
    localparam int SOURCE_MAX = 65536;

    // Clock and reset
    logic clk = 1'b0;
    logic reset = 1'b1;

    always #5 clk = ~clk;

    // Operation inputs
    logic        op_start = 1'b0;
    logic        op_active = 1'b0;
    logic        op_more = 1'b0;
    logic [19:0] op_src_len = 20'd0;
    logic [19:0] op_tgt_len = 20'd0;
    logic [2:0]  op_bit_offset = 3'd0;
    logic [6:0]  op_partial = 7'd0;
    logic [3:0]  cfg_symbol_size = 4'd9;
    logic        op_stop;
    logic        stop_level = 1'b0;
    logic        stop_raised = 1'b0;

    assign op_stop = stop_level || stop_raised;

    // Walker and packer wires
    logic [63:0]  src_window;
    logic [3:0]   src_avail;
    logic         src_last;
    logic [3:0]   src_consume;
    logic         req_valid;
    logic [12:0]  req_index;
    logic         req_ready;
    logic         rsp_valid;
    logic [63:0]  rsp_entry;
    logic         rsp_error;
    logic         sym_valid;
    logic         sym_ready;
    logic [12:0]  sym_code;
    logic         pack_end;
    logic         pack_flush;
    logic         walk_done;
    logic [2:0]   walk_status;
    logic [19:0]  walk_src_done;
    logic         out_valid;
    logic         out_ready;
    logic [127:0] out_bytes;
    logic [4:0]   out_count;
    logic         pack_done;
    logic [19:0]  pack_tgt_done;
    logic [2:0]   pack_bit_offset;
    logic [6:0]   pack_partial;
    logic         pack_idle;

    cmp_walker walker (
        .clk             (clk),
        .reset           (reset),
        .op_start        (op_start),
        .op_active       (op_active),
        .op_more         (op_more),
        .op_src_len      (op_src_len),
        .op_tgt_len      (op_tgt_len),
        .op_bit_offset   (op_bit_offset),
        .cfg_symbol_size (cfg_symbol_size),
        .op_stop         (op_stop),
        .src_window      (src_window),
        .src_avail       (src_avail),
        .src_last        (src_last),
        .src_consume     (src_consume),
        .req_valid       (req_valid),
        .req_index       (req_index),
        .req_ready       (req_ready),
        .rsp_valid       (rsp_valid),
        .rsp_entry       (rsp_entry),
        .rsp_error       (rsp_error),
        .sym_valid       (sym_valid),
        .sym_ready       (sym_ready),
        .sym_code        (sym_code),
        .pack_end        (pack_end),
        .pack_flush      (pack_flush),
        .walk_done       (walk_done),
        .walk_status     (walk_status),
        .walk_src_done   (walk_src_done)
    );

    cmp_packer packer (
        .clk             (clk),
        .reset           (reset),
        .op_start        (op_start),
        .op_bit_offset   (op_bit_offset),
        .op_partial      (op_partial),
        .cfg_symbol_size (cfg_symbol_size),
        .sym_valid       (sym_valid),
        .sym_ready       (sym_ready),
        .sym_code        (sym_code),
        .pack_end        (pack_end),
        .pack_flush      (pack_flush),
        .out_valid       (out_valid),
        .out_ready       (out_ready),
        .out_bytes       (out_bytes),
        .out_count       (out_count),
        .pack_done       (pack_done),
        .pack_tgt_done   (pack_tgt_done),
        .pack_bit_offset (pack_bit_offset),
        .pack_partial    (pack_partial),
        .pack_idle       (pack_idle)
    );

    // Test knobs
    int miss_percent = 0;
    int miss_latency_max = 1;
    int grant_stall_percent = 0;
    int out_stall_percent = 0;
    int beat_percent = 100;
    int stop_mode = 0;
    int stop_after = 0;

    // Dictionary and L2 error map
    logic [63:0] dict [8192];
    bit          error_map [8192];
    int          dict_used;

    // Cycle counter
    longint cycle = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // Cache model
    // A grant in cycle A answers in the next cycle on a hit, or after a random delay on a miss.
    // Outside the answer cycle the entry lines carry noise.
    bit          cache_ready_q = 1'b1;
    bit          cache_busy = 1'b0;
    int          cache_wait = 0;
    logic [12:0] cache_index = 13'd0;
    logic [63:0] cache_noise = 64'd0;
    longint      grant_count = 0;
    longint      last_grant_cycle = 0;
    longint      grant_gap_errors = 0;
    bit          check_grant_gap = 1'b0;
    longint      operation_grant_base = 0;

    assign req_ready = cache_ready_q;
    assign rsp_valid = cache_busy && cache_wait == 0;
    assign rsp_entry = rsp_valid ? dict[cache_index] : cache_noise;
    assign rsp_error = rsp_valid ? error_map[cache_index] : cache_noise[0];

    always @(posedge clk) begin
        cache_ready_q <= $urandom_range(99) >= grant_stall_percent;
        cache_noise <= {$urandom, $urandom};
        if (req_valid && req_ready) begin
            if (cache_busy) begin
                $error("request granted while a response is outstanding");
            end
            cache_busy <= 1'b1;
            cache_index <= req_index;
            cache_wait <= $urandom_range(99) < miss_percent ? $urandom_range(miss_latency_max, 1) : 0;
            grant_count <= grant_count + 1;
            last_grant_cycle <= cycle;
            if (check_grant_gap && grant_count > operation_grant_base && cycle - last_grant_cycle != 3) begin
                grant_gap_errors <= grant_gap_errors + 1;
            end
        end else if (cache_busy) begin
            if (cache_wait == 0) begin
                cache_busy <= 1'b0;
            end else begin
                cache_wait <= cache_wait - 1;
            end
        end
    end

    // Source window model
    byte unsigned src_mem [SOURCE_MAX];
    int           src_length = 0;
    int           src_pos = 0;
    int           src_filled = 0;
    int           src_first_fill = 0;
    int           src_remaining;
    int           src_present;

    always_comb begin
        src_remaining = src_length - src_pos;
        src_present = src_filled - src_pos;
        if (src_present > 8) begin
            src_present = 8;
        end
        src_avail = 4'(src_present);
        src_last = src_filled == src_length && src_remaining <= 8;
        for (int k = 0; k < 8; k++) begin
            src_window[8 * k +: 8] = k < src_present ? src_mem[src_pos + k] : cache_noise[8 * k +: 8];
        end
    end

    always @(posedge clk) begin
        if (32'(src_consume) > src_present) begin
            $error("consumed %0d bytes with %0d in the window", src_consume, src_present);
        end
        if (op_start) begin
            src_pos <= 0;
            src_filled <= src_first_fill;
        end else begin
            src_pos <= src_pos + 32'(src_consume);
            if (src_filled < src_length && $urandom_range(99) < beat_percent) begin
                src_filled <= src_filled + 32 > src_length ? src_length : src_filled + 32;
            end
        end
    end

    // Symbol and byte collectors
    int          symbols_seen[$];
    byte         bytes_seen[$];
    bit          out_ready_q = 1'b1;
    longint      walker_stalls = 0;

    assign out_ready = out_ready_q;

    always @(posedge clk) begin
        out_ready_q <= $urandom_range(99) >= out_stall_percent;
        if (sym_valid && sym_ready) begin
            symbols_seen.push_back(int'(sym_code));
        end
        if (sym_valid && !sym_ready) begin
            walker_stalls <= walker_stalls + 1;
        end
        if (out_valid && out_ready) begin
            if (out_count == 5'd0 || out_count > 5'd16) begin
                $error("bad out_count %0d", out_count);
            end
            for (int k = 0; k < 16; k++) begin
                if (k < int'(out_count)) begin
                    bytes_seen.push_back(out_bytes[8 * k +: 8]);
                end
            end
        end
    end

    // Check that held requests stay stable
    logic        last_req_held = 1'b0;
    logic [12:0] last_req_index;
    logic        last_sym_held = 1'b0;
    logic [12:0] last_sym_code;
    logic        last_out_held = 1'b0;
    logic [15:0] last_out_bytes;
    logic [4:0]  last_out_count;
    int          protocol_errors = 0;

    always @(posedge clk) begin
        last_req_held <= req_valid && !req_ready && !reset;
        last_req_index <= req_index;
        last_sym_held <= sym_valid && !sym_ready && !reset;
        last_sym_code <= sym_code;
        last_out_held <= out_valid && !out_ready && !reset;
        last_out_bytes <= out_bytes[15:0];
        last_out_count <= out_count;
        if (last_req_held && (!req_valid || req_index != last_req_index)) begin
            $error("request withdrawn or changed before the grant");
            protocol_errors <= protocol_errors + 1;
        end
        if (last_sym_held && (!sym_valid || sym_code != last_sym_code)) begin
            $error("symbol withdrawn or changed before it was taken");
            protocol_errors <= protocol_errors + 1;
        end
        if (last_out_held && (!out_valid || out_count != last_out_count || out_bytes[15:0] != last_out_bytes)) begin
            $error("output bytes withdrawn or changed before the transfer");
            protocol_errors <= protocol_errors + 1;
        end
    end

    // Interrupt driver
    always @(posedge clk) begin
        if (op_start || !op_active) begin
            stop_raised <= 1'b0;
        end else if (stop_mode == 2 && symbols_seen.size() >= stop_after) begin
            stop_raised <= 1'b1;
        end
    end

    // End capture
    int          walk_ends = 0;
    int          pack_ends = 0;
    int          got_status;
    int          got_src_done;
    bit          got_flush;
    int          got_tgt_done;
    int          got_bit_offset;
    int          got_partial;
    longint      walk_done_cycle;

    always @(posedge clk) begin
        if (walk_done) begin
            walk_ends <= walk_ends + 1;
            got_status <= int'(walk_status);
            got_src_done <= int'(walk_src_done);
            walk_done_cycle <= cycle;
        end
        if (pack_end) begin
            got_flush <= pack_flush;
        end
        if (pack_done) begin
            pack_ends <= pack_ends + 1;
            got_tgt_done <= int'(pack_tgt_done);
            got_bit_offset <= int'(pack_bit_offset);
            got_partial <= int'(pack_partial);
        end
    end

    // Reference walk
    int ref_symbols[$];
    int ref_status;
    int ref_src_done;
    int ref_reads;
    int ref_sibling_steps;
    int ref_longest;
    int ref_deepest;

    function automatic int popcount5(logic [4:0] value);
        int count = 0;
        for (int i = 0; i < 5; i++) begin
            count += int'(value[i]);
        end
        return count;
    endfunction

    function automatic void reference_walk(int size, bit more, int length, int tgt_len, int b0, int stop_before);
        int pos = 0;
        longint bits = longint'(b0);
        ref_symbols.delete();
        ref_reads = 0;
        ref_sibling_steps = 0;
        ref_longest = 0;
        ref_deepest = 0;
        forever begin
            int node;
            int index;
            int consumed;
            int steps;
            int outcome;

            if (stop_before >= 0 && ref_symbols.size() == stop_before) begin
                ref_status = STATUS_INTERRUPTED;
                break;
            end
            if (pos >= length) begin
                ref_status = STATUS_DONE;
                break;
            end

            node = int'(src_mem[pos]);
            index = node;
            consumed = 1;
            steps = 1;
            outcome = -1;
            forever begin
                logic [63:0] entry;
                logic [4:0]  ends;
                int          first_child;
                int          start;
                int          child;
                int          win;
                int          win_length;
                bit          maybe_first;
                int          next;

                ref_reads++;
                if (error_map[index]) begin
                    outcome = STATUS_L2_ERROR;
                    break;
                end
                entry = dict[index];
                if (entry[63:62] != 2'b01 && entry[63:62] != 2'b10) begin
                    outcome = STATUS_DICT_ERROR;
                    break;
                end
                ends = entry[61:57];
                first_child = int'(entry[52:40]);

                start = 0;
                child = 0;
                win = -1;
                win_length = 0;
                maybe_first = 1'b0;
                for (int i = 0; i < 5; i++) begin
                    if (ends[i]) begin
                        int  child_length = i - start + 1;
                        bit  equal = 1'b1;
                        bit  cut = 1'b0;
                        for (int k = 0; k < child_length; k++) begin
                            if (pos + consumed + k >= length) begin
                                cut = 1'b1;
                            end else if (src_mem[pos + consumed + k] != entry[8 * (start + k) +: 8]) begin
                                equal = 1'b0;
                            end
                        end
                        if (win < 0 && equal && !cut) begin
                            win = child;
                            win_length = child_length;
                        end
                        if (win < 0 && equal && cut) begin
                            maybe_first = 1'b1;
                        end
                        start = i + 1;
                        child++;
                    end
                end

                if (more && maybe_first) begin
                    outcome = STATUS_PIECE_END;
                    break;
                end
                if (win >= 0) begin
                    next = first_child + win;
                    consumed += win_length;
                    node = next;
                end else if (entry[56]) begin
                    next = first_child + popcount5(ends);
                    ref_sibling_steps++;
                end else begin
                    break;
                end
                steps++;
                if (steps > 255 || next >= (1 << size)) begin
                    outcome = STATUS_DICT_ERROR;
                    break;
                end
                index = next;
            end

            if (outcome < 0 && bits + longint'(size) > 8 * longint'(tgt_len)) begin
                outcome = STATUS_TARGET_FULL;
            end
            if (outcome >= 0) begin
                ref_status = outcome;
                break;
            end
            ref_symbols.push_back(node);
            ref_longest = consumed > ref_longest ? consumed : ref_longest;
            ref_deepest = steps > ref_deepest ? steps : ref_deepest;
            pos += consumed;
            bits += longint'(size);
        end
        ref_src_done = pos;
    endfunction

    // Reference packing
    byte ref_bytes[$];
    int  ref_tgt_done;
    int  ref_bit_offset;
    int  ref_partial;

    function automatic void reference_pack(int size, int b0, int partial, bit flush);
        bit stream[$];
        int whole;
        int rest;
        ref_bytes.delete();
        for (int i = 0; i < b0; i++) begin
            stream.push_back(partial[i]);
        end
        foreach (ref_symbols[n]) begin
            for (int i = 0; i < size; i++) begin
                stream.push_back(ref_symbols[n][i]);
            end
        end
        whole = stream.size() / 8;
        rest = stream.size() % 8;
        for (int n = 0; n < whole; n++) begin
            byte value = 0;
            for (int i = 0; i < 8; i++) begin
                value[i] = stream[8 * n + i];
            end
            ref_bytes.push_back(value);
        end
        ref_partial = 0;
        for (int i = 0; i < rest; i++) begin
            ref_partial[i] = stream[8 * whole + i];
        end
        if (flush && rest != 0) begin
            ref_bytes.push_back(byte'(ref_partial));
            ref_partial = 0;
            rest = 0;
        end
        ref_tgt_done = ref_bytes.size();
        ref_bit_offset = rest;
    endfunction

    // Dictionary builder
    int build_nodes[$];
    int build_depths[$];

    function automatic logic [63:0] leaf_entry();
        logic [63:0] entry;
        entry = {$urandom, $urandom};
        entry[63:62] = 2'b01;
        entry[61:57] = 5'd0;
        entry[56] = 1'b0;
        return entry;
    endfunction

    function automatic byte random_letter(int alphabet);
        return byte'(LETTER_A + $urandom_range(alphabet - 1));
    endfunction

    function automatic void clear_dictionary();
        for (int i = 0; i < 8192; i++) begin
            dict[i] = leaf_entry();
            error_map[i] = 1'b0;
        end
        dict_used = 256;
    endfunction

    function automatic void build_dictionary(int size, int max_depth, int alphabet);
        int limit = 1 << size;
        clear_dictionary();
        build_nodes.delete();
        build_depths.delete();
        for (int c = 0; c < alphabet; c++) begin
            build_nodes.push_back(LETTER_A + c);
            build_depths.push_back(0);
        end
        while (build_nodes.size() > 0) begin
            int       index = build_nodes.pop_front();
            int       depth = build_depths.pop_front();
            int       groups;
            bit [1:0] kind = 2'b01;

            if (depth >= max_depth || dict_used + 20 > limit || $urandom_range(99) < 12) begin
                continue;
            end
            groups = $urandom_range(99) < 30 ? ($urandom_range(99) < 30 ? 3 : 2) : 1;
            for (int g = 0; g < groups; g++) begin
                bit          more = g < groups - 1;
                int          count = $urandom_range(5);
                int          used = 0;
                logic [4:0]  ends = 5'd0;
                logic [63:0] entry = {$urandom, $urandom};
                int          first = dict_used;

                if (count == 0 && !more) begin
                    count = 1;
                end
                for (int j = 0; j < count; j++) begin
                    int room = 5 - used - (count - 1 - j);
                    int child_length = $urandom_range(99) < 55 ? 1 : $urandom_range(room, 1);
                    used += child_length;
                    ends[used - 1] = 1'b1;
                end
                for (int i = 0; i < used; i++) begin
                    entry[8 * i +: 8] = random_letter(alphabet);
                end
                dict_used += count + (more ? 1 : 0);
                entry[63:62] = kind;
                entry[61:57] = ends;
                entry[56] = more;
                entry[52:40] = 13'(first);
                dict[index] = entry;
                for (int j = 0; j < count; j++) begin
                    build_nodes.push_back(first + j);
                    build_depths.push_back(depth + 1);
                end
                if (more) begin
                    index = first + count;
                    kind = 2'b10;
                end
            end
        end
    endfunction

    // Source builder
    // Most of the source follows paths of the dictionary, so long matches and near misses occur.
    function automatic void build_source(int length, int alphabet);
        int pos = 0;
        while (pos < length) begin
            int node;
            if ($urandom_range(99) < 3) begin
                src_mem[pos] = byte'($urandom_range(255));
                pos++;
                continue;
            end
            node = LETTER_A + $urandom_range(alphabet - 1);
            src_mem[pos] = byte'(node);
            pos++;
            for (int depth = 0; depth < 40 && pos < length; depth++) begin
                int          options[$];
                int          option_start[$];
                int          option_length[$];
                logic [63:0] options_entry[$];
                int          index = node;
                int          pick;
                for (int hop = 0; hop < 4; hop++) begin
                    logic [63:0] entry = dict[index];
                    int          start = 0;
                    int          child = 0;
                    for (int i = 0; i < 5; i++) begin
                        if (entry[57 + i]) begin
                            options.push_back(int'(entry[52:40]) + child);
                            option_start.push_back(start);
                            option_length.push_back(i - start + 1);
                            options_entry.push_back(entry);
                            start = i + 1;
                            child++;
                        end
                    end
                    if (!entry[56]) begin
                        break;
                    end
                    index = int'(entry[52:40]) + child;
                end
                if (options.size() == 0 || $urandom_range(99) < 8) begin
                    break;
                end
                pick = $urandom_range(options.size() - 1);
                for (int k = 0; k < option_length[pick] && pos < length; k++) begin
                    src_mem[pos] = options_entry[pick][8 * (option_start[pick] + k) +: 8];
                    if ($urandom_range(99) < 4) begin
                        src_mem[pos] = random_letter(alphabet);
                    end
                    pos++;
                end
                node = options[pick];
            end
        end
    endfunction

    // Queue comparison
    function automatic bit same_symbols();
        if (symbols_seen.size() != ref_symbols.size()) begin
            return 1'b0;
        end
        foreach (ref_symbols[n]) begin
            if (symbols_seen[n] != ref_symbols[n]) begin
                return 1'b0;
            end
        end
        return 1'b1;
    endfunction

    function automatic bit same_bytes();
        if (bytes_seen.size() != ref_bytes.size()) begin
            return 1'b0;
        end
        foreach (ref_bytes[n]) begin
            if (bytes_seen[n] != ref_bytes[n]) begin
                return 1'b0;
            end
        end
        return 1'b1;
    endfunction

    // Operation driver
    int errors = 0;
    int checks = 0;

    task automatic run_operation(string name, int size, bit more, int length, int tgt_len, int b0, int partial);
        longint start_cycle;
        int     stop_before;
        int     walk_base;
        int     pack_base;
        int     first_fill;

        @(negedge clk);
        first_fill = 1 + $urandom_range(31);
        src_length = length;
        src_first_fill = beat_percent >= 100 || length < first_fill ? length : first_fill;
        symbols_seen.delete();
        bytes_seen.delete();
        walk_base = walk_ends;
        pack_base = pack_ends;
        operation_grant_base = grant_count;
        cfg_symbol_size = 4'(size);
        op_more = more;
        op_src_len = 20'(length);
        op_tgt_len = 20'(tgt_len);
        op_bit_offset = 3'(b0);
        op_partial = 7'(partial);
        stop_level = stop_mode == 1;
        op_start = 1'b1;
        op_active = 1'b1;
        start_cycle = cycle;
        @(negedge clk);
        op_start = 1'b0;

        while (walk_ends == walk_base || pack_ends == pack_base) begin
            @(negedge clk);
            if (cycle - start_cycle > 2000000) begin
                $fatal(1, "%s: no end after %0d cycles", name, cycle - start_cycle);
            end
        end
        op_active = 1'b0;
        stop_level = 1'b0;

        // Pick the reference stop point
        stop_before = -1;
        if (stop_mode == 1) begin
            stop_before = 0;
        end else if (stop_mode == 2 && got_status == STATUS_INTERRUPTED) begin
            stop_before = symbols_seen.size();
            if (stop_before < stop_after || stop_before > stop_after + 2) begin
                $error("%s: stopped after %0d symbols, stop raised after %0d", name, stop_before, stop_after);
                errors++;
            end
        end
        reference_walk(size, more, length, tgt_len, b0, stop_before);
        reference_pack(size, b0, partial, ref_status == STATUS_DONE && !more);

        checks++;
        if (got_status != ref_status || got_src_done != ref_src_done) begin
            $error("%s: status %0d src_done %0d, expected status %0d src_done %0d", name, got_status, got_src_done, ref_status, ref_src_done);
            errors++;
        end
        if (!same_symbols()) begin
            $error("%s: %0d symbols differ from the %0d expected", name, symbols_seen.size(), ref_symbols.size());
            errors++;
        end
        if (got_flush != (ref_status == STATUS_DONE && !more)) begin
            $error("%s: pack_flush %0d", name, got_flush);
            errors++;
        end
        if (!same_bytes() || got_tgt_done != ref_tgt_done) begin
            $error("%s: %0d bytes out, tgt_done %0d, expected %0d bytes", name, bytes_seen.size(), got_tgt_done, ref_tgt_done);
            errors++;
        end
        if (got_bit_offset != ref_bit_offset || got_partial != ref_partial) begin
            $error("%s: bit_offset %0d partial %02h, expected %0d %02h", name, got_bit_offset, got_partial, ref_bit_offset, ref_partial);
            errors++;
        end
        if (!pack_idle) begin
            $error("%s: packer not idle after pack_done", name);
            errors++;
        end
        if (walk_ends != walk_base + 1 || pack_ends != pack_base + 1) begin
            $error("%s: %0d walk ends and %0d pack ends", name, walk_ends - walk_base, pack_ends - pack_base);
            errors++;
        end
        if (grant_count - operation_grant_base != longint'(ref_reads)) begin
            $error("%s: %0d entry reads, expected %0d", name, grant_count - operation_grant_base, ref_reads);
            errors++;
        end
        @(negedge clk);
    endtask

    task automatic expect_outcome(string name, int status, int symbol_count);
        if (got_status != status || symbols_seen.size() != symbol_count) begin
            $error("%s: status %0d with %0d symbols, expected status %0d with %0d", name, got_status, symbols_seen.size(), status, symbol_count);
            errors++;
        end else begin
            $display("  %s: status %0d, %0d symbols, src_done %0d, tgt_done %0d", name, got_status, symbols_seen.size(), got_src_done, got_tgt_done);
        end
    endtask

    function automatic void load_source(string text);
        for (int i = 0; i < text.len(); i++) begin
            src_mem[i] = text[i];
        end
    endfunction

    function automatic logic [63:0] make_entry(bit [1:0] kind, bit [4:0] ends, bit more, int first_child, string text);
        logic [63:0] entry = 64'd0;
        entry[63:62] = kind;
        entry[61:57] = ends;
        entry[56] = more;
        entry[52:40] = 13'(first_child);
        for (int i = 0; i < text.len(); i++) begin
            entry[8 * i +: 8] = text[i];
        end
        return entry;
    endfunction

    function automatic void quiet_timing();
        miss_percent = 0;
        grant_stall_percent = 0;
        out_stall_percent = 0;
        beat_percent = 100;
        stop_mode = 0;
    endfunction

    // Directed cases
    task automatic directed_tests();
        quiet_timing();
        clear_dictionary();

        // Give 'a' the children "b" and "bc", then a sibling descriptor with "cdefg"
        dict[LETTER_A] = make_entry(2'b01, 5'b00101, 1'b1, 300, "bbc");
        dict[302] = make_entry(2'b10, 5'b10000, 1'b0, 310, "cdefg");
        dict[310] = make_entry(2'b01, 5'b00001, 1'b0, 320, "h");

        $display("directed: sibling descriptor and 5-char child");
        load_source("acdefghab");
        run_operation("sibling", 9, 1'b0, 9, 100, 0, 0);
        expect_outcome("sibling", STATUS_DONE, 2);
        if (symbols_seen.size() == 2 && (symbols_seen[0] != 320 || symbols_seen[1] != 300)) begin
            $error("sibling: symbols %p", symbols_seen);
            errors++;
        end

        $display("directed: first full match wins");
        load_source("abc");
        run_operation("first_match", 9, 1'b0, 3, 100, 3, 5);
        expect_outcome("first_match", STATUS_DONE, 2);

        $display("directed: PIECE_END");
        load_source("aacde");
        run_operation("piece_end", 10, 1'b1, 5, 100, 0, 0);
        expect_outcome("piece_end", STATUS_PIECE_END, 1);
        load_source("aacde");
        run_operation("piece_end_last", 10, 1'b0, 5, 100, 0, 0);
        expect_outcome("piece_end_last", STATUS_DONE, 5);
        load_source("a");
        run_operation("piece_end_root", 9, 1'b1, 1, 100, 0, 0);
        expect_outcome("piece_end_root", STATUS_PIECE_END, 0);
        load_source("ab");
        run_operation("piece_end_later", 9, 1'b1, 2, 100, 0, 0);
        expect_outcome("piece_end_later", STATUS_DONE, 1);

        $display("directed: target full");
        load_source("aaaa");
        run_operation("target_full", 9, 1'b0, 4, 2, 0, 0);
        expect_outcome("target_full", STATUS_TARGET_FULL, 1);
        run_operation("target_full_offset", 9, 1'b0, 4, 3, 7, 85);
        expect_outcome("target_full_offset", STATUS_TARGET_FULL, 1);
        run_operation("target_zero", 13, 1'b0, 4, 0, 0, 0);
        expect_outcome("target_zero", STATUS_TARGET_FULL, 0);

        $display("directed: step limit loop");
        dict[122] = make_entry(2'b01, 5'b00000, 1'b1, 400, "");
        dict[400] = make_entry(2'b10, 5'b00000, 1'b1, 400, "");
        load_source("az");
        begin
            longint grants_before = grant_count;
            run_operation("step_limit", 9, 1'b0, 2, 100, 0, 0);
            expect_outcome("step_limit", STATUS_DICT_ERROR, 1);
            if (grant_count - grants_before != 2 + 255) begin
                $error("step_limit: %0d reads, expected 257", grant_count - grants_before);
                errors++;
            end
        end

        $display("directed: index range and kind");
        dict[121] = make_entry(2'b01, 5'b00011, 1'b0, 511, "yy");
        load_source("yy");
        run_operation("range_ok", 9, 1'b0, 2, 100, 0, 0);
        expect_outcome("range_ok", STATUS_DONE, 1);
        load_source("yyy");
        dict[121] = make_entry(2'b01, 5'b00011, 1'b0, 511, "zy");
        run_operation("range_bad", 9, 1'b0, 3, 100, 0, 0);
        expect_outcome("range_bad", STATUS_DICT_ERROR, 0);
        run_operation("range_wider", 10, 1'b0, 3, 100, 0, 0);
        expect_outcome("range_wider", STATUS_DONE, 2);
        dict[119] = make_entry(2'b01, 5'b00001, 1'b1, 511, "q");
        load_source("ww");
        run_operation("sibling_range", 9, 1'b0, 2, 100, 0, 0);
        expect_outcome("sibling_range", STATUS_DICT_ERROR, 0);
        dict[120] = make_entry(2'b11, 5'b00000, 1'b0, 0, "");
        load_source("ax");
        run_operation("bad_kind", 9, 1'b0, 2, 100, 0, 0);
        expect_outcome("bad_kind", STATUS_DICT_ERROR, 1);

        $display("directed: L2 error");
        error_map[300] = 1'b1;
        load_source("aab");
        run_operation("l2_error", 9, 1'b0, 3, 100, 0, 0);
        expect_outcome("l2_error", STATUS_L2_ERROR, 1);
        error_map[300] = 1'b0;

        $display("directed: interrupt at the first symbol");
        stop_mode = 1;
        load_source("aaaa");
        run_operation("stop_first", 11, 1'b0, 4, 100, 5, 27);
        expect_outcome("stop_first", STATUS_INTERRUPTED, 0);
        if (got_src_done != 0 || got_tgt_done != 0 || got_bit_offset != 5 || got_partial != 27) begin
            $error("stop_first: progress was made");
            errors++;
        end
        stop_mode = 0;

        $display("directed: empty source");
        run_operation("empty_flush", 9, 1'b0, 0, 100, 3, 5);
        expect_outcome("empty_flush", STATUS_DONE, 0);
        run_operation("empty_more", 9, 1'b1, 0, 100, 3, 5);
        expect_outcome("empty_more", STATUS_DONE, 0);
    endtask

    // Steady rate on hits
    // Each level of the chain takes two steps (the entry, whose only child does not match, and
    // its sibling descriptor), so symbol ends and descriptor steps are both in the measured rate.
    localparam int CHAIN_DEPTH = 10;

    task automatic run_rate(int symbols, output longint grants, output longint cycles);
        longint grants_before;
        longint start_cycle;
        for (int i = 0; i < symbols * (CHAIN_DEPTH + 1); i++) begin
            src_mem[i] = byte'(LETTER_A);
        end
        grants_before = grant_count;
        start_cycle = cycle;
        run_operation("rate", 9, 1'b0, symbols * (CHAIN_DEPTH + 1), 1 << 19, 0, 0);
        grants = grant_count - grants_before;
        cycles = walk_done_cycle - start_cycle;
    endtask

    task automatic rate_test();
        longint grants_short;
        longint cycles_short;
        longint grants_long;
        longint cycles_long;
        real    per_step;

        quiet_timing();
        clear_dictionary();
        for (int level = 0; level < CHAIN_DEPTH; level++) begin
            int node = level == 0 ? LETTER_A : 256 + 3 * level - 1;
            int base = 256 + 3 * level;
            dict[node] = make_entry(2'b01, 5'b00001, 1'b1, base, "b");
            dict[base + 1] = make_entry(2'b10, 5'b00001, 1'b0, base + 2, "a");
        end

        check_grant_gap = 1'b1;
        grant_gap_errors = 0;
        walker_stalls = 0;
        run_rate(40, grants_short, cycles_short);
        check_grant_gap = 1'b0;
        run_rate(400, grants_long, cycles_long);
        check_grant_gap = 1'b1;
        run_rate(100, grants_short, cycles_short);
        check_grant_gap = 1'b0;

        per_step = real'(cycles_long - cycles_short) / real'(grants_long - grants_short);
        $display("  steps %0d in %0d cycles, steps %0d in %0d cycles", grants_short, cycles_short, grants_long, cycles_long);
        $display("walk_cycles_per_step %.4f", per_step);
        if (per_step > 3.0) begin
            $error("rate: %.4f cycles per step", per_step);
            errors++;
        end
        if (grant_gap_errors != 0 || walker_stalls != 0) begin
            $error("rate: %0d grant gaps not 3 cycles, %0d symbol stalls", grant_gap_errors, walker_stalls);
            errors++;
        end
    endtask

    // Reissue after an early end
    // The remainder runs as a new operation from the record, and the two outputs together must
    // equal one uninterrupted run.
    byte saved_source[$];
    byte combined[$];
    int  reissued = 0;

    task automatic reissue(string name, int size, bit more, int length, int b0, int partial);
        int done = got_src_done;
        int carry_offset = got_bit_offset;
        int carry_partial = got_partial;
        int whole_status;
        bit same;

        saved_source.delete();
        combined.delete();
        foreach (bytes_seen[n]) begin
            combined.push_back(bytes_seen[n]);
        end
        for (int i = 0; i < length; i++) begin
            saved_source.push_back(src_mem[i]);
        end
        for (int i = 0; i < length - done; i++) begin
            src_mem[i] = saved_source[done + i];
        end
        stop_mode = 0;
        run_operation({name, " reissued"}, size, more, length - done, 2 * length + 4, carry_offset, carry_partial);
        foreach (bytes_seen[n]) begin
            combined.push_back(bytes_seen[n]);
        end

        for (int i = 0; i < length; i++) begin
            src_mem[i] = saved_source[i];
        end
        reference_walk(size, more, length, 2 * length + 4, b0, -1);
        whole_status = ref_status;
        reference_pack(size, b0, partial, whole_status == STATUS_DONE && !more);
        same = combined.size() == ref_bytes.size();
        foreach (ref_bytes[n]) begin
            if (same && combined[n] != ref_bytes[n]) begin
                same = 1'b0;
            end
        end
        if (!same || got_status != whole_status || got_bit_offset != ref_bit_offset || got_partial != ref_partial) begin
            $error("%s: reissued output differs from one run (%0d bytes against %0d)", name, combined.size(), ref_bytes.size());
            errors++;
        end
        reissued++;
    endtask

    // Random operations
    task automatic random_tests(int count);
        int status_count[8];
        int symbol_total = 0;
        int sibling_total = 0;
        int longest = 0;
        int deepest = 0;
        int missed = 0;
        foreach (status_count[k]) begin
            status_count[k] = 0;
        end
        for (int n = 0; n < count; n++) begin
            int    size = $urandom_range(13, 9);
            int    alphabet = $urandom_range(6, 2);
            int    length;
            int    tgt_len;
            bit    more = $urandom_range(99) < 30;
            int    b0 = $urandom_range(7);
            int    partial = $urandom_range(127);
            int    pick = $urandom_range(99);
            string name;

            build_dictionary(size, $urandom_range(12, 2), alphabet);
            length = pick < 3 ? 0 : pick < 35 ? $urandom_range(20, 1) : pick < 85 ? $urandom_range(400, 20) : $urandom_range(3000, 400);
            build_source(length, alphabet);
            tgt_len = $urandom_range(99) < 80 ? 2 * length + 4 : $urandom_range(length / 2 + 1);

            // Faults
            if ($urandom_range(99) < 10) begin
                repeat (1 + $urandom_range(40)) begin
                    error_map[$urandom_range(dict_used - 1)] = 1'b1;
                end
            end
            if ($urandom_range(99) < 8) begin
                repeat (1 + $urandom_range(30)) begin
                    dict[$urandom_range(dict_used - 1, 256)][63:62] = $urandom_range(1) == 0 ? 2'b00 : 2'b11;
                end
            end
            if ($urandom_range(99) < 8) begin
                repeat (1 + $urandom_range(30)) begin
                    dict[$urandom_range(dict_used - 1, 256)][52:40] = 13'((1 << size) - 1 - $urandom_range(2));
                end
            end

            // Timing
            miss_percent = $urandom_range(99) < 50 ? 0 : $urandom_range(60);
            miss_latency_max = $urandom_range(30, 1);
            grant_stall_percent = $urandom_range(99) < 60 ? 0 : $urandom_range(50);
            out_stall_percent = $urandom_range(99) < 50 ? 0 : $urandom_range(95);
            beat_percent = $urandom_range(99) < 50 ? 100 : $urandom_range(60, 2);
            stop_mode = $urandom_range(99) < 5 ? 1 : $urandom_range(99) < 8 ? 2 : 0;
            stop_after = $urandom_range(length / 4 + 1);

            name = $sformatf("random %0d", n);
            run_operation(name, size, more, length, tgt_len, b0, partial);
            if (n % 50 == 0) begin
                $display("  random %0d: size %0d length %0d status %0d symbols %0d", n, size, length, got_status, symbols_seen.size());
            end
            status_count[got_status]++;
            symbol_total += symbols_seen.size();
            sibling_total += ref_sibling_steps;
            longest = ref_longest > longest ? ref_longest : longest;
            deepest = ref_deepest > deepest ? ref_deepest : deepest;
            missed += miss_percent > 0 ? 1 : 0;
            if (got_status == STATUS_TARGET_FULL || got_status == STATUS_INTERRUPTED) begin
                reissue(name, size, more, length, b0, partial);
            end
        end
        stop_mode = 0;
        $display("  statuses DONE %0d, PIECE_END %0d, TARGET_FULL %0d, INTERRUPTED %0d, L2_ERROR %0d, DICT_ERROR %0d",
                 status_count[STATUS_DONE], status_count[STATUS_PIECE_END], status_count[STATUS_TARGET_FULL],
                 status_count[STATUS_INTERRUPTED], status_count[STATUS_L2_ERROR], status_count[STATUS_DICT_ERROR]);
        $display("  %0d symbols, %0d sibling steps, longest symbol %0d bytes in %0d steps, %0d operations with misses",
                 symbol_total, sibling_total, longest, deepest, missed);
        $display("  %0d early ends reissued and joined", reissued);
    endtask

    // Reset in the middle of an operation
    task automatic reset_test();
        quiet_timing();
        build_dictionary(9, 6, 3);
        build_source(500, 3);
        @(negedge clk);
        src_length = 500;
        src_first_fill = 500;
        cfg_symbol_size = 4'd9;
        op_src_len = 20'd500;
        op_tgt_len = 20'd2000;
        op_start = 1'b1;
        op_active = 1'b1;
        @(negedge clk);
        op_start = 1'b0;
        repeat (200) @(negedge clk);
        reset = 1'b1;
        op_active = 1'b0;
        repeat (4) @(negedge clk);
        reset = 1'b0;
        repeat (4) @(negedge clk);
        if (req_valid || sym_valid || out_valid || !pack_idle) begin
            $error("reset: walker or packer still busy");
            errors++;
        end
    endtask

    initial begin
        int seed;
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        void'($urandom(seed));
        $display("walker_tb: seed %0d", seed);

        repeat (5) @(negedge clk);
        reset = 1'b0;
        repeat (3) @(negedge clk);

        directed_tests();
        $display("rate: chain of %0d levels on hits", CHAIN_DEPTH);
        rate_test();
        $display("reset: in the middle of an operation");
        reset_test();
        $display("random: 400 operations");
        random_tests(400);

        errors += protocol_errors;
        if (errors != 0) begin
            $fatal(1, "walker_tb: FAIL, %0d errors in %0d operations", errors, checks);
        end
        $display("walker_tb: PASS, %0d operations checked", checks);
        $finish;
    end

endmodule
