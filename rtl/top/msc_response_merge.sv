// Response merge stage above one slice

module msc_response_merge
  import msc_pkg::*;
(
  // response port register of this slice
  input  logic                              slice_rsp_valid,
  input  logic [HOST_TAG_BITS-1:0]          slice_rsp_tag,
  input  logic                              slice_rsp_error,
  input  logic [LINE_BITS-1:0]              slice_rsp_data,

  // registered enable from the response network, and the select back to it
  input  logic                              select_enable,
  output logic                              select,

  // partial result from the outer neighbour and toward the centre, as {error, tag, data}
  input  logic [HOST_TAG_BITS+LINE_BITS:0]  chain_in,
  output logic [HOST_TAG_BITS+LINE_BITS:0]  chain_out
);

  localparam int RESPONSE_BITS = 1 + HOST_TAG_BITS + LINE_BITS;

  // gate this slice's response and add it to the chain
  assign select = slice_rsp_valid && select_enable;
  assign chain_out = chain_in | ({slice_rsp_error, slice_rsp_tag, slice_rsp_data} & {RESPONSE_BITS{select}});

endmodule
