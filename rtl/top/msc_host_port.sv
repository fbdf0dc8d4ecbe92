// Host request port

module msc_host_port
  import msc_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // host request
  input  logic                       host_req_valid,
  output logic                       host_req_ready,
  input  logic                       host_req_write,
  // A request names a whole line, so the byte offset in bits [5:0] is ignored.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [HOST_ADDR_BITS-1:0]  host_req_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [HOST_TAG_BITS-1:0]   host_req_tag,
  input  logic [LINE_BITS-1:0]       host_req_data,
  input  logic [LINE_BYTES-1:0]      host_req_be,

  // core state
  input  logic                       core_enable,
  input  logic                       accept_enable,

  // broadcast to the slices, one copy of the request for each half of the strip
  output logic [SLICE_COUNT-1:0]           slice_req_valid,
  output logic [1:0]                       slice_req_write,
  output logic [1:0][HOST_TAG_BITS-1:0]    slice_req_tag,
  output logic [1:0][SLICE_ADDR_BITS-1:0]  slice_req_addr,
  output logic [1:0][LINE_BITS-1:0]        slice_req_data,
  output logic [1:0][LINE_BYTES-1:0]       slice_req_be,
  input  logic [SLICE_COUNT-1:0]     slice_req_credit,
  input  logic [SLICE_COUNT-1:0]     slice_req_wdata_credit,

  // error responses
  output logic                       error_valid,
  output logic [HOST_TAG_BITS-1:0]   error_tag,
  input  logic                       error_taken,

  output logic                       port_empty
);

  localparam int CREDIT_BITS = 4;

  typedef struct packed {
    logic                       write;
    logic [HOST_TAG_BITS-1:0]   tag;
    logic [SLICE_ADDR_BITS-1:0] addr;
    logic [LINE_BITS-1:0]       data;
    logic [LINE_BYTES-1:0]      be;
    logic                       error;
    logic [SLICE_COUNT-1:0]     target;
  } request_t;

  typedef struct packed {
    logic                       write;
    logic [HOST_TAG_BITS-1:0]   tag;
    logic [SLICE_ADDR_BITS-1:0] addr;
    logic [LINE_BITS-1:0]       data;
    logic [LINE_BYTES-1:0]      be;
  } payload_t;

  request_t                   incoming;
  request_t                   main_request;
  request_t                   skid_request;
  logic                       main_valid;
  logic                       skid_valid;
  logic                       accept;
  logic                       main_free;
  logic                       load_main;
  logic                       load_skid;
  logic                       skid_valid_next;
  logic                       main_clk;
  logic [1:0]                 payload_clk;
  logic [1:0]                 send_half;
  logic                       skid_clk;
  logic [FRAME_BITS-1:0]      frame;
  logic [SLICE_ID_BITS-1:0]   slice;
  logic                       request_error;
  logic [SLICE_COUNT-1:0]     send;
  logic                       send_any;
  logic                       error_go;
  logic                       consume;
  logic [SLICE_COUNT-1:0]     credit_return;
  logic [SLICE_COUNT-1:0]     wdata_credit_return;
  logic [CREDIT_BITS-1:0]     request_credits [SLICE_COUNT];
  logic [SLICE_COUNT-1:0]     request_available;
  logic [SLICE_COUNT-1:0]     wdata_available;

  // check and interleave on the way in
  assign frame = host_req_addr[35:12];
  assign slice = frame_slice(frame);
  assign request_error = (host_req_addr[45:40] != 6'd0) || !core_enable;

  always_comb begin
    incoming.write = host_req_write;
    incoming.tag = host_req_tag;
    incoming.addr = {host_req_addr[39:36], frame[23:3], host_req_addr[11:6]};
    incoming.data = host_req_data;
    incoming.be = host_req_be;
    incoming.error = request_error;
    incoming.target = '0;
    if (!request_error) begin
      incoming.target[slice] = 1'b1;
    end
  end

  // send to a slice holding both credits a request needs
  always_comb begin
    for (int s = 0; s < SLICE_COUNT; s++) begin
      send[s] = main_valid && main_request.target[s] && request_available[s]
                && (!main_request.write || wdata_available[s]);
    end
  end

  assign send_any = |send;
  assign error_go = main_valid && main_request.error && !error_valid;
  assign consume = send_any || error_go;

  // input register and skid buffer
  assign accept = host_req_valid && host_req_ready;
  assign main_free = !main_valid || consume;
  assign load_main = main_free && (skid_valid || accept);
  assign load_skid = !main_free && accept;
  assign skid_valid_next = skid_valid ? !main_free : load_skid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      host_req_ready <= 1'b0;
    end else begin
      if (main_free) begin
        main_valid <= skid_valid || accept;
      end
      skid_valid <= skid_valid_next;
      host_req_ready <= !skid_valid_next && accept_enable;
    end
  end

  msc_clock_gate u_main_gate (
    .clk(clk),
    .enable(load_main),
    .test_enable(scan_en),
    .gated_clk(main_clk)
  );

  msc_clock_gate u_skid_gate (
    .clk(clk),
    .enable(load_skid),
    .test_enable(scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge main_clk) begin
    main_request <= skid_valid ? skid_request : incoming;
  end

  always_ff @(posedge skid_clk) begin
    skid_request <= incoming;
  end

  // register the broadcast once for each half of the strip
  // Each half's copy is loaded in the cycle of a send to one of its slices and drives only those
  // four slices, so no path crosses more than half of the strip. The slices see the request one
  // cycle after the send.
  assign send_half = {|send[SLICE_COUNT-1:SLICE_COUNT/2], |send[SLICE_COUNT/2-1:0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_req_valid <= '0;
    end else begin
      slice_req_valid <= send;
    end
  end

  for (genvar h = 0; h < 2; h++) begin : g_half
    payload_t main_payload;

    msc_clock_gate u_payload_gate (
      .clk(clk),
      .enable(send_half[h]),
      .test_enable(scan_en),
      .gated_clk(payload_clk[h])
    );

    always_ff @(posedge payload_clk[h]) begin
      main_payload.write <= main_request.write;
      main_payload.tag <= main_request.tag;
      main_payload.addr <= main_request.addr;
      main_payload.data <= main_request.data;
      main_payload.be <= main_request.be;
    end

    assign slice_req_write[h] = main_payload.write;
    assign slice_req_tag[h] = main_payload.tag;
    assign slice_req_addr[h] = main_payload.addr;
    assign slice_req_data[h] = main_payload.data;
    assign slice_req_be[h] = main_payload.be;
  end

  // receive credit returns
  // The receive registers follow the slices' own reset, which clears the credit outputs within two
  // cycles of the start of the core reset.
  always_ff @(posedge clk) begin
    credit_return <= slice_req_credit;
    wdata_credit_return <= slice_req_wdata_credit;
  end

  // count credits per slice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < SLICE_COUNT; s++) begin
        request_credits[s] <= CREDIT_BITS'(HOST_REQ_CREDITS);
      end
      request_available <= '1;
      wdata_available <= '1;
    end else begin
      for (int s = 0; s < SLICE_COUNT; s++) begin
        logic [CREDIT_BITS-1:0] credits_next;
        credits_next = request_credits[s] - CREDIT_BITS'(send[s]) + CREDIT_BITS'(credit_return[s]);
        request_credits[s] <= credits_next;
        request_available[s] <= credits_next != '0;
        if (send[s] && main_request.write) begin
          wdata_available[s] <= 1'b0;
        end else if (wdata_credit_return[s]) begin
          wdata_available[s] <= 1'b1;
        end
      end
    end
  end

  // hold one error response for the response network
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_valid <= 1'b0;
    end else if (error_go) begin
      error_valid <= 1'b1;
    end else if (error_taken) begin
      error_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (error_go) begin
      error_tag <= main_request.tag;
    end
  end

  assign port_empty = !main_valid && !skid_valid && !error_valid && !(|slice_req_valid);

endmodule
