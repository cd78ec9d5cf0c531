// Signature pattern compiler for the engine testbench
package pme_tb_patterns;

  localparam int SLICES = 8;
  localparam int INDEX_STRIDE = 256;

  typedef logic [255:0] byte_set_t;
  typedef byte_set_t byte_set_queue_t[$];

  // One signature: a byte set for each position, placed on consecutive bits of one slice
  class Pattern;
    string text;
    byte_set_t position[$];
    int slice;
    int low_bit;
    int group;

    function int size();
      return position.size();
    endfunction

    function int last_bit();
      return low_bit + position.size() - 1;
    endfunction

    function int index();
      return slice * INDEX_STRIDE + last_bit();
    endfunction
  endclass

  // Pattern set and the table contents that it compiles to
  class PatternSet;
    // pattern bits of each slice, as PARAMS reports them
    static int bits = 192;

    Pattern pattern[$];
    int next_bit[SLICES];
    logic [255:0] entry[SLICES][256];
    logic [255:0] boundary[SLICES];
    logic [255:0] report[SLICES];

    function new();
      foreach (next_bit[s]) next_bit[s] = 0;
    endfunction

    static function int hex_value(bit [7:0] c);
      if (c >= 8'h30 && c <= 8'h39) return c - 8'h30;
      if (c >= 8'h61 && c <= 8'h66) return c - 8'h61 + 10;
      if (c >= 8'h41 && c <= 8'h46) return c - 8'h41 + 10;
      $fatal(1, "bad hex digit in pattern");
      return 0;
    endfunction

    // Add both cases of every letter in the set
    static function byte_set_t fold(byte_set_t set);
      byte_set_t result;
      result = set;
      for (int c = 8'h41; c <= 8'h5A; c++) begin
        if (set[c] || set[c + 32]) begin
          result[c] = 1'b1;
          result[c + 32] = 1'b1;
        end
      end
      return result;
    endfunction

    // Read one byte of a class or literal: plain, \xHH or \c
    static function int read_byte(string text, inout int i);
      bit [7:0] c;
      c = text[i];
      if (c != 8'h5C) begin
        i++;
        return c;
      end
      c = text[i + 1];
      if (c == 8'h78) begin
        i += 4;
        return hex_value(text[i - 2]) * 16 + hex_value(text[i - 1]);
      end
      i += 2;
      return c;
    endfunction

    // Parse text: literals, \xHH escapes, [a-z0-9] and [^...] classes, '.' for any byte
    static function byte_set_queue_t parse(string text, bit nocase);
      byte_set_queue_t result;
      int i;
      i = 0;
      while (i < text.len()) begin
        byte_set_t set;
        bit [7:0] c;
        set = '0;
        c = text[i];
        if (c == 8'h5B) begin
          bit negate;
          negate = 1'b0;
          i++;
          if (text[i] == 8'h5E) begin
            negate = 1'b1;
            i++;
          end
          while (text[i] != 8'h5D) begin
            int low;
            int high;
            low = read_byte(text, i);
            high = low;
            if (text[i] == 8'h2D && text[i + 1] != 8'h5D) begin
              i++;
              high = read_byte(text, i);
            end
            for (int v = low; v <= high; v++) set[v] = 1'b1;
          end
          i++;
          if (negate) set = ~set;
        end else if (c == 8'h2E) begin
          set = '1;
          i++;
        end else begin
          set[read_byte(text, i)] = 1'b1;
        end
        if (nocase) set = fold(set);
        result.push_back(set);
      end
      return result;
    endfunction

    // Place a pattern on the next free bits of a slice
    function Pattern add(string text, bit nocase, int slice, int group = 0);
      Pattern p;
      p = new();
      p.text = text;
      p.position = parse(text, nocase);
      p.slice = slice;
      p.group = group;
      if (p.size() == 0 || next_bit[slice] + p.size() > bits)
        $fatal(1, "pattern '%s' does not fit in slice %0d", text, slice);
      p.low_bit = next_bit[slice];
      next_bit[slice] += p.size();
      pattern.push_back(p);
      return p;
    endfunction

    // Place a pattern from a given bit upward; later patterns of the slice go above it
    function Pattern add_at(string text, bit nocase, int slice, int low_bit);
      Pattern p;
      p = new();
      p.text = text;
      p.position = parse(text, nocase);
      p.slice = slice;
      p.group = 0;
      if (p.size() == 0 || low_bit < next_bit[slice] || low_bit + p.size() > bits)
        $fatal(1, "pattern '%s' does not fit at bit %0d of slice %0d", text, low_bit, slice);
      p.low_bit = low_bit;
      next_bit[slice] = low_bit + p.size();
      pattern.push_back(p);
      return p;
    endfunction

    // Place a replacement on the bits of an existing pattern of the same length
    function Pattern add_over(string text, bit nocase, Pattern old, int group);
      Pattern p;
      p = new();
      p.text = text;
      p.position = parse(text, nocase);
      p.slice = old.slice;
      p.low_bit = old.low_bit;
      p.group = group;
      if (p.size() != old.size()) $fatal(1, "replacement '%s' differs in length", text);
      pattern.push_back(p);
      return p;
    endfunction

    function int free_bits(int slice);
      return bits - next_bit[slice];
    endfunction

    // Compile to table entries and masks, leaving out one group (0 leaves none out)
    function void build(int skip_group);
      for (int s = 0; s < SLICES; s++) begin
        boundary[s] = '0;
        report[s] = '0;
        for (int v = 0; v < 256; v++) entry[s][v] = '1;
      end
      foreach (pattern[n]) begin
        Pattern p;
        p = pattern[n];
        if (skip_group != 0 && p.group == skip_group) continue;
        for (int k = 0; k < p.size(); k++) begin
          int b;
          b = p.low_bit + k;
          for (int v = 0; v < 256; v++) begin
            if (p.position[k][v]) entry[p.slice][v][b] = 1'b0;
          end
          if (k < p.size() - 1) boundary[p.slice][b] = 1'b1;
        end
        report[p.slice][p.last_bit()] = 1'b1;
      end
    endfunction
  endclass

endpackage
