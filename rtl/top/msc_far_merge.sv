// Far-request merge stage above one slice

module msc_far_merge
  import msc_pkg::*;
(
  // beat of this slice
  input  logic                  slice_req_valid,
  input  logic [BEAT_BITS-1:0]  slice_req_data,

  // partial result from the outer neighbour and toward the centre
  input  logic                  chain_in_valid,
  input  logic [BEAT_BITS-1:0]  chain_in_data,
  output logic                  chain_out_valid,
  output logic [BEAT_BITS-1:0]  chain_out_data
);

  // gate this slice's beat and add it to the chain
  assign chain_out_valid = chain_in_valid || slice_req_valid;
  assign chain_out_data = chain_in_data | (slice_req_data & {BEAT_BITS{slice_req_valid}});

endmodule
