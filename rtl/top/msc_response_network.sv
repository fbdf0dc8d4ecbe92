// Host response network

module msc_response_network
  import msc_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic                                     scan_en,

  // slice response port registers and the merge chains along the strip
  input  logic [SLICE_COUNT-1:0]                   slice_rsp_valid,
  output logic [SLICE_COUNT-1:0]                   slice_rsp_ack,
  output logic [SLICE_COUNT-1:0]                   enable_next,
  output logic                                     take_allowed,
  input  logic [SLICE_COUNT-1:0]                   slice_select,
  input  logic [HOST_TAG_BITS+LINE_BITS:0]         west_response,
  input  logic [HOST_TAG_BITS+LINE_BITS:0]         east_response,

  // error responses of the host port
  input  logic                                     error_valid,
  input  logic [HOST_TAG_BITS-1:0]                 error_tag,
  output logic                                     error_taken,

  // host response
  output logic                                     host_rsp_valid,
  input  logic                                     host_rsp_ready,
  output logic [HOST_TAG_BITS-1:0]                 host_rsp_tag,
  output logic [LINE_BITS-1:0]                     host_rsp_data,
  output logic                                     host_rsp_error,

  output logic                                     network_empty
);

  // eight slices and the error source, which comes last in index order
  localparam int SOURCES = SLICE_COUNT + 1;
  localparam int ERROR_SOURCE = SLICE_COUNT;

  typedef struct packed {
    logic                     error;
    logic [HOST_TAG_BITS-1:0] tag;
    logic [LINE_BITS-1:0]     data;
  } response_t;

  response_t                  error_response;
  response_t                  picked;
  response_t                  output_response;
  response_t                  skid_response;
  logic                       output_valid;
  logic                       skid_valid;
  logic                       skid_full;
  logic [SOURCES-1:0]         enable;
  logic [SOURCES-1:0]         enable_allowed;
  logic [SOURCES-1:0]         select;
  logic                       select_any;
  logic [SOURCES-1:0]         take;
  logic                       take_any;
  logic [SLICE_COUNT-1:0]     valid_received;
  logic [SLICE_COUNT-1:0]     taken_last;
  logic [SLICE_COUNT-1:0]     taken_before;
  logic [SLICE_COUNT-1:0]     taken_third;
  logic [SOURCES-1:0]         known;
  logic [SOURCES-1:0]         grant;
  logic [SOURCES-1:0]         catch_set;
  logic [SOURCES-1:0]         enable_decided;
  logic [SOURCES-1:0][SOURCES-1:0] earlier;
  logic [SOURCES-1:0]         after;
  logic [SOURCES-1:0]         after_next;
  logic                       output_free;
  logic                       load_output;
  logic                       load_skid;
  logic                       skid_valid_next;
  logic                       output_clk;
  logic                       skid_clk;

  // grant the first candidate at or after the pointer
  function automatic logic [SOURCES-1:0] first_from(input logic [SOURCES-1:0] candidates,
                                                    input logic [SOURCES-1:0][SOURCES-1:0] ahead_of);
    for (int i = 0; i < SOURCES; i++) begin
      first_from[i] = candidates[i] && !(|(candidates & ahead_of[i]));
    end
  endfunction

  // find two or more set bits, in groups of three
  function automatic logic more_than_one(input logic [SOURCES-1:0] bits);
    logic [2:0] any;
    logic [2:0] several;
    for (int g = 0; g < 3; g++) begin
      any[g] = |bits[3*g +: 3];
      several[g] = (bits[3*g] && bits[3*g+1]) || (bits[3*g] && bits[3*g+2]) || (bits[3*g+1] && bits[3*g+2]);
    end
    more_than_one = (|several) || (any[0] && any[1]) || (any[0] && any[2]) || (any[1] && any[2]);
  endfunction

  // select the enabled sources that hold a response
  // Each merge stage keeps its own copy of its enable, so a slice's valid meets only registered
  // state next to the slice. A single enable grants a source known to be waiting. Several enables
  // catch a response that appears in an idle cycle, which is taken only when exactly one appears.
  // Nothing is taken while the skid register is full.
  assign select = {error_valid && enable[ERROR_SOURCE], slice_select};
  assign select_any = |select;
  assign take_any = take_allowed && select_any && !more_than_one(select);
  assign take = take_any ? select : '0;
  assign error_taken = take[ERROR_SOURCE];

  // join both chains and the error response at the centre
  assign error_response.error = 1'b1;
  assign error_response.tag = error_tag;
  assign error_response.data = '0;
  assign picked = west_response | east_response | (error_response & {$bits(response_t){select[ERROR_SOURCE]}});

  // output register with skid buffer
  // The clock gates load on any select, so their enables need only the OR of the selects. A load
  // that turns out not to be a take leaves the valid low.
  assign output_free = !output_valid || host_rsp_ready;
  assign load_output = output_free && (skid_valid || select_any);
  assign load_skid = !output_free && !skid_valid && select_any;
  assign skid_valid_next = skid_valid ? !output_free : !output_free && take_any;

  // hold the skid state three times
  // skid_valid drives the 521-bit multiplexer, take_allowed the merge stages and the take, and
  // skid_full the enable decision, so that no copy has to drive more than one of these loads.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_valid <= 1'b0;
      skid_valid <= 1'b0;
      skid_full <= 1'b0;
      take_allowed <= 1'b1;
    end else begin
      if (output_free) begin
        output_valid <= skid_valid || take_any;
      end
      skid_valid <= skid_valid_next;
      skid_full <= skid_valid_next;
      take_allowed <= !skid_valid_next;
    end
  end

  msc_clock_gate u_output_gate (
    .clk(clk),
    .enable(load_output),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  msc_clock_gate u_skid_gate (
    .clk(clk),
    .enable(load_skid),
    .test_enable(scan_en),
    .gated_clk(skid_clk)
  );

  // load the skid register or the picked response
  // The chains are not gated by the skid state, so a multiplexer picks the skid register. Its
  // select is a register at the centre and arrives long before the chains.
  always_ff @(posedge output_clk) begin
    output_response <= skid_valid ? skid_response : picked;
  end

  always_ff @(posedge skid_clk) begin
    skid_response <= picked;
  end

  assign host_rsp_valid = output_valid;
  assign host_rsp_tag = output_response.tag;
  assign host_rsp_data = output_response.data;
  // The output register has no reset, so the error flag is qualified to be known after reset.
  assign host_rsp_error = output_valid && output_response.error;

  // decide the enables of the next cycle from registered state
  // A slice's valid is stale for two cycles after its response is taken, until the acknowledge has
  // reached the slice, and its received copy one cycle longer. A grant goes to a slice whose received
  // valid is fresh and that cannot be taken now. Otherwise every source not taken in the last cycle
  // is enabled, to catch a new response in its first cycle. A source that can be taken now is
  // removed from the decided enables by its own stage, which sees its select first.
  always_comb begin
    for (int i = 0; i < SOURCES; i++) begin
      for (int j = 0; j < SOURCES; j++) begin
        if (after[i]) begin
          earlier[i][j] = after[j] && j < i;
        end else begin
          earlier[i][j] = after[j] || j < i;
        end
      end
    end
    enable_allowed = enable & {SOURCES{!skid_full}};
    known = {error_valid, valid_received & ~taken_last & ~taken_before & ~taken_third} & ~enable_allowed;
    grant = first_from(known, earlier);
    catch_set = ~{1'b0, taken_last};
    enable_decided = (|known) ? grant : catch_set;
  end

  assign enable_next = enable_decided[SLICE_COUNT-1:0];

  // keep the centre's copy of the enables, equal to those in the merge stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= '1;
    end else begin
      enable <= enable_decided & ~(select & {SOURCES{take_allowed}});
    end
  end

  // restart the round robin after the source taken
  // The pointer is held as the mask of sources at or after it, so the grant needs no comparator.
  always_comb begin
    for (int j = 0; j < SOURCES; j++) begin
      after_next[j] = take[SOURCES-1];
      for (int i = 0; i < j; i++) begin
        after_next[j] = after_next[j] || take[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after <= '1;
      valid_received <= '0;
      taken_last <= '0;
      taken_before <= '0;
      taken_third <= '0;
    end else begin
      if (take_any) begin
        after <= after_next;
      end
      valid_received <= slice_rsp_valid;
      taken_last <= take[SLICE_COUNT-1:0];
      taken_before <= taken_last;
      taken_third <= taken_before;
    end
  end

  // acknowledge the take to the slice
  assign slice_rsp_ack = taken_last;

  assign network_empty = !output_valid && !skid_valid;

endmodule
