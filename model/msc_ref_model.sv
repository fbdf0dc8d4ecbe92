// Rockface-MSC reference model

package msc_ref_model_pkg;

  typedef bit [33:0] line_t;
  typedef bit [511:0] line_data_t;

  typedef struct {
    bit error;
    bit error_any;
    line_data_t data;
  } expect_t;

  class msc_ref_model;

    // host view of lines written since the last core reset
    line_data_t host_mem[line_t];

    // far memory: written lines and sectors whose read fails
    line_data_t far_mem[line_t];
    bit far_poison[line_t];

    // count of far writes applied, for progress reports
    int unsigned far_writes;

    // mix one 64-bit word of the initial media contents
    static function bit [63:0] mix(bit [63:0] value);
      bit [63:0] z;
      z = value + 64'h9E37_79B9_7F4A_7C15;
      z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
      z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
      return z ^ (z >> 31);
    endfunction

    // initial media contents, a function of the line address alone
    static function line_data_t far_initial(line_t line);
      line_data_t data;
      for (int word = 0; word < 8; word++) begin
        data[word*64 +: 64] = mix({27'd0, line, word[2:0]});
      end
      return data;
    endfunction

    static function line_t line_of(bit [45:0] address);
      return address[39:6];
    endfunction

    // far memory side
    function line_data_t far_read(line_t line);
      if (far_mem.exists(line)) begin
        return far_mem[line];
      end
      return far_initial(line);
    endfunction

    function bit far_fails(line_t line);
      return far_poison.exists(line);
    endfunction

    // a write to the media clears its poison
    function void far_write(line_t line, line_data_t data);
      far_mem[line] = data;
      if (far_poison.exists(line)) begin
        far_poison.delete(line);
      end
      far_writes++;
    endfunction

    function void poison(line_t line);
      far_poison[line] = 1'b1;
    endfunction

    // host side
    function line_data_t host_read(line_t line);
      if (host_mem.exists(line)) begin
        return host_mem[line];
      end
      return far_read(line);
    endfunction

    // A line not written since the last core reset must be read from far memory, so its
    // poison shows through.
    function bit host_poisoned(line_t line);
      return !host_mem.exists(line) && far_poison.exists(line);
    endfunction

    // warm near-memory line, dirty when its data differs from far memory
    function void preload(line_t line, line_data_t data);
      host_mem[line] = data;
    endfunction

    // apply one accepted request and return its expected response
    function expect_t apply(bit write, bit [45:0] address, line_data_t data, bit [63:0] byte_enable,
                            bit enabled);
      expect_t result;
      line_t line;
      line_data_t merged;
      result.error = 1'b0;
      result.error_any = 1'b0;
      result.data = '0;
      line = line_of(address);

      // range and enable
      if (address[45:40] != 6'd0 || !enabled) begin
        result.error = 1'b1;
        return result;
      end

      // read
      if (!write) begin
        if (host_poisoned(line)) begin
          result.error = 1'b1;
        end else begin
          result.data = host_read(line);
        end
        return result;
      end

      // full-line write never fails
      if (&byte_enable) begin
        host_mem[line] = data;
        return result;
      end

      // A write with no byte enabled changes nothing, and a cache may or may not fetch the
      // sector for it, so its error is left open on a poisoned line.
      if (byte_enable == 64'd0) begin
        result.error_any = host_poisoned(line);
        return result;
      end

      // partial write
      if (host_poisoned(line)) begin
        result.error = 1'b1;
        return result;
      end
      merged = host_read(line);
      for (int i = 0; i < 64; i++) begin
        if (byte_enable[i]) begin
          merged[i*8 +: 8] = data[i*8 +: 8];
        end
      end
      host_mem[line] = merged;
      return result;
    endfunction

    // Near memory is scrubbed by a core reset, so whatever had not reached far memory is lost
    // and far memory becomes the host view again.
    function void core_reset();
      host_mem.delete();
    endfunction

    // lines whose far copy must equal the host view once every dirty line is written back
    function int far_mismatches(ref line_t first_bad);
      int count;
      count = 0;
      foreach (host_mem[line]) begin
        if (far_read(line) != host_mem[line]) begin
          if (count == 0) begin
            first_bad = line;
          end
          count++;
        end
      end
      return count;
    endfunction

  endclass

endpackage
