// Memory wrapper and MBIST unit test

module msc_mem_wrappers_tb;

  localparam int CYCLE_LIMIT = 16000;
  localparam int MACROS = 3;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic start = 1'b0;
  int   cycle = 0;
  int   errors = 0;

  always #1 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // sequencer
  logic       busy;
  logic       done;
  logic       sequencer_enable;
  logic       sequencer_clear;
  logic       sequencer_write;
  logic       sequencer_read;
  logic [7:0] sequencer_addr;
  logic       sequencer_value;
  logic       sequencer_background;

  msc_mbist_sequencer u_sequencer (
    .clk              (clk),
    .rst_n            (rst_n),
    .start            (start),
    .busy             (busy),
    .done             (done),
    .mbist_enable     (sequencer_enable),
    .mbist_clear      (sequencer_clear),
    .mbist_write      (sequencer_write),
    .mbist_read       (sequencer_read),
    .mbist_addr       (sequencer_addr),
    .mbist_value      (sequencer_value),
    .mbist_background (sequencer_background)
  );

  // top carry stage and slice port register
  logic [13:0] top_stage;
  logic [13:0] port_stage;

  always @(posedge clk) begin
    if (!rst_n) begin
      top_stage <= '0;
      port_stage <= '0;
    end else begin
      top_stage <= {sequencer_enable, sequencer_clear, sequencer_write, sequencer_read,
                    sequencer_addr, sequencer_value, sequencer_background};
      port_stage <= top_stage;
    end
  end

  logic       mbist_enable;
  logic       mbist_clear;
  logic       mbist_write;
  logic       mbist_read;
  logic [7:0] mbist_addr;
  logic       mbist_value;
  logic       mbist_background;

  assign {mbist_enable, mbist_clear, mbist_write, mbist_read, mbist_addr, mbist_value,
          mbist_background} = port_stage;

  // functional inputs
  logic         tag_ce = 1'b0;
  logic         tag_we = 1'b0;
  logic [7:0]   tag_addr = '0;
  logic [31:0]  tag_wdata = '0;
  logic [31:0]  tag_rdata;
  logic         sector_ce = 1'b0;
  logic         sector_we = 1'b0;
  logic [7:0]   sector_addr = '0;
  logic [127:0] sector_wdata = '0;
  logic [127:0] sector_rdata;
  logic         line_we = 1'b0;
  logic [6:0]   line_waddr = '0;
  logic [63:0]  line_wdata = '0;
  logic         line_re = 1'b0;
  logic [6:0]   line_raddr = '0;
  logic [63:0]  line_rdata;
  logic [MACROS-1:0] wrapper_fail;

  msc_tag_ram u_tag_ram (
    .clk              (clk),
    .ce               (tag_ce),
    .we               (tag_we),
    .addr             (tag_addr),
    .wdata            (tag_wdata),
    .rdata            (tag_rdata),
    .mbist_enable     (mbist_enable),
    .mbist_clear      (mbist_clear),
    .mbist_write      (mbist_write),
    .mbist_read       (mbist_read),
    .mbist_addr       (mbist_addr),
    .mbist_value      (mbist_value),
    .mbist_background (mbist_background),
    .mbist_fail       (wrapper_fail[0])
  );

  msc_sector_ram u_sector_ram (
    .clk              (clk),
    .ce               (sector_ce),
    .we               (sector_we),
    .addr             (sector_addr),
    .wdata            (sector_wdata),
    .rdata            (sector_rdata),
    .mbist_enable     (mbist_enable),
    .mbist_clear      (mbist_clear),
    .mbist_write      (mbist_write),
    .mbist_read       (mbist_read),
    .mbist_addr       (mbist_addr),
    .mbist_value      (mbist_value),
    .mbist_background (mbist_background),
    .mbist_fail       (wrapper_fail[1])
  );

  msc_line_ram u_line_ram (
    .clk              (clk),
    .we               (line_we),
    .waddr            (line_waddr),
    .wdata            (line_wdata),
    .re               (line_re),
    .raddr            (line_raddr),
    .rdata            (line_rdata),
    .mbist_enable     (mbist_enable),
    .mbist_clear      (mbist_clear),
    .mbist_write      (mbist_write),
    .mbist_read       (mbist_read),
    .mbist_addr       (mbist_addr),
    .mbist_value      (mbist_value),
    .mbist_background (mbist_background),
    .mbist_fail       (wrapper_fail[2])
  );

  // slice output register and top input register on the way back
  logic [MACROS-1:0] slice_fail;
  logic [MACROS-1:0] top_fail;

  always @(posedge clk) begin
    slice_fail <= wrapper_fail;
    top_fail <= slice_fail;
  end

  // bare register file for the write mask
  logic        mask_we = 1'b0;
  logic [6:0]  mask_waddr = '0;
  logic [63:0] mask_wdata = '0;
  logic [63:0] mask_wmask = '0;
  logic        mask_re = 1'b0;
  logic [6:0]  mask_raddr = '0;
  logic [63:0] mask_rdata;

  fakeregfile_128x64 u_mask_model (
    .wclk      (clk),
    .rclk      (clk),
    .wen_in    (mask_we),
    .waddr_in  (mask_waddr),
    .wdata_in  (mask_wdata),
    .wmask_in  (mask_wmask),
    .ren_in    (mask_re),
    .raddr_in  (mask_raddr),
    .rdata_out (mask_rdata)
  );

  // count the operations and the first rise of each fail bit
  int read_count = 0;
  int write_count = 0;
  int first_fail_cycle [MACROS];
  logic [MACROS-1:0] fail_before;

  always @(posedge clk) begin
    if (!rst_n || start) begin
      for (int m = 0; m < MACROS; m++) begin
        first_fail_cycle[m] = -1;
      end
    end
    if (sequencer_read && rst_n) begin
      read_count <= read_count + 1;
    end
    if (sequencer_write && rst_n) begin
      write_count <= write_count + 1;
    end
    if (start) begin
      read_count <= 0;
      write_count <= 0;
    end
    fail_before <= wrapper_fail;
    for (int m = 0; m < MACROS; m++) begin
      if (wrapper_fail[m] === 1'b1 && fail_before[m] === 1'b0 && first_fail_cycle[m] < 0) begin
        first_fail_cycle[m] = cycle;
      end
    end
  end

  // check every operation against the March C- order
  int operation = 0;
  int order_errors = 0;

  always @(posedge clk) begin
    if (rst_n && (sequencer_read || sequencer_write)) begin
      int position;
      int element;
      int offset;
      int index;
      logic expected_read;
      logic expected_value;
      logic [7:0] expected_addr;

      position = operation % 2560;
      if (position < 256) begin
        element = 0;
        index = position;
        expected_read = 1'b0;
        expected_value = 1'b0;
      end else if (position < 2304) begin
        element = 1 + (position - 256) / 512;
        offset = (position - 256) % 512;
        index = offset / 2;
        expected_read = (offset % 2) == 0;
        expected_value = expected_read ? (element % 2 == 0) : (element % 2 == 1);
      end else begin
        element = 5;
        index = position - 2304;
        expected_read = 1'b1;
        expected_value = 1'b0;
      end
      expected_addr = (element == 3 || element == 4) ? 8'(255 - index) : 8'(index);

      if (sequencer_read !== expected_read || sequencer_write !== !expected_read
          || sequencer_addr !== expected_addr || sequencer_value !== expected_value
          || sequencer_background !== (operation % 5120 >= 2560)) begin
        if (order_errors < 5) begin
          $display("  error: operation %0d is %s %h value %b background %b", operation,
                   sequencer_read ? "read" : "write", sequencer_addr, sequencer_value,
                   sequencer_background);
        end
        order_errors <= order_errors + 1;
      end
      operation <= operation + 1;
    end
  end

  // note the last compare cycle of the tag collar
  int last_compare_cycle = -1;

  always @(posedge clk) begin
    if (rst_n && u_tag_ram.u_collar.compare_valid === 1'b1) begin
      last_compare_cycle <= cycle;
    end
  end

  // report the background change
  logic background_seen = 1'b0;

  always @(posedge clk) begin
    background_seen <= sequencer_background;
    if (rst_n && sequencer_background && !background_seen) begin
      $display("[%0d] checkerboard background started after %0d reads", cycle, read_count);
    end
  end

  string macro_name [MACROS] = '{"u_tag_ram", "u_sector_ram", "u_line_ram"};

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic check(string what, logic [127:0] seen, logic [127:0] expected);
    if (seen !== expected) begin
      $display("  error: %s read %h, expected %h", what, seen, expected);
      errors++;
    end
  endtask

  // functional accesses, inputs change on the falling edge
  task automatic tag_access(logic write, logic [7:0] address, logic [31:0] data);
    @(negedge clk);
    tag_ce = 1'b1;
    tag_we = write;
    tag_addr = address;
    tag_wdata = data;
    @(negedge clk);
    tag_ce = 1'b0;
    tag_we = 1'b0;
  endtask

  task automatic sector_access(logic write, logic [7:0] address, logic [127:0] data);
    @(negedge clk);
    sector_ce = 1'b1;
    sector_we = write;
    sector_addr = address;
    sector_wdata = data;
    @(negedge clk);
    sector_ce = 1'b0;
    sector_we = 1'b0;
  endtask

  task automatic line_write(logic [6:0] address, logic [63:0] data);
    @(negedge clk);
    line_we = 1'b1;
    line_waddr = address;
    line_wdata = data;
    @(negedge clk);
    line_we = 1'b0;
  endtask

  task automatic line_read(logic [6:0] address);
    @(negedge clk);
    line_re = 1'b1;
    line_raddr = address;
    @(negedge clk);
    line_re = 1'b0;
  endtask

  task automatic mask_write(logic [6:0] address, logic [63:0] data, logic [63:0] mask);
    @(negedge clk);
    mask_we = 1'b1;
    mask_waddr = address;
    mask_wdata = data;
    mask_wmask = mask;
    @(negedge clk);
    mask_we = 1'b0;
  endtask

  task automatic mask_read(logic [6:0] address);
    @(negedge clk);
    mask_re = 1'b1;
    mask_raddr = address;
    @(negedge clk);
    mask_re = 1'b0;
  endtask

  task automatic functional_checks(string phase);
    $display("[%0d] functional checks %s MBIST", cycle, phase);

    // check that a write replaces the word and that read data holds
    tag_access(1'b1, 8'h35, 32'hF0F0_1234);
    tag_access(1'b1, 8'h35, 32'h0A0A_5678);
    tag_access(1'b0, 8'h35, '0);
    check("tag", 128'(tag_rdata), 128'h0A0A_5678);
    tag_access(1'b1, 8'h36, 32'h1111_2222);
    repeat (3) @(negedge clk);
    check("tag held", 128'(tag_rdata), 128'h0A0A_5678);

    sector_access(1'b1, 8'hC3, {4{32'hDEAD_BEEF}});
    sector_access(1'b1, 8'hC3, {4{32'h0123_4566}});
    sector_access(1'b0, 8'hC3, '0);
    check("sector", sector_rdata, {4{32'h0123_4566}});

    line_write(7'h7F, 64'hFFFF_0000_FFFF_0000);
    line_write(7'h7F, 64'h0000_AAAA_5555_0000);
    line_read(7'h7F);
    check("line", 128'(line_rdata), 128'h0000_AAAA_5555_0000);
    repeat (2) @(negedge clk);
    check("line held", 128'(line_rdata), 128'h0000_AAAA_5555_0000);

    // check the register file write mask
    mask_write(7'h12, 64'h0123_4567_89AB_CDEF, '1);
    mask_write(7'h12, 64'hFFFF_FFFF_0000_0000, 64'hFF00_FF00_FF00_FF00);
    mask_read(7'h12);
    check("masked write", 128'(mask_rdata), 128'hFF23_FF67_00AB_00EF);
  endtask

  initial begin
    string stuck_target;
    bit stuck_given;
    bit [MACROS-1:0] expected_fail;
    bit [MACROS-1:0] seen_fail;
    int start_cycle;
    int done_cycle;
    string failing;

    stuck_given = $value$plusargs("mbist_stuck=%s", stuck_target) && stuck_target.len() > 0;
    expected_fail = '0;
    if (stuck_given) begin
      for (int m = 0; m < MACROS; m++) begin
        expected_fail[m] = contains({"msc_mem_wrappers_tb.", macro_name[m], ".u_macro"},
                                    stuck_target);
      end
      $display("fault injection: +mbist_stuck=%s, expected failing wrappers %b",
               stuck_target, expected_fail);
    end

    // reset
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // check that the clear after reset has reached the fail bits
    repeat (6) @(negedge clk);
    if ($isunknown(top_fail) || top_fail != '0) begin
      $display("  error: fail bits %b after reset", top_fail);
      errors++;
    end

    if (!stuck_given) begin
      functional_checks("before");
    end

    // run MBIST twice, the second run from the first one's results
    for (int run = 1; run <= 2; run++) begin
      @(negedge clk);
      start = 1'b1;
      start_cycle = cycle;
      @(negedge clk);
      start = 1'b0;
      $display("[%0d] MBIST run %0d started", cycle, run);
      if (done) begin
        $display("  error: done still high after start");
        errors++;
      end
      repeat (4) @(negedge clk);
      if (wrapper_fail !== '0) begin
        $display("  error: fail bits %b not cleared at the start", wrapper_fail);
        errors++;
      end

      while (!done && cycle - start_cycle < CYCLE_LIMIT) begin
        @(negedge clk);
      end
      done_cycle = cycle;
      if (!done) begin
        $display("  error: MBIST not done after %0d cycles", CYCLE_LIMIT);
        errors++;
      end
      $display("[%0d] MBIST done after %0d cycles, %0d reads, %0d writes", cycle,
               done_cycle - start_cycle, read_count, write_count);
      if (order_errors != 0) begin
        $display("  error: %0d operations out of March C- order", order_errors);
        errors++;
      end
      if (read_count != 2560 || write_count != 2560) begin
        $display("  error: expected 2560 reads and 2560 writes");
        errors++;
      end

      // The last compare needs four more cycles to reach top_fail: group
      // register, sticky bit, slice output register and top input register.
      $display("[%0d] last compare in cycle %0d, result at the top in cycle %0d", cycle,
               last_compare_cycle, last_compare_cycle + 4);
      if (last_compare_cycle + 4 > done_cycle) begin
        $display("  error: done rose before the last compare reached the top");
        errors++;
      end
      if (busy || sequencer_enable) begin
        $display("  error: busy or enable still high with done");
        errors++;
      end
    end

    // compare the results that came back to the top
    if ($isunknown(top_fail)) begin
      $display("  error: fail bits unknown: %b", top_fail);
      errors++;
    end
    seen_fail = top_fail;
    for (int m = 0; m < MACROS; m++) begin
      $display("  %s fail %b, first rise in cycle %0d", macro_name[m], seen_fail[m],
               first_fail_cycle[m]);
    end
    if (stuck_given) begin
      if (seen_fail == expected_fail) begin
        $display("fault injection: exactly the expected wrappers failed");
      end else begin
        $display("  error: fault injection expected %b, seen %b", expected_fail, seen_fail);
        errors++;
      end
    end

    // check that the results hold once the enable has fallen
    repeat (10) @(negedge clk);
    if (top_fail !== seen_fail) begin
      $display("  error: fail bits changed after done");
      errors++;
    end

    if (!stuck_given) begin
      functional_checks("after");
    end

    // report and exit nonzero on a failure
    if (errors == 0 && seen_fail == '0) begin
      $display("PASS: every macro passed MBIST in %0d cycles", done_cycle - start_cycle);
      $finish;
    end else begin
      if (errors == 0) begin
        failing = "";
        for (int m = 0; m < MACROS; m++) begin
          if (seen_fail[m]) begin
            failing = {failing, " ", macro_name[m]};
          end
        end
        $display("FAIL: MBIST failed in%s", failing);
      end else begin
        $display("FAIL: %0d errors, MBIST fail bits %b", errors, seen_fail);
      end
      $fatal(0);
    end
  end

endmodule
