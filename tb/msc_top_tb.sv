// Rockface-MSC top-level testbench

`timescale 1ns/1ps

module msc_top_tb;

  import msc_pkg::*;
  import msc_ref_model_pkg::*;
  import msc_tb_pkg::*;

  // register offsets
  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_CONTROL = 12'h004;
  localparam bit [11:0] REG_STATUS = 12'h008;
  localparam bit [11:0] REG_SNAPSHOT = 12'h00C;
  localparam bit [11:0] REG_RESULT0 = 12'h010;
  localparam bit [11:0] REG_RESULT1 = 12'h014;
  localparam bit [31:0] ID_VALUE = 32'h4D53_4301;

  // STATUS bits
  localparam int STATUS_ENABLED = 0;
  localparam int STATUS_READY = 1;
  localparam int STATUS_MBIST_BUSY = 2;
  localparam int STATUS_MBIST_DONE = 3;
  localparam int STATUS_MBIST_FAIL = 4;
  localparam int STATUS_SNAPSHOT = 5;

  // minimum reset lengths and the sweep
  localparam int CORE_RESET_CYCLES = 16;
  localparam int APB_RESET_CYCLES = 4;
  localparam int SWEEP_CYCLES = 256;

  // latency limits
  localparam int HIT_CMD_LIMIT = 8;
  localparam int FILL_RSP_LIMIT = 10;
  localparam int MBIST_CYCLE_LIMIT = 16000;

  // cycles of the pipeline tables, and 99% of one hit response a cycle
  localparam int HIT_CMD_CYCLES = 7;
  localparam int FILL_RSP_CYCLES = 9;
  localparam real HIT_GBPS_FLOOR = 76.03;

  // clocks and resets
  real clk_period_ns = 0.833;
  real clk_high_ns;
  real pclk_high_ns = 5.0;
  real pclk_low_ns = 5.0;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  // host ports
  logic          host_req_valid;
  logic          host_req_ready;
  logic          host_req_write;
  logic [45:0]   host_req_addr;
  logic [7:0]    host_req_tag;
  logic [511:0]  host_req_data;
  logic [63:0]   host_req_be;
  logic          host_rsp_valid;
  logic          host_rsp_ready;
  logic [7:0]    host_rsp_tag;
  logic [511:0]  host_rsp_data;
  logic          host_rsp_error;

  // far ports
  logic          far_req_valid;
  logic          far_req_ready;
  logic [127:0]  far_req_data;
  logic          far_rsp_valid;
  logic          far_rsp_ready;
  logic [127:0]  far_rsp_data;
  logic          far_rsp_header;

  // near ports
  logic [7:0]          near_cmd_valid;
  logic [7:0]          near_cmd_write;
  logic [8*34-1:0]     near_cmd_addr;
  logic [7:0]          near_cmd_credit;
  logic [7:0]          near_wr_valid;
  logic [8*128-1:0]    near_wr_data;
  logic [8*4-1:0]      near_wr_meta;
  logic [7:0]          near_rd_valid;
  logic [8*128-1:0]    near_rd_data;
  logic [8*4-1:0]      near_rd_meta;

  // APB
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  // test pins
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [31:0] scan_in = '0;
  logic [31:0] scan_out;
  logic        mbist_start = 1'b0;
  logic        mbist_done;
  logic        mbist_fail;

  // clock generators
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    clk_high_ns = clk_period_ns / 2.0;
    forever begin
      #(clk_high_ns) clk = 1'b1;
      #(clk_period_ns - clk_high_ns) clk = 1'b0;
    end
  end

  // pclk runs near 100 MHz with a drifting phase against clk
  initial begin
    #(0.1 + ($urandom_range(4000) / 1000.0));
    forever begin
      pclk = 1'b1;
      #(pclk_high_ns);
      pclk = 1'b0;
      #(pclk_low_ns + ($urandom_range(40) / 1000.0));
    end
  end

  msc_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .pclk           (pclk),
    .presetn        (presetn),
    .host_req_valid (host_req_valid),
    .host_req_ready (host_req_ready),
    .host_req_write (host_req_write),
    .host_req_addr  (host_req_addr),
    .host_req_tag   (host_req_tag),
    .host_req_data  (host_req_data),
    .host_req_be    (host_req_be),
    .host_rsp_valid (host_rsp_valid),
    .host_rsp_ready (host_rsp_ready),
    .host_rsp_tag   (host_rsp_tag),
    .host_rsp_data  (host_rsp_data),
    .host_rsp_error (host_rsp_error),
    .far_req_valid  (far_req_valid),
    .far_req_ready  (far_req_ready),
    .far_req_data   (far_req_data),
    .far_rsp_valid  (far_rsp_valid),
    .far_rsp_ready  (far_rsp_ready),
    .far_rsp_data   (far_rsp_data),
    .near_cmd_valid (near_cmd_valid),
    .near_cmd_write (near_cmd_write),
    .near_cmd_addr  (near_cmd_addr),
    .near_cmd_credit(near_cmd_credit),
    .near_wr_valid  (near_wr_valid),
    .near_wr_data   (near_wr_data),
    .near_wr_meta   (near_wr_meta),
    .near_rd_valid  (near_rd_valid),
    .near_rd_data   (near_rd_data),
    .near_rd_meta   (near_rd_meta),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .mbist_start    (mbist_start),
    .mbist_done     (mbist_done),
    .mbist_fail     (mbist_fail)
  );

  // near-memory subchannels
  for (genvar s = 0; s < SLICE_COUNT; s++) begin : g_near
    msc_near_model #(.SLICE(s)) u_near (
      .clk        (clk),
      .rst_n      (rst_n),
      .cmd_valid  (near_cmd_valid[s]),
      .cmd_write  (near_cmd_write[s]),
      .cmd_addr   (near_cmd_addr[s*34 +: 34]),
      .cmd_credit (near_cmd_credit[s]),
      .wr_valid   (near_wr_valid[s]),
      .wr_data    (near_wr_data[s*128 +: 128]),
      .wr_meta    (near_wr_meta[s*4 +: 4]),
      .rd_valid   (near_rd_valid[s]),
      .rd_data    (near_rd_data[s*128 +: 128]),
      .rd_meta    (near_rd_meta[s*4 +: 4])
    );
  end

  // far memory
  msc_far_model u_far (
    .clk        (clk),
    .rst_n      (rst_n),
    .req_valid  (far_req_valid),
    .req_ready  (far_req_ready),
    .req_data   (far_req_data),
    .rsp_valid  (far_rsp_valid),
    .rsp_ready  (far_rsp_ready),
    .rsp_data   (far_rsp_data),
    .rsp_header (far_rsp_header)
  );

  // APB master
  msc_apb_master u_apb (
    .pclk    (pclk),
    .presetn (presetn),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .paddr   (apb_paddr),
    .pwdata  (apb_pwdata),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr)
  );

  // protocol assertions
  msc_protocol_checker u_checker (
    .clk             (clk),
    .rst_n           (rst_n),
    .host_req_ready  (host_req_ready),
    .host_rsp_valid  (host_rsp_valid),
    .host_rsp_ready  (host_rsp_ready),
    .host_rsp_tag    (host_rsp_tag),
    .host_rsp_data   (host_rsp_data),
    .host_rsp_error  (host_rsp_error),
    .far_req_valid   (far_req_valid),
    .far_req_ready   (far_req_ready),
    .far_req_data    (far_req_data),
    .far_rsp_ready   (far_rsp_ready),
    .near_cmd_valid  (near_cmd_valid),
    .near_cmd_credit (near_cmd_credit),
    .near_wr_valid   (near_wr_valid)
  );

  // Pready stays low while the APB domain is in reset, and apb_prdata returns to 0 (Interface,
  // Resets: presetn alone). The marks start at 0 because gate-level runs begin from a random state,
  // before the reset has acted. Pready is checked from the second edge of a reset, and prdata from
  // the third: the reset synchronizer's output is low by the second edge, and the edge after that
  // clears the read data register.
  logic apb_reset_seen = 1'b0;
  logic apb_reset_held = 1'b0;
  always @(posedge pclk) begin
    apb_reset_seen <= !presetn;
    apb_reset_held <= !presetn && apb_reset_seen;
    if (!presetn && apb_reset_seen && apb_pready !== 1'b0) begin
      fail("apb_pready high while presetn is low");
    end
    if (!presetn && apb_reset_held && apb_prdata !== 32'd0) begin
      fail($sformatf("apb_prdata %h, not 0, in the third or a later pclk cycle of presetn", apb_prdata));
    end
  end

  // host driver and response checker

  typedef struct {
    bit write;
    bit [45:0] address;
    bit [511:0] data;
    bit [63:0] enable;
    bit may_fail;
  } request_t;

  typedef struct {
    request_t request;
    expect_t expected;
    longint accepted;
    longint first_valid;
  } record_t;

  request_t pending_requests[$];
  record_t records[int];
  record_t lost[int];
  request_t offered;
  int gap_percent = 20;
  int rsp_ready_percent = 80;
  int tag_limit = 256;
  bit core_enabled;
  bit enable_uncertain;
  int accepted_count;
  int answered_count;
  int error_count;
  longint last_answer;
  longint last_accept;
  int last_tag;
  longint answer_first_valid[int];
  bit answer_error[int];

  // core reset bookkeeping
  longint reset_release;
  bit sweep_window;

  // far_rsp_ready must stay high while this is set
  bit expect_far_ready;

  // MBIST window: no traffic may pass while mbist_done is low after a start
  bit mbist_window;

  function automatic bit tag_free(int tag);
    if (records.exists(tag) || lost.exists(tag)) begin
      return 1'b0;
    end
    return !(host_req_valid && host_req_tag == tag);
  endfunction

  function automatic int choose_tag();
    int tag;
    for (int attempt = 0; attempt < 8; attempt++) begin
      tag = $urandom_range(255);
      if (tag_free(tag)) begin
        return tag;
      end
    end
    for (tag = 0; tag < 256; tag++) begin
      if (tag_free(tag)) begin
        return tag;
      end
    end
    return -1;
  endfunction

  function automatic string describe(request_t request);
    return $sformatf("%s %h be %h", request.write ? "write" : "read", request.address,
                     request.enable);
  endfunction

  // compare one response with its expectation
  function automatic void check_response(int tag, record_t record, bit error, bit [511:0] data);
    string what;
    bit data_needed;
    what = $sformatf("tag %0d (%s, accepted cycle %0d)", tag, describe(record.request),
                     record.accepted);
    if (!record.expected.error_any && error != record.expected.error) begin
      fail($sformatf("%s: error %0d, expected %0d", what, error, record.expected.error));
      return;
    end
    data_needed = !error && !record.request.write;
    if (!data_needed && data != '0) begin
      fail($sformatf("%s: data not zero on a write or error response", what));
    end
    if (data_needed && data != record.expected.data) begin
      for (int word = 0; word < 8; word++) begin
        if (data[word*64 +: 64] != record.expected.data[word*64 +: 64]) begin
          fail($sformatf("%s: word %0d is %h, expected %h", what, word, data[word*64 +: 64],
                         record.expected.data[word*64 +: 64]));
          break;
        end
      end
    end
  endfunction

  // accept and drive requests
  always @(posedge clk) begin
    if (host_req_valid && host_req_ready) begin
      record_t record;
      if (!rst_n) begin
        // taken while the core was in reset: the request is lost with the others
        lost[host_req_tag] = record;
      end else begin
        if (sweep_window) begin
          fail($sformatf("request accepted %0d cycles after the core reset ended, inside the sweep",
                         now - reset_release));
        end
        if (mbist_window) begin
          fail("request accepted during an MBIST run");
        end
        if (enable_uncertain && offered.write) begin
          fail("testbench issued a write while cache_enable was changing");
        end
        record.request = offered;

        // A write that may be refused reaches the host view only with its success response, so
        // the runs send no other request to its line.
        if (offered.may_fail && offered.write) begin
          record.expected.error = 1'b0;
          record.expected.data = '0;
        end else begin
          record.expected = model().apply(offered.write, offered.address, offered.data,
                                          offered.enable,
                                          core_enabled || enable_uncertain || offered.may_fail);
        end
        if (enable_uncertain || offered.may_fail) begin
          record.expected.error_any = 1'b1;
        end
        record.accepted = now;
        record.first_valid = -1;
        records[host_req_tag] = record;
        accepted_count++;
        last_accept = now;
        last_tag = host_req_tag;
      end
    end

    if (!host_req_valid || host_req_ready) begin
      int tag;
      host_req_valid <= 1'b0;
      host_req_write <= 1'($urandom);
      host_req_addr <= 46'({$urandom, $urandom});
      host_req_tag <= 8'($urandom);
      host_req_be <= {$urandom, $urandom};
      tag = choose_tag();
      if (pending_requests.size() > 0 && records.size() < tag_limit && tag >= 0
          && $urandom_range(99) >= gap_percent) begin
        offered = pending_requests.pop_front();
        host_req_valid <= 1'b1;
        host_req_write <= offered.write;
        host_req_addr <= offered.address;
        host_req_tag <= 8'(tag);
        host_req_data <= offered.data;
        host_req_be <= offered.enable;
      end
    end
  end

  // check responses
  always @(posedge clk) begin
    if (rst_n && host_rsp_valid === 1'b1 && records.exists(host_rsp_tag)) begin
      if (records[host_rsp_tag].first_valid < 0) begin
        records[host_rsp_tag].first_valid = now;
      end
    end
    if (host_rsp_valid === 1'b1 && host_rsp_ready) begin
      int tag;
      tag = host_rsp_tag;
      if (records.exists(tag)) begin
        check_response(tag, records[tag], host_rsp_error, host_rsp_data);
        if (records[tag].request.may_fail && records[tag].request.write && !host_rsp_error) begin
          void'(model().apply(1'b1, records[tag].request.address, records[tag].request.data,
                              records[tag].request.enable, 1'b1));
        end
        answer_first_valid[tag] = records[tag].first_valid;
        answer_error[tag] = host_rsp_error;
        records.delete(tag);
        answered_count++;
        error_count += int'(host_rsp_error);
        last_answer = now;
      end else if (lost.exists(tag)) begin
        lost.delete(tag);
      end else begin
        fail($sformatf("response with tag %0d, which has no request outstanding", tag));
      end
    end
    host_rsp_ready <= ($urandom_range(99) < rsp_ready_percent);
  end

  // core reset: everything outstanding is lost
  always @(negedge rst_n) begin
    foreach (records[tag]) begin
      lost[tag] = records[tag];
    end
    records.delete();
    core_enabled = 1'b0;
    model().core_reset();
  end

  // Count cycles between edges, so every process that samples on a rising edge reads the same
  // cycle number.
  always @(negedge clk) begin
    now++;
  end

  // the sweep holds every port for 256 cycles after the reset ends
  always @(posedge clk) begin
    if (!rst_n) begin
      sweep_window <= 1'b0;
      reset_release <= now;
    end else if (now - reset_release <= SWEEP_CYCLES) begin
      sweep_window <= 1'b1;
      if (far_rsp_ready === 1'b1 && sweep_window) begin
        fail("far_rsp_ready high during the metadata sweep");
      end
    end else begin
      sweep_window <= 1'b0;
      lost.delete();
    end
    if (expect_far_ready && rst_n && far_rsp_ready !== 1'b1) begin
      fail("far_rsp_ready low outside reset, sweep and MBIST");
    end
    if (mbist_window && (|near_cmd_valid || far_req_valid)) begin
      fail("near or far traffic during an MBIST run");
    end
    if (mbist_window && !u_far.idle()) begin
      fail($sformatf("MBIST test running while far memory still owes %0d answers",
                     u_far.outstanding()));
    end
  end

  // watchdogs

  longint cycle_limit = 400000;
  int stall_limit = 8000;

  initial begin
    forever begin
      @(posedge clk);
      if (now > cycle_limit) begin
        fail($sformatf("watchdog: run exceeded %0d cycles", cycle_limit));
        finish_run();
      end
      if (records.size() > 0 && now - last_answer > stall_limit && now - last_accept > stall_limit) begin
        fail($sformatf("watchdog: %0d requests outstanding, none answered for %0d cycles",
                       records.size(), stall_limit));
        list_outstanding();
        finish_run();
      end
      if (failures >= failure_limit) begin
        $display("too many failures, stopping");
        finish_run();
      end
    end
  end

  function automatic void list_outstanding();
    int shown;
    shown = 0;
    foreach (records[tag]) begin
      if (shown < 8) begin
        string note;
        note = "";
        if (model().far_fails(records[tag].request.address[39:6])) begin
          note = ", failing sector";
        end
        $display("  outstanding tag %0d: %s, slice %0d%s, accepted cycle %0d", tag,
                 describe(records[tag].request), slice_of(records[tag].request.address), note,
                 records[tag].accepted);
      end
      shown++;
    end
  endfunction

  task automatic finish_run();
    $display("summary: %0d cycles, %0d accepted, %0d answered, %0d error responses, %0d far reads, %0d far writes",
             now, accepted_count, answered_count, error_count, u_far.reads, u_far.writes);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failures", failures);
    end
    $finish;
  endtask

  // addresses and warm lines

  // frame of a slice's frame index, inverting the slice hash
  function automatic bit [23:0] frame_of(int slice, bit [20:0] index);
    bit [2:0] low;
    low = 3'(slice) ^ index[7:5] ^ index[15:13];
    return {index, low};
  endfunction

  function automatic bit [45:0] address_of(int slice, bit [20:0] index, bit [3:0] page_tag,
                                           bit [5:0] sector);
    return {6'd0, page_tag, frame_of(slice, index), sector, 6'd0};
  endfunction

  function automatic int slice_of(bit [45:0] address);
    return int'(frame_slice(address[35:12]));
  endfunction

  function automatic bit [511:0] random_line();
    bit [511:0] data;
    for (int i = 0; i < 16; i++) begin
      data[i*32 +: 32] = $urandom;
    end
    return data;
  endfunction

  function automatic bit [63:0] random_enable();
    case ($urandom_range(3))
      0: return {$urandom, $urandom};
      1: return 64'hFF << (8 * $urandom_range(7));
      2: return 64'(1) << $urandom_range(63);
      default: return {$urandom, $urandom} & {$urandom, $urandom};
    endcase
  endfunction

  // Load one page into near memory as valid lines; dirty lines get new data that far memory
  // lacks. Sectors outside the valid mask are left occupied but invalid.
  function automatic void preload_page(int slice, bit [20:0] index, bit [3:0] page_tag,
                                       bit [63:0] valid, bit [63:0] dirty);
    for (int sector = 0; sector < 64; sector++) begin
      bit [45:0] address;
      bit [511:0] data;
      bit is_dirty;
      address = address_of(slice, index, page_tag, 6'(sector));
      is_dirty = valid[sector] && dirty[sector];
      if (valid[sector]) begin
        data = is_dirty ? random_line() : msc_ref_model::far_initial(address[39:6]);
        model().preload(address[39:6], data);
      end else begin
        data = random_line();
      end
      near(slice).put({index, 6'(sector)}, data,
                      meta_encode(page_tag, valid[sector], is_dirty, 1'b1));
    end
  endfunction

  // request helpers

  function automatic string describe_line(bit write, bit [45:0] address);
    string kind;
    if (write) begin
      kind = "write";
    end else begin
      kind = "read";
    end
    return $sformatf("%s of page %h sector %0d", kind, address[39:12], address[11:6]);
  endfunction

  function automatic void issue(bit write, bit [45:0] address, bit [511:0] data, bit [63:0] enable);
    request_t request;
    request.write = write;
    request.address = address;
    request.data = data;
    request.enable = write ? enable : 64'($urandom);
    pending_requests.push_back(request);
  endfunction

  function automatic void read_line(bit [45:0] address);
    issue(1'b0, address, random_line(), '0);
  endfunction

  function automatic void write_line(bit [45:0] address);
    issue(1'b1, address, random_line(), '1);
  endfunction

  function automatic void write_part(bit [45:0] address);
    issue(1'b1, address, random_line(), random_enable());
  endfunction

  // a request that may be answered with an error
  function automatic void issue_may_fail(bit write, bit [45:0] address, bit [511:0] data,
                                         bit [63:0] enable);
    issue(write, address, data, enable);
    pending_requests[$].may_fail = 1'b1;
  endfunction

  // the request is still waiting to be sent or answered
  function automatic bit unanswered(bit write, bit [45:0] address);
    foreach (pending_requests[i]) begin
      if (pending_requests[i].write == write && pending_requests[i].address == address) begin
        return 1'b1;
      end
    end
    if (host_req_valid && offered.write == write && offered.address == address) begin
      return 1'b1;
    end
    foreach (records[tag]) begin
      if (records[tag].request.write == write && records[tag].request.address == address) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // wait until every request has been taken by host_req
  task automatic wait_sent();
    do @(negedge clk); while (pending_requests.size() > 0 || host_req_valid);
  endtask

  function automatic void random_access(bit [45:0] address);
    case ($urandom_range(9))
      0, 1, 2, 3, 4: read_line(address);
      5, 6: write_line(address);
      7, 8: write_part(address);
      default: issue(1'b1, address, random_line(), '0);
    endcase
  endfunction

  // wait for every request to be sent and answered
  task automatic drain(int limit = 60000);
    longint start;
    start = now;
    // sample between edges, after the driver's updates have landed
    while (pending_requests.size() > 0 || host_req_valid || records.size() > 0) begin
      @(negedge clk);
      // Count the limit from the last request sent. A long phase is paced by far memory, and
      // the stall watchdog already catches a hang.
      if (pending_requests.size() > 0 || host_req_valid) begin
        start = now;
      end
      if (now - start > limit) begin
        fail($sformatf("drain: %0d requests unanswered after %0d cycles", records.size(), limit));
        list_outstanding();
        finish_run();
      end
    end
  endtask

  // wait until far and near memory have been quiet for a while
  task automatic settle(int quiet = 100, int limit = 60000);
    longint start;
    int calm;
    drain(limit);
    start = now;
    calm = 0;
    while (calm < quiet) begin
      @(negedge clk);
      if (u_far.idle() && near_idle() && !far_req_valid && !(|near_cmd_valid)) begin
        calm++;
      end else begin
        calm = 0;
      end
      if (now - start > limit) begin
        fail($sformatf("settle: far memory has %0d requests open after %0d cycles",
                       u_far.outstanding(), limit));
        finish_run();
      end
    end
  endtask

  // Read a new page on every frame that holds written lines, so every dirty line is written
  // back, then compare far memory with the host view.
  task automatic flush_and_check_far();
    bit [23:0] frames[$];
    bit [15:0] tags_used[bit [23:0]];
    line_t first_bad;
    int bad;
    msc_ref_model reference;
    reference = model();
    foreach (reference.host_mem[line]) begin
      bit [23:0] frame;
      frame = line[29:6];
      if (!tags_used.exists(frame)) begin
        tags_used[frame] = '0;
        frames.push_back(frame);
      end
      tags_used[frame][line[33:30]] = 1'b1;
    end
    $display("flush: evicting %0d frames", frames.size());
    foreach (frames[i]) begin
      int free_tag;
      free_tag = 0;
      while (tags_used[frames[i]][free_tag]) begin
        free_tag++;
      end
      read_line({6'd0, 4'(free_tag), frames[i], 6'd0, 6'd0});
    end
    settle(200);
    bad = model().far_mismatches(first_bad);
    if (bad > 0) begin
      fail($sformatf("far memory differs from the host view on %0d lines, first %h", bad,
                     {first_bad, 6'd0}));
    end else begin
      $display("flush: far memory matches the host view on %0d lines", model().host_mem.size());
    end
  endtask

  // register helpers

  task automatic reg_write(bit [11:0] address, bit [31:0] data);
    u_apb.write(address, data);
  endtask

  task automatic reg_read(bit [11:0] address, output bit [31:0] data);
    u_apb.read(address, data);
  endtask

  task automatic wait_status(int bit_index, bit value, int limit, string what);
    bit [31:0] status;
    for (int poll = 0; poll < limit; poll++) begin
      reg_read(REG_STATUS, status);
      if (status[bit_index] == value) begin
        return;
      end
    end
    fail($sformatf("STATUS bit %0d (%s) not %0d after %0d polls", bit_index, what, value, limit));
  endtask

  // set cache_enable and wait until the core has taken it
  task automatic set_enable(bit value);
    bit [31:0] control;
    reg_read(REG_CONTROL, control);
    control[0] = value;
    reg_write(REG_CONTROL, control);
    wait_status(STATUS_ENABLED, value, 50, "core enabled");
    repeat (4) @(posedge clk);
    core_enabled = value;
  endtask

  // core reset for the given number of clk cycles, asserted between edges
  task automatic pulse_core_reset(int cycles);
    @(posedge clk);
    #(clk_period_ns * ($urandom_range(90) + 5) / 100.0);
    rst_n = 1'b0;
    expect_far_ready = 1'b0;
    repeat (cycles) @(posedge clk);
    #(clk_period_ns * ($urandom_range(90) + 5) / 100.0);
    rst_n = 1'b1;
  endtask

  task automatic pulse_apb_reset(int cycles);
    @(posedge pclk);
    #($urandom_range(9000) / 1000.0);
    presetn = 1'b0;
    repeat (cycles) @(posedge pclk);
    #($urandom_range(4000) / 1000.0);
    presetn = 1'b1;
  endtask

  // Background workers for what runs beside the main sequence. The runs start them by flag
  // rather than with fork, which the compiled bench mishandles once a run's code is split.
  bit apb_reset_start = 1'b0;
  bit apb_reset_busy = 1'b0;
  int apb_reset_delay = 0;
  // 0: between transfers; 1: in the setup or the access phase of the next transfer, at random;
  // 2: in the access phase of the next transfer.
  int apb_reset_on_transfer = 0;

  initial begin
    forever begin
      wait (apb_reset_start);
      apb_reset_start = 1'b0;
      repeat (apb_reset_delay) @(posedge clk);
      if (apb_reset_on_transfer != 0) begin
        wait (apb_psel === 1'b1);
        if (apb_reset_on_transfer == 2 || $urandom_range(1)) begin
          wait (apb_penable === 1'b1);
        end
        #2.0;
        presetn = 1'b0;
        repeat (APB_RESET_CYCLES) @(posedge pclk);
        #($urandom_range(4000) / 1000.0);
        presetn = 1'b1;
      end else begin
        pulse_apb_reset(APB_RESET_CYCLES);
      end
      apb_reset_busy = 1'b0;
    end
  end

  task automatic start_apb_reset(int delay, int on_transfer);
    apb_reset_delay = delay;
    apb_reset_on_transfer = on_transfer;
    apb_reset_busy = 1'b1;
    apb_reset_start = 1'b1;
  endtask

  task automatic wait_core_ready();
    wait_status(STATUS_READY, 1'b1, 100, "core ready");
    expect_far_ready = 1'b1;
  endtask

  // first reset of the run, then enable the cache
  task automatic power_up(bit enable = 1'b1);
    rst_n = 1'b0;
    presetn = 1'b0;
    expect_far_ready = 1'b0;
    repeat (CORE_RESET_CYCLES + 4) @(posedge clk);
    #0.3 presetn = 1'b1;
    #0.2 rst_n = 1'b1;
    wait_core_ready();
    if (enable) begin
      set_enable(1'b1);
    end
  endtask

  // take a counter snapshot and return the hit and miss counts of each slice
  task automatic snapshot(output int hits[SLICE_COUNT], output int misses[SLICE_COUNT]);
    bit [31:0] value;
    reg_write(REG_SNAPSHOT, 32'd1);
    wait_status(STATUS_SNAPSHOT, 1'b1, 50, "snapshot ready");
    for (int s = 0; s < SLICE_COUNT; s++) begin
      reg_read(12'h100 + 12'(8 * s), value);
      hits[s] = int'(value);
      reg_read(12'h104 + 12'(8 * s), value);
      misses[s] = int'(value);
    end
    reg_write(REG_SNAPSHOT, 32'd0);
    wait_status(STATUS_SNAPSHOT, 1'b0, 50, "snapshot released");
  endtask

  // take a counter snapshot and return only the miss counts
  task automatic miss_snapshot(output int misses[SLICE_COUNT]);
    bit [31:0] value;
    reg_write(REG_SNAPSHOT, 32'd1);
    wait_status(STATUS_SNAPSHOT, 1'b1, 50, "snapshot ready");
    for (int s = 0; s < SLICE_COUNT; s++) begin
      reg_read(12'h104 + 12'(8 * s), value);
      misses[s] = int'(value);
    end
    reg_write(REG_SNAPSHOT, 32'd0);
    wait_status(STATUS_SNAPSHOT, 1'b0, 50, "snapshot released");
  endtask

  // latency watches

  int near_watch_slice = -1;
  bit [33:0] near_watch_addr;
  longint near_watch_cycle;
  bit [27:0] far_watch_page;
  bit [5:0] far_watch_sector;
  bit far_watch_armed;
  longint far_watch_cycle;

  int write_watch_slice = -1;
  bit [33:0] write_watch_addr;
  longint write_watch_cycle;

  always @(posedge clk) begin
    if (write_watch_slice >= 0 && write_watch_cycle < 0 && near_cmd_valid[write_watch_slice]
        && near_cmd_write[write_watch_slice]
        && near_cmd_addr[write_watch_slice*34 +: 34] == write_watch_addr) begin
      write_watch_cycle = now;
    end
    if (near_watch_slice >= 0 && near_watch_cycle < 0 && near_cmd_valid[near_watch_slice]
        && !near_cmd_write[near_watch_slice]
        && near_cmd_addr[near_watch_slice*34 +: 34] == near_watch_addr) begin
      near_watch_cycle = now;
    end
    if (far_watch_armed && far_watch_cycle < 0 && far_rsp_valid && far_rsp_ready && far_rsp_header
        && far_rsp_data[3:0] == FAR_OP_READ_DATA && far_rsp_data[39:12] == far_watch_page
        && far_rsp_data[45:40] == far_watch_sector) begin
      far_watch_cycle = now;
    end
  end

  // frames of one slice that must see no near command while armed
  bit near_quiet_armed = 1'b0;
  int near_quiet_slice;
  bit [20:0] near_quiet_frames[$];
  string near_quiet_reason;

  always @(posedge clk) begin
    if (near_quiet_armed && near_cmd_valid[near_quiet_slice]) begin
      foreach (near_quiet_frames[i]) begin
        if (near_cmd_addr[near_quiet_slice*34 + 12 +: 21] == near_quiet_frames[i]) begin
          fail($sformatf("near command (write %0d) to frame %0d of slice %0d %s",
                         near_cmd_write[near_quiet_slice], near_quiet_frames[i], near_quiet_slice,
                         near_quiet_reason));
        end
      end
    end
  end

  // port activity in a measuring window
  bit measuring;
  int request_stalls;
  int response_idle;
  always @(posedge clk) begin
    if (measuring) begin
      request_stalls += int'(host_req_valid && !host_req_ready);
      response_idle += int'(!host_rsp_valid);
    end
  end

  // idle response cycles of the steady reads, with +bandwidth_log
  localparam int BANDWIDTH_BIN = 250;
  bit bandwidth_log;
  bit bandwidth_logging;
  bit bandwidth_window_seen;
  int bandwidth_base;
  int bandwidth_bin_idle;
  int bandwidth_bin_stalls;
  longint bandwidth_bin_start;
  string bandwidth_history[$];

  // slices of a mask as a list
  function automatic string slice_list(bit [SLICE_COUNT-1:0] bits);
    string text;
    text = "";
    for (int s = 0; s < SLICE_COUNT; s++) begin
      if (bits[s]) begin
        text = {text, (text == "") ? "" : ",", $sformatf("%0d", s)};
      end
    end
    return (text == "") ? "none" : text;
  endfunction

  // near reads drawn in the last cycles
  function automatic string near_draws(int slice, int cycles);
    string text;
    int first;
    text = "";
    first = (near_draw_count[slice] > NEAR_DRAWS) ? near_draw_count[slice] - NEAR_DRAWS : 0;
    for (int n = first; n < near_draw_count[slice]; n++) begin
      int k;
      k = n % NEAR_DRAWS;
      if (near_draw_cycle[slice][k] >= now - cycles) begin
        text = {text, " ", $sformatf("%0d:%0d", near_draw_cycle[slice][k], near_draw_latency[slice][k])};
        if (near_draw_start[slice][k] >= 0) begin
          text = {text, $sformatf("+%0d", near_draw_start[slice][k] - near_draw_cycle[slice][k]
                                         - near_draw_latency[slice][k])};
        end
      end
    end
    return text;
  endfunction

  // log one idle cycle with the state around it
  function automatic void log_idle_cycle();
    string phase;
    string host;
    string near_used;
    int per_slice[SLICE_COUNT];
    phase = measuring ? "window" : (bandwidth_window_seen ? "after" : "before");
    foreach (records[tag]) begin
      per_slice[slice_of(records[tag].request.address)]++;
    end
    host = "";
    near_used = "";
    for (int s = 0; s < SLICE_COUNT; s++) begin
      host = {host, $sformatf(" %0d", probe_bound ? HOST_REQ_CREDITS - probe_host_credits[s] : per_slice[s])};
      near_used = {near_used, $sformatf(" %0d", probe_bound ? NEAR_CMD_CREDITS - probe_near_credits[s]
                                                            : near_outstanding[s])};
    end
    $display("bandwidth: cycle %0d idle, %s, response %0d, %0d outstanding, host_req_ready %0d",
             now, phase, answered_count - bandwidth_base, records.size(), host_req_ready);
    if (probe_bound) begin
      $display("bandwidth:   finished %s, more waiting %s, loading %s, host credits used%s, near credits used%s",
               slice_list(probe_register_valid), slice_list(probe_respond_valid),
               slice_list(probe_loading), host, near_used);
      $display("bandwidth:   centre output %0d queue %0d landing %0d take_allowed %0d take %0d, enable %s, select %s, valid seen %s",
               probe_output_valid, probe_queued, probe_landing, probe_take_allowed, probe_take,
               slice_list(probe_enable[SLICE_COUNT-1:0]), slice_list(probe_select[SLICE_COUNT-1:0]),
               slice_list(probe_valid_received));
    end else begin
      $display("bandwidth:   outstanding per slice%s, near credits used%s (no probes bound)", host, near_used);
    end
    foreach (bandwidth_history[i]) begin
      $display("bandwidth:   %s", bandwidth_history[i]);
    end
    for (int s = 0; s < SLICE_COUNT; s++) begin
      $display("bandwidth:   near reads of slice %0d in the last 40 cycles (cycle:latency+wait):%s",
               s, near_draws(s, 40));
    end
  endfunction

  // keep the centre's state of the last eight cycles
  function automatic void keep_history();
    if (!probe_bound) begin
      return;
    end
    bandwidth_history.push_back($sformatf("cycle %0d: finished %s, valid seen %s, enable %s, select %s, take %0d, output %0d queue %0d",
                                          now, slice_list(probe_register_valid),
                                          slice_list(probe_valid_received),
                                          slice_list(probe_enable[SLICE_COUNT-1:0]),
                                          slice_list(probe_select[SLICE_COUNT-1:0]), probe_take,
                                          probe_output_valid, probe_queued));
    if (bandwidth_history.size() > 8) begin
      void'(bandwidth_history.pop_front());
    end
  endfunction

  // log from the first steady response, and sum up every bin of responses
  always @(posedge clk) begin
    if (bandwidth_logging) begin
      bandwidth_window_seen |= measuring;
      if (!host_rsp_valid && answered_count > bandwidth_base) begin
        bandwidth_bin_idle++;
        log_idle_cycle();
      end
      keep_history();
      bandwidth_bin_stalls += int'(host_req_valid && !host_req_ready);
      if (host_rsp_valid && host_rsp_ready && (answered_count + 1 - bandwidth_base) % BANDWIDTH_BIN == 0) begin
        $display("bandwidth: responses %0d to %0d in %0d cycles, %0d idle, %0d request stalls, %0d outstanding",
                 answered_count + 1 - bandwidth_base - BANDWIDTH_BIN, answered_count - bandwidth_base,
                 now + 1 - bandwidth_bin_start, bandwidth_bin_idle, bandwidth_bin_stalls, records.size());
        bandwidth_bin_idle = 0;
        bandwidth_bin_stalls = 0;
        bandwidth_bin_start = now + 1;
      end

      // stop at the last request, after which the port runs dry
      if (pending_requests.size() == 0 && !host_req_valid) begin
        $display("bandwidth: last request accepted in cycle %0d, %0d idle and %0d request stalls since response %0d",
                 now, bandwidth_bin_idle, bandwidth_bin_stalls,
                 answered_count - bandwidth_base - (answered_count - bandwidth_base) % BANDWIDTH_BIN);
        bandwidth_logging = 1'b0;
      end
    end
  end

  // mbist_done edges
  longint mbist_done_fell;
  longint mbist_done_rose;
  logic mbist_done_last;
  always @(posedge clk) begin
    if (mbist_done === 1'b1 && mbist_done_last === 1'b0) begin
      mbist_done_rose = now;
    end
    if (mbist_done === 1'b0 && mbist_done_last === 1'b1) begin
      mbist_done_fell = now;
    end
    mbist_done_last <= mbist_done;
  end

  // slice MBIST fail bits through a core reset, where the probes are bound
  // Slice outputs reach their reset values by the sixth clk edge of a core reset, and the fail
  // bits are given two edges more.
  localparam int MBIST_CLEAR_CYCLES = 8;
  bit mbist_clear_armed = 1'b0;
  bit mbist_clear_reset_seen;
  int reset_edges = 0;
  bit [SLICE_COUNT-1:0] mbist_clear_reported;

  always @(posedge clk) begin
    if (mbist_clear_armed && probe_bound) begin
      if (!rst_n && reset_edges == 0) begin
        mbist_clear_reported = '0;
      end
      mbist_clear_reset_seen |= !rst_n;
      for (int s = 0; s < SLICE_COUNT; s++) begin
        if (probe_mbist_fail[s] !== '0 && !mbist_clear_reported[s]
            && (rst_n ? mbist_clear_reset_seen : reset_edges >= MBIST_CLEAR_CYCLES)) begin
          fail($sformatf("slice %0d mbist_fail is %b %s", s, probe_mbist_fail[s],
                         rst_n ? "after the core reset"
                               : $sformatf("%0d cycles into the core reset", reset_edges)));
          mbist_clear_reported[s] = 1'b1;
        end
      end
    end
    reset_edges <= rst_n ? 0 : reset_edges + 1;
  end

  // tests

  // hot addresses for the random mixes
  bit [45:0] hot[$];

  function automatic void build_hot(int frames_per_slice, int tags, int sectors);
    hot.delete();
    for (int s = 0; s < SLICE_COUNT; s++) begin
      for (int f = 0; f < frames_per_slice; f++) begin
        bit [20:0] index;
        index = 21'(700 + (f / 2) * 256 + (f % 2));
        for (int t = 0; t < tags; t++) begin
          for (int sector = 0; sector < sectors; sector++) begin
            hot.push_back(address_of(s, index, 4'(t), 6'(sector * 5)));
          end
        end
      end
    end
  endfunction

  // Pick a hot address. Page tag 0 is taken most of the time, so most accesses hit and the
  // page misses stay few enough for a short run.
  function automatic bit [45:0] pick_hot();
    bit [45:0] address;
    address = hot[$urandom_range(hot.size() - 1)];
    if ($urandom_range(99) < 80) begin
      address[39:36] = 4'd0;
    end
    return address;
  endfunction

  task automatic expect_equal(string what, longint value, longint expected);
    if (value != expected) begin
      fail($sformatf("%s is %0d, expected %0d", what, value, expected));
    end
  endtask

  task automatic expect_register(bit [11:0] address, bit [31:0] expected, string what);
    bit [31:0] value;
    reg_read(address, value);
    if (value != expected) begin
      fail($sformatf("%s (offset %h) reads %h, expected %h", what, address, value, expected));
    end
  endtask

  function automatic int far_activity();
    return u_far.reads + u_far.writes;
  endfunction

  function automatic int near_activity();
    int total;
    total = 0;
    for (int s = 0; s < SLICE_COUNT; s++) begin
      total += near_reads[s] + near_writes[s];
    end
    return total;
  endfunction

  // sustained read hits over all eight slices
  task automatic test_workload();
    bit [20:0] index;
    int issued[SLICE_COUNT];
    int hits[SLICE_COUNT];
    int misses[SLICE_COUNT];
    int base;
    longint window_start;
    longint window_end;
    real gbps;
    int total;
    int window;

    near_read_latency_min = 12;
    near_read_latency_max = 20;
    near_credit_delay_min = 1;
    near_credit_delay_max = 3;
    total = 4000;
    window = 3000;
    void'($value$plusargs("workload_reads=%d", total));
    bandwidth_log = $test$plusargs("bandwidth_log");
    power_up();

    // warm eight pages in every slice, a quarter of their lines dirty
    for (int s = 0; s < SLICE_COUNT; s++) begin
      issued[s] = 0;
      for (int f = 0; f < 8; f++) begin
        preload_page(s, 21'(f * 9 + 3), 4'(f + 1), '1, 64'h1111_1111_1111_1111);
      end
    end

    // bring the metadata of every frame on chip
    gap_percent = 0;
    rsp_ready_percent = 100;
    for (int s = 0; s < SLICE_COUNT; s++) begin
      for (int f = 0; f < 8; f++) begin
        read_line(address_of(s, 21'(f * 9 + 3), 4'(f + 1), 6'(f)));
        issued[s]++;
      end
    end
    drain();
    $display("workload: metadata warm, %0d reads", answered_count);

    // steady reads, slices in turn
    for (int i = 0; i < total; i++) begin
      int s;
      int f;
      s = i % SLICE_COUNT;
      f = $urandom_range(7);
      read_line(address_of(s, 21'(f * 9 + 3), 4'(f + 1), 6'($urandom_range(63))));
      issued[s]++;
    end
    base = answered_count;
    bandwidth_base = base;
    bandwidth_bin_start = now;
    bandwidth_logging = bandwidth_log;
    wait (answered_count >= base + (total - window) / 2);
    window_start = now;
    request_stalls = 0;
    response_idle = 0;
    measuring = 1'b1;
    wait (answered_count >= base + (total - window) / 2 + window);
    window_end = now;
    measuring = 1'b0;
    drain();
    gbps = real'(window) * 64.0 / real'(window_end - window_start) * 1.2;
    $display("workload: %0d responses in %0d cycles, host_req_ready low for %0d offered cycles, no response offered in %0d",
             window, window_end - window_start, request_stalls, response_idle);
    $display("FIGURE hit_gbps %0.2f", gbps);
    if (gbps < 76.8) begin
      $display("workload: hit bandwidth below the 76.8 GB/s target");
    end

    // Fail below 99% of one response a cycle. Each slice must return a hit every 8 cycles,
    // so one slow slice holds up the host port for all of them.
    if (gbps < HIT_GBPS_FLOOR) begin
      fail($sformatf("hit bandwidth %0.2f GB/s, below %0.2f", gbps, HIT_GBPS_FLOOR));
    end

    // every read was a hit and none touched far memory
    expect_equal("far requests during the workload", far_activity(), 0);
    snapshot(hits, misses);
    for (int s = 0; s < SLICE_COUNT; s++) begin
      expect_equal($sformatf("HIT_COUNT%0d", s), hits[s], issued[s]);
      expect_equal($sformatf("MISS_COUNT%0d", s), misses[s], 0);
    end

    // Take more snapshots of the idle counters. Each copy falls on a cycle of its own, so a
    // counter bit that moves without events shows in one of them.
    for (int round = 0; round < 3; round++) begin
      miss_snapshot(misses);
      for (int s = 0; s < SLICE_COUNT; s++) begin
        expect_equal($sformatf("MISS_COUNT%0d in snapshot %0d", s, round + 2), misses[s], 0);
      end
    end
    $display("workload: counters steady over 4 snapshots");
  endtask

  // latency without contention
  task automatic test_latency();
    int slices[5];
    int hit_worst;
    int fill_worst;
    int hit_best;
    int fill_best;
    int cycles;
    bit [45:0] address;
    bit [45:0] blocker;

    slices = '{0, 3, 6, 5, 7};
    u_far.in_order = 1'b1;
    u_far.gap_percent = 0;
    u_far.ready_percent = 100;
    u_far.delay_min = 30;
    u_far.delay_max = 30;
    gap_percent = 0;
    rsp_ready_percent = 100;
    power_up();

    // metadata hit to the near read command
    hit_worst = 0;
    hit_best = 1000;
    foreach (slices[k]) begin
      bit [20:0] index;
      index = 21'(200 + k);
      preload_page(slices[k], index, 4'd6, '1, '0);
      read_line(address_of(slices[k], index, 4'd6, 6'd0));
      settle(20);
      near_watch_addr = {1'b0, index, 6'd7, 6'd0};
      near_watch_cycle = -1;
      near_watch_slice = slices[k];
      read_line(address_of(slices[k], index, 4'd6, 6'd7));
      drain();
      near_watch_slice = -1;
      if (near_watch_cycle < 0) begin
        fail($sformatf("latency: no near read seen for the hit in slice %0d", slices[k]));
      end else begin
        cycles = int'(near_watch_cycle - last_accept);
        $display("latency: slice %0d hit, near command in cycle %0d", slices[k], cycles);
        hit_worst = (cycles > hit_worst) ? cycles : hit_worst;
        hit_best = (cycles < hit_best) ? cycles : hit_best;
      end
      settle(20);
    end

    // Critical far sector to the host response, then a hit on the filled page. The miss
    // replaces the page just read, so it starts from a metadata hit with another page tag.
    fill_worst = 0;
    fill_best = 1000;
    foreach (slices[k]) begin
      int near_before;
      address = address_of(slices[k], 21'(200 + k), 4'd9, 6'd13);
      far_watch_page = address[39:12];
      far_watch_sector = 6'd13;
      far_watch_cycle = -1;
      far_watch_armed = 1'b1;
      read_line(address);
      drain();
      far_watch_armed = 1'b0;
      if (far_watch_cycle < 0 || answer_first_valid[last_tag] < 0) begin
        fail($sformatf("latency: critical sector of slice %0d not seen", slices[k]));
      end else begin
        cycles = int'(answer_first_valid[last_tag] - far_watch_cycle);
        $display("latency: slice %0d fill, response in cycle %0d", slices[k], cycles);
        fill_worst = (cycles > fill_worst) ? cycles : fill_worst;
        fill_best = (cycles < fill_best) ? cycles : fill_best;
      end
      settle(50);

      // The fill leaves the frame's metadata complete on chip, so another sector is a plain
      // hit with one near read.
      near_before = near_reads[slices[k]];
      read_line(address_of(slices[k], 21'(200 + k), 4'd9, 6'd40));
      drain();
      expect_equal($sformatf("latency: near reads for a hit on the filled page of slice %0d",
                             slices[k]), near_reads[slices[k]] - near_before, 1);
    end

    // Repeat both in every request slot of slice 0. The lower slots hold reads of one line
    // whose critical sector far memory keeps back, because a new request takes the lowest
    // free slot.
    u_far.in_order = 1'b0;
    blocker = address_of(0, 21'd400, 4'd3, 6'd20);
    u_far.held_lines[blocker[39:6]] = 1'b1;
    for (int slot = 0; slot < 8; slot++) begin
      bit [20:0] index;
      int tag;
      int accepted;
      int hit_cycles;

      // warm one page, then time a hit on it
      index = 21'(410 + slot);
      preload_page(0, index, 4'd6, '1, '0);
      read_line(address_of(0, index, 4'd6, 6'd0));
      quiet_with_held(slot);
      near_watch_addr = {1'b0, index, 6'd7, 6'd0};
      near_watch_cycle = -1;
      near_watch_slice = 0;
      read_line(address_of(0, index, 4'd6, 6'd7));
      quiet_with_held(slot);
      near_watch_slice = -1;
      if (near_watch_cycle < 0) begin
        fail($sformatf("latency: no near read seen for the hit in slot %0d of slice 0", slot));
      end else begin
        hit_cycles = int'(near_watch_cycle - last_accept);
        hit_worst = (hit_cycles > hit_worst) ? hit_cycles : hit_worst;
        hit_best = (hit_cycles < hit_best) ? hit_cycles : hit_best;
      end

      // time the critical sector of a page miss
      address = address_of(0, 21'(430 + slot), 4'd9, 6'd13);
      far_watch_page = address[39:12];
      far_watch_sector = 6'd13;
      far_watch_cycle = -1;
      far_watch_armed = 1'b1;
      accepted = accepted_count;
      read_line(address);
      wait (accepted_count > accepted);
      tag = last_tag;
      quiet_with_held(slot);
      far_watch_armed = 1'b0;
      if (far_watch_cycle < 0 || !answer_first_valid.exists(tag) || answer_first_valid[tag] < 0) begin
        fail($sformatf("latency: critical sector in slot %0d of slice 0 not seen", slot));
      end else begin
        cycles = int'(answer_first_valid[tag] - far_watch_cycle);
        fill_worst = (cycles > fill_worst) ? cycles : fill_worst;
        fill_best = (cycles < fill_best) ? cycles : fill_best;
      end
      $display("latency: slice 0 slot %0d, hit command in cycle %0d, fill response in cycle %0d",
               slot, hit_cycles, cycles);

      // a probe's repeat in the slot above must not carry over to its next request
      if (slot < 7) begin
        unknown_line_reads(slot, 21'(500 + slot));
      end

      // hold one more slot
      read_line(blocker);
      quiet_with_held(slot + 1);
    end
    u_far.held_lines.delete();
    settle(20);

    // Miss on eight pages of slice 0 at once, their critical sectors kept back. Every one
    // must reach far memory before any is answered, one per in-flight entry.
    for (int page = 0; page < 8; page++) begin
      address = address_of(0, 21'(450 + page), 4'd4, 6'(page * 7));
      u_far.held_lines[address[39:6]] = 1'b1;
      read_line(address);
    end
    begin
      longint start;
      start = now;
      while (u_far.held_reads() < 8 && now - start < 4000) begin
        @(negedge clk);
      end
      $display("latency: slice 0 has %0d page misses at far memory together", u_far.held_reads());
      if (u_far.held_reads() < 8) begin
        fail($sformatf("latency: only %0d of 8 page misses of slice 0 reached far memory",
                       u_far.held_reads()));
      end
    end
    u_far.held_lines.delete();
    settle(20);

    // Sector misses on eight frames of every slice at once, their sectors kept back. Each
    // probe finds its line invalid and turns into a single-sector read, one per entry.
    for (int s = 0; s < SLICE_COUNT; s++) begin
      for (int frame = 0; frame < 8; frame++) begin
        bit [20:0] index;
        index = 21'(460 + frame);
        preload_page(s, index, 4'd5, ~(64'd1 << 9), '0);
        address = address_of(s, index, 4'd5, 6'd9);
        u_far.held_lines[address[39:6]] = 1'b1;
        read_line(address);
      end
    end
    begin
      longint start;
      start = now;
      while (u_far.held_reads() < 8 * SLICE_COUNT && now - start < 4000) begin
        @(negedge clk);
      end
      $display("latency: %0d sector misses at far memory together", u_far.held_reads());
      if (u_far.held_reads() < 8 * SLICE_COUNT) begin
        fail($sformatf("latency: only %0d of %0d sector misses reached far memory",
                       u_far.held_reads(), 8 * SLICE_COUNT));
      end
    end
    u_far.held_lines.delete();
    settle(20);

    // older writes in upper slots against a younger read of their line
    slot_order(0, 6, 21'd480);
    slot_order_held(7, 5, 21'd488);
    adjacent_sets();
    both_ways_held();
    frame_order_without_credits();
    frame_order_behind_write(0, 6);
    frame_order_behind_write(1, 0);
    frame_order_behind_write(2, 1);
    write_on_last_sector();

    $display("FIGURE hit_cmd_cycles %0d", hit_worst);
    $display("FIGURE fill_rsp_cycles %0d", fill_worst);
    if (hit_worst > HIT_CMD_LIMIT) begin
      fail($sformatf("hit to near command takes %0d cycles, limit %0d", hit_worst, HIT_CMD_LIMIT));
    end
    if (fill_worst > FILL_RSP_LIMIT) begin
      fail($sformatf("critical sector to response takes %0d cycles, limit %0d", fill_worst,
                     FILL_RSP_LIMIT));
    end

    // the pipeline tables fix both paths to the cycle
    if (hit_best != HIT_CMD_CYCLES || hit_worst != HIT_CMD_CYCLES) begin
      fail($sformatf("hit to near command takes %0d to %0d cycles, specified %0d", hit_best,
                     hit_worst, HIT_CMD_CYCLES));
    end
    if (fill_best != FILL_RSP_CYCLES || fill_worst != FILL_RSP_CYCLES) begin
      fail($sformatf("critical sector to response takes %0d to %0d cycles, specified %0d",
                     fill_best, fill_worst, FILL_RSP_CYCLES));
    end
  endtask

  // An older partial write sits in the given slot of a slice while its merge read is slow,
  // and the slots below it have emptied. A younger read of its line takes a lower slot and
  // must still wait for the write.
  task automatic slot_order(int slice, int slot, bit [20:0] index);
    bit [45:0] line;
    int base;
    longint start;
    preload_page(slice, index, 4'd2, '1, 64'h00FF);
    preload_page(slice, index + 21'd1, 4'd2, '1, '0);
    line = address_of(slice, index, 4'd2, 6'd13);
    read_line(address_of(slice, index, 4'd2, 6'd0));
    read_line(address_of(slice, index + 21'd1, 4'd2, 6'd0));
    settle(20);

    // a full write makes the line known valid on chip, so the partial write merges at once
    write_line(line);
    settle(20);
    gap_percent = 0;

    // fast reads in the lower slots, then the write with a slow merge read
    base = near_reads[slice];
    for (int i = 0; i < slot; i++) begin
      read_line(address_of(slice, index + 21'd1, 4'd2, 6'(10 + i)));
    end
    start = now;
    while (near_reads[slice] < base + slot && now - start < 2000) begin
      @(negedge clk);
    end
    near_read_latency_min = 150;
    near_read_latency_max = 150;
    write_part(line);
    while (near_reads[slice] < base + slot + 1 && now - start < 2000) begin
      @(negedge clk);
    end
    near_read_latency_min = 12;
    near_read_latency_max = 24;
    while (records.size() > 1 && now - start < 2000) begin
      @(negedge clk);
    end
    if (records.size() != 1) begin
      fail($sformatf("latency: slot %0d of slice %0d not set up for the ordering case", slot, slice));
    end

    // the younger read
    read_line(line);
    drain();
    $display("latency: slice %0d, write in slot %0d before a younger read", slice, slot);
  endtask

  // The same with the write held on a sector that far memory keeps back, so it is still
  // waiting for its lookup when the younger read repeats its own. The lower slots hold reads
  // of another sector of the page, which is kept back too until the write is in its slot.
  task automatic slot_order_held(int slice, int slot, bit [20:0] index);
    bit [45:0] line;
    bit [45:0] blocker;
    longint start;
    line = address_of(slice, index, 4'd2, 6'd13);
    blocker = address_of(slice, index, 4'd2, 6'd20);
    u_far.held_lines[blocker[39:6]] = 1'b1;
    u_far.held_lines[line[39:6]] = 1'b1;
    gap_percent = 0;
    for (int i = 0; i < slot; i++) begin
      read_line(blocker);
    end
    write_part(line);

    // free the lower slots once the write has its own
    start = now;
    do @(negedge clk); while (pending_requests.size() > 0 || host_req_valid);
    repeat (40) @(posedge clk);
    u_far.held_lines.delete(blocker[39:6]);
    while (records.size() > 1 && now - start < 4000) begin
      @(negedge clk);
    end
    if (records.size() != 1) begin
      fail($sformatf("latency: slot %0d of slice %0d not set up for the held ordering case", slot,
                     slice));
    end

    // the younger read, then the held sector
    read_line(line);
    do @(negedge clk); while (pending_requests.size() > 0 || host_req_valid);
    repeat (30) @(posedge clk);
    u_far.held_lines.delete();
    drain();
    $display("latency: slice %0d, held write in slot %0d before a younger read", slice, slot);
  endtask

  // A write that updates the metadata of an even set, then a read of the odd set above it two
  // cycles later, when the write's update is still on its way into the macros. The odd set
  // holds another page with the same metadata tag and dirty lines, which the read must see.
  // Both frames are brought on chip after another frame of their set, so they sit in way 1.
  task automatic adjacent_sets();
    int saved_gap;
    int saved_ready;
    saved_gap = gap_percent;
    saved_ready = rsp_ready_percent;
    preload_page(0, 21'd352, 4'd3, '0, '0);
    preload_page(0, 21'd353, 4'd3, '0, '0);
    preload_page(0, 21'd96, 4'd1, '1, '0);
    preload_page(0, 21'd97, 4'd2, '1, '1);
    read_line(address_of(0, 21'd352, 4'd3, 6'd0));
    read_line(address_of(0, 21'd353, 4'd3, 6'd0));
    settle(20);
    read_line(address_of(0, 21'd96, 4'd1, 6'd0));
    read_line(address_of(0, 21'd97, 4'd2, 6'd0));
    settle(20);
    gap_percent = 0;
    rsp_ready_percent = 100;
    for (int round = 0; round < 6; round++) begin
      write_line(address_of(0, 21'd96, 4'd1, 6'(10 + round)));
      for (int i = 0; i < round % 3; i++) begin
        read_line(address_of(0, 21'd96, 4'd1, 6'(30 + round)));
      end
      read_line(address_of(0, 21'd97, 4'd2, 6'(20 + round)));
      drain();
    end
    gap_percent = saved_gap;
    rsp_ready_percent = saved_ready;
    $display("latency: adjacent sets done");
  endtask

  // Page misses on two frames of each of two sets in slice 0, their critical sectors kept
  // back, so both ways of both sets stay held. Both way-0 frames open first, so the way-1
  // frames take the third and fourth in-flight entries. A metadata miss on a third frame of
  // each set must then wait without a near command until an entry of its set retires.
  task automatic both_ways_held();
    bit [20:0] sets[2];
    bit [45:0] address;
    longint start;
    sets = '{21'd120, 21'd121};
    settle(20);
    gap_percent = 0;
    for (int way = 0; way < 2; way++) begin
      foreach (sets[k]) begin
        address = address_of(0, sets[k] + 21'(way * 256), 4'd5, 6'(3 + 2 * k + way));
        u_far.held_lines[address[39:6]] = 1'b1;
        read_line(address);
      end
    end
    start = now;
    while (u_far.held_reads() < 4 && now - start < 2000) begin
      @(negedge clk);
    end
    if (u_far.held_reads() < 4) begin
      fail($sformatf("latency: only %0d of 4 page misses on two full sets reached far memory",
                     u_far.held_reads()));
    end

    // the third frames, watched while their sets stay full
    near_quiet_slice = 0;
    near_quiet_reason = "while both ways of its set are held by open entries";
    near_quiet_frames.delete();
    foreach (sets[k]) begin
      near_quiet_frames.push_back(sets[k] + 21'd512);
    end
    near_quiet_armed = 1'b1;
    foreach (sets[k]) begin
      read_line(address_of(0, sets[k] + 21'd512, 4'd5, 6'd40));
    end
    do @(negedge clk); while (pending_requests.size() > 0 || host_req_valid);
    repeat (150) @(posedge clk);
    near_quiet_armed = 1'b0;
    u_far.held_lines.delete();
    drain();
    $display("latency: third frames waited on two full sets");
  endtask

  // An older read hit in slot 3 of slice 0 waits for near credits, which come back only
  // after 400 cycles. A younger page miss on its frame then takes slot 2 and must not open
  // its entry, and so must not reach far memory, before the read has issued its near command.
  // Sector misses held by far memory keep slots 0 to 2 taken while the older read arrives.
  task automatic frame_order_without_credits();
    bit [20:0] frame;
    bit [20:0] other;
    bit [45:0] blocker;
    bit [45:0] spare;
    longint start;
    frame = 21'd140;
    other = 21'd143;
    preload_page(0, frame, 4'd3, '1, '0);
    preload_page(0, other, 4'd3, '1, '0);
    preload_page(0, 21'd141, 4'd3, ~(64'd1 << 9), '0);
    preload_page(0, 21'd142, 4'd3, ~(64'd1 << 9), '0);
    read_line(address_of(0, frame, 4'd3, 6'd0));
    read_line(address_of(0, other, 4'd3, 6'd0));
    settle(20);

    // slots 0 to 2
    gap_percent = 0;
    blocker = address_of(0, 21'd141, 4'd3, 6'd9);
    spare = address_of(0, 21'd142, 4'd3, 6'd9);
    u_far.held_lines[blocker[39:6]] = 1'b1;
    u_far.held_lines[spare[39:6]] = 1'b1;
    read_line(blocker);
    read_line(blocker);
    read_line(spare);
    start = now;
    while ((u_far.held_reads() < 2 || !near_idle()) && now - start < 2000) begin
      @(negedge clk);
    end

    // use up the credits with full-line writes to another frame
    near_credit_delay_min = 400;
    near_credit_delay_max = 400;
    for (int sector = 1; sector <= NEAR_CMD_CREDITS; sector++) begin
      write_line(address_of(0, other, 4'd3, 6'(sector)));
    end
    do @(negedge clk);
    while ((pending_requests.size() > 0 || host_req_valid || records.size() > 3) && now - start < 3000);
    repeat (20) @(posedge clk);

    // the older read in slot 3, then slot 2 freed for the page miss
    near_watch_addr = {1'b0, frame, 6'd0, 6'd0};
    near_watch_cycle = -1;
    near_watch_slice = 0;
    read_line(address_of(0, frame, 4'd3, 6'd0));
    do @(negedge clk); while (pending_requests.size() > 0 || host_req_valid);
    repeat (20) @(posedge clk);
    u_far.held_lines.delete(spare[39:6]);
    while (records.size() > 3 && now - start < 4000) begin
      @(negedge clk);
    end
    if (records.size() != 3 || near_watch_cycle >= 0) begin
      fail("latency: slice 0 not set up for the frame order case without credits");
    end
    u_far.read_watch_page = {4'd4, frame_of(0, frame)};
    u_far.read_watch_cycle = -1;
    u_far.read_watch_armed = 1'b1;
    read_line(address_of(0, frame, 4'd4, 6'd5));
    do @(negedge clk); while (pending_requests.size() > 0 || host_req_valid);
    repeat (100) @(posedge clk);
    near_credit_delay_min = 1;
    near_credit_delay_max = 4;
    u_far.held_lines.delete();
    drain();
    near_watch_slice = -1;
    u_far.read_watch_armed = 1'b0;
    if (u_far.read_watch_cycle < 0) begin
      fail("latency: page miss behind a read waiting for credits never reached far memory");
    end else if (near_watch_cycle < 0 || near_watch_cycle > u_far.read_watch_cycle) begin
      fail($sformatf("latency: page miss reached far memory in cycle %0d, before the older read of its frame issued its near command (%s)",
                     u_far.read_watch_cycle,
                     (near_watch_cycle < 0) ? "never seen" : $sformatf("cycle %0d", near_watch_cycle)));
    end
    $display("latency: frame order without credits, near read in cycle %0d, far read in cycle %0d",
             near_watch_cycle, u_far.read_watch_cycle);
  endtask

  // Older reads of a third page wait on their frame's page miss, which a writeback
  // acknowledgement that far memory keeps back holds open. A younger full-line write to the
  // filling page then passes on a landed sector and waits in the given slot for a near
  // credit, which returns only after 400 cycles. Far memory acknowledges, the entry retires,
  // and the oldest read becomes a page miss of its own, which must not open its entry, and
  // so must not reach far memory, before the write has issued its near command (DR-21).
  task automatic frame_order_behind_write(int slice, int slot);
    bit [20:0] frame;
    bit [20:0] other;
    bit [20:0] spare;
    bit [45:0] blocker;
    longint start;
    int calm;
    int older;
    frame = 21'd600;
    other = 21'd601;
    spare = 21'd602;
    preload_page(slice, frame, 4'd1, '1, 64'h8);
    preload_page(slice, other, 4'd1, '1, '0);
    read_line(address_of(slice, frame, 4'd1, 6'd0));
    read_line(address_of(slice, other, 4'd1, 6'd0));
    settle(20);

    // the page miss to page 2, open until far memory acknowledges its writeback
    u_far.hold_write_acks = 1'b1;
    read_line(address_of(slice, frame, 4'd2, 6'd0));
    drain();
    start = now;
    calm = 0;
    while (calm < 30 && now - start < 4000) begin
      @(negedge clk);
      calm = (u_far.outstanding() == 1 && u_far.writes_owed() == 1 && near_idle()) ? calm + 1 : 0;
    end

    // a sector miss keeps slot 0 while the older read takes slot 1
    if (slot == 0) begin
      preload_page(slice, spare, 4'd5, ~(64'd1 << 9), '0);
      blocker = address_of(slice, spare, 4'd5, 6'd9);
      u_far.held_lines[blocker[39:6]] = 1'b1;
      read_line(blocker);
      while (u_far.held_reads() < 1 && now - start < 6000) begin
        @(negedge clk);
      end
    end
    older = (slot == 0) ? 1 : slot;
    for (int i = 0; i < older; i++) begin
      read_line(address_of(slice, frame, 4'd3, 6'(1 + i)));
    end

    // use up the near credits with full-line writes to another frame
    near_credit_delay_min = 400;
    near_credit_delay_max = 400;
    for (int sector = 1; sector <= NEAR_CMD_CREDITS; sector++) begin
      write_line(address_of(slice, other, 4'd1, 6'(sector)));
    end
    do @(negedge clk);
    while ((pending_requests.size() > 0 || host_req_valid || records.size() > older + int'(slot == 0))
           && now - start < 8000);
    if (slot == 0) begin
      u_far.held_lines.delete();
      while (records.size() > older && now - start < 8000) begin
        @(negedge clk);
      end
      repeat (10) @(posedge clk);
    end

    // the younger write, on landed sector 7 of page 2
    write_watch_addr = {1'b0, frame, 6'd7, 6'd0};
    write_watch_cycle = -1;
    write_watch_slice = slice;
    u_far.read_watch_page = {4'd3, frame_of(slice, frame)};
    u_far.read_watch_cycle = -1;
    u_far.read_watch_armed = 1'b1;
    write_line(address_of(slice, frame, 4'd2, 6'd7));
    do @(negedge clk); while (pending_requests.size() > 0 || host_req_valid);
    repeat (30) @(posedge clk);
    if (records.size() != older + 1 || write_watch_cycle >= 0 || u_far.writes_owed() != 1) begin
      fail($sformatf("latency: slice %0d not set up for the write in slot %0d ahead of a page miss",
                     slice, slot));
    end
    u_far.hold_write_acks = 1'b0;
    repeat (100) @(posedge clk);
    near_credit_delay_min = 1;
    near_credit_delay_max = 4;
    drain();
    write_watch_slice = -1;
    u_far.read_watch_armed = 1'b0;
    if (u_far.read_watch_cycle < 0 || write_watch_cycle < 0) begin
      fail($sformatf("latency: slice %0d, page miss or write in slot %0d not seen (far read %0d, near write %0d)",
                     slice, slot, u_far.read_watch_cycle, write_watch_cycle));
    end else if (u_far.read_watch_cycle < write_watch_cycle) begin
      fail($sformatf("latency: slice %0d, page miss reached far memory in cycle %0d, before the younger write in slot %0d issued its near command in cycle %0d",
                     slice, u_far.read_watch_cycle, slot, write_watch_cycle));
    end
    $display("latency: slice %0d, write in slot %0d, near write in cycle %0d, page miss at far memory in cycle %0d",
             slice, slot, write_watch_cycle, u_far.read_watch_cycle);
  endtask

  // Reads of lines that a probe left unknown on chip, in the slot above the held ones and the
  // next. A read whose line proves invalid repeats its lookup as a probe. The next request
  // in that slot is a plain read, so when it waits behind an older read of its line and
  // repeats its lookup, it still takes one near read of the line, with no probe first.
  task automatic unknown_line_reads(int slot, bit [20:0] index);
    int base;
    preload_page(0, index, 4'd7, ~(64'd1 << 33), '0);
    read_line(address_of(0, index, 4'd7, 6'd0));
    quiet_with_held(slot);

    // sector 33 is invalid in near memory, so its read in the upper slot ends as a sector miss
    read_line(address_of(0, index, 4'd7, 6'd1));
    read_line(address_of(0, index, 4'd7, 6'd33));
    quiet_with_held(slot);

    // two reads of one unknown line, the younger one held behind the older
    base = near_reads[0];
    read_line(address_of(0, index, 4'd7, 6'd2));
    read_line(address_of(0, index, 4'd7, 6'd2));
    quiet_with_held(slot);
    expect_equal($sformatf("latency: near reads for two reads of an unknown valid line in slots %0d and %0d",
                           slot, slot + 1), near_reads[0] - base, 2);
  endtask

  // A page fill in each way of set 236 of slice 0, with a full-line write waiting on the
  // sector that far memory keeps back until last. The write repeats its lookup right behind
  // the metadata update of the retiring entry, and the page must then stay complete on chip:
  // a read of another sector is a hit with one near read and no far read.
  task automatic write_on_last_sector();
    for (int way = 0; way < 2; way++) begin
      bit [20:0] index;
      bit [45:0] last;
      int near_before;
      int far_before;
      index = 21'(236 + way * 256);
      last = address_of(0, index, 4'd2, 6'd50);
      u_far.held_lines[last[39:6]] = 1'b1;
      read_line(address_of(0, index, 4'd2, 6'd0));
      write_line(last);
      quiet_with_held(1);
      u_far.held_lines.delete();
      drain();
      settle(20);

      near_before = near_reads[0];
      far_before = u_far.reads;
      read_line(address_of(0, index, 4'd2, 6'd20));
      drain();
      expect_equal($sformatf("latency: near reads for a hit after a write on the last sector of a fill in way %0d",
                             way), near_reads[0] - near_before, 1);
      expect_equal($sformatf("latency: far reads for a hit after a write on the last sector of a fill in way %0d",
                             way), u_far.reads - far_before, 0);
      read_line(last);
      drain();
    end
    $display("latency: writes on the last sector of two fills done");
  endtask

  // wait until only the held reads of the blocking line are open, and all else is quiet
  task automatic quiet_with_held(int held);
    longint start;
    int calm;
    start = now;
    calm = 0;
    while (calm < 30) begin
      @(negedge clk);
      if (pending_requests.size() == 0 && !host_req_valid && records.size() == held
          && u_far.outstanding() == ((held > 0) ? 1 : 0) && near_idle() && !far_req_valid
          && !(|near_cmd_valid)) begin
        calm++;
      end else begin
        calm = 0;
      end
      if (now - start > 5000) begin
        fail($sformatf("latency: slice 0 not quiet with %0d slots held", held));
        list_outstanding();
        finish_run();
      end
    end
  endtask

  // page, sector and metadata misses with writeback
  task automatic test_misses();
    int slices[4];
    slices = '{0, 2, 5, 7};
    power_up();

    // fill a page with full and partial writes
    foreach (slices[k]) begin
      for (int sector = 0; sector < 4; sector++) begin
        write_line(address_of(slices[k], 21'(40 + k), 4'd1, 6'(sector)));
        write_part(address_of(slices[k], 21'(40 + k), 4'd1, 6'(sector + 4)));
      end
      for (int sector = 0; sector < 8; sector++) begin
        read_line(address_of(slices[k], 21'(40 + k), 4'd1, 6'(sector)));
      end
    end
    drain();
    $display("misses: pages written");

    // evict it with another page, then bring it back from far memory
    foreach (slices[k]) begin
      read_line(address_of(slices[k], 21'(40 + k), 4'd2, 6'd5));
      write_part(address_of(slices[k], 21'(40 + k), 4'd2, 6'd6));
    end
    drain();
    foreach (slices[k]) begin
      for (int sector = 0; sector < 8; sector++) begin
        read_line(address_of(slices[k], 21'(40 + k), 4'd1, 6'(sector)));
      end
    end
    drain();
    $display("misses: pages evicted and read back");

    // sector misses on a page with only its even sectors valid
    for (int s = 1; s < 4; s += 2) begin
      preload_page(s, 21'(60 + s), 4'd4, 64'h5555_5555_5555_5555, 64'h1111_1111_1111_1111);
      for (int sector = 0; sector < 12; sector++) begin
        read_line(address_of(s, 21'(60 + s), 4'd4, 6'(sector)));
      end
      write_part(address_of(s, 21'(60 + s), 4'd4, 6'd17));
      write_line(address_of(s, 21'(60 + s), 4'd4, 6'd19));
      read_line(address_of(s, 21'(60 + s), 4'd4, 6'd17));
    end
    drain();
    $display("misses: sector misses done");

    // metadata misses: four frames of one set
    preload_page(4, 21'd70, 4'd0, '1, 64'hF0);
    preload_page(4, 21'd326, 4'd1, '1, 64'h0F);
    for (int round = 0; round < 3; round++) begin
      for (int k = 0; k < 4; k++) begin
        bit [45:0] address;
        address = address_of(4, 21'(70 + k * 256), 4'(k), 6'(round * 3 + k));
        if (k == 3) begin
          write_part(address);
        end else begin
          read_line(address);
        end
      end
    end
    drain();
    $display("misses: metadata misses done");

    flush_and_check_far();
  endtask

  // requests that meet on one line, frame or set
  task automatic test_collisions();
    bit [45:0] address;
    power_up();
    gap_percent = 0;

    // one line, missing and then resident
    address = address_of(1, 21'd500, 4'd3, 6'd9);
    for (int round = 0; round < 2; round++) begin
      repeat (24) random_access(address);
      drain();
    end
    $display("collisions: same line done");

    // two pages on one frame
    for (int i = 0; i < 32; i++) begin
      random_access(address_of(2, 21'd510, (i % 2) ? 4'd5 : 4'd6, 6'(i % 5)));
    end
    drain();
    $display("collisions: same frame done");

    // three frames 8 MB apart in one set, misses in a row
    for (int round = 0; round < 3; round++) begin
      for (int k = 0; k < 3; k++) begin
        address = address_of(3, 21'd520, 4'd0, 6'(round)) + 46'(k) * 46'h80_0000;
        if (slice_of(address) != 3) begin
          fail("collisions: 8 MB stride left the slice");
        end
        if (round == 1) begin
          write_part(address);
        end else begin
          read_line(address);
        end
      end
    end
    drain();
    $display("collisions: three arrays done");

    // Case (a): hits still waiting for near credits, then a page miss on their frame.
    preload_page(4, 21'd530, 4'd7, '1, 64'h00FF);
    read_line(address_of(4, 21'd530, 4'd7, 6'd0));
    settle(20);
    near_credit_delay_min = 30;
    near_credit_delay_max = 40;
    near_read_latency_min = 30;
    near_read_latency_max = 40;
    for (int i = 0; i < 3; i++) begin
      read_line(address_of(4, 21'd530, 4'd7, 6'(3 + i)));
      write_part(address_of(4, 21'd530, 4'd7, 6'(10 + i)));
    end
    read_line(address_of(4, 21'd530, 4'd8, 6'd3));
    read_line(address_of(4, 21'd530, 4'd7, 6'd4));
    write_part(address_of(4, 21'd530, 4'd7, 6'd11));
    drain();
    near_credit_delay_min = 1;
    near_credit_delay_max = 4;
    near_read_latency_min = 12;
    near_read_latency_max = 24;
    $display("collisions: case (a) done");

    // Case (a) again in slice 0, with one to six older requests ahead of the page miss, so
    // the requests it must wait for sit in different slots. Reading the written lines back
    // afterwards refills the old page from far memory.
    for (int round = 0; round < 6; round++) begin
      bit [20:0] index;
      index = 21'(560 + round);
      preload_page(0, index, 4'd7, '1, 64'h0F0F);
      read_line(address_of(0, index, 4'd7, 6'd0));
      settle(20);
      near_credit_delay_min = 30;
      near_credit_delay_max = 40;
      near_read_latency_min = 30;
      near_read_latency_max = 40;
      for (int i = 0; i <= round; i++) begin
        if (i % 2 == 0) begin
          write_part(address_of(0, index, 4'd7, 6'(10 + i)));
        end else begin
          read_line(address_of(0, index, 4'd7, 6'(3 + i)));
        end
      end
      read_line(address_of(0, index, 4'd8, 6'd3));
      write_part(address_of(0, index, 4'd7, 6'd20));
      drain();
      near_credit_delay_min = 1;
      near_credit_delay_max = 4;
      near_read_latency_min = 12;
      near_read_latency_max = 24;
      for (int i = 0; i <= round; i++) begin
        read_line(address_of(0, index, 4'd7, 6'(10 + i)));
      end
      read_line(address_of(0, index, 4'd7, 6'd20));
      drain();
    end
    $display("collisions: case (a) in slice 0 done");

    // Case (b): requests to the old and the new page while the new page fills.
    u_far.delay_min = 150;
    u_far.delay_max = 250;
    preload_page(5, 21'd540, 4'd1, '1, 64'hFFFF);
    read_line(address_of(5, 21'd540, 4'd1, 6'd0));
    settle(20);
    read_line(address_of(5, 21'd540, 4'd2, 6'd20));
    for (int i = 0; i < 8; i++) begin
      read_line(address_of(5, 21'd540, 4'd1, 6'(i)));
      read_line(address_of(5, 21'd540, 4'd2, 6'(20 + i)));
      write_part(address_of(5, 21'd540, 4'd2, 6'(30 + i)));
    end
    drain();
    u_far.delay_min = 20;
    u_far.delay_max = 80;
    $display("collisions: case (b) done");

    // Case (c): a failed sector keeps its frame occupied after the metadata entry is dropped.
    address = address_of(6, 21'd550, 4'd2, 6'd7);
    model().poison(address[39:6]);
    read_line(address_of(6, 21'd550, 4'd2, 6'd0));
    settle(20);
    write_line(address_of(6, 21'd550, 4'd2, 6'd1));
    write_part(address_of(6, 21'd550, 4'd2, 6'd2));
    read_line(address);
    drain();
    read_line(address_of(6, 21'd806, 4'd3, 6'd0));
    read_line(address_of(6, 21'd1062, 4'd3, 6'd0));
    settle(20);
    read_line(address_of(6, 21'd550, 4'd4, 6'd7));
    settle(20);
    read_line(address_of(6, 21'd550, 4'd2, 6'd1));
    read_line(address_of(6, 21'd550, 4'd2, 6'd2));
    drain();
    $display("collisions: case (c) done");

    // Case (d): more writes to missing pages in one slice than the line buffer has lines.
    u_far.delay_min = 100;
    u_far.delay_max = 200;
    for (int sector = 0; sector < 5; sector++) begin
      for (int f = 0; f < 8; f++) begin
        address = address_of(7, 21'(600 + f), 4'(f), 6'(sector * 3));
        if ((sector + f) % 2 == 0) begin
          write_line(address);
        end else begin
          write_part(address);
        end
      end
    end
    drain();
    u_far.delay_min = 20;
    u_far.delay_max = 80;
    $display("collisions: case (d) done");

    flush_and_check_far();
  endtask

  // far read errors
  task automatic test_far_error();
    bit [45:0] address;
    int failing[3];
    failing = '{2, 5, 9};
    power_up();

    // failing sectors 2, 5 and 9 of one page in four slices, sector 40 kept back
    for (int s = 0; s < 4; s++) begin
      foreach (failing[i]) begin
        address = address_of(s, 21'(90 + s), 4'd3, 6'(failing[i]));
        model().poison(address[39:6]);
      end
      address = address_of(s, 21'(94 + s), 4'd3, 6'd4);
      model().poison(address[39:6]);
      address = address_of(s, 21'(90 + s), 4'd3, 6'd40);
      u_far.held_lines[address[39:6]] = 1'b1;
    end
    for (int s = 0; s < 4; s++) begin
      read_line(address_of(s, 21'(90 + s), 4'd3, 6'd0));
      read_line(address_of(s, 21'(90 + s), 4'd3, 6'd2));
      read_line(address_of(s, 21'(90 + s), 4'd3, 6'd5));
      write_part(address_of(s, 21'(90 + s), 4'd3, 6'd5));
      write_line(address_of(s, 21'(90 + s), 4'd3, 6'd9));
      read_line(address_of(s, 21'(90 + s), 4'd3, 6'd9));
      read_line(address_of(s, 21'(90 + s), 4'd3, 6'd2));
    end
    drain();
    $display("far_error: failing sectors in a filled page done");

    // Meet the failed sectors again while sector 40 keeps each entry open. The entry has
    // landed them with an error, so both requests must fail.
    for (int s = 0; s < 4; s++) begin
      read_line(address_of(s, 21'(90 + s), 4'd3, 6'd2));
      write_part(address_of(s, 21'(90 + s), 4'd3, 6'd5));
    end
    do @(negedge clk); while (pending_requests.size() > 0 || host_req_valid);
    repeat (300) @(posedge clk);
    u_far.held_lines.delete();
    drain();
    $display("far_error: failed sectors met in open entries done");

    // the critical sector itself fails
    for (int s = 0; s < 4; s++) begin
      read_line(address_of(s, 21'(94 + s), 4'd3, 6'd4));
      read_line(address_of(s, 21'(94 + s), 4'd3, 6'd6));
      write_part(address_of(s, 21'(94 + s), 4'd3, 6'd4));
    end
    drain();
    $display("far_error: failing critical sectors done");

    // a partial write held on a failing sector during a slow fill
    u_far.delay_min = 100;
    u_far.delay_max = 150;
    address = address_of(4, 21'd98, 4'd5, 6'd33);
    model().poison(address[39:6]);
    read_line(address_of(4, 21'd98, 4'd5, 6'd0));
    write_part(address);
    read_line(address);
    write_line(address_of(4, 21'd98, 4'd5, 6'd34));
    drain();
    u_far.delay_min = 20;
    u_far.delay_max = 80;

    flush_and_check_far();

    // the written-back line has lost its poison, the others keep it
    read_line(address_of(0, 21'd90, 4'd3, 6'd9));
    read_line(address_of(0, 21'd90, 4'd3, 6'd2));
    drain();
  endtask

  // cache_enable at 0 and addresses out of range
  task automatic test_disabled();
    int far_before;
    int near_before;
    int errors_before;
    bit [31:0] value;
    power_up(1'b0);

    // registers
    expect_register(REG_ID, ID_VALUE, "ID");
    reg_write(REG_ID, 32'h0);
    expect_register(REG_ID, ID_VALUE, "ID after a write");
    expect_register(12'h018, 32'h0, "unused offset");
    expect_register(12'h0FC, 32'h0, "unused offset");
    expect_register(12'h140, 32'h0, "unused offset");
    expect_register(12'hFFC, 32'h0, "unused offset");
    expect_register(REG_CONTROL, 32'h0, "CONTROL after reset");
    reg_read(REG_STATUS, value);
    if (value[STATUS_ENABLED] || !value[STATUS_READY]) begin
      fail($sformatf("STATUS after reset reads %h", value));
    end

    // every request fails while cache_enable is 0
    preload_page(0, 21'd10, 4'd1, '1, '0);
    far_before = far_activity();
    near_before = near_activity();
    errors_before = error_count;
    for (int i = 0; i < 40; i++) begin
      random_access(address_of(i % SLICE_COUNT, 21'(10 + i), 4'd1, 6'(i)));
    end
    settle(50);
    expect_equal("error responses while disabled", error_count - errors_before, 40);
    expect_equal("far requests while disabled", far_activity(), far_before);
    expect_equal("near commands while disabled", near_activity(), near_before);
    $display("disabled: requests refused while cache_enable is 0");

    // enabled, warm reads succeed
    set_enable(1'b1);
    for (int i = 0; i < 8; i++) begin
      read_line(address_of(0, 21'd10, 4'd1, 6'(i)));
    end
    settle(50);

    // addresses above 1 TB fail and touch nothing
    far_before = far_activity();
    near_before = near_activity();
    errors_before = error_count;
    for (int i = 0; i < 32; i++) begin
      bit [45:0] address;
      address = address_of(i % SLICE_COUNT, 21'(10 + i), 4'd1, 6'(i));
      address[45:40] = 6'($urandom_range(62) + 1);
      random_access(address);
    end
    settle(50);
    expect_equal("error responses out of range", error_count - errors_before, 32);
    expect_equal("far requests out of range", far_activity(), far_before);
    expect_equal("near commands out of range", near_activity(), near_before);
    $display("disabled: addresses out of range refused");

    // cache_enable back to 0, then 1 again
    set_enable(1'b0);
    far_before = far_activity();
    near_before = near_activity();
    for (int i = 0; i < 16; i++) begin
      random_access(address_of(i % SLICE_COUNT, 21'(10 + i), 4'd1, 6'(i)));
    end
    settle(50);
    expect_equal("far requests after disable", far_activity(), far_before);
    expect_equal("near commands after disable", near_activity(), near_before);
    set_enable(1'b1);
    for (int i = 0; i < 64; i++) begin
      random_access(address_of(i % SLICE_COUNT, 21'(10 + i % 4), 4'd1, 6'(i % 8)));
    end
    drain();
    flush_and_check_far();
  endtask

  // check the MBIST result registers and pins after a run
  task automatic check_mbist_result(bit [47:0] expected);
    bit [31:0] low;
    bit [31:0] high;
    bit [31:0] status;
    reg_read(REG_RESULT0, low);
    reg_read(REG_RESULT1, high);
    reg_read(REG_STATUS, status);
    if ({high[15:0], low} != expected || high[31:16] != 16'd0) begin
      fail($sformatf("MBIST result %h_%h, expected %h", high, low, expected));
    end
    if (!status[STATUS_MBIST_DONE] || status[STATUS_MBIST_BUSY]
        || status[STATUS_MBIST_FAIL] != (expected != 0)) begin
      fail($sformatf("STATUS after MBIST reads %h", status));
    end
    if (mbist_done !== 1'b1 || mbist_fail !== (expected != 0)) begin
      fail($sformatf("MBIST pins done %b fail %b", mbist_done, mbist_fail));
    end
  endtask

  // MBIST from APB with traffic in flight, then from the pin
  // requests offered while a run started from the pin is going on
  bit mbist_traffic_start = 1'b0;

  initial begin
    wait (mbist_traffic_start);
    wait (mbist_done === 1'b0);
    mbist_window = 1'b1;
    expect_far_ready = 1'b0;
    for (int i = 0; i < 20; i++) begin
      random_access(pick_hot());
    end
    wait (mbist_done === 1'b1);
    mbist_window = 1'b0;
  end

  task automatic test_mbist();
    longint start;
    int cycles;
    build_hot(2, 1, 8);
    power_up();
    preload_page(0, 21'd700, 4'd0, '1, 64'hFF);
    preload_page(3, 21'd701, 4'd0, '1, 64'hF0F0);

    // start from APB while requests are in flight
    for (int i = 0; i < 200; i++) begin
      random_access(pick_hot());
    end
    wait (accepted_count >= 60);
    expect_far_ready = 1'b0;
    reg_write(REG_CONTROL, 32'h3);
    start = now;
    wait_status(STATUS_MBIST_DONE, 1'b1, 1000, "MBIST done");
    $display("mbist: APB run done %0d cycles after the CONTROL write", mbist_done_rose - start);
    check_mbist_result('0);
    reg_write(REG_CONTROL, 32'h1);
    wait_core_ready();
    drain();

    // start from the pin, with requests offered during the run
    settle(50);
    @(posedge clk);
    #(clk_period_ns * 0.37);
    mbist_start = 1'b1;
    start = now;
    mbist_traffic_start = 1'b1;
    while (now - start < 3 * MBIST_CYCLE_LIMIT && mbist_done_rose <= start) begin
      @(posedge clk);
    end
    repeat (2) @(posedge clk);
    mbist_window = 1'b0;
    if (mbist_done_rose <= start) begin
      fail("mbist: no mbist_done after a start from the pin");
    end else begin
      cycles = int'(mbist_done_rose - start);
      $display("FIGURE mbist_cycles %0d", cycles);
      if (cycles > MBIST_CYCLE_LIMIT) begin
        fail($sformatf("MBIST takes %0d cycles, limit %0d", cycles, MBIST_CYCLE_LIMIT));
      end
    end
    check_mbist_result('0);

    // Keep the pin high through the sweep and some traffic. Only a rising edge starts a run,
    // so mbist_done must stay high.
    start = now;
    wait_core_ready();
    for (int i = 0; i < 8; i++) begin
      read_line(pick_hot());
    end
    drain();
    repeat (50) @(posedge clk);
    if (mbist_done !== 1'b1 || mbist_done_fell > start) begin
      fail("mbist: a pin held high started another run");
    end
    $display("mbist: pin held high for %0d cycles after the run, no new run", now - start);
    mbist_start = 1'b0;
    repeat (8) @(posedge clk);
    drain_with_writebacks_owed();

    // near memory still holds its lines afterwards
    for (int i = 0; i < 200; i++) begin
      random_access(pick_hot());
    end
    drain();
    flush_and_check_far();
  endtask

  // Start from the pin while slice 0 waits for writeback acknowledgements. The slice is not
  // idle until they arrive, so the test must not start and far_rsp_ready must stay high.
  task automatic drain_with_writebacks_owed();
    longint start;
    int calm;
    int owed;
    u_far.write_delay_extra = 2500;
    read_line(address_of(0, 21'd700, 4'd5, 6'd3));
    drain();

    // wait for the fill to end with only writes owed
    start = now;
    calm = 0;
    while (calm < 40 && now - start < 4000) begin
      @(negedge clk);
      if (u_far.outstanding() == u_far.writes_owed() && u_far.writes_owed() > 0 && near_idle()
          && !far_req_valid && !(|near_cmd_valid)) begin
        calm++;
      end else begin
        calm = 0;
      end
    end
    owed = u_far.writes_owed();
    if (owed == 0) begin
      fail("mbist: no writeback left unacknowledged before the start from the pin");
    end
    $display("mbist: start from the pin with %0d writebacks unacknowledged", owed);

    // pulse the pin and watch the test part of the run
    expect_far_ready = 1'b0;
    @(posedge clk);
    #(clk_period_ns * 0.37);
    mbist_start = 1'b1;
    start = now;
    wait (mbist_done === 1'b0 || now - start > 2 * MBIST_CYCLE_LIMIT);
    mbist_window = 1'b1;
    if (u_far.writes_owed() > 0) begin
      fail($sformatf("mbist: test started %0d cycles after the pin with %0d writebacks unacknowledged",
                     now - start, u_far.writes_owed()));
    end
    wait (mbist_done === 1'b1 || now - start > 3 * MBIST_CYCLE_LIMIT);
    mbist_window = 1'b0;
    mbist_start = 1'b0;
    u_far.write_delay_extra = 0;
    if (mbist_done !== 1'b1) begin
      fail("mbist: no mbist_done after the start behind writebacks");
    end
    $display("mbist: second run from the pin done %0d cycles after it", now - start);
    check_mbist_result('0);
    wait_core_ready();
  endtask

  // one macro made to fail
  task automatic test_mbist_fail();
    int macro;
    string stuck;
    if (!$value$plusargs("mbist_expect=%d", macro) || !$value$plusargs("mbist_stuck=%s", stuck)) begin
      fail("mbist_fail needs +mbist_stuck=NAME and +mbist_expect=MACRO");
      return;
    end
    $display("mbist_fail: macro %0d made to fail through %s", macro, stuck);
    power_up();
    expect_far_ready = 1'b0;
    reg_write(REG_CONTROL, 32'h3);
    wait_status(STATUS_MBIST_DONE, 1'b1, 1000, "MBIST done");
    check_mbist_result(48'(1) << macro);
    reg_write(REG_CONTROL, 32'h1);
  endtask

  // core reset alone in mid-traffic
  task automatic test_reset_core();
    bit [31:0] value;
    build_hot(3, 2, 6);
    power_up();
    preload_page(1, 21'd700, 4'd0, '1, 64'hFF00);
    preload_page(6, 21'd956, 4'd1, '1, 64'h00FF);
    for (int i = 0; i < 250; i++) begin
      random_access(pick_hot());
    end
    wait (accepted_count >= 120);
    gap_percent = 0;
    pulse_core_reset(CORE_RESET_CYCLES);

    // the request offered in the first cycle after the reset waits for the sweep
    @(posedge clk);
    if (host_req_valid !== 1'b1) begin
      fail("reset_core: no request offered in the first cycle after the reset");
    end
    gap_percent = 20;
    wait_core_ready();
    expect_register(REG_CONTROL, 32'h1, "CONTROL after a core reset");
    reg_read(REG_STATUS, value);
    if (value[STATUS_ENABLED]) begin
      fail("reset_core: core enabled straight after a core reset");
    end
    drain();
    $display("reset_core: requests after the reset answered, %0d errors so far", error_count);

    // writing 1 again does not enable the core
    reg_write(REG_CONTROL, 32'h1);
    repeat (60) @(posedge clk);
    reg_read(REG_STATUS, value);
    if (value[STATUS_ENABLED]) begin
      fail("reset_core: core enabled by writing 1 without 0 first");
    end
    for (int i = 0; i < 8; i++) begin
      random_access(pick_hot());
    end
    drain();

    // 0 then 1 enables it, and far memory holds the data
    set_enable(1'b0);
    set_enable(1'b1);
    for (int i = 0; i < 120; i++) begin
      random_access(pick_hot());
    end
    drain();
    flush_and_check_far();
  endtask

  // APB reset alone in mid-traffic and in mid-transfer
  task automatic test_reset_apb();
    bit [31:0] value;
    int accepted_before;
    build_hot(3, 2, 6);
    power_up();
    preload_page(2, 21'd700, 4'd0, '1, 64'hFF00);
    for (int i = 0; i < 100; i++) begin
      random_access(pick_hot());
    end
    do @(negedge clk); while (pending_requests.size() > 0 || host_req_valid);

    // only reads while cache_enable may be changing
    enable_uncertain = 1'b1;
    for (int i = 0; i < 200; i++) begin
      read_line(pick_hot());
    end
    accepted_before = accepted_count;
    start_apb_reset(0, 1);
    reg_read(REG_STATUS, value);
    wait (!apb_reset_busy);

    // an access in the first cycle after the reset
    expect_register(REG_ID, ID_VALUE, "ID right after the APB reset");
    if (accepted_count == accepted_before) begin
      fail("reset_apb: the core stopped taking requests during the APB reset");
    end
    expect_register(REG_CONTROL, 32'h0, "CONTROL after the APB reset");
    wait_status(STATUS_ENABLED, 1'b0, 50, "core disabled after the APB reset");
    core_enabled = 1'b0;
    set_enable(1'b1);
    drain();
    enable_uncertain = 1'b0;
    $display("reset_apb: traffic recovered");

    for (int i = 0; i < 100; i++) begin
      random_access(pick_hot());
    end
    drain();
    flush_and_check_far();

    // A read of ID cut short by presetn in its access phase: its setup phase has loaded apb_prdata
    // with ID, and the reset must clear it (the APB port check above). No traffic follows, so the
    // core may see cache_enable fall.
    start_apb_reset(0, 2);
    reg_read(REG_ID, value);
    wait (!apb_reset_busy);
    expect_register(REG_ID, ID_VALUE, "ID after an APB reset in the access phase");
    $display("reset_apb: reset in the access phase of a read done");
  endtask

  // bring both domains back to a known state after a reset
  task automatic recover(string what, int requests, bit handshake);
    bit [31:0] value;
    wait (rst_n === 1'b1 && presetn === 1'b1);
    wait_core_ready();
    expect_register(REG_ID, ID_VALUE, {"ID after ", what});

    // the snapshot handshake still completes
    if (handshake) begin
      check_handshake(what);
    end

    // enable again and check a few requests
    set_enable(1'b0);
    set_enable(1'b1);
    drain();
    enable_uncertain = 1'b0;
    for (int i = 0; i < requests; i++) begin
      random_access(pick_hot());
    end
    drain();
    enable_uncertain = 1'b1;
  endtask

  task automatic check_handshake(string what);
    reg_write(REG_SNAPSHOT, 32'd0);
    wait_status(STATUS_SNAPSHOT, 1'b0, 20, {"snapshot idle after ", what});
    reg_write(REG_SNAPSHOT, 32'd1);
    wait_status(STATUS_SNAPSHOT, 1'b1, 20, {"snapshot ready after ", what});
    reg_write(REG_SNAPSHOT, 32'd0);
    wait_status(STATUS_SNAPSHOT, 1'b0, 20, {"snapshot released after ", what});
  endtask

  // 0 core reset alone, 1 APB reset alone, 2 both together
  task automatic reset_kind(int kind);
    case (kind)
      0: pulse_core_reset(CORE_RESET_CYCLES);
      1: pulse_apb_reset(APB_RESET_CYCLES);
      default: begin
        start_apb_reset(0, 0);
        pulse_core_reset(CORE_RESET_CYCLES);
        wait (!apb_reset_busy);
      end
    endcase
  endtask

  // resets together, overlapping, and in every cycle of a clock-crossing transfer
  task automatic test_reset_both();
    int enable_span;
    int snapshot_span;
    int fine_span;
    enable_span = 28;
    snapshot_span = 48;
    fine_span = 12;

    // Near memory is scrubbed by every core reset, so the traffic stays on two frames to keep
    // the refills short.
    build_hot(1, 1, 4);
    hot = hot[0:7];
    power_up();
    enable_uncertain = 1'b1;

    // together and overlapping, from a random state
    for (int kind = 0; kind < 4; kind++) begin
      for (int i = 0; i < 16; i++) begin
        read_line(pick_hot());
      end
      repeat ($urandom_range(60, 10)) @(posedge clk);
      case (kind)
        0: reset_kind(2);
        1: begin
          start_apb_reset(0, 0);
          repeat (2) @(posedge clk);
          pulse_core_reset(CORE_RESET_CYCLES);
          wait (!apb_reset_busy);
        end
        2: begin
          start_apb_reset(10, 0);
          pulse_core_reset(CORE_RESET_CYCLES);
          wait (!apb_reset_busy);
        end
        default: begin
          pulse_core_reset(CORE_RESET_CYCLES);
          pulse_apb_reset(APB_RESET_CYCLES);
        end
      endcase
      recover($sformatf("overlapping resets, case %0d", kind), 6, 1'b1);
    end
    $display("reset_both: together and overlapping done");

    // Every clk cycle of the first pclk cycles of a cache_enable change, where the core takes
    // the new value, and then every fourth cycle while STATUS follows it back.
    for (int offset = 0; offset < enable_span; offset += (offset < fine_span) ? 1 : 4) begin
      for (int i = 0; i < 4; i++) begin
        read_line(pick_hot());
      end
      reg_write(REG_CONTROL, (offset % 2) ? 32'h1 : 32'h0);
      repeat (offset) @(posedge clk);
      reset_kind(offset % 3);
      recover($sformatf("a reset %0d cycles into a cache_enable change", offset), 2, 1'b0);
    end
    $display("reset_both: cache_enable offsets done");

    // the same over a snapshot handshake
    for (int offset = 0; offset < snapshot_span; offset += (offset < fine_span) ? 1 : 4) begin
      reg_write(REG_SNAPSHOT, 32'd1);
      repeat (offset) @(posedge clk);
      reset_kind((offset + 1) % 3);
      recover($sformatf("a reset %0d cycles into a snapshot", offset), 2, 1'b1);
    end
    $display("reset_both: snapshot offsets done");
    enable_uncertain = 1'b0;
  endtask

  // random mix
  task automatic test_random();
    gap_percent = $urandom_range(50);
    rsp_ready_percent = $urandom_range(100, 40);
    u_far.in_order = 1'($urandom_range(1));
    u_far.delay_min = $urandom_range(40, 5);
    u_far.delay_max = u_far.delay_min + $urandom_range(120);
    u_far.ready_percent = $urandom_range(100, 50);
    u_far.gap_percent = $urandom_range(30);
    near_read_latency_min = $urandom_range(20, 6);
    near_read_latency_max = near_read_latency_min + $urandom_range(30);
    near_credit_delay_max = $urandom_range(12, 1);
    $display("random: gaps %0d%%, response ready %0d%%, far delay %0d..%0d %s, near latency %0d..%0d",
             gap_percent, rsp_ready_percent, u_far.delay_min, u_far.delay_max,
             u_far.in_order ? "in order" : "out of order", near_read_latency_min,
             near_read_latency_max);
    build_hot(3, 2, 8);
    power_up();
    for (int s = 0; s < SLICE_COUNT; s += 3) begin
      preload_page(s, 21'd700, 4'd0, {$urandom, $urandom}, {$urandom, $urandom});
    end
    foreach (hot[i]) begin
      if ($urandom_range(99) < 3 && !model().host_mem.exists(hot[i][39:6])) begin
        model().poison(hot[i][39:6]);
      end
    end
    for (int i = 0; i < 420; i++) begin
      random_access(pick_hot());
    end
    drain();
    same_set_bursts();
    flush_and_check_far();
  endtask

  // Send bursts without gaps to slice 0, on two frames in each of four neighbouring sets,
  // so lookups meet the metadata writes of the requests just ahead (same-set bypass) and of
  // the neighbouring set. One access in eight goes to a third frame or another page tag, to
  // mix in evictions while the other way is held.
  task automatic same_set_bursts();
    bit [45:0] lines[$];
    bit [45:0] others[$];
    int saved_gap;
    saved_gap = gap_percent;
    for (int set = 0; set < 4; set++) begin
      for (int frame = 0; frame < 3; frame++) begin
        bit [20:0] index;
        index = 21'((8 + frame) * 256 + 80 + set);
        preload_page(0, index, 4'd1, '1, {$urandom, $urandom} & {$urandom, $urandom});
        for (int sector = 0; sector < 6; sector++) begin
          if (frame < 2) begin
            lines.push_back(address_of(0, index, 4'd1, 6'(sector * 11)));
          end else begin
            others.push_back(address_of(0, index, 4'd1, 6'(sector * 11)));
          end
          others.push_back(address_of(0, index, 4'd2, 6'(sector * 11)));
        end
      end
    end
    $display("random: same-set bursts on %0d lines of slice 0", lines.size() + others.size());
    gap_percent = 0;
    for (int burst = 0; burst < 6; burst++) begin
      for (int i = 0; i < 24; i++) begin
        if ($urandom_range(7) == 0) begin
          random_access(others[$urandom_range(others.size() - 1)]);
        end else begin
          random_access(lines[$urandom_range(lines.size() - 1)]);
        end
      end
      drain();
    end
    gap_percent = saved_gap;
  endtask

  // Partial write held on a fill while cache_enable falls, refused when the entry retires.
  // Later writes to the slice must still be served.
  localparam int REFUSED_PARTIAL_LIMIT = 4000;

  task automatic test_refused_partial();
    int slice;
    int held_tag;
    int stalls;
    bit [45:0] held;
    bit [45:0] later;
    longint start;

    slice = 2;
    u_far.in_order = 1'b1;
    u_far.gap_percent = 0;
    u_far.ready_percent = 100;
    u_far.delay_min = 200;
    u_far.delay_max = 200;
    gap_percent = 0;
    rsp_ready_percent = 100;
    power_up();

    // page miss on an empty frame, then a partial write to another page of it
    read_line(address_of(slice, 21'd300, 4'd1, 6'd5));
    held = address_of(slice, 21'd300, 4'd4, 6'd9);
    issue_may_fail(1'b1, held, random_line(), 64'hFF);
    wait_sent();
    held_tag = last_tag;
    repeat (40) @(posedge clk);
    set_enable(1'b0);
    $display("refused_partial: cache_enable cleared %0d cycles after the partial write",
             now - last_accept);

    // the write is looked up again when the fill retires, and needs a new entry
    start = now;
    while (records.exists(held_tag) && now - start < REFUSED_PARTIAL_LIMIT) begin
      @(negedge clk);
    end
    if (records.exists(held_tag)) begin
      fail($sformatf("refused_partial: held partial write unanswered %0d cycles after cache_enable fell",
                     now - start));
      list_outstanding();
      finish_run();
      return;
    end
    if (!answer_error[held_tag]) begin
      fail("refused_partial: the held partial write was served, so no refusal was tested");
    end
    $display("refused_partial: held partial write refused in cycle %0d", now);
    set_enable(1'b1);

    // page miss on a second frame, a partial write to another of its pages, then two other slices
    read_line(address_of(slice, 21'd301, 4'd2, 6'd5));
    later = address_of(slice, 21'd301, 4'd7, 6'd9);
    issue(1'b1, later, random_line(), 64'hFF);
    read_line(address_of(slice + 1, 21'd301, 4'd2, 6'd5));
    read_line(address_of(slice + 2, 21'd301, 4'd2, 6'd5));
    start = now;
    stalls = 0;
    while ((pending_requests.size() > 0 || host_req_valid || records.size() > 0)
           && now - start < REFUSED_PARTIAL_LIMIT) begin
      @(negedge clk);
      stalls += int'(host_req_valid && !host_req_ready);
    end
    if (unanswered(1'b1, later)) begin
      fail($sformatf("refused_partial: partial write to slice %0d unanswered %0d cycles after it was sent, with host_req_ready low for %0d of them",
                     slice, now - start, stalls));
      list_outstanding();
      finish_run();
      return;
    end
    $display("refused_partial: later requests answered within %0d cycles", now - start);
    drain();
    flush_and_check_far();
  endtask

  // Read hits on four cached pages of one slice, full-line writes to empty frames and page
  // misses on others, while CONTROL[0] is written 0 and 1 in turn. A write that reaches the
  // slice after it has seen cache_enable fall is refused there, and must change no line.
  localparam int REFUSED_FULL_REQUESTS = 1000;

  bit enable_toggle_run = 1'b0;
  bit enable_toggle_busy = 1'b0;
  int enable_toggle_count;

  initial begin
    forever begin
      wait (enable_toggle_run);
      enable_toggle_busy = 1'b1;
      enable_toggle_count = 0;
      while (enable_toggle_run) begin
        reg_write(REG_CONTROL, 32'(enable_toggle_count % 2));
        enable_toggle_count++;
      end
      enable_toggle_busy = 1'b0;
    end
  end

  task automatic test_refused_full();
    int slice;
    int choice;
    int reads;
    bit [20:0] fresh;
    bit [45:0] address;
    bit [45:0] written[$];
    longint start;

    slice = 4;
    u_far.in_order = 1'b1;
    u_far.gap_percent = 0;
    u_far.ready_percent = 100;
    u_far.delay_min = 30;
    u_far.delay_max = 30;
    near_read_latency_min = 6;
    near_read_latency_max = 10;
    gap_percent = 0;
    rsp_ready_percent = 100;
    power_up();

    // four pages to read
    for (int k = 0; k < 4; k++) begin
      preload_page(slice, 21'(600 + k), 4'd1, '1, 64'h5555_5555_5555_5555);
      read_line(address_of(slice, 21'(600 + k), 4'd1, 6'd0));
    end
    drain();

    // Send each request close to its turn, so the mix meets the changes of cache_enable as
    // they come. Every write and miss takes an empty frame of its own.
    fresh = 21'd1600;
    reads = 0;
    enable_toggle_run = 1'b1;
    start = now;
    $display("refused_full: mix started in cycle %0d", now);
    for (int i = 0; i < REFUSED_FULL_REQUESTS; i++) begin
      while (pending_requests.size() >= 2) begin
        @(negedge clk);
      end
      choice = $urandom_range(99);
      if (choice < 70) begin
        address = address_of(slice, 21'(600 + $urandom_range(3)), 4'd1, 6'($urandom_range(31)));
        issue_may_fail(1'b0, address, random_line(), '0);
        reads++;
        continue;
      end
      address = address_of(slice, fresh, 4'd2, 6'($urandom_range(63)));
      fresh++;
      if (choice < 85) begin
        written.push_back(address);
        issue_may_fail(1'b1, address, random_line(), '1);
      end else begin
        issue_may_fail(1'b0, address, random_line(), '0);
      end
    end
    wait_sent();
    enable_toggle_run = 1'b0;
    wait (!enable_toggle_busy);
    $display("refused_full: %0d requests (%0d reads of cached lines) in %0d cycles, CONTROL written %0d times, %0d error responses",
             REFUSED_FULL_REQUESTS, reads, now - start, enable_toggle_count, error_count);
    drain();
    set_enable(1'b1);

    // every cached line, and every write that was served
    reads = 0;
    foreach (written[i]) begin
      if (model().host_mem.exists(written[i][39:6])) begin
        read_line(written[i]);
        reads++;
      end
    end
    for (int k = 0; k < 4; k++) begin
      for (int sector = 0; sector < 32; sector++) begin
        read_line(address_of(slice, 21'(600 + k), 4'd1, 6'(sector)));
      end
    end
    drain();
    $display("refused_full: 128 cached lines and %0d of %0d written lines read back", reads,
             written.size());
  endtask

  // A steady stream of page misses in one slice, with far memory answering in order. Every
  // request must be answered within STREAM_WAIT_LIMIT cycles, among them a read of the last
  // sector of a later page miss and a write to another page of its frame.
  localparam int STREAM_DEPTH = 5;
  localparam int STREAM_WARM_CYCLES = 1000;
  localparam int STREAM_WAIT_LIMIT = 15000;

  typedef struct {
    bit write;
    bit [45:0] address;
    longint sent;
    string what;
    bit late;
  } watched_t;

  task automatic test_miss_stream();
    int slice;
    int misses;
    int stream;
    int late;
    bit [20:0] next_frame;
    bit [45:0] address;
    watched_t watched[$];
    longint start;
    longint group_sent;
    longint group_done;
    longint longest;

    slice = 6;
    u_far.in_order = 1'b1;
    u_far.gap_percent = 0;
    u_far.ready_percent = 100;
    u_far.delay_min = 150;
    u_far.delay_max = 150;
    gap_percent = 0;
    rsp_ready_percent = 100;
    power_up();

    // Run until the watched requests and the stream misses sent before them are answered, or
    // until the watched requests are over the limit.
    next_frame = 21'd1024;
    misses = 0;
    late = 0;
    start = now;
    group_sent = -1;
    group_done = -1;
    longest = 0;
    while (group_sent < 0 || (now - group_sent <= STREAM_WAIT_LIMIT
                              && (group_done < 0 || watched[0].sent <= group_done))) begin

      // drop what has been answered, and report what is over the limit
      stream = 0;
      for (int i = watched.size() - 1; i >= 0; i--) begin
        if (!unanswered(watched[i].write, watched[i].address)) begin
          if (watched[i].what != "stream miss") begin
            $display("miss_stream: %s answered %0d cycles after it was sent", watched[i].what,
                     now - watched[i].sent);
          end else if (now - watched[i].sent > longest) begin
            longest = now - watched[i].sent;
          end
          watched.delete(i);
          continue;
        end
        if (!watched[i].late && now - watched[i].sent >= STREAM_WAIT_LIMIT) begin
          fail($sformatf("miss_stream: %s (%s) unanswered %0d cycles after it was sent, limit %0d",
                         watched[i].what, describe_line(watched[i].write, watched[i].address),
                         now - watched[i].sent, STREAM_WAIT_LIMIT));
          watched[i].late = 1'b1;
          late++;
        end
        stream += int'(watched[i].what == "stream miss");
      end

      // keep the stream full
      while (stream < STREAM_DEPTH) begin
        address = address_of(slice, next_frame, 4'd1, 6'($urandom_range(63)));
        read_line(address);
        watched.push_back('{1'b0, address, now, "stream miss", 1'b0});
        next_frame++;
        misses++;
        stream++;
      end

      // a page miss, the last sector of its page and a write to another page of the frame
      if (group_sent < 0 && now - start >= STREAM_WARM_CYCLES) begin
        address = address_of(slice, 21'd900, 4'd1, 6'd0);
        read_line(address);
        watched.push_back('{1'b0, address, now, "read of sector 0", 1'b0});
        address[11:6] = 6'd63;
        read_line(address);
        watched.push_back('{1'b0, address, now, "read of sector 63", 1'b0});
        address = address_of(slice, 21'd900, 4'd2, 6'd20);
        write_line(address);
        watched.push_back('{1'b1, address, now, "write to another page of the frame", 1'b0});
        group_sent = now;
        $display("miss_stream: page miss, its sector 63 and a write to another page sent in cycle %0d, %0d stream misses so far",
                 now, misses);
      end
      if (group_sent >= 0 && group_done < 0 && watched.size() == stream) begin
        group_done = now;
      end
      @(negedge clk);
    end
    if (late > 0) begin
      list_outstanding();
      finish_run();
      return;
    end
    $display("miss_stream: %0d stream misses sent, the longest answered after %0d cycles, stream stopped",
             misses, longest);
    drain();
  endtask

  // Read hits to one cached page, offered at every clk edge to one slice for HIT_STREAM_CYCLES
  // cycles with host_rsp_ready high. Hits return from near memory faster than the response
  // path takes them, so responses wait in the request slots, and each read must still be
  // answered within HIT_WAIT_LIMIT cycles of its acceptance.
  localparam int HIT_STREAM_CYCLES = 8000;
  localparam int HIT_WAIT_LIMIT = 400;

  task automatic test_hit_stream();
    int slice;
    int saved_min;
    int saved_max;
    int reads;
    int late;
    longint start;
    longint longest;
    bit [20:0] index;

    slice = 2;
    index = 21'd700;
    saved_min = near_read_latency_min;
    saved_max = near_read_latency_max;
    near_read_latency_min = 10;
    near_read_latency_max = 10;
    gap_percent = 0;
    rsp_ready_percent = 100;
    power_up();

    // cache every sector of the page
    preload_page(slice, index, 4'd3, '1, '0);

    // keep a read waiting at the pins in every cycle, and watch the age of each accepted one
    reads = 0;
    late = 0;
    longest = 0;
    start = now;
    while (now - start < HIT_STREAM_CYCLES) begin
      while (pending_requests.size() < 2) begin
        read_line(address_of(slice, index, 4'd3, 6'($urandom_range(63))));
        reads++;
      end
      foreach (records[tag]) begin
        if (now - records[tag].accepted > longest) begin
          longest = now - records[tag].accepted;
        end
        if (now - records[tag].accepted == HIT_WAIT_LIMIT + 1) begin
          fail($sformatf("hit_stream: %s, tag %0d, unanswered %0d cycles after its acceptance, limit %0d",
                         describe_line(1'b0, records[tag].request.address), tag,
                         now - records[tag].accepted, HIT_WAIT_LIMIT));
          late++;
        end
      end
      @(negedge clk);
    end
    $display("hit_stream: %0d reads offered in %0d cycles, the longest wait %0d cycles, %0d over the limit",
             reads, HIT_STREAM_CYCLES, longest, late);
    drain();
    near_read_latency_min = saved_min;
    near_read_latency_max = saved_max;
  endtask

  // Full-line writes to one cached page, offered at every clk edge to one slice for
  // WRITE_STREAM_CYCLES cycles, with near memory returning one command credit every 40 cycles.
  // Sector misses that far memory answers after 7,000 cycles hold slots 1 to 5 and 7, so the writes
  // take turns in slots 0 and 6, and a write that refills slot 0 is ready again before the next
  // credit. Each must still be answered within WRITE_WAIT_LIMIT cycles of its acceptance.
  localparam int WRITE_STREAM_CYCLES = 8000;
  localparam int WRITE_WAIT_LIMIT = 1500;

  task automatic test_write_stream();
    int slice;
    int saved_min;
    int saved_max;
    int writes;
    int late;
    longint start;
    longint longest;
    bit [20:0] index;

    slice = 3;
    index = 21'd710;
    saved_min = near_credit_delay_min;
    saved_max = near_credit_delay_max;
    near_credit_delay_min = 1;
    near_credit_delay_max = 1;
    u_far.in_order = 1'b1;
    u_far.gap_percent = 0;
    u_far.ready_percent = 100;
    u_far.delay_min = 7000;
    u_far.delay_max = 7000;
    gap_percent = 0;
    rsp_ready_percent = 100;
    power_up();

    // cache every sector of the page
    preload_page(slice, index, 4'd5, '1, '0);

    // fill slots 0 to 7 in order: hits in slots 0 and 6, sector misses in the others
    for (int k = 0; k < 8; k++) begin
      if (k == 0 || k == 6) begin
        read_line(address_of(slice, index, 4'd5, 6'(k)));
      end else begin
        preload_page(slice, 21'(720 + k), 4'd1, ~64'd1, '0);
        read_line(address_of(slice, 21'(720 + k), 4'd1, 6'd0));
      end
    end
    wait_sent();
    repeat (100) @(negedge clk);
    near_credit_spacing = 40;

    // keep a write waiting at the pins in every cycle, and watch the age of each accepted one
    writes = 0;
    late = 0;
    longest = 0;
    start = now;
    while (now - start < WRITE_STREAM_CYCLES) begin
      while (pending_requests.size() < 2) begin
        write_line(address_of(slice, index, 4'd5, 6'($urandom_range(63))));
        writes++;
      end
      foreach (records[tag]) begin
        if (!records[tag].request.write) begin
          continue;
        end
        if (now - records[tag].accepted > longest) begin
          longest = now - records[tag].accepted;
        end
        if (now - records[tag].accepted == WRITE_WAIT_LIMIT + 1) begin
          fail($sformatf("write_stream: %s, tag %0d, unanswered %0d cycles after its acceptance, limit %0d",
                         describe_line(1'b1, records[tag].request.address), tag,
                         now - records[tag].accepted, WRITE_WAIT_LIMIT));
          late++;
        end
      end
      @(negedge clk);
    end
    $display("write_stream: %0d writes offered in %0d cycles, the longest wait %0d cycles, %0d over the limit",
             writes, WRITE_STREAM_CYCLES, longest, late);
    drain();
    near_credit_delay_min = saved_min;
    near_credit_delay_max = saved_max;
    near_credit_spacing = 1;
  endtask

  // Failing MBIST run, then a core reset, which must clear every slice's fail bits
  task automatic test_mbist_reset();
    string stuck;
    int macro;
    bit [47:0] expected;
    bit [31:0] value;
    if (!$value$plusargs("mbist_stuck=%s", stuck)) begin
      fail("mbist_reset needs +mbist_stuck=u_sector_way1, or a single macro with +mbist_expect");
      return;
    end

    // one named macro, or macro 3 of every slice
    expected = '0;
    if ($value$plusargs("mbist_expect=%d", macro)) begin
      expected[macro] = 1'b1;
    end else begin
      for (int s = 0; s < SLICE_COUNT; s++) begin
        expected[6 * s + 3] = 1'b1;
      end
    end
    if (!probe_bound) begin
      $display("mbist_reset: no probes bound, slice mbist_fail outputs not checked");
    end
    mbist_clear_reset_seen = 1'b0;
    mbist_clear_armed = 1'b1;
    power_up();

    // a run in which the expected macros fail
    mbist_clear_armed = 1'b0;
    expect_far_ready = 1'b0;
    reg_write(REG_CONTROL, 32'h3);
    wait_status(STATUS_MBIST_DONE, 1'b1, 1000, "MBIST done");
    check_mbist_result(expected);
    for (int s = 0; s < SLICE_COUNT; s++) begin
      if (probe_bound && probe_mbist_fail[s] !== expected[6 * s +: 6]) begin
        fail($sformatf("mbist_reset: slice %0d mbist_fail is %b after the run, expected %b", s,
                       probe_mbist_fail[s], expected[6 * s +: 6]));
      end
    end
    $display("mbist_reset: run done with macros %h failing", expected);

    // core reset, watched from its first edge
    repeat (20) @(posedge clk);
    mbist_clear_reset_seen = 1'b0;
    mbist_clear_armed = 1'b1;
    pulse_core_reset(CORE_RESET_CYCLES);
    wait_core_ready();
    reg_read(REG_STATUS, value);
    if (value[STATUS_MBIST_FAIL:STATUS_MBIST_BUSY] != 3'b000) begin
      fail($sformatf("mbist_reset: STATUS reads %h after the core reset", value));
    end
    expect_register(REG_RESULT0, 32'h0, "MBIST_RESULT0 after the core reset");
    expect_register(REG_RESULT1, 32'h0, "MBIST_RESULT1 after the core reset");
    if (mbist_done !== 1'b0 || mbist_fail !== 1'b0) begin
      fail($sformatf("mbist_reset: MBIST pins done %b fail %b after the core reset", mbist_done,
                     mbist_fail));
    end
    repeat (50) @(posedge clk);
    mbist_clear_armed = 1'b0;
    $display("mbist_reset: results clear after the core reset");

    // a second run reports the same macros
    expect_far_ready = 1'b0;
    reg_write(REG_CONTROL, 32'h1);
    reg_write(REG_CONTROL, 32'h3);
    wait_status(STATUS_MBIST_DONE, 1'b1, 1000, "MBIST done");
    check_mbist_result(expected);
    reg_write(REG_CONTROL, 32'h1);
    $display("mbist_reset: second run reports the same macros");
  endtask

  // Start each run in a process of its own. Called from one process, every task was
  // inlined into one function that took the C++ compiler 13 minutes.
  int run_index = 0;
  bit run_finished = 1'b0;

  initial begin
    wait (run_index == 1);
    test_workload();
    run_finished = 1'b1;
  end

  initial begin
    wait (run_index == 2);
    test_latency();
    run_finished = 1'b1;
  end

  initial begin
    wait (run_index == 3);
    test_misses();
    run_finished = 1'b1;
  end

  initial begin
    wait (run_index == 4);
    test_collisions();
    run_finished = 1'b1;
  end

  initial begin
    wait (run_index == 5);
    test_far_error();
    run_finished = 1'b1;
  end

  initial begin
    wait (run_index == 6);
    test_disabled();
    run_finished = 1'b1;
  end

  initial begin
    wait (run_index == 7);
    test_mbist();
    run_finished = 1'b1;
  end

  initial begin
    wait (run_index == 8);
    test_mbist_fail();
    run_finished = 1'b1;
  end

  initial begin
    wait (run_index == 9);
    test_reset_core();
    run_finished = 1'b1;
  end

  initial begin
    wait (run_index == 10);
    test_reset_apb();
    run_finished = 1'b1;
  end

  initial begin
    wait (run_index == 11);
    test_reset_both();
    run_finished = 1'b1;
  end

  initial begin
    wait (run_index == 12);
    test_random();
    run_finished = 1'b1;
  end

  initial begin
    wait (run_index == 13);
    test_refused_partial();
    run_finished = 1'b1;
  end

  initial begin
    wait (run_index == 14);
    test_refused_full();
    run_finished = 1'b1;
  end

  initial begin
    wait (run_index == 15);
    test_miss_stream();
    run_finished = 1'b1;
  end

  initial begin
    wait (run_index == 16);
    test_mbist_reset();
    run_finished = 1'b1;
  end

  initial begin
    wait (run_index == 17);
    test_hit_stream();
    run_finished = 1'b1;
  end

  initial begin
    wait (run_index == 18);
    test_write_stream();
    run_finished = 1'b1;
  end

  initial begin
    string test;
    int seed;
    int parts[$];
    host_req_valid = 1'b0;
    host_req_data = '0;
    host_rsp_ready = 1'b0;
    core_enabled = 1'b0;
    enable_uncertain = 1'b0;
    expect_far_ready = 1'b0;
    mbist_window = 1'b0;
    accepted_count = 0;
    answered_count = 0;
    error_count = 0;
    last_answer = 0;
    last_accept = 0;
    now = 0;
    reset_release = 0;
    near_watch_cycle = -1;
    far_watch_cycle = -1;
    far_watch_armed = 1'b0;
    measuring = 1'b0;
    mbist_done_fell = -1;
    mbist_done_rose = -1;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if (!$value$plusargs("test=%s", test)) begin
      test = "random";
    end
    $display("test %s, seed %0d, clk period %0.3f ns", test, seed, clk_period_ns);

    // Some runs go on with a second or third part after a fresh power-up, because the sign-off
    // bench takes at most twelve runs. Each part touches slices or pages of its own.
    case (test)
      "workload": parts = {1};
      "latency": parts = {2, 17, 18};
      "misses": parts = {3, 15};
      "collisions": parts = {4};
      "far_error": parts = {5};
      "disabled": parts = {6, 13, 14};
      "mbist": parts = {7};
      "mbist_fail": parts = {8, 16};
      "reset_core": parts = {9};
      "reset_apb": parts = {10};
      "reset_both": parts = {11};
      "random": parts = {12};
      "refused_partial": parts = {13};
      "refused_full": parts = {14};
      "miss_stream": parts = {15};
      "mbist_reset": parts = {16};
      "hit_stream": parts = {17};
      "write_stream": parts = {18};
      default: fail($sformatf("unknown test %s", test));
    endcase

    // run the parts in turn, every request of one answered before the next
    foreach (parts[i]) begin
      if (i > 0) begin
        drain();
        if (records.size() != 0) begin
          fail($sformatf("%0d requests never answered before part %0d", records.size(), i + 1));
        end
        $display("part %0d of %0d", i + 1, parts.size());
      end
      run_finished = 1'b0;
      run_index = parts[i];
      wait (run_finished);
    end

    drain();
    if (records.size() != 0) begin
      fail($sformatf("%0d requests never answered", records.size()));
    end
    finish_run();
  end

endmodule
