// Brotli encoder testbench package

package brotli_tb_pkg;

  typedef bit [511:0] beat_t;
  typedef bit [19:0] code_t;

  localparam int LANES = 6;
  localparam int FIXED_BEATS = 321;
  localparam int WORD_LIMIT = 256;
  localparam int LITERAL_LIMIT = 2048;
  localparam int OUTPUT_LIMIT = 131072;
  localparam int MAXIMUM_DISTANCE = 4194288;

  // Beat offsets after the header beats
  localparam int SIDE_BEAT = 1;
  localparam int TABLE_BEAT = 65;

  // Length codes of RFC 7932, sections 5 and 6
  localparam int INSERT_BASE[24] = '{0, 1, 2, 3, 4, 5, 6, 8, 10, 14, 18, 26, 34, 50, 66, 98,
                                     130, 194, 322, 578, 1090, 2114, 6210, 22594};
  localparam int INSERT_EXTRA[24] = '{0, 0, 0, 0, 0, 0, 1, 1, 2, 2, 3, 3, 4, 4, 5, 5,
                                      6, 7, 8, 9, 10, 12, 14, 24};
  localparam int COPY_BASE[24] = '{2, 3, 4, 5, 6, 7, 8, 9, 10, 12, 14, 18, 22, 30, 38, 54,
                                   70, 102, 134, 198, 326, 582, 1094, 2118};
  localparam int COPY_EXTRA[24] = '{0, 0, 0, 0, 0, 0, 0, 0, 1, 1, 2, 2, 3, 3, 4, 4,
                                    5, 5, 6, 7, 8, 9, 10, 24};
  localparam int COUNT_BASE[26] = '{1, 5, 9, 13, 17, 25, 33, 41, 49, 65, 81, 97, 113, 145, 177, 209,
                                    241, 305, 369, 497, 753, 1265, 2289, 4337, 8433, 16625};
  localparam int COUNT_EXTRA[26] = '{2, 2, 2, 2, 3, 3, 3, 3, 4, 4, 4, 4, 5, 5, 5, 5,
                                     6, 6, 7, 8, 9, 10, 11, 12, 13, 24};

  localparam string CATEGORY_NAMES[3] = '{"literal", "command", "distance"};

  // Clock-gate windows of the gates run
  typedef enum int {
    WINDOW_NONE,
    WINDOW_CLOSED,
    WINDOW_ACTIVE,
    WINDOW_OPEN
  } gate_window_t;

  // UTF8 context classes of RFC 7932, section 7.1, for bytes below 0x80
  localparam int UTF8_LAST[128] = '{
     0,  0,  0,  0,  0,  0,  0,  0,  0,  4,  4,  0,  0,  4,  0,  0,
     0,  0,  0,  0,  0,  0,  0,  0,  0,  0,  0,  0,  0,  0,  0,  0,
     8, 12, 16, 12, 12, 20, 12, 16, 24, 28, 12, 12, 32, 12, 36, 12,
    44, 44, 44, 44, 44, 44, 44, 44, 44, 44, 32, 32, 24, 40, 28, 12,
    12, 48, 52, 52, 52, 48, 52, 52, 52, 48, 52, 52, 52, 52, 52, 48,
    52, 52, 52, 52, 52, 48, 52, 52, 52, 52, 52, 24, 12, 28, 12, 12,
    12, 56, 60, 60, 60, 56, 60, 60, 60, 56, 60, 60, 60, 60, 60, 56,
    60, 60, 60, 60, 60, 56, 60, 60, 60, 60, 60, 24, 12, 28, 12,  0};
  localparam int UTF8_SECOND[128] = '{
    0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0,
    0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0,
    0, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1,
    2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 1, 1, 1, 1, 1, 1,
    1, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2,
    2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 1, 1, 1, 1, 1,
    1, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3,
    3, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3, 1, 1, 1, 1, 0};

  function automatic int insert_code(int length);
    for (int code = 23; code > 0; code--) begin
      if (length >= INSERT_BASE[code]) return code;
    end
    return 0;
  endfunction

  function automatic int copy_code(int length);
    for (int code = 23; code > 0; code--) begin
      if (length >= COPY_BASE[code]) return code;
    end
    return 0;
  endfunction

  function automatic int count_code(int count);
    for (int code = 25; code > 0; code--) begin
      if (count >= COUNT_BASE[code]) return code;
    end
    return 0;
  endfunction

  // Place the two length codes in the insert-and-copy alphabet
  function automatic int command_symbol(int insert, int copy, bit implicit_distance);
    int base;
    if (implicit_distance) begin
      base = (copy < 8) ? 0 : 64;
    end else if (insert < 8) begin
      base = (copy < 8) ? 128 : (copy < 16) ? 192 : 384;
    end else if (insert < 16) begin
      base = (copy < 8) ? 256 : (copy < 16) ? 320 : 512;
    end else begin
      base = (copy < 8) ? 448 : (copy < 16) ? 576 : 640;
    end
    return base + 8 * (insert % 8) + copy % 8;
  endfunction

  function automatic int signed_class(bit [7:0] value);
    if (value == 0) return 0;
    if (value < 16) return 1;
    if (value < 64) return 2;
    if (value < 128) return 3;
    if (value < 192) return 4;
    if (value < 240) return 5;
    if (value < 255) return 6;
    return 7;
  endfunction

  function automatic int literal_context(int mode, bit [7:0] byte1, bit [7:0] byte2);
    int last_class;
    int second_class;
    case (mode)
      0: return int'(byte1[5:0]);
      1: return int'(byte1[7:2]);
      2: begin
        last_class = (byte1 < 128) ? UTF8_LAST[byte1[6:0]] : (byte1 < 192) ? int'(byte1[0]) : 2 + int'(byte1[0]);
        second_class = (byte2 < 128) ? UTF8_SECOND[byte2[6:0]] : (byte2 < 224) ? 0 : 2;
        return last_class | second_class;
      end
      default: return 8 * signed_class(byte1) + signed_class(byte2);
    endcase
  endfunction

  // Find the distance symbol by the rules of the specification
  function automatic int distance_symbol(int distance, int cache[4]);
    int offset_last;
    int offset_second;
    offset_last = distance - cache[0];
    offset_second = distance - cache[1];
    if (offset_last == 0) return 0;
    if (offset_second == 0) return 1;
    case (offset_last)
      -3: return 8;
      -2: return 6;
      -1: return 4;
      1: return 5;
      2: return 7;
      3: return 9;
      default: ;
    endcase
    case (offset_second)
      -3: return 14;
      -2: return 12;
      -1: return 10;
      1: return 11;
      2: return 13;
      3: return 15;
      default: ;
    endcase
    if (distance == cache[2]) return 2;
    if (distance == cache[3]) return 3;
    return 16 + explicit_distance_code(distance);
  endfunction

  // Explicit distance with NPOSTFIX = 0 and NDIRECT = 0
  function automatic int explicit_distance_code(int distance);
    int value;
    int bits;
    value = distance + 3;
    bits = $clog2(value + 1) - 2;
    return 2 * (bits - 1) + ((value >> bits) & 1);
  endfunction

  function automatic int explicit_distance_bits(int distance);
    return $clog2(distance + 4) - 2;
  endfunction

  function automatic int explicit_distance_extra(int distance);
    int value;
    int bits;
    value = distance + 3;
    bits = $clog2(value + 1) - 2;
    return value - ((2 + ((value >> bits) & 1)) << bits);
  endfunction

  function automatic code_t random_code(int minimum_length, int maximum_length);
    int length;
    bit [14:0] code;
    length = $urandom_range(maximum_length, minimum_length);
    code = 15'($urandom) & 15'((1 << length) - 1);
    return {4'(length), 1'b0, code};
  endfunction

  function automatic int random_in_code(int base, int extra, int upper);
    int value;
    value = base + int'($urandom & ((1 << extra) - 1));
    return (value > upper) ? upper : value;
  endfunction

  // Bit string in stream order with an optional length limit
  class bit_writer;
    bit bits[$];
    int limit;
    bit overflow;

    function new(int bit_limit = 0);
      limit = bit_limit;
    endfunction

    function void clear();
      bits.delete();
      overflow = 0;
    endfunction

    function void put(int unsigned value, int count);
      for (int i = 0; i < count; i++) begin
        if (limit == 0 || bits.size() < limit) begin
          bits.push_back(value[i]);
        end else begin
          overflow = 1;
        end
      end
    endfunction

    function void put_code(code_t entry);
      put(int'(entry[14:0]), int'(entry[19:16]));
    endfunction
  endclass

  // Expected output of one meta-block, from its ingress beats
  class meta_block_model;
    bit_writer out;
    bit [3:0] errors;
    int words_encoded;
    int literals_encoded;
    int word_index[$];
    int word_bit[$];
    int piece_bit[$];
    string piece_name[$];

    int header_bits;
    int command_words;
    int types[3];
    int modes[8];
    int distance_map[12];
    int cache[4];
    code_t literal_codes[256][8];
    code_t command_codes[768][3];
    code_t distance_codes[64][16];
    bit [2:0] context_map[64][8];
    code_t switch_codes[128];
    bit [127:0] words[256];
    bit [7:0] literals[2048];

    int current_type[3];
    int previous_type[3];
    int literal_index;
    bit [7:0] byte1;
    bit [7:0] byte2;

    function new();
      out = new(OUTPUT_LIMIT);
    endfunction

    function void parse(beat_t beats[$], int first);
      beat_t descriptor;
      descriptor = beats[0];
      command_words = int'(descriptor[31:16]);
      for (int i = 0; i < 4; i++) cache[i] = int'(descriptor[64 + 24 * i +: 22]);
      types[0] = int'(descriptor[179:176]);
      types[1] = int'(descriptor[181:180]);
      types[2] = int'(descriptor[183:182]);
      for (int t = 0; t < 8; t++) modes[t] = int'(descriptor[184 + 2 * t +: 2]);
      for (int i = 0; i < 12; i++) distance_map[i] = int'(descriptor[200 + 4 * i +: 4]);

      // Distance rows, context-map rows and block-switch entries
      for (int row = 0; row < 64; row++) begin
        beat_t side_beat;
        side_beat = beats[first + SIDE_BEAT + row];
        for (int t = 0; t < 16; t++) distance_codes[row][t] = (t < 12) ? side_beat[20 * t +: 20] : '0;
        for (int t = 0; t < 8; t++) context_map[row][t] = side_beat[256 + 3 * t +: 3];
        for (int i = 0; i < 2; i++) switch_codes[2 * row + i] = (row < 54) ? side_beat[284 + 20 * i +: 20] : '0;
      end

      // Table rows
      for (int row = 0; row < 256; row++) begin
        beat_t table_beat;
        table_beat = beats[first + TABLE_BEAT + row];
        for (int t = 0; t < 8; t++) literal_codes[row][t] = (t < 6) ? table_beat[20 * t +: 20] : '0;
        for (int m = 0; m < 3; m++) begin
          for (int b = 0; b < 3; b++) command_codes[256 * m + row][b] = table_beat[128 + 64 * m + 20 * b +: 20];
        end
        words[row] = table_beat[447:320];
        for (int i = 0; i < 8; i++) literals[8 * row + i] = table_beat[448 + 8 * i +: 8];
      end
    endfunction

    // Record what the next bits encode, for mismatch reports
    function void mark(string name);
      piece_bit.push_back(out.bits.size());
      piece_name.push_back(name);
    endfunction

    function void block_switch(int category, int new_type, int count);
      int symbol;
      int code;
      int modulus;
      modulus = (types[category] == 0) ? 1 : types[category];
      if (new_type == previous_type[category]) begin
        symbol = 0;
      end else if (new_type == (current_type[category] + 1) % modulus) begin
        symbol = 1;
      end else begin
        symbol = new_type + 2;
      end
      code = count_code(count);
      mark($sformatf("%s switch to type %0d, type symbol %0d, count %0d", CATEGORY_NAMES[category], new_type, symbol,
                     count));
      out.put_code(switch_codes[36 * category + symbol]);
      out.put_code(switch_codes[36 * category + 10 + code]);
      out.put(count - COUNT_BASE[code], COUNT_EXTRA[code]);
      previous_type[category] = current_type[category];
      current_type[category] = new_type;
    endfunction

    // Code the literals of one word
    function void literal_run(bit [127:0] word);
      int run;
      int switch_at;
      int switch_type;
      int switch_length;
      if (word[0] == 1'b0) begin
        run = int'(word[24:13]);
        switch_at = int'(word[89:79]);
        switch_type = int'(word[92:90]);
        switch_length = int'(word[104:93]);
      end else begin
        run = int'(word[12:1]);
        switch_at = 0;
        switch_type = int'(word[15:13]);
        switch_length = int'(word[27:16]);
      end
      for (int i = 0; i < run; i++) begin
        bit [7:0] literal;
        int context_index;
        int tree;
        if (switch_length != 0 && i == switch_at) begin
          block_switch(0, switch_type, switch_length);
        end
        literal = literals[literal_index % LITERAL_LIMIT];
        literal_index++;
        context_index = literal_context(modes[current_type[0]], byte1, byte2);
        tree = int'(context_map[context_index][current_type[0]]);
        mark($sformatf("literal %0d (%h after %h %h), type %0d, mode %0d, context %0d, tree %0d", literal_index - 1,
                       literal, byte1, byte2, current_type[0], modes[current_type[0]], context_index, tree));
        out.put_code(literal_codes[literal][tree]);
        byte2 = byte1;
        byte1 = literal;
      end

      // A switch placed beyond the run changes the type without any bits
      if (switch_length != 0 && switch_at >= run) begin
        previous_type[0] = current_type[0];
        current_type[0] = switch_type;
      end
    endfunction

    function void encode(beat_t beats[$]);
      int header_beats;
      int k;
      header_bits = int'(beats[0][15:0]);
      header_beats = (header_bits + 511) / 512;
      out.clear();
      errors = '0;
      words_encoded = 0;
      literals_encoded = 0;
      word_index.delete();
      word_bit.delete();
      piece_bit.delete();
      piece_name.delete();

      // Check the framing first
      if (beats.size() != FIXED_BEATS + header_beats) begin
        errors[0] = 1'b1;
        return;
      end
      parse(beats, header_beats);

      // Copy the header bits
      for (int i = 0; i < header_bits; i++) begin
        out.put(int'(beats[1 + i / 512][i % 512]), 1);
      end

      for (int c = 0; c < 3; c++) begin
        current_type[c] = 0;
        previous_type[c] = 1;
      end
      literal_index = 0;
      words_encoded = command_words;
      if (command_words > WORD_LIMIT) begin
        errors[1] = 1'b1;
        words_encoded = WORD_LIMIT;
      end

      k = 0;
      while (k < words_encoded) begin
        bit [127:0] word;
        int insert;
        int copy;
        int distance;
        int insert_symbol;
        int copy_symbol;
        bit implicit_distance;
        word = words[k];
        insert = int'(word[12:1]);
        copy = int'(word[40:25]);
        distance = int'(word[62:41]);
        insert_symbol = insert_code(insert);
        copy_symbol = copy_code(copy);
        implicit_distance = distance != 0 && distance == cache[0] && insert_symbol < 8 && copy_symbol < 16;
        word_index.push_back(k);
        word_bit.push_back(out.bits.size());

        // Command switch, insert-and-copy code and extra bits
        if (word[0] == 1'b0) begin
          byte1 = word[70:63];
          byte2 = word[78:71];
          if (word[115:107] != 0) begin
            block_switch(1, int'(word[106:105]), int'(word[115:107]));
          end
          mark($sformatf("insert-and-copy symbol %0d, command type %0d",
                         command_symbol(insert_symbol, copy_symbol, implicit_distance), current_type[1]));
          out.put_code(command_codes[command_symbol(insert_symbol, copy_symbol, implicit_distance)][current_type[1]]);
          mark($sformatf("insert extra bits of %0d and copy extra bits of %0d", insert, copy));
          out.put(insert - INSERT_BASE[insert_symbol], INSERT_EXTRA[insert_symbol]);
          out.put(copy - COPY_BASE[copy_symbol], COPY_EXTRA[copy_symbol]);
        end

        // Literals of the command word and its switch words
        literal_run(word);
        k++;
        while (k < words_encoded && words[k][0] == 1'b1) begin
          literal_run(words[k]);
          k++;
        end

        // Distance switch, code and extra bits
        if (word[0] == 1'b0 && distance != 0 && !implicit_distance) begin
          int symbol;
          int tree;
          if (word[126:118] != 0) begin
            block_switch(2, int'(word[117:116]), int'(word[126:118]));
          end
          symbol = distance_symbol(distance, cache);
          tree = distance_map[4 * current_type[2] + ((copy > 4) ? 3 : (copy < 2) ? 0 : copy - 2)];
          mark($sformatf("distance %0d, symbol %0d, type %0d, tree %0d, cache %0d %0d %0d %0d", distance, symbol,
                         current_type[2], tree, cache[0], cache[1], cache[2], cache[3]));
          out.put_code(distance_codes[symbol][tree]);
          if (symbol >= 16) begin
            out.put(explicit_distance_extra(distance), explicit_distance_bits(distance));
          end
          if (symbol != 0) begin
            cache[3] = cache[2];
            cache[2] = cache[1];
            cache[1] = cache[0];
            cache[0] = distance;
          end
        end
      end

      literals_encoded = literal_index;
      if (literal_index > LITERAL_LIMIT) errors[2] = 1'b1;
      if (out.overflow) errors[3] = 1'b1;
    endfunction
  endclass

  // Random meta-block content and its ingress beats
  class meta_block_stimulus;
    int header_bits;
    int command_words;
    int types[3];
    int modes[8];
    int distance_map[12];
    int distances[4];
    bit header[$];
    code_t literal_codes[256][6];
    code_t command_codes[768][3];
    code_t distance_codes[64][12];
    bit [2:0] context_map[64][8];
    code_t switch_codes[108];
    bit [127:0] words[$];
    bit [7:0] literals[2048];
    bit last_of_stream;

    int literal_count;
    int command_count;
    int slots;
    int cache[4];

    // Knobs of the command mix
    int minimum_code_length = 0;
    int maximum_code_length = 15;
    int literal_switch_percent = 20;
    int further_switch_percent = 10;
    int command_switch_percent = 20;
    int distance_switch_percent = 20;
    int long_insert_percent = 5;

    function new(int literal_types, int command_types, int distance_types, int header_length);
      types[0] = literal_types;
      types[1] = command_types;
      types[2] = distance_types;
      header_bits = header_length;
      for (int t = 0; t < 8; t++) modes[t] = $urandom_range(3, 0);
      for (int i = 0; i < 12; i++) distance_map[i] = $urandom_range(11, 0);
      for (int i = 0; i < 4; i++) distances[i] = $urandom_range(MAXIMUM_DISTANCE, 1);
      for (int i = 0; i < header_bits; i++) header.push_back(1'($urandom));
      randomize_tables();
      for (int i = 0; i < 2048; i++) literals[i] = 8'($urandom);
      cache = distances;
    endfunction

    function void randomize_tables();
      for (int row = 0; row < 256; row++) begin
        for (int t = 0; t < 6; t++) literal_codes[row][t] = random_code(minimum_code_length, maximum_code_length);
      end
      for (int symbol = 0; symbol < 768; symbol++) begin
        for (int b = 0; b < 3; b++) command_codes[symbol][b] = (symbol < 704) ? random_code(minimum_code_length, maximum_code_length) : '0;
      end
      for (int row = 0; row < 64; row++) begin
        for (int t = 0; t < 12; t++) distance_codes[row][t] = random_code(minimum_code_length, maximum_code_length);
        for (int t = 0; t < 8; t++) context_map[row][t] = 3'($urandom_range(5, 0));
      end
      for (int e = 0; e < 108; e++) begin
        switch_codes[e] = ((e % 36) >= 5 && (e % 36) < 10 && e >= 36) ? '0 : random_code(minimum_code_length, maximum_code_length);
      end
    endfunction

    function bit [127:0] command_word(int insert, int run, int copy, int distance, bit [7:0] byte1, bit [7:0] byte2);
      bit [127:0] word;
      word = '0;
      word[12:1] = 12'(insert);
      word[24:13] = 12'(run);
      word[40:25] = 16'(copy);
      word[62:41] = 22'(distance);
      word[70:63] = byte1;
      word[78:71] = byte2;
      return word;
    endfunction

    function bit [127:0] switch_word(int run, int new_type, int count);
      bit [127:0] word;
      word = '0;
      word[0] = 1'b1;
      word[12:1] = 12'(run);
      word[15:13] = 3'(new_type);
      word[27:16] = 12'(count);
      return word;
    endfunction

    function int random_type(int category);
      return $urandom_range(types[category] - 1, 0);
    endfunction

    function int random_count(int upper);
      int code;
      code = $urandom_range(count_code(upper), 0);
      return random_in_code(COUNT_BASE[code], COUNT_EXTRA[code], upper);
    endfunction

    function int random_copy();
      int code;
      code = $urandom_range(23, 0);
      return random_in_code(COPY_BASE[code], COPY_EXTRA[code], 65535);
    endfunction

    function int random_insert(int upper);
      int code;
      if (upper > LITERAL_LIMIT) upper = LITERAL_LIMIT;
      if ($urandom_range(99, 0) < long_insert_percent) begin
        code = $urandom_range(insert_code(upper), 0);
      end else begin
        code = $urandom_range((insert_code(upper) < 9) ? insert_code(upper) : 9, 0);
      end
      return random_in_code(INSERT_BASE[code], INSERT_EXTRA[code], upper);
    endfunction

    // Pick a distance that exercises every rule of the distance symbols
    function int random_distance();
      int choice;
      int distance;
      int bits;
      choice = $urandom_range(9, 0);
      case (choice)
        0, 1: distance = cache[0];
        2: distance = cache[1];
        3: distance = cache[0] + $urandom_range(6, 0) - 3;
        4: distance = cache[1] + $urandom_range(6, 0) - 3;
        5: distance = cache[2];
        6: distance = cache[3];
        default: begin
          bits = $urandom_range(22, 1);
          distance = $urandom_range((1 << bits) - 1, 1 << (bits - 1));
        end
      endcase
      if (distance < 1 || distance > MAXIMUM_DISTANCE) distance = $urandom_range(MAXIMUM_DISTANCE, 1);
      return distance;
    endfunction

    // Add one command with literal switches before the given literals of its insert
    function void add_command(int insert, int copy, int distance, int switch_positions[$], bit first_in_command_word,
                              bit command_switch, bit distance_switch);
      bit [127:0] word;
      int run;
      int next;
      bit has_distance_code;
      int first_further;

      has_distance_code = distance != 0 &&
                          !(distance == cache[0] && insert_code(insert) < 8 && copy_code(copy) < 16);
      first_further = (first_in_command_word && switch_positions.size() > 0) ? 1 : 0;
      run = (switch_positions.size() > first_further) ? switch_positions[first_further] : insert;
      word = command_word(insert, run, copy, distance, 8'($urandom), 8'($urandom));
      if (first_further == 1) begin
        word[89:79] = 11'(switch_positions[0]);
        word[92:90] = 3'(random_type(0));
        word[104:93] = 12'(random_count(4095));
      end
      if (command_switch) begin
        word[106:105] = 2'(random_type(1));
        word[115:107] = 9'(random_count(511));
      end
      if (distance_switch && has_distance_code) begin
        word[117:116] = 2'(random_type(2));
        word[126:118] = 9'(random_count(511));
      end

      // Fill the position and type of an absent switch, which a length of 0 makes meaningless
      if (word[104:93] == 0) begin
        word[89:79] = 11'($urandom_range((run < 2047) ? run + 1 : 2047, 0));
        word[92:90] = 3'($urandom);
      end
      if (word[115:107] == 0) word[106:105] = 2'($urandom);
      if (word[126:118] == 0) word[117:116] = 2'($urandom);
      words.push_back(word);

      // Further switch words
      for (int i = first_further; i < switch_positions.size(); i++) begin
        next = (i + 1 < switch_positions.size()) ? switch_positions[i + 1] : insert;
        words.push_back(switch_word(next - switch_positions[i], random_type(0), random_count(4095)));
      end

      literal_count += insert;
      command_count++;
      slots += ((insert + LANES - 1) / LANES > 1) ? (insert + LANES - 1) / LANES : 1;
      if (distance != 0 && distance != cache[0]) begin
        cache[3] = cache[2];
        cache[2] = cache[1];
        cache[1] = cache[0];
        cache[0] = distance;
      end
    endfunction

    // Random switch positions inside an insert, the first one possibly in the command word
    int switch_positions[$];
    bit switch_in_command_word;

    function void random_switches(int insert, int words_left);
      int further;
      int lowest;
      switch_positions.delete();
      switch_in_command_word = 0;
      if (insert == 0 || types[0] < 2) return;
      further = 0;
      if ($urandom_range(99, 0) < further_switch_percent) further = $urandom_range(3, 1);
      if (further > insert) further = insert;
      if (further > words_left) further = words_left;
      lowest = 0;
      for (int i = 0; i < further; i++) begin
        switch_positions.push_back($urandom_range(insert - further + i, lowest));
        lowest = switch_positions[$] + 1;
      end
      if ($urandom_range(99, 0) < literal_switch_percent && (further == 0 || switch_positions[0] > 0)) begin
        switch_positions.push_front($urandom_range((further == 0) ? insert - 1 : switch_positions[0] - 1, 0));
        switch_in_command_word = 1;
      end
    endfunction

    // Fill with random commands up to the word and literal budgets
    function void random_commands(int word_budget, int literal_budget);
      while (words.size() < word_budget && literal_count <= literal_budget) begin
        int insert;
        int distance;
        bit last_command;
        insert = random_insert(literal_budget - literal_count);
        last_command = words.size() + 1 >= word_budget || literal_count + insert >= literal_budget;
        distance = (last_command && $urandom_range(1, 0) == 1) ? 0 : random_distance();
        random_switches(insert, word_budget - words.size() - 1);
        add_command(insert, random_copy(), distance, switch_positions, switch_in_command_word,
                    types[1] > 1 && $urandom_range(99, 0) < command_switch_percent,
                    types[2] > 1 && $urandom_range(99, 0) < distance_switch_percent);
        if (last_command) break;
      end
      command_words = words.size();
    endfunction

    // Fill words beyond the command count, which the engine must not read
    function void fill_unused_words();
      while (words.size() < WORD_LIMIT) begin
        words.push_back({$urandom, $urandom, $urandom, $urandom});
      end
    endfunction

    function void pack(output beat_t beats[$]);
      beat_t beat;
      int header_beats;
      header_beats = (header_bits + 511) / 512;
      beats.delete();
      fill_unused_words();

      // Descriptor
      beat = '0;
      beat[15:0] = 16'(header_bits);
      beat[31:16] = 16'(command_words);
      for (int i = 0; i < 4; i++) beat[64 + 24 * i +: 22] = 22'(distances[i]);
      beat[179:176] = 4'(types[0]);
      beat[181:180] = 2'(types[1]);
      beat[183:182] = 2'(types[2]);
      for (int t = 0; t < 8; t++) beat[184 + 2 * t +: 2] = 2'(modes[t]);
      for (int i = 0; i < 12; i++) beat[200 + 4 * i +: 4] = 4'(distance_map[i]);
      beats.push_back(beat);

      // Header bits, with random bits beyond the header's end
      for (int h = 0; h < header_beats; h++) begin
        for (int i = 0; i < 512; i++) begin
          beat[i] = (512 * h + i < header_bits) ? header[512 * h + i] : 1'($urandom);
        end
        beats.push_back(beat);
      end

      // Side tables
      for (int k = 0; k < 64; k++) begin
        beat = '0;
        for (int t = 0; t < 12; t++) beat[20 * t +: 20] = distance_codes[k][t];
        for (int t = 0; t < 8; t++) beat[256 + 3 * t +: 3] = context_map[k][t];
        for (int i = 0; i < 2; i++) begin
          if (k < 54) beat[284 + 20 * i +: 20] = switch_codes[2 * k + i];
        end
        beats.push_back(beat);
      end

      // Table rows
      for (int row = 0; row < 256; row++) begin
        beat = '0;
        for (int t = 0; t < 6; t++) beat[20 * t +: 20] = literal_codes[row][t];
        for (int m = 0; m < 3; m++) begin
          for (int b = 0; b < 3; b++) beat[128 + 64 * m + 20 * b +: 20] = command_codes[256 * m + row][b];
        end
        beat[447:320] = words[row];
        for (int i = 0; i < 8; i++) beat[448 + 8 * i +: 8] = literals[8 * row + i];
        beats.push_back(beat);
      end
    endfunction
  endclass

  typedef struct packed {
    beat_t data;
    bit [63:0] keep;
    bit last;
  } egress_beat_t;

  // Where a meta-block and its command words sit in the egress bits
  class meta_block_record;
    int number;
    longint start;
    int length;
    int header_bits;
    int word_index[$];
    int word_bit[$];
    int piece_bit[$];
    string piece_name[$];
  endclass

  // Expected egress beats of the streams in flight
  class stream_scoreboard;
    bit pending[$];
    int stream_ends[$];
    bit ends_without_bits[$];
    longint consumed;
    longint beat_start;
    meta_block_record records[$];

    function void clear();
      pending.delete();
      stream_ends.delete();
      ends_without_bits.delete();
      records.delete();
      consumed = 0;
    endfunction

    function void add_meta_block(meta_block_model model, bit last_of_stream, int number);
      meta_block_record record;
      record = new();
      record.number = number;
      record.start = consumed + longint'(pending.size());
      record.length = model.out.bits.size();
      record.header_bits = model.header_bits;
      record.word_index = model.word_index;
      record.word_bit = model.word_bit;
      record.piece_bit = model.piece_bit;
      record.piece_name = model.piece_name;
      records.push_back(record);
      foreach (model.out.bits[i]) pending.push_back(model.out.bits[i]);
      if (last_of_stream) begin
        stream_ends.push_back(pending.size());
        ends_without_bits.push_back(model.out.bits.size() == 0);
      end
    endfunction

    function bit empty();
      return pending.size() == 0 && stream_ends.size() == 0;
    endfunction

    function void consume(int count);
      for (int i = 0; i < count; i++) void'(pending.pop_front());
      foreach (stream_ends[i]) stream_ends[i] -= count;
      consumed += longint'(count);
    endfunction

    // Name the meta-block and command word that hold a bit of the egress
    function string locate(longint position);
      meta_block_record record;
      longint offset;
      int word;
      int word_start;
      string piece;
      foreach (records[i]) begin
        if (records[i].start <= position && position < records[i].start + longint'(records[i].length)) record = records[i];
      end
      if (record == null) return "outside every meta-block";
      offset = position - record.start;
      if (offset < longint'(record.header_bits)) begin
        return $sformatf("bit %0d of meta-block %0d, in its %0d header bits", offset, record.number, record.header_bits);
      end
      word = -1;
      word_start = 0;
      foreach (record.word_bit[i]) begin
        if (longint'(record.word_bit[i]) <= offset) begin
          word = record.word_index[i];
          word_start = record.word_bit[i];
        end
      end
      piece = "";
      foreach (record.piece_bit[i]) begin
        if (longint'(record.piece_bit[i]) <= offset) piece = record.piece_name[i];
      end
      return $sformatf("bit %0d of meta-block %0d, %0d bits into the command of word %0d, in its %s", offset,
                       record.number, offset - longint'(word_start), word, piece);
    endfunction

    // Drop the stream end at the head
    function void end_stream();
      void'(stream_ends.pop_front());
      void'(ends_without_bits.pop_front());
    endfunction

    // Count the bits of the meta-block at the head of the egress that are still to come
    function int bits_left_in_meta_block();
      foreach (records[i]) begin
        if (records[i].start <= consumed && consumed < records[i].start + longint'(records[i].length)) begin
          return int'(records[i].start + longint'(records[i].length) - consumed);
        end
      end
      return 0;
    endfunction

    // Give the next beat, or 0 when its bits are not known yet
    // A last meta-block without bits on a beat boundary leaves the full beat
    // before it without tlast, and ends the stream with a beat of no bytes.
    function bit next_beat(output egress_beat_t beat);
      int available;
      bit ended;
      beat.data = '0;
      beat.keep = '0;
      beat.last = 1'b0;
      beat_start = consumed;
      ended = stream_ends.size() > 0;
      available = ended ? stream_ends[0] : pending.size();
      if (ended && available == 0) begin
        beat.last = 1'b1;
        end_stream();
        return 1'b1;
      end
      if (available >= 512) begin
        for (int i = 0; i < 512; i++) beat.data[i] = pending[i];
        beat.keep = '1;
        beat.last = ended && available == 512 && !ends_without_bits[0];
        consume(512);
        if (beat.last) end_stream();
        return 1'b1;
      end
      if (!ended) return 1'b0;
      for (int i = 0; i < available; i++) beat.data[i] = pending[i];
      for (int b = 0; b < (available + 7) / 8; b++) beat.keep[b] = 1'b1;
      beat.last = 1'b1;
      consume(available);
      end_stream();
      return 1'b1;
    endfunction
  endclass

endpackage
