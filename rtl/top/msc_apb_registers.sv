// APB registers

module msc_apb_registers
  import msc_pkg::*;
(
  // APB side
  input  logic                                    pclk,
  input  logic                                    apb_rst_n,
  input  logic                                    apb_psel,
  input  logic                                    apb_penable,
  input  logic                                    apb_pwrite,
  // Registers are whole words, so the byte offset and unused write bits are ignored.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]                             apb_paddr,
  input  logic [31:0]                             apb_pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]                             apb_prdata,
  output logic                                    apb_pready,
  output logic                                    apb_pslverr,
  output logic                                    mbist_run,
  output logic                                    snapshot_request,

  // core side
  input  logic                                    clk,
  input  logic                                    core_rst_n,
  output logic                                    core_enable,
  input  logic                                    core_ready,
  input  logic                                    mbist_busy,
  input  logic                                    mbist_done,
  input  logic [SLICE_COUNT*MACROS_PER_SLICE-1:0] mbist_results,
  input  logic                                    snapshot_ack,
  input  logic [SLICE_COUNT-1:0][31:0]            snapshot_hits,
  input  logic [SLICE_COUNT-1:0][31:0]            snapshot_misses
);

  localparam logic [31:0] ID_VALUE = 32'h4D534301;

  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_CONTROL = 10'h001;
  localparam logic [9:0] WORD_STATUS = 10'h002;
  localparam logic [9:0] WORD_SNAPSHOT = 10'h003;
  localparam logic [9:0] WORD_RESULT0 = 10'h004;
  localparam logic [9:0] WORD_RESULT1 = 10'h005;

  logic       cache_enable;
  logic       snapshot_bit;
  logic       enable_synced;
  logic       enable_armed;
  logic [3:0] status_synced;
  logic       ack_synced;
  logic       ack_last;
  logic       ack_fell;
  logic       snapshot_ready;
  logic       results_ready;
  logic       results_failed;
  logic [9:0] word;
  logic       setup;
  logic       write;
  logic [31:0] read_value;
  logic [SLICE_ID_BITS-1:0] counter_slice;

  // transfer phases, with no wait state
  assign word = apb_paddr[11:2];
  assign setup = apb_psel && !apb_penable;
  assign write = apb_psel && apb_penable && apb_pwrite;
  assign apb_pready = apb_rst_n;
  assign apb_pslverr = 1'b0;

  // control and snapshot registers
  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      cache_enable <= 1'b0;
      mbist_run <= 1'b0;
      snapshot_bit <= 1'b0;
    end else if (write) begin
      if (word == WORD_CONTROL) begin
        cache_enable <= apb_pwdata[0];
        mbist_run <= apb_pwdata[1];
      end
      if (word == WORD_SNAPSHOT) begin
        snapshot_bit <= apb_pwdata[0];
      end
    end
  end

  // raise the request only after the last acknowledge has fallen
  // A request set again before that would let the core copy while pclk still reads. An acknowledge
  // that falls under a high request means the core was reset, and the request then drops for one
  // cycle, because the core copies again only after it has seen the request low. The core clock is
  // over ten times faster, so its synchronizer never misses that cycle.
  assign ack_fell = ack_last && !ack_synced;

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      snapshot_request <= 1'b0;
      ack_last <= 1'b0;
    end else begin
      snapshot_request <= snapshot_bit && (snapshot_request ? !ack_fell : !ack_synced);
      ack_last <= ack_synced;
    end
  end

  // bring core state into pclk
  msc_sync #(.WIDTH(4)) u_status_sync (
    .clk(pclk),
    .d({mbist_done, mbist_busy, core_ready, core_enable}),
    .q(status_synced)
  );

  msc_sync u_ack_sync (
    .clk(pclk),
    .d(snapshot_ack),
    .q(ack_synced)
  );

  // read core data only while its qualifier says it is still
  // STATUS[4] is taken from the results under the synchronized done instead of through a
  // synchronizer of its own, so that no read shows done without the fail bit of that run.
  assign snapshot_ready = snapshot_request && ack_synced;
  assign results_ready = status_synced[3];
  assign results_failed = results_ready && |mbist_results;
  assign counter_slice = apb_paddr[5:3];

  always_comb begin
    read_value = '0;
    if (apb_paddr[11:8] == 4'h1 && apb_paddr[7:6] == 2'b00) begin
      if (snapshot_ready) begin
        read_value = apb_paddr[2] ? snapshot_misses[counter_slice] : snapshot_hits[counter_slice];
      end
    end else begin
      unique case (word)
        WORD_ID: read_value = ID_VALUE;
        WORD_CONTROL: read_value = {30'd0, mbist_run, cache_enable};
        WORD_STATUS: read_value = {26'd0, snapshot_ready, results_failed, status_synced};
        WORD_SNAPSHOT: read_value = {31'd0, snapshot_bit};
        WORD_RESULT0: read_value = results_ready ? mbist_results[31:0] : 32'd0;
        WORD_RESULT1: read_value = results_ready ? {16'd0, mbist_results[47:32]} : 32'd0;
        default: read_value = '0;
      endcase
    end
  end

  // capture read data in the setup phase
  // The setup phase takes priority over the reset, because the first transfer after presetn can have
  // its setup phase on the last edge of the reset and complete in the next cycle. The registers it
  // reads already hold their reset values then. A transfer that waits for the reset reads 0.
  always_ff @(posedge pclk) begin
    if (setup) begin
      apb_prdata <= read_value;
    end else if (!apb_rst_n) begin
      apb_prdata <= '0;
    end
  end

  // take cache_enable into clk, armed only after the core has seen it low
  msc_sync u_enable_sync (
    .clk(clk),
    .d(cache_enable),
    .q(enable_synced)
  );

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      enable_armed <= 1'b0;
      core_enable <= 1'b0;
    end else begin
      if (!enable_synced) begin
        enable_armed <= 1'b1;
      end
      core_enable <= enable_synced && enable_armed;
    end
  end

endmodule
