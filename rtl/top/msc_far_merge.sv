// Far-request merge stage above one slice

module msc_far_merge
  import msc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // beat of this slice
  input  logic                  slice_req_valid,
  input  logic [BEAT_BITS-1:0]  slice_req_data,

  // grant registers of the far-memory arbiter
  input  logic                  owner_load,
  input  logic                  owner_next,

  // partial result from the outer neighbour and toward the centre
  input  logic                  chain_in_valid,
  input  logic [BEAT_BITS-1:0]  chain_in_data,
  output logic                  chain_out_valid,
  output logic [BEAT_BITS-1:0]  chain_out_data
);

  logic owner;

  // hold the last grant next to the slice until the next one
  // Only one packet crosses the strip at a time, so the data of the granted slice is gated by this
  // register alone and the slice's valid drives one gate. Data outside its beats is ignored at the
  // centre.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owner <= 1'b0;
    end else if (owner_load) begin
      owner <= owner_next;
    end
  end

  // gate this slice's beat and add it to the chain
  assign chain_out_valid = chain_in_valid || (slice_req_valid && owner);
  assign chain_out_data = chain_in_data | (slice_req_data & {BEAT_BITS{owner}});

endmodule
