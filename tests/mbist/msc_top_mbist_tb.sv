// MBIST of the top netlist

`timescale 1ns/1ps

module msc_top_mbist_tb;

  localparam int SLICES = 8;
  localparam int MACROS = 48;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int READY_POLLS = 100;
  localparam int DONE_POLLS = 20;

  // register offsets and STATUS bits
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_RESULT0 = 12'h010;
  localparam logic [11:0] REG_RESULT1 = 12'h014;
  localparam int STATUS_READY = 1;
  localparam int STATUS_MBIST_BUSY = 2;
  localparam int STATUS_MBIST_DONE = 3;
  localparam int STATUS_MBIST_FAIL = 4;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;

  // host and far ports
  logic                   host_req_valid = 1'b0;
  logic                   host_req_ready;
  logic                   host_req_write = 1'b0;
  logic [45:0]            host_req_addr = '0;
  logic [7:0]             host_req_tag = '0;
  logic [511:0]           host_req_data = '0;
  logic [63:0]            host_req_be = '0;
  logic                   host_rsp_valid;
  logic                   host_rsp_ready = 1'b1;
  logic [7:0]             host_rsp_tag;
  logic [511:0]           host_rsp_data;
  logic                   host_rsp_error;
  logic                   far_req_valid;
  logic                   far_req_ready = 1'b1;
  logic [127:0]           far_req_data;
  logic                   far_rsp_valid = 1'b0;
  logic                   far_rsp_ready;
  logic [127:0]           far_rsp_data = '0;

  // near ports
  logic [SLICES-1:0]      near_cmd_valid;
  logic [SLICES-1:0]      near_cmd_write;
  logic [SLICES*34-1:0]   near_cmd_addr;
  logic [SLICES-1:0]      near_cmd_credit = '0;
  logic [SLICES-1:0]      near_wr_valid;
  logic [SLICES*128-1:0]  near_wr_data;
  logic [SLICES*4-1:0]    near_wr_meta;
  logic [SLICES-1:0]      near_rd_valid = '0;
  logic [SLICES*128-1:0]  near_rd_data = '0;
  logic [SLICES*4-1:0]    near_rd_meta = '0;

  // APB and test ports
  logic                   apb_psel = 1'b0;
  logic                   apb_penable = 1'b0;
  logic                   apb_pwrite = 1'b0;
  logic [11:0]            apb_paddr = '0;
  logic [31:0]            apb_pwdata = '0;
  logic [31:0]            apb_prdata;
  logic                   apb_pready;
  logic                   apb_pslverr;
  logic                   test_mode = 1'b0;
  logic                   scan_en = 1'b0;
  logic [31:0]            scan_in = '0;
  logic [31:0]            scan_out;
  logic                   mbist_start = 1'b0;
  logic                   mbist_done;
  logic                   mbist_fail;

  msc_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .host_req_valid(host_req_valid),
    .host_req_ready(host_req_ready),
    .host_req_write(host_req_write),
    .host_req_addr(host_req_addr),
    .host_req_tag(host_req_tag),
    .host_req_data(host_req_data),
    .host_req_be(host_req_be),
    .host_rsp_valid(host_rsp_valid),
    .host_rsp_ready(host_rsp_ready),
    .host_rsp_tag(host_rsp_tag),
    .host_rsp_data(host_rsp_data),
    .host_rsp_error(host_rsp_error),
    .far_req_valid(far_req_valid),
    .far_req_ready(far_req_ready),
    .far_req_data(far_req_data),
    .far_rsp_valid(far_rsp_valid),
    .far_rsp_ready(far_rsp_ready),
    .far_rsp_data(far_rsp_data),
    .near_cmd_valid(near_cmd_valid),
    .near_cmd_write(near_cmd_write),
    .near_cmd_addr(near_cmd_addr),
    .near_cmd_credit(near_cmd_credit),
    .near_wr_valid(near_wr_valid),
    .near_wr_data(near_wr_data),
    .near_wr_meta(near_wr_meta),
    .near_rd_valid(near_rd_valid),
    .near_rd_data(near_rd_data),
    .near_rd_meta(near_rd_meta),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .mbist_start(mbist_start),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail)
  );

  // clocks at 1.2 GHz and 100 MHz
  always #0.4165 clk = ~clk;
  always #5 pclk = ~pclk;

  longint cycle = 0;
  int errors = 0;

  always @(posedge clk) cycle++;

  function automatic void error(string text);
    errors++;
    $display("mbist: ERROR %s", text);
  endfunction

  // one APB read, held until pready
  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    int waited;
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_paddr <= address;
    apb_pwrite <= 1'b0;
    @(posedge pclk);
    apb_penable <= 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < 50);
    if (apb_pready !== 1'b1) error($sformatf("no pready on the read of 0x%03h", address));
    if (apb_pslverr !== 1'b0) error($sformatf("pslverr on the read of 0x%03h", address));
    data = apb_prdata;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  // poll STATUS until a bit is set
  task automatic wait_status(input int bit_index, input int polls, input string what,
                             output logic [31:0] status);
    for (int poll = 0; poll < polls; poll++) begin
      apb_read(REG_STATUS, status);
      if (status[bit_index] === 1'b1) return;
    end
    error($sformatf("STATUS reads 0x%08h, %s not set after %0d reads", status, what, polls));
  endtask

  logic [MACROS-1:0] expected = '0;
  int macro = -1;
  int limit = 16000;

  initial begin : run
    logic [31:0] status;
    logic [31:0] result_low;
    logic [31:0] result_high;
    longint start;
    longint cycles;
    logic [MACROS-1:0] results;

    if ($value$plusargs("mbist_expect=%d", macro)) begin
      if (macro < 0 || macro >= MACROS) begin
        $display("mbist: FAIL macro %0d is not one of the %0d", macro, MACROS);
        $fatal(1);
      end
      expected[macro] = 1'b1;
      $display("mbist: expecting macro %0d (slice %0d, macro %0d) to fail", macro, macro / 6, macro % 6);
    end else begin
      $display("mbist: expecting every macro to pass");
    end
    void'($value$plusargs("mbist_limit=%d", limit));

    // reset both domains
    #1 rst_n = 1'b0;
    presetn = 1'b0;
    repeat (CORE_RESET_CYCLES + 4) @(posedge clk);
    #0.3 presetn = 1'b1;
    #0.2 rst_n = 1'b1;
    wait_status(STATUS_READY, READY_POLLS, "core ready", status);
    $display("mbist: core ready at cycle %0d, STATUS 0x%08h", cycle, status);
    if (mbist_done !== 1'b0 || mbist_fail !== 1'b0) begin
      error($sformatf("pins before the run: mbist_done %b, mbist_fail %b", mbist_done, mbist_fail));
    end

    // Raise the pin inside a cycle, so that the next edge samples it. That edge is
    // cycle 0 of the run, and each cycle is judged at its falling edge to avoid a race
    // with the cycle count.
    @(posedge clk);
    #0.3 mbist_start = 1'b1;
    start = cycle + 1;
    while (mbist_done !== 1'b1 && cycle - start < 3 * limit) begin
      @(negedge clk);
      if (cycle > start && (cycle - start) % 2000 == 0) $display("mbist: cycle %0d of the run", cycle - start);
    end
    cycles = cycle - start;
    if (mbist_done !== 1'b1) begin
      $display("mbist: FAIL no mbist_done within %0d cycles", 3 * limit);
      $fatal(1);
    end
    $display("mbist: mbist_done after %0d cycles, mbist_fail %b", cycles, mbist_fail);
    if (cycles > limit) error($sformatf("run of %0d cycles, over the limit of %0d", cycles, limit));

    // read the results over APB
    wait_status(STATUS_MBIST_DONE, DONE_POLLS, "MBIST done", status);
    apb_read(REG_RESULT0, result_low);
    apb_read(REG_RESULT1, result_high);
    apb_read(REG_STATUS, status);
    $display("mbist: MBIST_RESULT1 0x%08h, MBIST_RESULT0 0x%08h, STATUS 0x%08h", result_high, result_low, status);
    results = {result_high[15:0], result_low};
    for (int m = 0; m < MACROS; m++) begin
      if (results[m] !== 1'b0) $display("mbist: macro %0d reads %b", m, results[m]);
    end
    if ({result_high, result_low} !== {16'd0, expected}) begin
      error($sformatf("results %h_%h, expected %h_%h", result_high, result_low, {16'd0, expected[47:32]},
                      expected[31:0]));
    end
    if (status[STATUS_MBIST_DONE] !== 1'b1 || status[STATUS_MBIST_BUSY] !== 1'b0
        || status[STATUS_MBIST_FAIL] !== (expected != '0)) begin
      error($sformatf("STATUS 0x%08h after the run", status));
    end
    if (mbist_done !== 1'b1 || mbist_fail !== (expected != '0)) begin
      error($sformatf("pins after the run: mbist_done %b, mbist_fail %b", mbist_done, mbist_fail));
    end

    // verdict
    $display("FIGURE mbist_cycles %0d", cycles);
    if (errors != 0) begin
      $display("mbist: FAIL with %0d errors", errors);
      $fatal(1);
    end else if (macro >= 0) begin
      $display("mbist: PASS macro %0d alone failed, %0d cycles", macro, cycles);
    end else begin
      $display("mbist: PASS all %0d macros passed, %0d cycles", MACROS, cycles);
    end
    $finish;
  end

endmodule
