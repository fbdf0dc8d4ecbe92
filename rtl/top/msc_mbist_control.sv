// MBIST control

module msc_mbist_control
  import msc_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst_n,

  // start requests
  input  logic                                        mbist_run,
  input  logic                                        mbist_start,

  // block state
  input  logic [SLICE_COUNT-1:0]                      slice_ready,
  input  logic [SLICE_COUNT-1:0]                      slice_idle,
  input  logic                                        host_port_empty,
  input  logic                                        network_empty,
  input  logic                                        arbiter_empty,
  output logic                                        core_ready,
  output logic                                        accept_enable,
  output logic                                        response_enable,

  // slice MBIST controls, one copy for each half of the strip
  output logic [1:0]                                  slice_mbist_enable,
  output logic [1:0]                                  slice_mbist_clear,
  output logic [1:0]                                  slice_mbist_write,
  output logic [1:0]                                  slice_mbist_read,
  output logic [1:0][7:0]                             slice_mbist_addr,
  output logic [1:0]                                  slice_mbist_value,
  output logic [1:0]                                  slice_mbist_background,
  input  logic [SLICE_COUNT-1:0][MACROS_PER_SLICE-1:0] slice_mbist_fail,

  // results
  output logic [SLICE_COUNT*MACROS_PER_SLICE-1:0]     results,
  output logic                                        busy,
  output logic                                        mbist_done,
  output logic                                        mbist_fail
);

  localparam int WAIT_BITS = 4;
  localparam logic [WAIT_BITS-1:0] DRAIN_CYCLES = 4'd15;
  localparam logic [WAIT_BITS-1:0] SETTLE_CYCLES = 4'd8;
  localparam logic [WAIT_BITS-1:0] SWEEP_START_CYCLES = 4'd8;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_DRAIN,
    STATE_START,
    STATE_RUN,
    STATE_SETTLE,
    STATE_SWEEP
  } state_t;

  state_t                                       state;
  logic [WAIT_BITS-1:0]                         wait_count;
  logic                                         run_synced;
  logic                                         pin_synced;
  logic                                         run_last;
  logic                                         pin_last;
  logic                                         start_edge;
  logic                                         all_idle;
  logic [SLICE_COUNT-1:0]                       ready_received;
  logic [SLICE_COUNT-1:0]                       idle_received;
  logic [SLICE_COUNT*MACROS_PER_SLICE-1:0]      fail_received;
  logic                                         all_ready;
  logic                                         quiet;
  logic                                         sequencer_start;
  logic                                         sequencer_busy;
  logic                                         sequencer_done;
  logic                                         sequencer_done_last;
  logic                                         run_finished;
  logic                                         sequencer_enable;
  logic                                         sequencer_clear;
  logic                                         sequencer_write;
  logic                                         sequencer_read;
  logic [7:0]                                   sequencer_addr;
  logic                                         sequencer_value;
  logic                                         sequencer_background;

  // synchronize both start requests and find their rising edges
  msc_sync u_run_sync (
    .clk(clk),
    .d(mbist_run),
    .q(run_synced)
  );

  msc_sync u_pin_sync (
    .clk(clk),
    .d(mbist_start),
    .q(pin_synced)
  );

  // The last-value flops reset to 1, so a level already high during reset is not taken as an edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_last <= 1'b1;
      pin_last <= 1'b1;
    end else begin
      run_last <= run_synced;
      pin_last <= pin_synced;
    end
  end

  assign start_edge = (run_synced && !run_last) || (pin_synced && !pin_last);

  // receive slice state
  // The receive registers have no reset of their own, because the slices clear these outputs within
  // two cycles of the start of the core reset, which lasts far longer.
  always_ff @(posedge clk) begin
    ready_received <= slice_ready;
    idle_received <= slice_idle;
    fail_received <= slice_mbist_fail;
  end

  // combine the slices' ready and idle flags in a second register at the centre
  // Each slice's flags are taken beside the slice, and only their AND crosses the strip.
  always_ff @(posedge clk) begin
    all_ready <= &ready_received;
    all_idle <= &idle_received;
  end

  assign quiet = all_ready && all_idle && host_port_empty && network_empty && arbiter_empty;

  // run the block through drain, test and sweep
  // The drain and the sweep wait a few cycles before trusting cfg_idle and cfg_ready,
  // because those arrive two registers behind the traffic and the MBIST controls.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      wait_count <= '0;
      sequencer_done_last <= 1'b0;
      mbist_done <= 1'b0;
      mbist_fail <= 1'b0;
    end else begin
      sequencer_done_last <= sequencer_done;
      unique case (state)
        STATE_IDLE: begin
          wait_count <= '0;
          if (start_edge) begin
            state <= STATE_DRAIN;
          end
        end

        STATE_DRAIN: begin
          if (!quiet) begin
            wait_count <= '0;
          end else if (wait_count == DRAIN_CYCLES) begin
            state <= STATE_START;
            mbist_done <= 1'b0;
            mbist_fail <= 1'b0;
          end else begin
            wait_count <= wait_count + 1'b1;
          end
        end

        STATE_START: begin
          state <= STATE_RUN;
        end

        STATE_RUN: begin
          wait_count <= '0;
          if (sequencer_done && !sequencer_done_last) begin
            state <= STATE_SETTLE;
          end
        end

        STATE_SETTLE: begin
          wait_count <= wait_count + 1'b1;
          if (run_finished) begin
            state <= STATE_SWEEP;
            wait_count <= '0;
            mbist_done <= 1'b1;
            mbist_fail <= |fail_received;
          end
        end

        STATE_SWEEP: begin
          if (wait_count != SWEEP_START_CYCLES) begin
            wait_count <= wait_count + 1'b1;
          end else if (all_ready) begin
            state <= STATE_IDLE;
          end
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  assign run_finished = state == STATE_SETTLE && wait_count == SETTLE_CYCLES;

  // load the results with done
  // The results have no reset, so they hold through a core reset while pclk may still read them
  // under its synchronized done. They change only at the end of a run, over 5,000 cycles after
  // done fell.
  always_ff @(posedge clk) begin
    if (run_finished) begin
      results <= fail_received;
    end
  end

  assign sequencer_start = state == STATE_START;

  msc_mbist_sequencer u_sequencer (
    .clk(clk),
    .rst_n(rst_n),
    .start(sequencer_start),
    .busy(sequencer_busy),
    .done(sequencer_done),
    .mbist_enable(sequencer_enable),
    .mbist_clear(sequencer_clear),
    .mbist_write(sequencer_write),
    .mbist_read(sequencer_read),
    .mbist_addr(sequencer_addr),
    .mbist_value(sequencer_value),
    .mbist_background(sequencer_background)
  );

  // register the controls once before the strip, once for each half
  // Each copy drives only the 24 macros of its own four slices.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_mbist_enable <= '0;
      slice_mbist_clear <= '0;
      slice_mbist_write <= '0;
      slice_mbist_read <= '0;
      slice_mbist_addr <= '0;
      slice_mbist_value <= '0;
      slice_mbist_background <= '0;
    end else begin
      slice_mbist_enable <= {2{sequencer_enable}};
      slice_mbist_clear <= {2{sequencer_clear}};
      slice_mbist_write <= {2{sequencer_write}};
      slice_mbist_read <= {2{sequencer_read}};
      slice_mbist_addr <= {2{sequencer_addr}};
      slice_mbist_value <= {2{sequencer_value}};
      slice_mbist_background <= {2{sequencer_background}};
    end
  end

  // gate traffic
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
      accept_enable <= 1'b0;
      response_enable <= 1'b0;
      busy <= 1'b0;
    end else begin
      core_ready <= all_ready && state == STATE_IDLE;
      accept_enable <= all_ready && state == STATE_IDLE && !start_edge;
      response_enable <= all_ready && (state == STATE_IDLE || state == STATE_DRAIN);
      busy <= (state != STATE_IDLE && state != STATE_SWEEP) || sequencer_busy;
    end
  end

endmodule
