// Response relay register in the middle of one half of the strip

module msc_response_relay
  import msc_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // selects of the two outer stages of this half, in the cycle of their chain
  input  logic [1:0]                        outer_select,

  // partial result of the outer stages, and the same one cycle later toward the inner stages
  input  logic [HOST_TAG_BITS+LINE_BITS:0]  chain_in,
  output logic [HOST_TAG_BITS+LINE_BITS:0]  chain_out
);

  logic loaded;
  logic load;
  logic relay_clk;

  // load a selected response, and the empty chain in the cycle after it
  // The outer stages pass nothing without a select, so the register holds zero whenever no outer
  // select was set in the cycle before, and the inner stages' responses pass it unchanged. After
  // reset the first cycle loads, which clears what the register held.
  assign load = (|outer_select) || loaded;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loaded <= 1'b1;
    end else begin
      loaded <= |outer_select;
    end
  end

  msc_clock_gate u_relay_gate (
    .clk(clk),
    .enable(load),
    .test_enable(scan_en),
    .gated_clk(relay_clk)
  );

  always_ff @(posedge relay_clk) begin
    chain_out <= chain_in;
  end

endmodule
