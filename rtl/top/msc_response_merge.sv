// Response merge stage above one slice

module msc_response_merge
  import msc_pkg::*;
#(
  // A late stage adds its response one cycle after the select, behind the relay register of its
  // half; an early stage adds it in the select's cycle, ahead of the relay.
  parameter bit LATE = 1'b0
)
(
  input  logic                              clk,
  input  logic                              rst_n,

  // response port register of this slice
  input  logic                              slice_rsp_valid,
  input  logic [HOST_TAG_BITS-1:0]          slice_rsp_tag,
  input  logic                              slice_rsp_error,
  input  logic [LINE_BITS-1:0]              slice_rsp_data,

  // next enable from the response network, and the select back to it
  input  logic                              enable_next,
  input  logic                              take_allowed,
  output logic                              select,

  // partial result from the outer neighbour and toward the centre, as {error, tag, data}
  input  logic [HOST_TAG_BITS+LINE_BITS:0]  chain_in,
  output logic [HOST_TAG_BITS+LINE_BITS:0]  chain_out
);

  localparam int RESPONSE_BITS = 1 + HOST_TAG_BITS + LINE_BITS;

  logic enable;
  logic gate;

  // register the enable next to the slice
  // A select that can be taken now clears the enable here rather than at the centre, so the next
  // enable never waits for the selects to cross the strip.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b1;
    end else begin
      enable <= enable_next && !(select && take_allowed);
    end
  end

  assign select = slice_rsp_valid && enable;

  // gate this slice's response and add it to the chain
  // A late stage gates with the select of the cycle before. The slice holds a taken response until
  // the end of the second cycle after the take, when its acknowledge has come back, so the data is
  // still the selected response in the cycle after the select.
  if (LATE) begin : g_late
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        gate <= 1'b0;
      end else begin
        gate <= select;
      end
    end
  end else begin : g_early
    assign gate = select;
  end

  assign chain_out = chain_in | ({slice_rsp_error, slice_rsp_tag, slice_rsp_data} & {RESPONSE_BITS{gate}});

endmodule
