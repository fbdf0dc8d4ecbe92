// Hit and miss counters

module msc_statistics
  import msc_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic [SLICE_COUNT-1:0]              slice_hit,
  input  logic [SLICE_COUNT-1:0]              slice_miss,
  input  logic                                snapshot_request,
  output logic                                snapshot_ack,
  output logic [SLICE_COUNT-1:0][31:0]        snapshot_hits,
  output logic [SLICE_COUNT-1:0][31:0]        snapshot_misses
);

  logic [SLICE_COUNT-1:0]       hit_received;
  logic [SLICE_COUNT-1:0]       miss_received;
  logic [SLICE_COUNT-1:0][31:0] hits;
  logic [SLICE_COUNT-1:0][31:0] misses;
  logic                         request_synced;
  logic                         copy_armed;
  logic                         copy;
  logic                         snapshot_clk;

  // count events of every slice
  // The receive registers follow the slices' own reset, like the other receive registers.
  always_ff @(posedge clk) begin
    hit_received <= slice_hit;
    miss_received <= slice_miss;
  end

  for (genvar s = 0; s < SLICE_COUNT; s++) begin : g_counter
    msc_event_counter u_hits (
      .clk(clk),
      .rst_n(rst_n),
      .event_seen(hit_received[s]),
      .count(hits[s])
    );

    msc_event_counter u_misses (
      .clk(clk),
      .rst_n(rst_n),
      .event_seen(miss_received[s]),
      .count(misses[s])
    );
  end

  // copy the counters when the request rises, then acknowledge
  // The snapshot stays still while the acknowledge is high, which is what lets pclk read it.
  msc_sync u_request_sync (
    .clk(clk),
    .d(snapshot_request),
    .q(request_synced)
  );

  // arm the copy once the request has been seen low
  // The arm has no reset and only the acknowledge clears it. A core reset drops the acknowledge
  // while pclk may still read the snapshot, so no copy is made until pclk has seen the acknowledge
  // fall and dropped the request in answer.
  always_ff @(posedge clk) begin
    if (snapshot_ack) begin
      copy_armed <= 1'b0;
    end else if (!request_synced) begin
      copy_armed <= 1'b1;
    end
  end

  assign copy = request_synced && copy_armed && !snapshot_ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snapshot_ack <= 1'b0;
    end else begin
      snapshot_ack <= request_synced && (snapshot_ack || copy);
    end
  end

  msc_clock_gate u_snapshot_gate (
    .clk(clk),
    .enable(copy),
    .test_enable(scan_en),
    .gated_clk(snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot_hits <= hits;
    snapshot_misses <= misses;
  end

endmodule
