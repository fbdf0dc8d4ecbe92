// Qualified reads across a core reset

module msc_core_reset_read_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import msc_pkg::*;

  localparam int MACRO_COUNT = SLICE_COUNT * MACROS_PER_SLICE;
  localparam int FAILING_MACRO = 33;
  localparam int PHASES = 8;
  localparam int RUNS = 2 * PHASES;
  localparam realtime PHASE_STEP = 2.5;
  localparam int RESET_DELAY = 30;
  localparam int SHORT_RESET = 16;
  localparam int LONG_RESET = 60;
  localparam int RESET_READS = 12;
  localparam int READ_LIMIT = 1000;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] SNAPSHOT = 12'h00C;
  localparam logic [11:0] RESULT1 = 12'h014;
  localparam logic [11:0] HIT_COUNT = 12'h100;
  localparam logic [11:0] MISS_COUNT = 12'h104;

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
  logic                                         snapshot_ack;
  logic [SLICE_COUNT-1:0][31:0]                 snapshot_hits;
  logic [SLICE_COUNT-1:0][31:0]                 snapshot_misses;
  logic [SLICE_COUNT-1:0]                       slice_hit = '0;
  logic [SLICE_COUNT-1:0]                       slice_miss = '0;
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
  logic [MACRO_COUNT-1:0]                       mbist_results;
  logic                                         mbist_busy;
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
    .results(mbist_results),
    .busy(mbist_busy),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail)
  );

  msc_statistics u_statistics (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(1'b0),
    .slice_hit(slice_hit),
    .slice_miss(slice_miss),
    .snapshot_request(snapshot_request),
    .snapshot_ack(snapshot_ack),
    .snapshot_hits(snapshot_hits),
    .snapshot_misses(snapshot_misses)
  );

  // connect by name, so the registers may take the fail bit or derive it from the results
  msc_apb_registers u_apb_registers (.*);

  // stand in for the slices
  // One macro sets its fail bit at the first read of a run. Ready falls a few cycles after the
  // MBIST enable and rises again after a 256-cycle sweep, as after reset. Hits and misses come only
  // while events is set.
  logic       failing = 1'b0;
  logic       enable_last;
  logic [8:0] sweep_count;
  bit         events = 1'b0;
  int         event_cycle = 0;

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

  always_ff @(posedge clk) begin
    event_cycle <= event_cycle + 1;
    for (int s = 0; s < SLICE_COUNT; s++) begin
      slice_hit[s] <= events && core_rst_n && (event_cycle + s) % 3 != 0;
      slice_miss[s] <= events && core_rst_n && (event_cycle + 2 * s) % 7 == 0;
    end
  end

  // mark the pclk edges that follow a change of the data that apb_prdata reads
  realtime counts_changed = 0.0;
  realtime results_changed = 0.0;
  realtime rise = 0.0;
  bit      counts_moved = 1'b0;
  bit      results_moved = 1'b0;

  always @(snapshot_hits or snapshot_misses) counts_changed = $realtime;
  always @(mbist_results) results_changed = $realtime;

  always @(posedge pclk) begin
    counts_moved = counts_changed >= rise;
    results_moved = results_changed >= rise;
    rise = $realtime;
  end

  // APB transfers, driven between edges
  task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    while (!apb_pready) @(negedge pclk);
    read_data = apb_prdata;
  endtask

  task automatic apb_idle();
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    apb_transfer(1'b1, address, data, unused);
    apb_idle();
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    apb_transfer(1'b0, address, '0, data);
    apb_idle();
  endtask

  // read STATUS, and check the data that its qualifiers cover
  // STATUS is captured on the same edge and under the same qualifiers as a count or result read,
  // so the data must not have changed since the edge before.
  int status_reads = 0;
  int moved_counts = 0;
  int moved_results = 0;

  task automatic read_status(input int run, output logic [31:0] status);
    apb_transfer(1'b0, STATUS, '0, status);
    status_reads++;
    if (status[5] === 1'b1 && counts_moved) begin
      moved_counts++;
      $display("reset-read: run %0d read STATUS %02h at the pclk edge of %0.3f ns, snapshot ready, but the snapshot changed at %0.3f ns",
               run, status, rise, counts_changed);
    end
    if (status[3] === 1'b1 && results_moved) begin
      moved_results++;
      $display("reset-read: run %0d read STATUS %02h at the pclk edge of %0.3f ns, MBIST done, but the results changed at %0.3f ns",
               run, status, rise, results_changed);
    end
  endtask

  // poll STATUS until the bits under mask read as wanted
  task automatic wait_status(input int run, input logic [31:0] mask, input logic [31:0] wanted,
                             input string what);
    logic [31:0] status;
    int count = 0;
    do begin
      read_status(run, status);
      count++;
    end while ((status & mask) !== wanted && count < READ_LIMIT);
    apb_idle();
    if ((status & mask) !== wanted) begin
      $error("reset-read: FAIL run %0d waited %0d reads for %s, STATUS %02h", run, READ_LIMIT, what, status);
      $finish;
    end
  endtask

  logic [31:0] value;
  logic [31:0] status;
  bit          cleared;
  int          reset_cycles;

  initial begin
    // reset both domains
    $display("reset-read: rst_n alone under a counter snapshot and MBIST results, %0d runs", RUNS);
    repeat (20) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge pclk);
    presetn <= 1'b1;

    for (int run = 0; run < RUNS; run++) begin
      // wait for the core
      wait_status(run, 32'h02, 32'h02, "core ready");

      // count some hits and misses
      events = 1'b1;
      repeat (300) @(posedge clk);
      events = 1'b0;

      // run MBIST from the pin with one macro failing
      @(posedge clk);
      mbist_start <= 1'b1;
      repeat (8) @(posedge clk);
      mbist_start <= 1'b0;
      wait_status(run, 32'h1e, 32'h1a, "MBIST done");
      apb_read(RESULT1, value);
      if (value !== 32'(1) << (FAILING_MACRO - 32)) begin
        $error("reset-read: FAIL run %0d read MBIST_RESULT1 %08h", run, value);
        $finish;
      end

      // take a snapshot
      apb_write(SNAPSHOT, 32'h0);
      apb_write(SNAPSHOT, 32'h1);
      wait_status(run, 32'h20, 32'h20, "snapshot ready");
      apb_read(HIT_COUNT, value);
      if (value === '0 || $isunknown(value)) begin
        $error("reset-read: FAIL run %0d read HIT_COUNT0 %08h from a snapshot", run, value);
        $finish;
      end
      apb_read(MISS_COUNT, value);
      if (value === '0 || $isunknown(value)) begin
        $error("reset-read: FAIL run %0d read MISS_COUNT0 %08h from a snapshot", run, value);
        $finish;
      end

      // reset the core alone while STATUS is read back to back
      // The short reset ends before pclk can see the acknowledge fall, and the long one lets
      // STATUS show both qualifiers low.
      cleared = 1'b0;
      reset_cycles = run < PHASES ? SHORT_RESET : LONG_RESET;
      align_phase = 0.1 + (run % PHASES) * PHASE_STEP;
      align_pending = 1'b1;
      @(aligned);
      fork
        begin
          repeat (RESET_DELAY) @(posedge clk);
          #0.2 rst_n = 1'b0;
          repeat (reset_cycles) @(posedge clk);
          #0.2 rst_n = 1'b1;
        end
        begin
          for (int read = 0; read < RESET_READS; read++) begin
            read_status(run, status);
            if (status[5] === 1'b0 && status[3] === 1'b0) begin
              cleared = 1'b1;
            end
          end
          apb_idle();
        end
      join
      if (reset_cycles == LONG_RESET && !cleared) begin
        $error("reset-read: FAIL run %0d never read STATUS[5] and STATUS[3] at 0 during the core reset", run);
        $finish;
      end

      $display("reset-read: run %0d, reset of %0d cycles, pclk %0.1f ns after clk, %0d STATUS reads, %0d moved snapshots, %0d moved results",
               run, reset_cycles, align_phase, status_reads, moved_counts, moved_results);
    end

    // judge
    if (moved_counts != 0 || moved_results != 0) begin
      $error("reset-read: FAIL %0d STATUS reads showed the snapshot ready while it changed and %0d showed MBIST done while the results changed",
             moved_counts, moved_results);
    end else begin
      $display("reset-read: PASS %0d runs, %0d STATUS reads, no qualified data changed", RUNS, status_reads);
    end
    $finish;
  end

endmodule
