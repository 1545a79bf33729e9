// Testbench types and helpers

`timescale 1ns/1ps

package srr_tb_pkg;

  // Case file items
  typedef struct {
    byte          kind;
    int           line;
    int           engine;
    bit           last;
    logic [127:0] data;
    string        name;
    string        value;
  } case_item_t;

  // Command word with what the bench knows about it
  typedef struct {
    logic [127:0] data;
    bit           last;
    int           line;
    bit           pass_start;
    int           pass_index;
    bit           draw_end;
    int           dirty;
    int           covered;
    int           writes;
  } command_word_t;

  // Expected output word
  typedef struct {
    logic [127:0] data;
    bit           last;
    int           line;
  } expected_word_t;

  // Tile request, with the number of command words that must be sent first
  // and the edge at which the block took it
  typedef struct {
    logic [7:0] bin;
    int         line;
    longint     after_commands;
    longint     taken;
  } request_t;

  // First-in first-out store

  // Arrays of queues are kept behind this class, because the simulator
  // miscompiles queue methods on a variable-indexed array of queues.
  class fifo #(type T = int);
    T items[$];

    function void push(T item);
      items.push_back(item);
    endfunction

    function T pop();
      return items.pop_front();
    endfunction

    function T front();
      return items[0];
    endfunction

    function int size();
      return items.size();
    endfunction

    function void clear();
      items.delete();
    endfunction
  endclass

  // Random source

  // Own xorshift generator, so that a run does not depend on how the
  // simulator seeds $urandom.
  class bench_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E3779B97F4A7C15 + 64'h2545F4914F6CDD1D;
      if (state == 0) begin
        state = 1;
      end
      repeat (4) begin
        void'(next());
      end
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[47:16];
    endfunction

    // Draw a number from low to high inclusive
    function int range(int low, int high);
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return (next() % 100) < percent;
    endfunction
  endclass

  // Case file reader

  class case_file;
    string      path;
    case_item_t items[$];
    string      error;

    function new(string path);
      this.path = path;
    endfunction

    // Read every line; return 0 with error set on a bad line
    function bit load();
      int    fd;
      int    line_number;
      string text;
      string name;
      string value;
      int    fields;
      int    tlast;
      int    engine;
      logic [127:0] data;
      case_item_t item;

      fd = $fopen(path, "r");
      if (fd == 0) begin
        error = {"cannot open ", path};
        return 0;
      end

      line_number = 0;
      while (!$feof(fd)) begin
        text = "";
        if ($fgets(text, fd) == 0) begin
          break;
        end
        line_number++;
        if (text.len() == 0 || text[0] == "#" || text[0] == "\n" || text[0] == "\r") begin
          continue;
        end

        item.kind = text[0];
        item.line = line_number;
        item.engine = 0;
        item.last = 0;
        item.data = '0;
        item.name = "";
        item.value = "";
        tlast = 0;
        engine = 0;
        data = '0;

        case (text[0])
          "C", "S": begin
            fields = $sscanf(text.substr(1, text.len() - 1), "%d %h", tlast, data);
            if (fields != 2) begin
              error = $sformatf("%s:%0d: expected '%s T DATA'", path, line_number, text.substr(0, 0));
              return 0;
            end
          end
          "Q": begin
            fields = $sscanf(text.substr(1, text.len() - 1), "%d %h", engine, data);
            if (fields != 2) begin
              error = $sformatf("%s:%0d: expected 'Q E BIN'", path, line_number);
              return 0;
            end
          end
          "K": begin
            fields = $sscanf(text.substr(1, text.len() - 1), "%d %d %h", engine, tlast, data);
            if (fields != 3) begin
              error = $sformatf("%s:%0d: expected 'K E T DATA'", path, line_number);
              return 0;
            end
          end
          "W": begin
          end
          "F": begin
            fields = $sscanf(text.substr(1, text.len() - 1), "%s %s", name, value);
            if (fields != 2) begin
              error = $sformatf("%s:%0d: expected 'F NAME VALUE'", path, line_number);
              return 0;
            end
            item.name = name;
            item.value = value;
          end
          default: begin
            error = $sformatf("%s:%0d: unknown line '%s'", path, line_number, text);
            return 0;
          end
        endcase

        if (engine < 0 || engine > 5 || tlast < 0 || tlast > 1) begin
          error = $sformatf("%s:%0d: engine or tlast out of range", path, line_number);
          return 0;
        end
        item.engine = engine;
        item.last = tlast[0];
        item.data = data;
        items.push_back(item);
      end

      $fclose(fd);
      return 1;
    endfunction
  endclass

  // Command stream parser

  // Follows the packets that the bench sends, the way the block parses
  // them, to mark pass headers and draw ends, to count the dirty blocks
  // that each draw compacts and the bins that it covers, and the state
  // writes since the draw before it.
  class command_parser;
    bit         config_valid[4];
    int         config_width[4];
    int         config_height[4];
    int         new_width;
    int         new_height;
    int         pass_width;
    int         pass_height;
    int         writes;
    bit         in_packet;
    bit         dropping;
    logic [7:0] packet_kind;
    int         word_index;
    logic [7:0] record_kind;
    int         record_word;
    bit         pass_configured;
    bit [31:0]  dirty;
    int         passes;
    logic [1:0] config_id;

    function new();
      reset();
    endfunction

    function void reset();
      foreach (config_valid[i]) begin
        config_valid[i] = 0;
        config_width[i] = 0;
        config_height[i] = 0;
      end
      new_width = 0;
      new_height = 0;
      pass_width = 0;
      pass_height = 0;
      writes = 0;
      in_packet = 0;
      dropping = 0;
      packet_kind = 0;
      word_index = 0;
      record_kind = 0;
      record_word = 0;
      pass_configured = 0;
      dirty = '0;
      passes = 0;
      config_id = 0;
    endfunction

    // Bins that a draw's rectangle covers in the pass's grid
    function int covered_bins(logic [127:0] rectangle);
      int x_min;
      int y_min;
      int x_max;
      int y_max;

      x_min = int'(rectangle[3:0]);
      y_min = int'(rectangle[11:8]);
      x_max = int'(rectangle[19:16]) < pass_width ? int'(rectangle[19:16]) : pass_width - 1;
      y_max = int'(rectangle[27:24]) < pass_height ? int'(rectangle[27:24]) : pass_height - 1;
      if (x_min > x_max || y_min > y_max) begin
        return 0;
      end
      return (x_max - x_min + 1) * (y_max - y_min + 1);
    endfunction

    function void tag(ref command_word_t word);
      word.pass_start = 0;
      word.draw_end = 0;
      word.dirty = 0;
      word.covered = 0;
      word.writes = 0;
      word.pass_index = passes - 1;

      if (!in_packet) begin
        in_packet = 1;
        packet_kind = word.data[7:0];
        word_index = 0;
        record_kind = 0;
        record_word = 0;
        dropping = !(packet_kind == 8'h01 || packet_kind == 8'h02);
        if (packet_kind == 8'h02) begin
          word.pass_start = 1;
          word.pass_index = passes;
          passes++;
          pass_configured = 0;
          pass_width = 0;
          pass_height = 0;
          writes = 0;
          dirty = '1;
        end
      end

      if (!dropping) begin
        if (packet_kind == 8'h01) begin
          if (word_index == 1) begin
            config_id = word.data[1:0];
          end
          if (word_index == 2) begin
            new_width = word.data[4:0] > 16 ? 16 : int'(word.data[4:0]);
            new_height = word.data[12:8] > 16 ? 16 : int'(word.data[12:8]);
          end
          if (word_index == 4) begin
            config_valid[config_id] = 1;
            config_width[config_id] = new_width;
            config_height[config_id] = new_height;
          end
        end else if (word_index == 2) begin
          pass_configured = config_valid[word.data[1:0]];
          if (pass_configured) begin
            pass_width = config_width[word.data[1:0]];
            pass_height = config_height[word.data[1:0]];
          end
        end else if (word_index > 2) begin
          if (record_word == 0) begin
            record_kind = word.data[7:0];
            if (record_kind != 8'h03 && record_kind != 8'h04) begin
              dropping = 1;
            end
          end else if (record_kind == 8'h03 && record_word == 1) begin
            dirty[word.data[4:0]] = 1'b1;
            writes++;
          end else if (record_kind == 8'h04 && record_word == 1) begin
            if (pass_configured) begin
              word.draw_end = 1;
              word.dirty = $countones(dirty);
              word.covered = covered_bins(word.data);
              word.writes = writes;
              dirty = '0;
              writes = 0;
            end
          end
          if (!dropping) begin
            record_word++;
            if ((record_kind == 8'h03 && record_word == 5) || (record_kind == 8'h04 && record_word == 2)) begin
              record_word = 0;
            end else if (word.last) begin
              dropping = 1;
            end
          end
        end
      end

      word_index++;
      if (word.last) begin
        in_packet = 0;
      end
    endfunction
  endclass

  // Output record checker

  // Follows the records on one output stream and checks their layout:
  // kinds, lengths, tlast placement and zero reserved bits.
  class record_checker;
    string      stream;
    bit         core_link;
    logic [7:0] kind;
    int         word;
    int         index;
    int         length;
    bit         block_word;
    bit         tile_start;
    bit         tile_end_bin;
    bit         in_tile;
    logic [7:0] last_draw;
    bit         draw_seen;
    logic [31:0] mask;

    function new(string stream, bit core_link);
      this.stream = stream;
      this.core_link = core_link;
      reset();
    endfunction

    function void reset();
      kind = 0;
      word = 0;
      index = 0;
      length = 0;
      block_word = 0;
      tile_start = 0;
      tile_end_bin = 0;
      in_tile = 0;
      draw_seen = 0;
      last_draw = '0;
      mask = '0;
    endfunction

    // Width of the field in one word of the current record
    function int field_bits(int position);
      case (kind)
        8'h10: begin
          case (position)
            0: return 8;
            1: return 32;
            2: return 9;
            3: return 12;
            4: return 11;
            5: return 16;
            6: return 10;
            default: return 3;
          endcase
        end
        8'h11: begin
          case (position)
            0: return 8;
            1: return 32;
            default: return 3;
          endcase
        end
        8'h20: begin
          case (position)
            0: return 8;
            1: return 8;
            2: return 32;
            default: return 128;
          endcase
        end
        default: return 8;
      endcase
    endfunction

    // Name the word that check() took last, as the interface names it
    function string describe();
      int position;
      int block;

      if (kind == 8'h21) begin
        return $sformatf("word %0d of the tile end", index);
      end
      if (kind != 8'h20) begin
        return $sformatf("word %0d of a 0x%02x record", index, kind);
      end
      if (index == 0) begin
        return "word 0 of a draw token";
      end
      if (index < 3) begin
        return $sformatf("word %0d of draw %0d's token", index, last_draw);
      end

      // Block of this word: the ((index - 3) / 2)-th set bit of the mask
      position = (index - 3) / 2;
      block = 0;
      for (int k = 0; k < 32; k++) begin
        if (mask[k]) begin
          if (position == 0) begin
            block = k;
            break;
          end
          position--;
        end
      end
      if ((index - 3) % 2) begin
        return $sformatf("word %0d of draw %0d's token, block %0d bits [255:128]", index, last_draw, block);
      end
      return $sformatf("word %0d of draw %0d's token, block %0d bits [127:0]", index, last_draw, block);
    endfunction

    // Check one transferred word; return an error text or ""
    function string check(logic [127:0] data, bit last);
      int bits;
      bit end_of_record;

      block_word = 0;
      tile_start = 0;
      tile_end_bin = 0;
      index = word;

      if (word == 0) begin
        kind = data[7:0];
        if (core_link && kind == 8'h20) begin
          length = 3;
        end else if (core_link && kind == 8'h21) begin
          length = 2;
        end else if (!core_link && kind == 8'h10) begin
          length = 8;
        end else if (!core_link && kind == 8'h11) begin
          length = 3;
        end else begin
          return $sformatf("record kind 0x%02x is not allowed on %s", data[7:0], stream);
        end
        if (core_link && !in_tile) begin
          tile_start = 1;
          in_tile = 1;
        end
      end

      bits = field_bits(word);
      if (bits < 128 && (data >> bits) != 0) begin
        return $sformatf("reserved bits [127:%0d] of word %0d of a 0x%02x record are not zero", bits, word, kind);
      end

      if (kind == 8'h20 && word == 1) begin
        if (draw_seen && data[7:0] <= last_draw) begin
          return $sformatf("draw %0d follows draw %0d in one tile", data[7:0], last_draw);
        end
        draw_seen = 1;
        last_draw = data[7:0];
      end
      if (kind == 8'h20 && word == 2) begin
        length = 3 + 2 * $countones(data[31:0]);
        mask = data[31:0];
      end
      if (kind == 8'h20 && word >= 3) begin
        block_word = 1;
      end
      if (kind == 8'h21 && word == 1) begin
        tile_end_bin = 1;
      end

      end_of_record = (word == length - 1);
      if (last != (end_of_record && kind != 8'h20)) begin
        return $sformatf("tlast is %0d on word %0d of a %0d-word 0x%02x record", last, word, length, kind);
      end

      if (end_of_record) begin
        word = 0;
        if (kind == 8'h21) begin
          draw_seen = 0;
          in_tile = 0;
        end
      end else begin
        word++;
      end
      return "";
    endfunction
  endclass

endpackage
