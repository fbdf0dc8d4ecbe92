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

  // A response is taken one cycle before it lands at the centre, so the output register and a
  // queue of two hold every response taken while host_rsp_ready is low: one in the output
  // register, one landing and one taken in the cycle that sees the stall.
  localparam int QUEUE_DEPTH = 2;
  localparam int QUEUE_BITS = 2;

  typedef struct packed {
    logic                     error;
    logic [HOST_TAG_BITS-1:0] tag;
    logic [LINE_BITS-1:0]     data;
  } response_t;

  response_t                  error_response;
  response_t                  picked;
  response_t                  output_response;
  response_t                  queue_response [QUEUE_DEPTH];
  logic                       output_valid;
  logic                       landing;
  logic                       error_landing;
  logic [HOST_TAG_BITS-1:0]   error_landing_tag;
  logic [QUEUE_BITS-1:0]      queued;
  logic [QUEUE_BITS-1:0]      queued_next;
  logic                       queue_read;
  logic                       queue_write;
  logic                       queue_read_pointer;
  logic                       queue_write_pointer;
  logic [QUEUE_DEPTH-1:0]     queue_clk;
  logic                       output_valid_next;
  logic [QUEUE_BITS:0]        held_next;
  logic                       room_next;
  logic                       full;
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
  logic                       output_clk;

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
  // Nothing is taken while the output register and the queue could not hold it.
  assign select = {error_valid && enable[ERROR_SOURCE], slice_select};
  assign select_any = |select;
  assign take_any = take_allowed && select_any && !more_than_one(select);
  assign take = take_any ? select : '0;
  assign error_taken = take[ERROR_SOURCE];

  // land the taken response at the centre one cycle after the take
  // The outer stages of each half pass the relay register, and the inner stages gate with their
  // select of the cycle before, so both chains carry the response taken in the cycle before. An
  // error response is held for that cycle here.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      landing <= 1'b0;
      error_landing <= 1'b0;
    end else begin
      landing <= take_any;
      error_landing <= select[ERROR_SOURCE];
    end
  end

  always_ff @(posedge clk) begin
    if (select[ERROR_SOURCE]) begin
      error_landing_tag <= error_tag;
    end
  end

  assign error_response.error = 1'b1;
  assign error_response.tag = error_landing_tag;
  assign error_response.data = '0;
  assign picked = west_response | east_response | (error_response & {$bits(response_t){error_landing}});

  // output register with a queue of two behind it
  // A landing response goes straight to the output register when the register is free and the
  // queue is empty, and into the queue otherwise.
  assign output_free = !output_valid || host_rsp_ready;
  assign queue_read = output_free && (queued != '0);
  assign queue_write = landing && !(output_free && (queued == '0));
  assign load_output = output_free && ((queued != '0) || landing);
  assign output_valid_next = output_free ? ((queued != '0) || landing) : 1'b1;
  assign queued_next = queued + QUEUE_BITS'(queue_write) - QUEUE_BITS'(queue_read);

  // allow a take while every response taken could still be held
  // The output register, the queue and the response in flight hold at most three, so a take is
  // allowed in the next cycle only while fewer than three are held or in flight.
  // The count leaves the take out, so the take, which comes last from across the strip, meets one
  // gate here rather than an adder.
  assign held_next = (QUEUE_BITS + 1)'(output_valid_next) + (QUEUE_BITS + 1)'(queued_next);
  assign room_next = (held_next < (QUEUE_BITS + 1)'(2)) || (held_next == (QUEUE_BITS + 1)'(2) && !take_any);

  // hold the allowance twice
  // take_allowed drives the merge stages and the take, and full the enable decision, so that no
  // copy has to drive both loads.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_valid <= 1'b0;
      queued <= '0;
      queue_read_pointer <= 1'b0;
      queue_write_pointer <= 1'b0;
      full <= 1'b0;
      take_allowed <= 1'b1;
    end else begin
      output_valid <= output_valid_next;
      queued <= queued_next;
      if (queue_read) begin
        queue_read_pointer <= !queue_read_pointer;
      end
      if (queue_write) begin
        queue_write_pointer <= !queue_write_pointer;
      end
      full <= !room_next;
      take_allowed <= room_next;
    end
  end

  msc_clock_gate u_output_gate (
    .clk(clk),
    .enable(load_output),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue
    response_t entry;

    msc_clock_gate u_queue_gate (
      .clk(clk),
      .enable(queue_write && queue_write_pointer == 1'(i)),
      .test_enable(scan_en),
      .gated_clk(queue_clk[i])
    );

    always_ff @(posedge queue_clk[i]) begin
      entry <= picked;
    end

    assign queue_response[i] = entry;
  end

  // load the queue's head or the landing response
  always_ff @(posedge output_clk) begin
    output_response <= (queued != '0) ? queue_response[queue_read_pointer] : picked;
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
    enable_allowed = enable & {SOURCES{!full}};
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
  // The pointer is held as the mask of sources at or after it, so the grant needs no comparator. It
  // loads only with a take, when the one select is the take.
  always_comb begin
    for (int j = 0; j < SOURCES; j++) begin
      after_next[j] = select[SOURCES-1];
      for (int i = 0; i < j; i++) begin
        after_next[j] = after_next[j] || select[i];
      end
    end
  end

  // The received valids follow the slices' own reset, like the other receive registers.
  always_ff @(posedge clk) begin
    valid_received <= slice_rsp_valid;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after <= '1;
      taken_last <= '0;
      taken_before <= '0;
      taken_third <= '0;
    end else begin
      if (take_any) begin
        after <= after_next;
      end
      taken_last <= take[SLICE_COUNT-1:0];
      taken_before <= taken_last;
      taken_third <= taken_before;
    end
  end

  // acknowledge the take to the slice
  assign slice_rsp_ack = taken_last;

  assign network_empty = !output_valid && (queued == '0) && !landing;

endmodule
