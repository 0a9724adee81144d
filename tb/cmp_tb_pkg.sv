// Compression unit testbench package

`timescale 1ns / 1ps

package cmp_tb_pkg;

  localparam int LANES = 4;

  localparam int STATUS_DONE = 0;
  localparam int STATUS_PIECE_END = 1;
  localparam int STATUS_TARGET_FULL = 2;
  localparam int STATUS_INTERRUPTED = 3;
  localparam int STATUS_L2_ERROR = 4;
  localparam int STATUS_DICT_ERROR = 5;
  localparam int STATUS_BAD_CONFIG = 6;

  function automatic string status_name(int status);
    case (status)
      STATUS_DONE: return "DONE";
      STATUS_PIECE_END: return "PIECE_END";
      STATUS_TARGET_FULL: return "TARGET_FULL";
      STATUS_INTERRUPTED: return "INTERRUPTED";
      STATUS_L2_ERROR: return "L2_ERROR";
      STATUS_DICT_ERROR: return "DICT_ERROR";
      STATUS_BAD_CONFIG: return "BAD_CONFIG";
      default: return $sformatf("STATUS_%0d", status);
    endcase
  endfunction

  // Random numbers
  // A private generator keeps every run repeatable in every simulator,
  // whatever seeds the simulator gives $urandom.
  class cmp_random;
    bit [63:0] state;

    function new(longint seed);
      state = 64'h9e37_79b9_7f4a_7c15 ^ seed;
      if (state == 0) state = 1;
    endfunction

    function bit [63:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function int range(int low, int high);
      if (high <= low) return low;
      return low + int'(next() % 64'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function bit [255:0] wide();
      return {next(), next(), next(), next()};
    endfunction
  endclass

  // L2 memory
  class cmp_memory;
    bit [63:0] word[longint];
    bit error_line[longint];

    virtual function bit [63:0] read_word(longint address);
      longint key = address >> 3;
      if (word.exists(key)) return word[key];
      return 64'h0;
    endfunction

    function bit [255:0] read_line(longint line);
      bit [255:0] data;
      for (int bank = 0; bank < 4; bank++) data[bank*64 +: 64] = read_word((line << 5) + 8 * bank);
      return data;
    endfunction

    virtual function bit is_error(longint address);
      return error_line.exists(address >> 5);
    endfunction

    function void write_entry(longint dict_base, int index, bit [63:0] value);
      word[((dict_base << 16) + 8 * longint'(index)) >> 3] = value;
    endfunction

    function bit [63:0] entry(longint dict_base, int index);
      return read_word((dict_base << 16) + 8 * longint'(index));
    endfunction

    function void mark_error(longint dict_base, int index);
      error_line[((dict_base << 16) + 8 * longint'(index)) >> 5] = 1'b1;
    endfunction

    function void clear_errors();
      error_line.delete();
    endfunction
  endclass

  // Operation outcome
  class cmp_result;
    int status;
    int src_done;
    int tgt_done;
    int bit_offset;
    int partial;
    int symbols;
    int steps;
    byte unsigned out[$];

    function bit [63:0] record();
      bit [63:0] word = 64'h0;
      word[63:61] = status[2:0];
      word[60:41] = src_done[19:0];
      word[40:21] = tgt_done[19:0];
      word[20:18] = bit_offset[2:0];
      word[17:11] = partial[6:0];
      return word;
    endfunction

    function string show();
      return $sformatf("%s src_done %0d tgt_done %0d bit_offset %0d partial 0x%02x",
                       status_name(status), src_done, tgt_done, bit_offset, partial);
    endfunction
  endclass

  function automatic string show_record(bit [63:0] word);
    return $sformatf("%s src_done %0d tgt_done %0d bit_offset %0d partial 0x%02x low 0x%03x",
                     status_name(int'(word[63:61])), word[60:41], word[40:21], word[20:18],
                     word[17:11], word[10:0]);
  endfunction

  // One operation as the core issues it
  class cmp_op;
    int id;
    bit expand;
    bit keep;
    bit more;
    int src_len;
    int tgt_len;
    int bit_offset;
    int partial;
    int src_offset;
    int tgt_offset;
    int symbol_size;
    longint dict_base;
    byte unsigned src[$];
    int first_beat_delay;
    int second_beat_delay;

    cmp_result expected;
    cmp_result alternate;

    bit offered;
    bit accepted;
    bit first_taken;
    bit done;
    bit aborted;
    longint accept_cycle;
    longint record_cycle;
    real accept_ns;
    real record_ns;
    bit [63:0] record;
    byte unsigned stored[$];
    int store_beats;

    function bit [63:0] descriptor();
      bit [63:0] word = 64'h0;
      word[62] = expand;
      word[61] = keep;
      word[60] = more;
      word[59:40] = src_len[19:0];
      word[39:20] = tgt_len[19:0];
      word[19:17] = bit_offset[2:0];
      word[16:10] = partial[6:0];
      word[9:5] = src_offset[4:0];
      word[4:0] = tgt_offset[4:0];
      return word;
    endfunction

    function int beats();
      if (src_len == 0) return 0;
      return (src_offset + src_len + 31) / 32;
    endfunction

    function bit [255:0] beat_data(int beat, bit [255:0] filler);
      bit [255:0] data = filler;
      for (int lane = 0; lane < 32; lane++) begin
        int position = beat * 32 + lane - src_offset;
        if (position >= 0 && position < src_len) data[lane*8 +: 8] = src[position];
      end
      return data;
    endfunction

    function string show();
      return $sformatf("op %0d %s size %0d keep %0d more %0d src_len %0d tgt_len %0d bit_offset %0d src_offset %0d tgt_offset %0d",
                       id, expand ? "expand" : "compress", symbol_size, keep, more, src_len, tgt_len,
                       bit_offset, src_offset, tgt_offset);
    endfunction
  endclass

  // An operand that is reissued until it is done
  class cmp_job;
    bit expand;
    byte unsigned src[$];
    int piece_ends[$];
    int tgt_len;
    int tgt_final;
    int bit_offset;
    int partial;
    int src_address;
    int tgt_address;
    int first_beat_delay;

    int piece;
    int consumed;
    int written;
    int carry_offset;
    int carry_partial;
    int tgt_capacity;
    cmp_op current;
    cmp_op ops[$];
    byte unsigned target[$];
    bit finished;
    cmp_result expected;
  endclass

  function automatic bit [63:0] config_packet(int symbol_size, longint dict_base);
    bit [63:0] word = 64'h0;
    word[63] = 1'b1;
    word[62:59] = symbol_size[3:0];
    word[58:29] = dict_base[29:0];
    return word;
  endfunction

  // Reference model
  class cmp_reference;

    // Read one entry, or return the status that the read ends with
    static function int fetch(cmp_memory memory, cmp_op op, int index, output bit [63:0] value);
      longint address = (op.dict_base << 16) + 8 * longint'(index);
      value = 64'h0;
      if (index < 0 || index >= (1 << op.symbol_size)) return STATUS_DICT_ERROR;
      if (memory.is_error(address)) return STATUS_L2_ERROR;
      value = memory.read_word(address);
      return -1;
    endfunction

    static function cmp_result run(cmp_memory memory, cmp_op op, int stop_at);
      if (op.symbol_size < 9 || op.symbol_size > 13) return no_progress(op, STATUS_BAD_CONFIG);
      if (op.expand) return expand(memory, op, stop_at);
      return compress(memory, op, stop_at);
    endfunction

    static function cmp_result no_progress(cmp_op op, int status);
      cmp_result result = new();
      result.status = status;
      result.bit_offset = op.bit_offset;
      result.partial = op.expand ? 0 : op.partial & ((1 << op.bit_offset) - 1);
      return result;
    endfunction

    // Walk the tree for the symbol at position, or return a stop status
    static function int walk(cmp_memory memory, cmp_op op, int position, output int symbol,
                             output int consumed, output int steps);
      bit [63:0] entry;
      int node;
      int fault;
      symbol = 0;
      node = op.src[position];
      consumed = 1;
      steps = 1;
      fault = fetch(memory, op, node, entry);
      if (fault >= 0) return fault;
      forever begin
        int win = -1;
        int maybe = -1;
        int child = 0;
        int start = 0;
        int children = 0;
        if (entry[63:62] != 2'b01 && entry[63:62] != 2'b10) return STATUS_DICT_ERROR;

        // Compare every listed child with the source
        for (int i = 0; i < 5; i++) begin
          if (entry[57 + i]) begin
            bit full = 1'b1;
            bit beyond = 1'b0;
            for (int k = start; k <= i; k++) begin
              int at = position + consumed + (k - start);
              if (at >= op.src_len) beyond = 1'b1;
              else if (op.src[at] != entry[8*k +: 8]) full = 1'b0;
            end
            if (full && !beyond && win < 0) win = child;
            if (full && beyond && maybe < 0) maybe = child;
            child++;
            start = i + 1;
          end
        end
        children = child;

        if (op.more && maybe >= 0 && (win < 0 || maybe < win)) return STATUS_PIECE_END;

        if (win >= 0) begin
          int length = 0;
          int seen = 0;
          start = 0;
          for (int i = 0; i < 5; i++) begin
            if (entry[57 + i]) begin
              if (seen == win) length = i - start + 1;
              seen++;
              start = i + 1;
            end
          end
          consumed += length;
          node = int'(entry[52:40]) + win;
          steps++;
          fault = fetch(memory, op, node, entry);
          if (fault >= 0) return fault;
        end else if (entry[56]) begin
          steps++;
          fault = fetch(memory, op, int'(entry[52:40]) + children, entry);
          if (fault >= 0) return fault;
        end else begin
          symbol = node;
          return -1;
        end
        if (steps > 255) return STATUS_DICT_ERROR;
      end
    endfunction

    static function cmp_result compress(cmp_memory memory, cmp_op op, int stop_at);
      cmp_result result = new();
      int position = 0;
      int bits = op.bit_offset;
      bit [7:0] pending = 8'(op.partial & ((1 << op.bit_offset) - 1));
      result.status = -1;
      while (result.status < 0) begin
        int symbol;
        int consumed;
        int steps;
        int fault;
        if (result.symbols == stop_at) begin
          result.status = STATUS_INTERRUPTED;
          break;
        end
        if (position >= op.src_len) begin
          result.status = STATUS_DONE;
          break;
        end
        fault = walk(memory, op, position, symbol, consumed, steps);
        if (fault >= 0) begin
          result.status = fault;
          break;
        end
        if (bits + op.symbol_size > 8 * op.tgt_len) begin
          result.status = STATUS_TARGET_FULL;
          break;
        end

        // Pack the symbol LSB first
        for (int i = 0; i < op.symbol_size; i++) begin
          pending[bits % 8] = symbol[i];
          bits++;
          if (bits % 8 == 0) begin
            result.out.push_back(pending);
            pending = 8'h0;
          end
        end
        position += consumed;
        result.steps += steps;
        result.symbols++;
      end

      result.src_done = position;
      if (result.status == STATUS_DONE && !op.more && bits % 8 != 0) begin
        result.out.push_back(pending);
        result.tgt_done = result.out.size();
        result.bit_offset = 0;
        result.partial = 0;
      end else begin
        result.tgt_done = bits / 8;
        result.bit_offset = bits % 8;
        result.partial = int'(pending[6:0]);
      end
      return result;
    endfunction

    // Build the string of one symbol, or return a stop status
    static function int symbol_string(cmp_memory memory, cmp_op op, int code, int room,
                                      output byte unsigned text[$]);
      bit [63:0] entry;
      byte unsigned chars[132];
      int fault;
      int count;
      int offset;
      int length;
      text.delete();
      fault = fetch(memory, op, code, entry);
      if (fault >= 0) return fault;
      count = int'(entry[63:61]);
      if (count == 0 || (entry[60] && count > 5)) return STATUS_DICT_ERROR;
      offset = entry[60] ? int'(entry[46:40]) : 0;
      length = offset + count;
      if (length > room) return STATUS_TARGET_FULL;

      // Follow the parents down to offset zero
      forever begin
        for (int i = 0; i < count; i++) chars[offset + i] = entry[8*i +: 8];
        if (!entry[60]) break;
        begin
          int parent = int'(entry[59:47]);
          int parent_count;
          int parent_offset;
          fault = fetch(memory, op, parent, entry);
          if (fault >= 0) return fault;
          parent_count = int'(entry[63:61]);
          if (parent_count == 0 || (entry[60] && parent_count > 5)) return STATUS_DICT_ERROR;
          parent_offset = entry[60] ? int'(entry[46:40]) : 0;
          if (parent_offset + parent_count != offset) return STATUS_DICT_ERROR;
          count = parent_count;
          offset = parent_offset;
        end
      end
      for (int i = 0; i < length; i++) text.push_back(chars[i]);
      return -1;
    endfunction

    static function cmp_result expand(cmp_memory memory, cmp_op op, int stop_at);
      cmp_result result = new();
      int bits = op.bit_offset;
      result.status = -1;
      while (result.status < 0) begin
        int code = 0;
        int fault;
        byte unsigned text[$];
        if (result.symbols == stop_at) begin
          result.status = STATUS_INTERRUPTED;
          break;
        end
        if (bits + op.symbol_size > 8 * op.src_len) begin
          result.status = STATUS_DONE;
          break;
        end
        for (int i = 0; i < op.symbol_size; i++) code[i] = op.src[(bits + i) / 8][(bits + i) % 8];
        fault = symbol_string(memory, op, code, op.tgt_len - result.tgt_done, text);
        if (fault >= 0) begin
          result.status = fault;
          break;
        end
        foreach (text[i]) result.out.push_back(text[i]);
        result.tgt_done += text.size();
        bits += op.symbol_size;
        result.symbols++;
      end
      result.src_done = bits / 8;
      result.bit_offset = bits % 8;
      result.partial = 0;
      return result;
    endfunction
  endclass

endpackage
