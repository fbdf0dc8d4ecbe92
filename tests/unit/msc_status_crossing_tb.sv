// MBIST status crossing test

module msc_status_crossing_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import msc_pkg::*;

  localparam int MACRO_COUNT = SLICE_COUNT * MACROS_PER_SLICE;
  localparam int FAILING_MACRO = 33;
  localparam realtime DONE_ROUTE = 0.15;
  localparam realtime FAIL_ROUTE = 0.70;
  localparam int RUNS = 160;
  localparam realtime PHASE_STEP = 0.125;
  localparam int READ_LIMIT = 1000;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] RESULT1 = 12'h014;

  // clocks and resets
  logic    clk = 1'b0;
  logic    pclk = 1'b0;
  logic    rst_n = 1'b0;
  logic    presetn = 1'b0;
  bit      align_pending = 1'b0;
  realtime align_phase = 0.0;
  event    aligned;

  initial begin
    forever begin
      #0.417 clk = 1'b1;
      #0.416 clk = 1'b0;
    end
  end

  // restart pclk at a chosen delay after a clk edge
  // A run lasts a fixed number of clk cycles from that edge, so the delay sets where the pclk edges
  // fall around the edge that loads done and fail.
  initial begin
    forever begin
      #5 pclk = 1'b1;
      #5 pclk = 1'b0;
      if (align_pending) begin
        align_pending = 1'b0;
        #5;
        @(posedge clk);
        ->aligned;
        #(align_phase);
      end
    end
  end

  // design
  logic                                         core_rst_n;
  logic [1:0]                                   half_rst_n;
  logic                                         port_enable;
  logic [SLICE_COUNT-1:0]                       slice_rst_n;
  logic                                         apb_rst_n;
  logic                                         apb_psel = 1'b0;
  logic                                         apb_penable = 1'b0;
  logic                                         apb_pwrite = 1'b0;
  logic [11:0]                                  apb_paddr = '0;
  logic [31:0]                                  apb_pwdata = '0;
  logic [31:0]                                  apb_prdata;
  logic                                         apb_pready;
  logic                                         apb_pslverr;
  logic                                         mbist_run;
  logic                                         mbist_start = 1'b0;
  logic                                         snapshot_request;
  logic                                         core_enable;
  logic                                         core_ready;
  logic                                         accept_enable;
  logic                                         response_enable;
  logic [1:0]                                   mbist_enable;
  logic [1:0]                                   mbist_clear;
  logic [1:0]                                   mbist_write;
  logic [1:0]                                   mbist_read;
  logic [1:0][7:0]                              mbist_addr;
  logic [1:0]                                   mbist_value;
  logic [1:0]                                   mbist_background;
  logic [SLICE_COUNT-1:0]                       slice_ready;
  logic [SLICE_COUNT-1:0]                       slice_idle;
  logic [SLICE_COUNT-1:0][MACROS_PER_SLICE-1:0] slice_mbist_fail;
  logic [MACRO_COUNT-1:0]                       core_results;
  logic                                         mbist_busy;
  logic                                         core_done;
  logic                                         core_fail;
  logic [MACRO_COUNT-1:0]                       mbist_results;
  logic                                         mbist_done;
  logic                                         mbist_fail;

  msc_reset_control u_reset_control (
    .clk(clk),
    .pclk(pclk),
    .rst_n(rst_n),
    .presetn(presetn),
    .test_mode(1'b0),
    .core_rst_n(core_rst_n),
    .half_rst_n(half_rst_n),
    .port_enable(port_enable),
    .slice_rst_n(slice_rst_n),
    .apb_rst_n(apb_rst_n)
  );

  msc_mbist_control u_mbist_control (
    .clk(clk),
    .rst_n(core_rst_n),
    .mbist_run(mbist_run),
    .mbist_start(mbist_start),
    .slice_ready(slice_ready),
    .slice_idle(slice_idle),
    .host_port_empty(1'b1),
    .network_empty(1'b1),
    .arbiter_empty(1'b1),
    .core_ready(core_ready),
    .accept_enable(accept_enable),
    .response_enable(response_enable),
    .slice_mbist_enable(mbist_enable),
    .slice_mbist_clear(mbist_clear),
    .slice_mbist_write(mbist_write),
    .slice_mbist_read(mbist_read),
    .slice_mbist_addr(mbist_addr),
    .slice_mbist_value(mbist_value),
    .slice_mbist_background(mbist_background),
    .slice_mbist_fail(slice_mbist_fail),
    .results(core_results),
    .busy(mbist_busy),
    .mbist_done(core_done),
    .mbist_fail(core_fail)
  );

  // delay the status routes unequally, both within one clk period
  always @(core_done) mbist_done <= #DONE_ROUTE core_done;
  always @(core_fail) mbist_fail <= #FAIL_ROUTE core_fail;
  always @(core_results) mbist_results <= #FAIL_ROUTE core_results;

  // connect by name, so the registers may take the fail bit or derive it from the results
  msc_apb_registers u_apb_registers (
    .*,
    .snapshot_ack(1'b0),
    .snapshot_hits('0),
    .snapshot_misses('0)
  );

  // stand in for the slices
  // One macro sets its fail bit at the first read of a run. Ready falls a few cycles after the MBIST enable and rises
  // again after a 256-cycle sweep, as after reset.
  logic       failing = 1'b0;
  logic       enable_last;
  logic [8:0] sweep_count;

  always_ff @(posedge clk) begin
    if (mbist_clear[1]) begin
      failing <= 1'b0;
    end else if (mbist_enable[1] && mbist_read[1]) begin
      failing <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      enable_last <= 1'b0;
      sweep_count <= '0;
    end else begin
      enable_last <= mbist_enable[0];
      if (mbist_enable[0] || (enable_last && !mbist_enable[0])) begin
        sweep_count <= '0;
      end else if (!sweep_count[8]) begin
        sweep_count <= sweep_count + 1'b1;
      end
    end
  end

  always_comb begin
    slice_mbist_fail = '0;
    slice_mbist_fail[FAILING_MACRO / MACROS_PER_SLICE][FAILING_MACRO % MACROS_PER_SLICE] = failing;
    slice_ready = {SLICE_COUNT{sweep_count[8] && core_rst_n}};
    slice_idle = {SLICE_COUNT{core_rst_n}};
  end

  // count pclk edges that take the two status bits unequal, by the way the later bit moved
  int split_loads = 0;
  int split_clears = 0;
  logic last_move;

  always @(mbist_done) last_move = mbist_done;
  always @(mbist_fail) last_move = mbist_fail;

  always @(posedge pclk) begin
    if (mbist_done !== mbist_fail && !$isunknown({mbist_done, mbist_fail})) begin
      if (last_move) begin
        split_loads++;
      end else begin
        split_clears++;
      end
    end
  end

  // APB transfers, driven between edges
  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = address;
    @(negedge pclk);
    apb_penable = 1'b1;
    while (!apb_pready) @(negedge pclk);
    data = apb_prdata;
  endtask

  task automatic apb_idle();
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // check one STATUS read against the pin rule
  int reads = 0;
  int done_without_fail = 0;
  int fail_without_done = 0;

  task automatic check_status(input logic [31:0] status, input int run);
    reads++;
    if (status[3] === 1'b1 && status[4] !== 1'b1) begin
      done_without_fail++;
      $display("status: run %0d (pclk %0.3f ns after clk) read STATUS %02h at %0.3f ns, done without fail",
               run, align_phase, status, $realtime);
    end
    if (status[4] === 1'b1 && status[3] !== 1'b1) begin
      fail_without_done++;
      $display("status: run %0d (pclk %0.3f ns after clk) read STATUS %02h at %0.3f ns, fail without done",
               run, align_phase, status, $realtime);
    end
  endtask

  // run MBIST from the pin, polling STATUS back to back until it is over
  task automatic mbist_run_polled(input int run, output logic [31:0] status);
    bit started = 1'b0;
    bit finished = 1'b0;
    int count = 0;

    fork
      begin
        repeat (4) @(posedge clk);
        mbist_start <= 1'b1;
        repeat (8) @(posedge clk);
        mbist_start <= 1'b0;
      end
      begin
        while (!finished && count < READ_LIMIT) begin
          apb_read(STATUS, status);
          check_status(status, run);
          count++;
          if (status[2] === 1'b1 || status[3] === 1'b0) begin
            started = 1'b1;
          end
          finished = started && status[4:1] === 4'b1101;
        end
        apb_idle();
      end
    join

    if (!finished) begin
      $error("status: FAIL run %0d did not finish within %0d reads, STATUS %02h", run, READ_LIMIT, status);
      $finish;
    end
  endtask

  logic [31:0] status;
  logic [31:0] result;

  initial begin
    // reset both domains
    $display("status: routes of %0.2f ns (done) and %0.2f ns (fail), %0d runs", DONE_ROUTE, FAIL_ROUTE, RUNS);
    repeat (20) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge pclk);
    presetn <= 1'b1;

    // wait for the core
    do begin
      apb_read(STATUS, status);
      check_status(status, -1);
    end while (status[1] !== 1'b1);
    apb_idle();

    // sweep the pclk phase over two pclk periods, so both read phases meet both edges
    for (int run = 0; run < RUNS; run++) begin
      align_phase = run * PHASE_STEP;
      align_pending = 1'b1;
      @(aligned);
      mbist_run_polled(run, status);
      apb_read(RESULT1, result);
      apb_idle();
      if (result !== 32'(1) << (FAILING_MACRO - 32)) begin
        $error("status: FAIL run %0d read MBIST_RESULT1 %08h", run, result);
        $finish;
      end
      if (run % 20 == 19) begin
        $display("status: %0d runs, %0d reads, %0d split loads, %0d split clears, %0d done without fail, %0d fail without done",
                 run + 1, reads, split_loads, split_clears, done_without_fail, fail_without_done);
      end
    end

    // judge
    if (split_loads == 0 || split_clears == 0) begin
      $error("status: FAIL no pclk edge fell between the two status bits (%0d loads, %0d clears)",
             split_loads, split_clears);
    end else if (done_without_fail != 0 || fail_without_done != 0) begin
      $error("status: FAIL %0d of %0d STATUS reads showed done without fail and %0d fail without done",
             done_without_fail, reads, fail_without_done);
    end else begin
      $display("status: PASS %0d runs, %0d STATUS reads, %0d split loads and %0d split clears",
               RUNS, reads, split_loads, split_clears);
    end
    $finish;
  end

endmodule
