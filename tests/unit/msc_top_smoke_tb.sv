// Top-level smoke test

module msc_top_smoke_tb;

  import msc_pkg::*;

  localparam int CYCLE_LIMIT = 200000;

  typedef struct {
    logic        write;
    logic [45:0] addr;
    logic [7:0]  tag;
    logic        error;
  } request_t;

  // clocks and resets
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  int   cycle = 0;
  int   errors = 0;

  always #417 clk = ~clk;
  always #5000 pclk = ~pclk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ports
  logic          host_req_valid = 1'b0;
  logic          host_req_ready;
  logic          host_req_write = 1'b0;
  logic [45:0]   host_req_addr = '0;
  logic [7:0]    host_req_tag = '0;
  logic [511:0]  host_req_data = '0;
  logic [63:0]   host_req_be = '0;
  logic          host_rsp_valid;
  logic          host_rsp_ready = 1'b1;
  logic [7:0]    host_rsp_tag;
  logic [511:0]  host_rsp_data;
  logic          host_rsp_error;
  logic          far_req_valid;
  logic          far_req_ready = 1'b1;
  logic [127:0]  far_req_data;
  logic          far_rsp_valid = 1'b0;
  logic          far_rsp_ready;
  logic [127:0]  far_rsp_data = '0;
  logic [7:0]    near_cmd_valid;
  logic [7:0]    near_cmd_write;
  logic [271:0]  near_cmd_addr;
  logic [7:0]    near_cmd_credit = '0;
  logic [7:0]    near_wr_valid;
  logic [1023:0] near_wr_data;
  logic [31:0]   near_wr_meta;
  logic [7:0]    near_rd_valid = '0;
  logic [1023:0] near_rd_data = '0;
  logic [31:0]   near_rd_meta = '0;
  logic          apb_psel = 1'b0;
  logic          apb_penable = 1'b0;
  logic          apb_pwrite = 1'b0;
  logic [11:0]   apb_paddr = '0;
  logic [31:0]   apb_pwdata = '0;
  logic [31:0]   apb_prdata;
  logic          apb_pready;
  logic          apb_pslverr;
  logic          test_mode = 1'b0;
  logic          scan_en = 1'b0;
  logic [31:0]   scan_in = '0;
  logic [31:0]   scan_out;
  logic          mbist_start = 1'b0;
  logic          mbist_done;
  logic          mbist_fail;

  msc_top u_dut (.*);

  // scoreboard
  request_t      outstanding [256];
  logic [255:0]  tag_busy = '0;
  request_t      host_queue [$];
  int            accepted = 0;
  int            completed = 0;
  int            hits_expected [8];
  int            misses_expected [8];
  int            far_expected = 0;
  int            far_seen = 0;
  int            response_source [$];
  int            response_cycle [$];
  logic          core_enabled = 1'b0;
  int            rsp_ready_percent = 100;
  logic          host_ready_seen = 1'b0;
  logic          host_drop = 1'b0;
  int            accept_cycle = 0;
  int            far_header_cycle = 0;
  request_t      host_current;
  int            far_ready_percent = 100;

  function automatic logic [2:0] slice_of(input logic [45:0] addr);
    slice_of = addr[14:12] ^ addr[22:20] ^ addr[30:28];
  endfunction

  function automatic logic [30:0] slice_addr(input logic [45:0] addr);
    slice_addr = {addr[39:36], addr[35:15], addr[11:6]};
  endfunction

  function automatic logic [511:0] line_of(input logic [2:0] slice, input logic [7:0] tag,
                                           input logic [30:0] addr);
    line_of = {16{5'd0, slice, tag, addr[15:0]}};
  endfunction

  function automatic logic [45:0] address_for(input int slice, input logic odd_sector);
    logic [45:0] addr;
    addr = {6'd0, 40'($urandom()) << 6};
    addr[39:31] = 9'($urandom());
    addr[6] = odd_sector;
    addr[14:12] = 3'(slice) ^ addr[22:20] ^ addr[30:28];
    address_for = addr;
  endfunction

  task automatic fail(input string message);
    $display("ERROR cycle %0d: %s", cycle, message);
    errors = errors + 1;
  endtask

  // queue one request with a free tag
  task automatic queue_request(input logic write, input logic [45:0] addr);
    request_t request;
    int tag;
    do begin
      tag = int'($urandom_range(0, 255));
    end while (tag_busy[tag] || tag_in_queue(8'(tag)) || (host_req_valid && host_current.tag == 8'(tag)));
    request.write = write;
    request.addr = addr;
    request.tag = 8'(tag);
    request.error = (addr[45:40] != 6'd0) || !core_enabled;
    host_queue.push_back(request);
  endtask

  function automatic logic tag_in_queue(input logic [7:0] tag);
    tag_in_queue = 1'b0;
    foreach (host_queue[i]) begin
      if (host_queue[i].tag == tag) begin
        tag_in_queue = 1'b1;
      end
    end
  endfunction

  // drive the host request port at the falling edge

  always @(negedge clk) begin
    if (host_req_valid && host_ready_seen && rst_n) begin
      accept_cycle = cycle - 1;
      outstanding[host_current.tag] = host_current;
      tag_busy[host_current.tag] = 1'b1;
      accepted = accepted + 1;
      if (!host_current.error) begin
        if (host_current.write || host_current.addr[6]) begin
          misses_expected[slice_of(host_current.addr)]++;
          far_expected++;
        end else begin
          hits_expected[slice_of(host_current.addr)]++;
        end
      end
      host_req_valid <= 1'b0;
    end
    if (host_drop) begin
      host_req_valid <= 1'b0;
    end else if ((!host_req_valid || host_ready_seen) && host_queue.size() > 0 && rst_n) begin
      host_current = host_queue.pop_front();
      host_req_valid <= 1'b1;
      host_req_write <= host_current.write;
      host_req_addr <= host_current.addr;
      host_req_tag <= host_current.tag;
      host_req_data <= {16{32'($urandom())}};
      host_req_be <= host_current.write ? '1 : '0;
    end
    host_ready_seen = host_req_ready;
  end

  // check host responses
  logic          rsp_valid_seen = 1'b0;
  logic          rsp_ready_seen = 1'b0;
  logic [7:0]    rsp_tag_seen;
  logic [511:0]  rsp_data_seen;
  logic          rsp_error_seen;

  always @(negedge clk) begin
    if (rsp_valid_seen && rsp_ready_seen && rst_n) begin
      check_response(rsp_tag_seen, rsp_data_seen, rsp_error_seen);
    end
    rsp_valid_seen = host_rsp_valid;
    rsp_tag_seen = host_rsp_tag;
    rsp_data_seen = host_rsp_data;
    rsp_error_seen = host_rsp_error;
    rsp_ready_seen = int'($urandom_range(1, 100)) <= rsp_ready_percent;
    host_rsp_ready <= rsp_ready_seen;
  end

  task automatic check_response(input logic [7:0] tag, input logic [511:0] data, input logic error);
    request_t request;
    logic [511:0] expected;
    if (!tag_busy[tag]) begin
      fail($sformatf("response with tag %0d that is not outstanding", tag));
      return;
    end
    request = outstanding[tag];
    tag_busy[tag] = 1'b0;
    completed = completed + 1;
    if (request.error) begin
      expected = '0;
      response_source.push_back(8);
    end else begin
      expected = request.write ? '0 : line_of(slice_of(request.addr), tag, slice_addr(request.addr));
      response_source.push_back(int'(slice_of(request.addr)));
    end
    response_cycle.push_back(cycle);
    if (error != request.error) begin
      fail($sformatf("tag %0d: error %0b, expected %0b", tag, error, request.error));
    end
    if (data != expected) begin
      fail($sformatf("tag %0d: wrong data", tag));
    end
  endtask

  // far memory: check packets and answer each one
  logic          far_valid_seen = 1'b0;
  logic          far_ready_seen = 1'b0;
  logic [127:0]  far_data_seen;
  int            far_beats_left = 0;
  logic [2:0]    far_slice;
  logic [127:0]  far_header;
  logic [127:0]  far_answer [$];
  logic          far_rsp_ready_seen = 1'b0;

  always @(negedge clk) begin
    if (!rst_n) begin
      far_beats_left = 0;
      far_answer.delete();
      far_rsp_valid <= 1'b0;
    end else begin
      if (far_valid_seen && far_ready_seen) begin
        if (far_beats_left == 0) begin
          far_header = far_data_seen;
          far_slice = far_data_seen[6:4];
          far_seen++;
          if (far_data_seen[3:0] == FAR_OP_WRITE_SECTOR) begin
            far_beats_left = 4;
          end else if (far_data_seen[3:0] == FAR_OP_READ_SECTOR) begin
            far_answer.push_back({far_header[127:4], FAR_OP_READ_DATA});
            for (int b = 0; b < 4; b++) begin
              far_answer.push_back({far_slice, 29'(b), 96'h0});
            end
          end else begin
            fail("far request with an unknown opcode");
          end
        end else begin
          if (far_data_seen[127:125] != far_slice) begin
            fail("far request beats of two packets interleaved");
          end
          far_beats_left--;
          if (far_beats_left == 0) begin
            far_answer.push_back({far_header[127:4], FAR_OP_WRITE_ACK});
          end
        end
      end

      // offer answers with random gaps
      if (far_rsp_valid && far_rsp_ready_seen) begin
        if (far_answer[0][3:0] == FAR_OP_READ_DATA) begin
          far_header_cycle = cycle - 1;
        end
        void'(far_answer.pop_front());
        far_rsp_valid <= 1'b0;
      end
      if ((!far_rsp_valid || far_rsp_ready_seen) && far_answer.size() > 0 && $urandom_range(0, 3) != 0) begin
        far_rsp_valid <= 1'b1;
        far_rsp_data <= far_answer[0];
      end else if (!far_rsp_valid || far_rsp_ready_seen) begin
        far_rsp_valid <= 1'b0;
      end
    end
    far_valid_seen = far_req_valid;
    far_data_seen = far_req_data;
    far_ready_seen = int'($urandom_range(1, 100)) <= far_ready_percent;
    far_req_ready <= far_ready_seen;
    far_rsp_ready_seen = far_rsp_ready;
  end

  // APB transfers
  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b1;
    apb_paddr = addr;
    apb_pwdata = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    while (!apb_pready) @(negedge pclk);
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = addr;
    @(negedge pclk);
    apb_penable = 1'b1;
    while (!apb_pready) @(negedge pclk);
    data = apb_prdata;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic wait_status(input int bit_index, input logic value);
    logic [31:0] status;
    int polls = 0;
    do begin
      apb_read(12'h008, status);
      polls++;
    end while (status[bit_index] != value && polls < 2000);
    if (status[bit_index] != value) begin
      fail($sformatf("STATUS[%0d] never reached %0b", bit_index, value));
    end
  endtask

  task automatic wait_idle(input int limit);
    int start = cycle;
    while ((host_queue.size() > 0 || host_req_valid || tag_busy != '0 || far_seen != far_expected)
           && cycle - start < limit) begin
      @(negedge clk);
    end
    if (host_queue.size() > 0 || tag_busy != '0) begin
      fail($sformatf("%0d requests still waiting, %0d responses missing", host_queue.size(),
                     $countones(tag_busy)));
    end
    if (far_seen != far_expected) begin
      fail($sformatf("%0d far packets seen, %0d expected", far_seen, far_expected));
    end
  endtask

  task automatic check_counters();
    logic [31:0] value;
    apb_write(12'h00C, 32'h1);
    wait_status(5, 1'b1);
    for (int s = 0; s < 8; s++) begin
      apb_read(12'(12'h100 + 8 * s), value);
      if (value != 32'(hits_expected[s])) begin
        fail($sformatf("slice %0d hits %0d, expected %0d", s, value, hits_expected[s]));
      end
      apb_read(12'(12'h104 + 8 * s), value);
      if (value != 32'(misses_expected[s])) begin
        fail($sformatf("slice %0d misses %0d, expected %0d", s, value, misses_expected[s]));
      end
    end
    apb_write(12'h00C, 32'h0);
    wait_status(5, 1'b0);
    apb_read(12'h100, value);
    if (value != 32'd0) begin
      fail("counter readable without a snapshot");
    end
  endtask

  // compare a measured latency
  task automatic check_latency(input string path, input int measured, input int expected);
    $display("cycle %0d: %s in %0d cycles", cycle, path, measured);
    if (measured != expected) begin
      fail($sformatf("%s took %0d cycles, expected %0d", path, measured, expected));
    end
  endtask

  // assert the reset just after a falling edge, once the monitors have sampled
  task automatic core_reset(input int cycles);
    @(negedge clk);
    #100;
    rst_n = 1'b0;
    host_drop = 1'b1;
    repeat (cycles) @(negedge clk);
    if (host_req_ready || far_rsp_ready) begin
      fail("ready high during core reset");
    end
    rst_n = 1'b1;
    host_drop = 1'b0;
    host_queue.delete();
    tag_busy = '0;
    far_expected = far_seen;
    core_enabled = 1'b0;
    for (int s = 0; s < 8; s++) begin
      hits_expected[s] = 0;
      misses_expected[s] = 0;
    end
  endtask

  task automatic wait_ready();
    int start = cycle;
    while (!host_req_ready && cycle - start < 2000) @(negedge clk);
    if (!host_req_ready) begin
      fail("host_req_ready never rose");
    end
  endtask

  task automatic enable_cache();
    apb_write(12'h004, 32'h0);
    apb_write(12'h004, 32'h1);
    wait_status(0, 1'b1);
    core_enabled = 1'b1;
  endtask

  task automatic random_traffic(input int count);
    for (int i = 0; i < count; i++) begin
      queue_request($urandom_range(0, 3) == 0, address_for(int'($urandom_range(0, 7)), 1'($urandom())));
      while (host_queue.size() > 4) @(negedge clk);
    end
  endtask

  task automatic run_mbist(input logic by_pin);
    logic [31:0] value;
    int start;
    queue_request(1'b0, address_for(2, 1'b0));
    if (by_pin) begin
      @(negedge clk);
      mbist_start = 1'b1;
      repeat (4) @(negedge pclk);
      mbist_start = 1'b0;
    end else begin
      apb_write(12'h004, 32'h3);
    end
    start = cycle;
    wait_status(2, 1'b1);
    if (host_req_ready) begin
      fail("host_req_ready high during MBIST");
    end
    wait_status(3, 1'b1);
    $display("cycle %0d: MBIST done after about %0d cycles", cycle, cycle - start);
    if (!mbist_done || !mbist_fail) begin
      fail("mbist_done or mbist_fail pin low after a run with a planted fault");
    end
    apb_read(12'h010, value);
    if (value != 32'h0) begin
      fail($sformatf("MBIST_RESULT0 %08x, expected 0", value));
    end
    apb_read(12'h014, value);
    if (value != 32'h1) begin
      fail($sformatf("MBIST_RESULT1 %08x, expected 1 (slice 5 macro 2)", value));
    end
    wait_ready();
    if (!by_pin) begin
      apb_write(12'h004, 32'h1);
    end
  endtask

  // watchdog
  always @(posedge clk) begin
    if (cycle == CYCLE_LIMIT) begin
      $display("ERROR: cycle limit reached");
      $display("FAIL");
      $finish;
    end
  end

  logic [31:0] read_data;
  int          first;
  int          gaps;

  initial begin
    // reset both domains
    $display("cycle %0d: reset", cycle);
    repeat (20) @(negedge clk);
    if (apb_pready) begin
      fail("apb_pready high during presetn");
    end
    if (host_req_ready || far_rsp_ready) begin
      fail("ready high during rst_n");
    end
    presetn = 1'b1;
    rst_n = 1'b1;
    repeat (10) @(negedge clk);
    if (host_req_ready) begin
      fail("host_req_ready high during the sweep");
    end
    wait_ready();
    if (!far_rsp_ready) begin
      fail("far_rsp_ready low after the sweep");
    end
    if ($isunknown({host_req_ready, host_rsp_valid, host_rsp_error, far_req_valid, far_rsp_ready,
                    apb_pready, apb_pslverr, apb_prdata, mbist_done, mbist_fail})) begin
      fail("control output unknown after reset");
    end

    // identification and status
    $display("cycle %0d: APB identification and status", cycle);
    apb_read(12'h000, read_data);
    if (read_data != 32'h4D534301) begin
      fail($sformatf("ID %08x", read_data));
    end
    apb_read(12'h008, read_data);
    if (read_data[1:0] != 2'b10) begin
      fail($sformatf("STATUS %08x after reset, expected ready and not enabled", read_data));
    end
    apb_read(12'h0F0, read_data);
    if (read_data != 32'h0) begin
      fail("unused offset reads nonzero");
    end

    // errors before cache_enable and out of range
    $display("cycle %0d: error responses", cycle);
    queue_request(1'b0, address_for(3, 1'b0));
    queue_request(1'b1, address_for(4, 1'b0));
    wait_idle(500);
    apb_write(12'h004, 32'h1);
    wait_status(0, 1'b1);
    core_enabled = 1'b1;
    queue_request(1'b0, address_for(1, 1'b0) | (46'd1 << 42));
    queue_request(1'b0, address_for(1, 1'b0));
    wait_idle(500);

    // latency without contention
    $display("cycle %0d: latency", cycle);
    queue_request(1'b0, address_for(2, 1'b0));
    while (!u_dut.u_slice_2.port_valid) @(negedge clk);
    check_latency("request accepted to slice port register", cycle - accept_cycle, 3);
    while (!u_dut.u_slice_2.host_rsp_valid) @(negedge clk);
    first = cycle;
    while (!host_rsp_valid) @(negedge clk);
    check_latency("slice response to host_rsp_valid", cycle - first, 2);
    queue_request(1'b0, address_for(3, 1'b1));
    while (!u_dut.u_slice_3.port_far_valid) @(negedge clk);
    check_latency("far header accepted to slice port register", cycle - far_header_cycle, 2);
    wait_idle(500);

    // random traffic with backpressure on every port
    $display("cycle %0d: random traffic", cycle);
    rsp_ready_percent = 70;
    far_ready_percent = 60;
    random_traffic(400);
    wait_idle(20000);
    rsp_ready_percent = 100;
    far_ready_percent = 100;
    $display("cycle %0d: %0d accepted, %0d completed, %0d far packets", cycle, accepted, completed, far_seen);

    // credits: one slice, responses held back
    $display("cycle %0d: request credits", cycle);
    rsp_ready_percent = 0;
    first = accepted;
    for (int i = 0; i < 20; i++) begin
      queue_request(1'b0, address_for(0, 1'b0));
    end
    repeat (200) @(negedge clk);
    if (accepted - first >= 20 || host_req_ready) begin
      fail($sformatf("%0d requests taken with responses blocked", accepted - first));
    end
    $display("cycle %0d: %0d of 20 taken while blocked", cycle, accepted - first);
    rsp_ready_percent = 100;
    wait_idle(2000);

    // round robin: every slice holds responses, then the host takes them
    $display("cycle %0d: response round robin", cycle);
    rsp_ready_percent = 0;
    for (int i = 0; i < 3; i++) begin
      for (int s = 0; s < 8; s++) begin
        queue_request(1'b0, address_for(s, 1'b0));
      end
    end
    repeat (300) @(negedge clk);
    response_source.delete();
    response_cycle.delete();
    rsp_ready_percent = 100;
    wait_idle(2000);
    gaps = 0;
    for (int i = 1; i < response_cycle.size(); i++) begin
      gaps += response_cycle[i] - response_cycle[i-1] - 1;
    end
    for (int i = 3; i < 14; i++) begin
      if (response_source[i] != (response_source[i-1] + 1) % 8) begin
        fail($sformatf("response %0d from slice %0d after slice %0d", i, response_source[i],
                       response_source[i-1]));
      end
    end
    if (gaps != 0 || response_source.size() != 24) begin
      fail($sformatf("%0d responses with %0d idle cycles between them", response_source.size(), gaps));
    end
    $display("cycle %0d: 24 responses, %0d idle cycles between them", cycle, gaps);

    // counter snapshot
    $display("cycle %0d: counter snapshot", cycle);
    check_counters();
    random_traffic(100);
    wait_idle(5000);
    check_counters();

    // MBIST from APB, then from the pin
    $display("cycle %0d: MBIST from APB", cycle);
    run_mbist(1'b0);
    random_traffic(40);
    wait_idle(5000);
    $display("cycle %0d: MBIST from the pin", cycle);
    run_mbist(1'b1);
    random_traffic(40);
    wait_idle(5000);

    // core reset alone, in traffic
    $display("cycle %0d: core reset in traffic", cycle);
    random_traffic(20);
    core_reset(16);
    wait_ready();
    apb_read(12'h008, read_data);
    if (read_data[0]) begin
      fail("core enabled after rst_n without seeing cache_enable low");
    end
    queue_request(1'b0, address_for(6, 1'b0));
    wait_idle(500);
    enable_cache();
    random_traffic(40);
    wait_idle(5000);
    check_counters();

    // APB reset alone
    $display("cycle %0d: APB reset", cycle);
    @(negedge pclk);
    presetn = 1'b0;
    repeat (4) @(negedge pclk);
    if (apb_pready) begin
      fail("apb_pready high during presetn");
    end
    presetn = 1'b1;
    core_enabled = 1'b0;
    apb_read(12'h000, read_data);
    if (read_data != 32'h4D534301) begin
      fail($sformatf("ID %08x in the first transfer after presetn", read_data));
    end
    apb_read(12'h004, read_data);
    if (read_data != 32'h0) begin
      fail("CONTROL not cleared by presetn");
    end
    wait_status(0, 1'b0);
    queue_request(1'b1, address_for(5, 1'b0));
    wait_idle(500);
    apb_write(12'h004, 32'h1);
    wait_status(0, 1'b1);
    core_enabled = 1'b1;
    random_traffic(40);
    wait_idle(5000);

    // collect the stand-ins' own checks
    errors += u_dut.u_slice_0.errors + u_dut.u_slice_1.errors + u_dut.u_slice_2.errors
              + u_dut.u_slice_3.errors + u_dut.u_slice_4.errors + u_dut.u_slice_5.errors
              + u_dut.u_slice_6.errors + u_dut.u_slice_7.errors;
    $display("cycle %0d: %0d requests, %0d responses, %0d far packets, %0d errors", cycle, accepted,
             completed, far_seen, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
