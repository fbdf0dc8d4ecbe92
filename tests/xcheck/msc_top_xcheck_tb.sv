// Unknown outputs after reset

`timescale 1ns/1ps

`ifndef XCHECK_DUT
`define XCHECK_DUT msc_top
`endif

module msc_top_xcheck_tb;

  localparam int SLICES = 8;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int APB_RESET_CYCLES = 4;
  localparam int RUN_CYCLES = 600;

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

  `XCHECK_DUT dut (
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

  bit core_checked = 1'b0;
  bit apb_checked = 1'b0;
  int samples = 0;
  int unknown_count = 0;
  int core_edges = 0;
  int ready_cycle = -1;
  string reported [string];

  // Report each signal once, at its first unknown sample
  function automatic void flag(string name);
    unknown_count++;
    if (!reported.exists(name)) begin
      reported[name] = "";
      $display("xcheck: %0t ps: %s is unknown", $time, name);
    end
  endfunction

  function automatic void check_core();
    if ($isunknown(host_req_ready)) flag("host_req_ready");
    if ($isunknown(host_rsp_valid)) flag("host_rsp_valid");
    if ($isunknown(host_rsp_error)) flag("host_rsp_error");
    if ($isunknown(far_req_valid)) flag("far_req_valid");
    if ($isunknown(far_rsp_ready)) flag("far_rsp_ready");
    if ($isunknown(mbist_done)) flag("mbist_done");
    if ($isunknown(mbist_fail)) flag("mbist_fail");
    for (int s = 0; s < SLICES; s++) begin
      if ($isunknown(near_cmd_valid[s])) flag($sformatf("near_cmd_valid[%0d]", s));
      if ($isunknown(near_wr_valid[s])) flag($sformatf("near_wr_valid[%0d]", s));
    end

    // payloads count only while their valid is high
    if (host_rsp_valid === 1'b1 && $isunknown({host_rsp_tag, host_rsp_data}))
      flag("host_rsp_tag or host_rsp_data with host_rsp_valid");
    if (far_req_valid === 1'b1 && $isunknown(far_req_data))
      flag("far_req_data with far_req_valid");
    for (int s = 0; s < SLICES; s++) begin
      if (near_cmd_valid[s] === 1'b1 && $isunknown({near_cmd_write[s], near_cmd_addr[34*s +: 34]}))
        flag($sformatf("near_cmd_write or near_cmd_addr of slice %0d with near_cmd_valid", s));
      if (near_wr_valid[s] === 1'b1 && $isunknown({near_wr_data[128*s +: 128], near_wr_meta[4*s +: 4]}))
        flag($sformatf("near_wr_data or near_wr_meta of slice %0d with near_wr_valid", s));
    end
  endfunction

  function automatic void check_apb();
    if ($isunknown(apb_pready)) flag("apb_pready");
    if ($isunknown(apb_pslverr)) flag("apb_pslverr");
    if (apb_psel && apb_penable && apb_pready === 1'b1 && !apb_pwrite && $isunknown(apb_prdata))
      flag("apb_prdata at a read's completion");
  endfunction

  // sample in the middle of each clk cycle, which also sees every pclk cycle
  always @(negedge clk) begin
    if (core_checked) check_core();
    if (apb_checked) check_apb();
    if (core_checked || apb_checked) samples++;
  end

  always @(posedge clk) begin
    core_edges++;
    if (rst_n && ready_cycle < 0 && host_req_ready === 1'b1) ready_cycle = core_edges;
  end

  // one APB read, held until pready
  task automatic apb_read(input logic [11:0] address);
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_paddr <= address;
    apb_pwrite <= 1'b0;
    @(posedge pclk);
    apb_penable <= 1'b1;
    do @(posedge pclk); while (apb_pready !== 1'b1);
    $display("xcheck: APB read of 0x%03h returned 0x%08h", address, apb_prdata);
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  // core reset, minimum length
  initial begin : core_reset
    logic four_state_probe;
    if (!$isunknown(four_state_probe)) $fatal(1, "xcheck: the simulator is not four-state");
    #1 rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    core_checked = 1'b1;
    $display("xcheck: %0t ps: rst_n held for %0d clk cycles, checking core outputs", $time, CORE_RESET_CYCLES);
    @(negedge clk);
    rst_n = 1'b1;
    core_edges = 0;
  end

  // APB reset, minimum length, then two reads
  initial begin : apb_reset
    #1 presetn = 1'b0;
    repeat (APB_RESET_CYCLES) @(posedge pclk);
    apb_checked = 1'b1;
    $display("xcheck: %0t ps: presetn held for %0d pclk cycles, checking APB outputs", $time, APB_RESET_CYCLES);
    #2 presetn = 1'b1;
    repeat (2) @(posedge pclk);
    apb_read(12'h000);
    apb_read(12'h008);
  end

  // verdict
  initial begin : verdict
    wait (core_checked && rst_n);
    repeat (RUN_CYCLES) @(posedge clk);
    if (ready_cycle >= 0) $display("xcheck: host_req_ready rose %0d clk cycles after rst_n rose", ready_cycle);
    else $display("xcheck: host_req_ready did not rise within %0d clk cycles", RUN_CYCLES);
    if (!apb_checked) $error("xcheck: the APB reset never completed");
    if (unknown_count != 0) begin
      $error("xcheck: FAIL, %0d unknown samples in %0d signals over %0d samples", unknown_count, reported.num(), samples);
    end else begin
      $display("xcheck: PASS, no unknown control output in %0d samples", samples);
    end
    $finish;
  end

endmodule
