// Rockface-MSC top level

module msc_top
  import msc_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   pclk,
  input  logic                                   presetn,

  // host request
  input  logic                                   host_req_valid,
  output logic                                   host_req_ready,
  input  logic                                   host_req_write,
  input  logic [HOST_ADDR_BITS-1:0]              host_req_addr,
  input  logic [HOST_TAG_BITS-1:0]               host_req_tag,
  input  logic [LINE_BITS-1:0]                   host_req_data,
  input  logic [LINE_BYTES-1:0]                  host_req_be,

  // host response
  output logic                                   host_rsp_valid,
  input  logic                                   host_rsp_ready,
  output logic [HOST_TAG_BITS-1:0]               host_rsp_tag,
  output logic [LINE_BITS-1:0]                   host_rsp_data,
  output logic                                   host_rsp_error,

  // far memory
  output logic                                   far_req_valid,
  input  logic                                   far_req_ready,
  output logic [BEAT_BITS-1:0]                   far_req_data,
  input  logic                                   far_rsp_valid,
  output logic                                   far_rsp_ready,
  input  logic [BEAT_BITS-1:0]                   far_rsp_data,

  // near memory, one port per slice
  output logic [SLICE_COUNT-1:0]                 near_cmd_valid,
  output logic [SLICE_COUNT-1:0]                 near_cmd_write,
  output logic [SLICE_COUNT*NEAR_ADDR_BITS-1:0]  near_cmd_addr,
  input  logic [SLICE_COUNT-1:0]                 near_cmd_credit,
  output logic [SLICE_COUNT-1:0]                 near_wr_valid,
  output logic [SLICE_COUNT*BEAT_BITS-1:0]       near_wr_data,
  output logic [SLICE_COUNT*BEAT_META_BITS-1:0]  near_wr_meta,
  input  logic [SLICE_COUNT-1:0]                 near_rd_valid,
  input  logic [SLICE_COUNT*BEAT_BITS-1:0]       near_rd_data,
  input  logic [SLICE_COUNT*BEAT_META_BITS-1:0]  near_rd_meta,

  // APB
  input  logic                                   apb_psel,
  input  logic                                   apb_penable,
  input  logic                                   apb_pwrite,
  input  logic [11:0]                            apb_paddr,
  input  logic [31:0]                            apb_pwdata,
  output logic [31:0]                            apb_prdata,
  output logic                                   apb_pready,
  output logic                                   apb_pslverr,

  // test
  input  logic                                   test_mode,
  input  logic                                   scan_en,
  input  logic [31:0]                            scan_in,
  output logic [31:0]                            scan_out,
  input  logic                                   mbist_start,
  output logic                                   mbist_done,
  output logic                                   mbist_fail
);

  localparam int MACRO_COUNT = SLICE_COUNT * MACROS_PER_SLICE;
  localparam int RESPONSE_BITS = 1 + HOST_TAG_BITS + LINE_BITS;

  // resets
  logic                                          core_rst_n;
  logic [1:0]                                    half_rst_n;
  logic                                          port_enable;
  logic [SLICE_COUNT-1:0]                        slice_rst_n;
  logic                                          apb_rst_n;

  // host request broadcast
  logic [SLICE_COUNT-1:0]                        request_valid;
  logic [1:0]                                    request_write;
  logic [1:0][HOST_TAG_BITS-1:0]                 request_tag;
  logic [1:0][SLICE_ADDR_BITS-1:0]               request_addr;
  logic [1:0][LINE_BITS-1:0]                     request_data;
  logic [1:0][LINE_BYTES-1:0]                    request_be;
  logic [SLICE_COUNT-1:0]                        request_credit;
  logic [SLICE_COUNT-1:0]                        request_wdata_credit;
  logic                                          error_valid;
  logic [HOST_TAG_BITS-1:0]                      error_tag;
  logic                                          error_taken;
  logic                                          host_port_empty;
  logic                                          host_ready_registered;

  // host responses
  logic [SLICE_COUNT-1:0]                        response_valid;
  logic [SLICE_COUNT-1:0][HOST_TAG_BITS-1:0]     response_tag;
  logic [SLICE_COUNT-1:0]                        response_error;
  logic [SLICE_COUNT-1:0][LINE_BITS-1:0]         response_data;
  logic [SLICE_COUNT-1:0]                        response_ack;
  logic [SLICE_COUNT-1:0]                        response_enable_next;
  logic                                          response_take_allowed;
  logic [SLICE_COUNT-1:0]                        response_select;
  logic [SLICE_COUNT-1:0][RESPONSE_BITS-1:0]     response_chain;
  logic [1:0][RESPONSE_BITS-1:0]                 response_relayed;
  logic                                          network_empty;
  logic                                          host_valid_registered;

  // far memory
  logic [SLICE_COUNT-1:0]                        far_pending;
  logic [SLICE_COUNT-1:0]                        far_grant;
  logic [SLICE_COUNT-1:0]                        far_beat_valid;
  logic [SLICE_COUNT-1:0][BEAT_BITS-1:0]         far_beat_data;
  logic                                          far_owner_load;
  logic [SLICE_COUNT-1:0]                        far_owner_next;
  logic [SLICE_COUNT-1:0]                        far_chain_valid;
  logic [SLICE_COUNT-1:0][BEAT_BITS-1:0]         far_chain_data;
  logic [1:0]                                    far_relayed_valid;
  logic [1:0][BEAT_BITS-1:0]                     far_relayed_data;
  logic [SLICE_COUNT-1:0]                        far_return_valid;
  logic [1:0][BEAT_BITS-1:0]                     far_return_data;
  logic                                          arbiter_empty;
  logic                                          far_valid_registered;
  logic                                          far_ready_registered;

  // configuration and statistics
  logic                                          core_enable;
  logic                                          core_ready;
  logic                                          accept_enable;
  logic                                          response_enable;
  logic [SLICE_COUNT-1:0]                        slice_ready;
  logic [SLICE_COUNT-1:0]                        slice_idle;
  logic [SLICE_COUNT-1:0]                        slice_hit;
  logic [SLICE_COUNT-1:0]                        slice_miss;
  logic                                          mbist_run;
  logic                                          snapshot_request;
  logic                                          snapshot_ack;
  logic [SLICE_COUNT-1:0][31:0]                  snapshot_hits;
  logic [SLICE_COUNT-1:0][31:0]                  snapshot_misses;

  // MBIST
  logic [1:0]                                    mbist_enable;
  logic [1:0]                                    mbist_clear;
  logic [1:0]                                    mbist_write;
  logic [1:0]                                    mbist_read;
  logic [1:0][7:0]                               mbist_addr;
  logic [1:0]                                    mbist_value;
  logic [1:0]                                    mbist_background;
  logic [SLICE_COUNT-1:0][MACROS_PER_SLICE-1:0]  slice_mbist_fail;
  logic [MACRO_COUNT-1:0]                        mbist_results;
  logic                                          mbist_busy;

  msc_reset_control u_reset_control (
    .clk(clk),
    .pclk(pclk),
    .rst_n(rst_n),
    .presetn(presetn),
    .test_mode(test_mode),
    .core_rst_n(core_rst_n),
    .half_rst_n(half_rst_n),
    .port_enable(port_enable),
    .slice_rst_n(slice_rst_n),
    .apb_rst_n(apb_rst_n)
  );

  // hold the handshakes low from the moment rst_n falls
  // The registers behind them clear only once the reset has passed its pipeline.
  assign host_req_ready = host_ready_registered && port_enable;
  assign host_rsp_valid = host_valid_registered && port_enable;
  assign far_req_valid = far_valid_registered && port_enable;
  assign far_rsp_ready = far_ready_registered && port_enable;

  msc_host_port u_host_port (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .host_req_valid(host_req_valid),
    .host_req_ready(host_ready_registered),
    .host_req_write(host_req_write),
    .host_req_addr(host_req_addr),
    .host_req_tag(host_req_tag),
    .host_req_data(host_req_data),
    .host_req_be(host_req_be),
    .core_enable(core_enable),
    .accept_enable(accept_enable),
    .slice_req_valid(request_valid),
    .slice_req_write(request_write),
    .slice_req_tag(request_tag),
    .slice_req_addr(request_addr),
    .slice_req_data(request_data),
    .slice_req_be(request_be),
    .slice_req_credit(request_credit),
    .slice_req_wdata_credit(request_wdata_credit),
    .error_valid(error_valid),
    .error_tag(error_tag),
    .error_taken(error_taken),
    .port_empty(host_port_empty)
  );

  msc_response_network u_response_network (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .slice_rsp_valid(response_valid),
    .slice_rsp_ack(response_ack),
    .enable_next(response_enable_next),
    .take_allowed(response_take_allowed),
    .slice_select(response_select),
    .west_response(response_chain[3]),
    .east_response(response_chain[4]),
    .error_valid(error_valid),
    .error_tag(error_tag),
    .error_taken(error_taken),
    .host_rsp_valid(host_valid_registered),
    .host_rsp_ready(host_rsp_ready),
    .host_rsp_tag(host_rsp_tag),
    .host_rsp_data(host_rsp_data),
    .host_rsp_error(host_rsp_error),
    .network_empty(network_empty)
  );

  msc_far_arbiter u_far_arbiter (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .slice_req_pending(far_pending),
    .slice_req_grant(far_grant),
    .owner_load(far_owner_load),
    .owner_next(far_owner_next),
    .west_beat_valid(far_chain_valid[3]),
    .west_beat_data(far_chain_data[3]),
    .east_beat_valid(far_chain_valid[4]),
    .east_beat_data(far_chain_data[4]),
    .far_req_valid(far_valid_registered),
    .far_req_ready(far_req_ready),
    .far_req_data(far_req_data),
    .far_rsp_valid(far_rsp_valid),
    .far_rsp_ready(far_ready_registered),
    .far_rsp_data(far_rsp_data),
    .slice_rsp_valid(far_return_valid),
    .slice_rsp_data(far_return_data),
    .response_enable(response_enable),
    .arbiter_empty(arbiter_empty)
  );

  // response merge chain above the slices
  // Each stage sits above its slice and holds its own enable, so that one 521-bit partial result
  // runs along the strip in each half and crosses it once per cycle. The west half chains eastward
  // and the east half westward, into the output register.
  msc_response_merge u_response_merge_0 (
    .clk(clk),
    .rst_n(half_rst_n[0]),
    .slice_rsp_valid(response_valid[0]),
    .slice_rsp_tag(response_tag[0]),
    .slice_rsp_error(response_error[0]),
    .slice_rsp_data(response_data[0]),
    .enable_next(response_enable_next[0]),
    .take_allowed(response_take_allowed),
    .select(response_select[0]),
    .chain_in('0),
    .chain_out(response_chain[0])
  );

  msc_response_merge u_response_merge_1 (
    .clk(clk),
    .rst_n(half_rst_n[0]),
    .slice_rsp_valid(response_valid[1]),
    .slice_rsp_tag(response_tag[1]),
    .slice_rsp_error(response_error[1]),
    .slice_rsp_data(response_data[1]),
    .enable_next(response_enable_next[1]),
    .take_allowed(response_take_allowed),
    .select(response_select[1]),
    .chain_in(response_chain[0]),
    .chain_out(response_chain[1])
  );

  msc_response_merge #(.LATE(1'b1)) u_response_merge_2 (
    .clk(clk),
    .rst_n(half_rst_n[0]),
    .slice_rsp_valid(response_valid[2]),
    .slice_rsp_tag(response_tag[2]),
    .slice_rsp_error(response_error[2]),
    .slice_rsp_data(response_data[2]),
    .enable_next(response_enable_next[2]),
    .take_allowed(response_take_allowed),
    .select(response_select[2]),
    .chain_in(response_relayed[0]),
    .chain_out(response_chain[2])
  );

  msc_response_merge #(.LATE(1'b1)) u_response_merge_3 (
    .clk(clk),
    .rst_n(half_rst_n[0]),
    .slice_rsp_valid(response_valid[3]),
    .slice_rsp_tag(response_tag[3]),
    .slice_rsp_error(response_error[3]),
    .slice_rsp_data(response_data[3]),
    .enable_next(response_enable_next[3]),
    .take_allowed(response_take_allowed),
    .select(response_select[3]),
    .chain_in(response_chain[2]),
    .chain_out(response_chain[3])
  );

  msc_response_merge #(.LATE(1'b1)) u_response_merge_4 (
    .clk(clk),
    .rst_n(half_rst_n[1]),
    .slice_rsp_valid(response_valid[4]),
    .slice_rsp_tag(response_tag[4]),
    .slice_rsp_error(response_error[4]),
    .slice_rsp_data(response_data[4]),
    .enable_next(response_enable_next[4]),
    .take_allowed(response_take_allowed),
    .select(response_select[4]),
    .chain_in(response_chain[5]),
    .chain_out(response_chain[4])
  );

  msc_response_merge #(.LATE(1'b1)) u_response_merge_5 (
    .clk(clk),
    .rst_n(half_rst_n[1]),
    .slice_rsp_valid(response_valid[5]),
    .slice_rsp_tag(response_tag[5]),
    .slice_rsp_error(response_error[5]),
    .slice_rsp_data(response_data[5]),
    .enable_next(response_enable_next[5]),
    .take_allowed(response_take_allowed),
    .select(response_select[5]),
    .chain_in(response_relayed[1]),
    .chain_out(response_chain[5])
  );

  msc_response_merge u_response_merge_6 (
    .clk(clk),
    .rst_n(half_rst_n[1]),
    .slice_rsp_valid(response_valid[6]),
    .slice_rsp_tag(response_tag[6]),
    .slice_rsp_error(response_error[6]),
    .slice_rsp_data(response_data[6]),
    .enable_next(response_enable_next[6]),
    .take_allowed(response_take_allowed),
    .select(response_select[6]),
    .chain_in(response_chain[7]),
    .chain_out(response_chain[6])
  );

  msc_response_merge u_response_merge_7 (
    .clk(clk),
    .rst_n(half_rst_n[1]),
    .slice_rsp_valid(response_valid[7]),
    .slice_rsp_tag(response_tag[7]),
    .slice_rsp_error(response_error[7]),
    .slice_rsp_data(response_data[7]),
    .enable_next(response_enable_next[7]),
    .take_allowed(response_take_allowed),
    .select(response_select[7]),
    .chain_in('0),
    .chain_out(response_chain[7])
  );

  // relay registers in the middle of each half of the response chain
  // Each half's two outer stages reach the relay in the cycle of the take and the two inner stages
  // add their response in the cycle after it, so that no path crosses more than half of a half.
  msc_response_relay u_response_relay_west (
    .clk(clk),
    .rst_n(half_rst_n[0]),
    .scan_en(scan_en),
    .outer_select(response_select[1:0]),
    .chain_in(response_chain[1]),
    .chain_out(response_relayed[0])
  );

  msc_response_relay u_response_relay_east (
    .clk(clk),
    .rst_n(half_rst_n[1]),
    .scan_en(scan_en),
    .outer_select(response_select[7:6]),
    .chain_in(response_chain[6]),
    .chain_out(response_relayed[1])
  );

  // far-request merge chain above the slices
  // Each stage holds its own copy of the grant, built like the response chain.
  msc_far_merge u_far_merge_0 (
    .clk(clk),
    .rst_n(half_rst_n[0]),
    .slice_req_valid(far_beat_valid[0]),
    .slice_req_data(far_beat_data[0]),
    .owner_load(far_owner_load),
    .owner_next(far_owner_next[0]),
    .chain_in_valid(1'b0),
    .chain_in_data('0),
    .chain_out_valid(far_chain_valid[0]),
    .chain_out_data(far_chain_data[0])
  );

  msc_far_merge u_far_merge_1 (
    .clk(clk),
    .rst_n(half_rst_n[0]),
    .slice_req_valid(far_beat_valid[1]),
    .slice_req_data(far_beat_data[1]),
    .owner_load(far_owner_load),
    .owner_next(far_owner_next[1]),
    .chain_in_valid(far_chain_valid[0]),
    .chain_in_data(far_chain_data[0]),
    .chain_out_valid(far_chain_valid[1]),
    .chain_out_data(far_chain_data[1])
  );

  msc_far_merge u_far_merge_2 (
    .clk(clk),
    .rst_n(half_rst_n[0]),
    .slice_req_valid(far_beat_valid[2]),
    .slice_req_data(far_beat_data[2]),
    .owner_load(far_owner_load),
    .owner_next(far_owner_next[2]),
    .chain_in_valid(far_relayed_valid[0]),
    .chain_in_data(far_relayed_data[0]),
    .chain_out_valid(far_chain_valid[2]),
    .chain_out_data(far_chain_data[2])
  );

  msc_far_merge u_far_merge_3 (
    .clk(clk),
    .rst_n(half_rst_n[0]),
    .slice_req_valid(far_beat_valid[3]),
    .slice_req_data(far_beat_data[3]),
    .owner_load(far_owner_load),
    .owner_next(far_owner_next[3]),
    .chain_in_valid(far_chain_valid[2]),
    .chain_in_data(far_chain_data[2]),
    .chain_out_valid(far_chain_valid[3]),
    .chain_out_data(far_chain_data[3])
  );

  msc_far_merge u_far_merge_4 (
    .clk(clk),
    .rst_n(half_rst_n[1]),
    .slice_req_valid(far_beat_valid[4]),
    .slice_req_data(far_beat_data[4]),
    .owner_load(far_owner_load),
    .owner_next(far_owner_next[4]),
    .chain_in_valid(far_chain_valid[5]),
    .chain_in_data(far_chain_data[5]),
    .chain_out_valid(far_chain_valid[4]),
    .chain_out_data(far_chain_data[4])
  );

  msc_far_merge u_far_merge_5 (
    .clk(clk),
    .rst_n(half_rst_n[1]),
    .slice_req_valid(far_beat_valid[5]),
    .slice_req_data(far_beat_data[5]),
    .owner_load(far_owner_load),
    .owner_next(far_owner_next[5]),
    .chain_in_valid(far_relayed_valid[1]),
    .chain_in_data(far_relayed_data[1]),
    .chain_out_valid(far_chain_valid[5]),
    .chain_out_data(far_chain_data[5])
  );

  msc_far_merge u_far_merge_6 (
    .clk(clk),
    .rst_n(half_rst_n[1]),
    .slice_req_valid(far_beat_valid[6]),
    .slice_req_data(far_beat_data[6]),
    .owner_load(far_owner_load),
    .owner_next(far_owner_next[6]),
    .chain_in_valid(far_chain_valid[7]),
    .chain_in_data(far_chain_data[7]),
    .chain_out_valid(far_chain_valid[6]),
    .chain_out_data(far_chain_data[6])
  );

  msc_far_merge u_far_merge_7 (
    .clk(clk),
    .rst_n(half_rst_n[1]),
    .slice_req_valid(far_beat_valid[7]),
    .slice_req_data(far_beat_data[7]),
    .owner_load(far_owner_load),
    .owner_next(far_owner_next[7]),
    .chain_in_valid(1'b0),
    .chain_in_data('0),
    .chain_out_valid(far_chain_valid[7]),
    .chain_out_data(far_chain_data[7])
  );

  // relay registers in the middle of each half of the far-request chain
  msc_far_relay u_far_relay_west (
    .clk(clk),
    .rst_n(half_rst_n[0]),
    .chain_in_valid(far_chain_valid[1]),
    .chain_in_data(far_chain_data[1]),
    .chain_out_valid(far_relayed_valid[0]),
    .chain_out_data(far_relayed_data[0])
  );

  msc_far_relay u_far_relay_east (
    .clk(clk),
    .rst_n(half_rst_n[1]),
    .chain_in_valid(far_chain_valid[6]),
    .chain_in_data(far_chain_data[6]),
    .chain_out_valid(far_relayed_valid[1]),
    .chain_out_data(far_relayed_data[1])
  );

  msc_mbist_control u_mbist_control (
    .clk(clk),
    .rst_n(core_rst_n),
    .mbist_run(mbist_run),
    .mbist_start(mbist_start),
    .slice_ready(slice_ready),
    .slice_idle(slice_idle),
    .host_port_empty(host_port_empty),
    .network_empty(network_empty),
    .arbiter_empty(arbiter_empty),
    .core_ready(core_ready),
    .accept_enable(accept_enable),
    .response_enable(response_enable),
    .slice_mbist_enable(mbist_enable),
    .slice_mbist_clear(mbist_clear),
    .slice_mbist_write(mbist_write),
    .slice_mbist_read(mbist_read),
    .slice_mbist_addr(mbist_addr),
    .slice_mbist_value(mbist_value),
    .slice_mbist_background(mbist_background),
    .slice_mbist_fail(slice_mbist_fail),
    .results(mbist_results),
    .busy(mbist_busy),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail)
  );

  msc_statistics u_statistics (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .slice_hit(slice_hit),
    .slice_miss(slice_miss),
    .snapshot_request(snapshot_request),
    .snapshot_ack(snapshot_ack),
    .snapshot_hits(snapshot_hits),
    .snapshot_misses(snapshot_misses)
  );

  msc_apb_registers u_apb_registers (
    .pclk(pclk),
    .apb_rst_n(apb_rst_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .mbist_run(mbist_run),
    .snapshot_request(snapshot_request),
    .clk(clk),
    .core_rst_n(core_rst_n),
    .core_enable(core_enable),
    .core_ready(core_ready),
    .mbist_busy(mbist_busy),
    .mbist_done(mbist_done),
    .mbist_results(mbist_results),
    .snapshot_ack(snapshot_ack),
    .snapshot_hits(snapshot_hits),
    .snapshot_misses(snapshot_misses)
  );

  // slices, west to east
  msc_slice u_slice_0 (
    .clk(clk),
    .rst_n(slice_rst_n[0]),
    .host_req_valid(request_valid[0]),
    .host_req_write(request_write[0]),
    .host_req_tag(request_tag[0]),
    .host_req_addr(request_addr[0]),
    .host_req_be(request_be[0]),
    .host_req_data(request_data[0]),
    .host_req_credit(request_credit[0]),
    .host_req_wdata_credit(request_wdata_credit[0]),
    .host_rsp_valid(response_valid[0]),
    .host_rsp_tag(response_tag[0]),
    .host_rsp_error(response_error[0]),
    .host_rsp_data(response_data[0]),
    .host_rsp_ack(response_ack[0]),
    .far_req_pending(far_pending[0]),
    .far_req_grant(far_grant[0]),
    .far_req_valid(far_beat_valid[0]),
    .far_req_data(far_beat_data[0]),
    .far_rsp_valid(far_return_valid[0]),
    .far_rsp_data(far_return_data[0]),
    .near_cmd_valid(near_cmd_valid[0]),
    .near_cmd_write(near_cmd_write[0]),
    .near_cmd_addr(near_cmd_addr[33:0]),
    .near_cmd_credit(near_cmd_credit[0]),
    .near_wr_valid(near_wr_valid[0]),
    .near_wr_data(near_wr_data[127:0]),
    .near_wr_meta(near_wr_meta[3:0]),
    .near_rd_valid(near_rd_valid[0]),
    .near_rd_data(near_rd_data[127:0]),
    .near_rd_meta(near_rd_meta[3:0]),
    .cfg_slice_id(3'd0),
    .cfg_enable(core_enable),
    .cfg_ready(slice_ready[0]),
    .cfg_idle(slice_idle[0]),
    .cfg_hit(slice_hit[0]),
    .cfg_miss(slice_miss[0]),
    .mbist_enable(mbist_enable[0]),
    .mbist_clear(mbist_clear[0]),
    .mbist_write(mbist_write[0]),
    .mbist_read(mbist_read[0]),
    .mbist_addr(mbist_addr[0]),
    .mbist_value(mbist_value[0]),
    .mbist_background(mbist_background[0]),
    .mbist_fail(slice_mbist_fail[0]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0])
  );

  msc_slice u_slice_1 (
    .clk(clk),
    .rst_n(slice_rst_n[1]),
    .host_req_valid(request_valid[1]),
    .host_req_write(request_write[0]),
    .host_req_tag(request_tag[0]),
    .host_req_addr(request_addr[0]),
    .host_req_be(request_be[0]),
    .host_req_data(request_data[0]),
    .host_req_credit(request_credit[1]),
    .host_req_wdata_credit(request_wdata_credit[1]),
    .host_rsp_valid(response_valid[1]),
    .host_rsp_tag(response_tag[1]),
    .host_rsp_error(response_error[1]),
    .host_rsp_data(response_data[1]),
    .host_rsp_ack(response_ack[1]),
    .far_req_pending(far_pending[1]),
    .far_req_grant(far_grant[1]),
    .far_req_valid(far_beat_valid[1]),
    .far_req_data(far_beat_data[1]),
    .far_rsp_valid(far_return_valid[1]),
    .far_rsp_data(far_return_data[0]),
    .near_cmd_valid(near_cmd_valid[1]),
    .near_cmd_write(near_cmd_write[1]),
    .near_cmd_addr(near_cmd_addr[67:34]),
    .near_cmd_credit(near_cmd_credit[1]),
    .near_wr_valid(near_wr_valid[1]),
    .near_wr_data(near_wr_data[255:128]),
    .near_wr_meta(near_wr_meta[7:4]),
    .near_rd_valid(near_rd_valid[1]),
    .near_rd_data(near_rd_data[255:128]),
    .near_rd_meta(near_rd_meta[7:4]),
    .cfg_slice_id(3'd1),
    .cfg_enable(core_enable),
    .cfg_ready(slice_ready[1]),
    .cfg_idle(slice_idle[1]),
    .cfg_hit(slice_hit[1]),
    .cfg_miss(slice_miss[1]),
    .mbist_enable(mbist_enable[0]),
    .mbist_clear(mbist_clear[0]),
    .mbist_write(mbist_write[0]),
    .mbist_read(mbist_read[0]),
    .mbist_addr(mbist_addr[0]),
    .mbist_value(mbist_value[0]),
    .mbist_background(mbist_background[0]),
    .mbist_fail(slice_mbist_fail[1]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4])
  );

  msc_slice u_slice_2 (
    .clk(clk),
    .rst_n(slice_rst_n[2]),
    .host_req_valid(request_valid[2]),
    .host_req_write(request_write[0]),
    .host_req_tag(request_tag[0]),
    .host_req_addr(request_addr[0]),
    .host_req_be(request_be[0]),
    .host_req_data(request_data[0]),
    .host_req_credit(request_credit[2]),
    .host_req_wdata_credit(request_wdata_credit[2]),
    .host_rsp_valid(response_valid[2]),
    .host_rsp_tag(response_tag[2]),
    .host_rsp_error(response_error[2]),
    .host_rsp_data(response_data[2]),
    .host_rsp_ack(response_ack[2]),
    .far_req_pending(far_pending[2]),
    .far_req_grant(far_grant[2]),
    .far_req_valid(far_beat_valid[2]),
    .far_req_data(far_beat_data[2]),
    .far_rsp_valid(far_return_valid[2]),
    .far_rsp_data(far_return_data[0]),
    .near_cmd_valid(near_cmd_valid[2]),
    .near_cmd_write(near_cmd_write[2]),
    .near_cmd_addr(near_cmd_addr[101:68]),
    .near_cmd_credit(near_cmd_credit[2]),
    .near_wr_valid(near_wr_valid[2]),
    .near_wr_data(near_wr_data[383:256]),
    .near_wr_meta(near_wr_meta[11:8]),
    .near_rd_valid(near_rd_valid[2]),
    .near_rd_data(near_rd_data[383:256]),
    .near_rd_meta(near_rd_meta[11:8]),
    .cfg_slice_id(3'd2),
    .cfg_enable(core_enable),
    .cfg_ready(slice_ready[2]),
    .cfg_idle(slice_idle[2]),
    .cfg_hit(slice_hit[2]),
    .cfg_miss(slice_miss[2]),
    .mbist_enable(mbist_enable[0]),
    .mbist_clear(mbist_clear[0]),
    .mbist_write(mbist_write[0]),
    .mbist_read(mbist_read[0]),
    .mbist_addr(mbist_addr[0]),
    .mbist_value(mbist_value[0]),
    .mbist_background(mbist_background[0]),
    .mbist_fail(slice_mbist_fail[2]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8])
  );

  msc_slice u_slice_3 (
    .clk(clk),
    .rst_n(slice_rst_n[3]),
    .host_req_valid(request_valid[3]),
    .host_req_write(request_write[0]),
    .host_req_tag(request_tag[0]),
    .host_req_addr(request_addr[0]),
    .host_req_be(request_be[0]),
    .host_req_data(request_data[0]),
    .host_req_credit(request_credit[3]),
    .host_req_wdata_credit(request_wdata_credit[3]),
    .host_rsp_valid(response_valid[3]),
    .host_rsp_tag(response_tag[3]),
    .host_rsp_error(response_error[3]),
    .host_rsp_data(response_data[3]),
    .host_rsp_ack(response_ack[3]),
    .far_req_pending(far_pending[3]),
    .far_req_grant(far_grant[3]),
    .far_req_valid(far_beat_valid[3]),
    .far_req_data(far_beat_data[3]),
    .far_rsp_valid(far_return_valid[3]),
    .far_rsp_data(far_return_data[0]),
    .near_cmd_valid(near_cmd_valid[3]),
    .near_cmd_write(near_cmd_write[3]),
    .near_cmd_addr(near_cmd_addr[135:102]),
    .near_cmd_credit(near_cmd_credit[3]),
    .near_wr_valid(near_wr_valid[3]),
    .near_wr_data(near_wr_data[511:384]),
    .near_wr_meta(near_wr_meta[15:12]),
    .near_rd_valid(near_rd_valid[3]),
    .near_rd_data(near_rd_data[511:384]),
    .near_rd_meta(near_rd_meta[15:12]),
    .cfg_slice_id(3'd3),
    .cfg_enable(core_enable),
    .cfg_ready(slice_ready[3]),
    .cfg_idle(slice_idle[3]),
    .cfg_hit(slice_hit[3]),
    .cfg_miss(slice_miss[3]),
    .mbist_enable(mbist_enable[0]),
    .mbist_clear(mbist_clear[0]),
    .mbist_write(mbist_write[0]),
    .mbist_read(mbist_read[0]),
    .mbist_addr(mbist_addr[0]),
    .mbist_value(mbist_value[0]),
    .mbist_background(mbist_background[0]),
    .mbist_fail(slice_mbist_fail[3]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12])
  );

  msc_slice u_slice_4 (
    .clk(clk),
    .rst_n(slice_rst_n[4]),
    .host_req_valid(request_valid[4]),
    .host_req_write(request_write[1]),
    .host_req_tag(request_tag[1]),
    .host_req_addr(request_addr[1]),
    .host_req_be(request_be[1]),
    .host_req_data(request_data[1]),
    .host_req_credit(request_credit[4]),
    .host_req_wdata_credit(request_wdata_credit[4]),
    .host_rsp_valid(response_valid[4]),
    .host_rsp_tag(response_tag[4]),
    .host_rsp_error(response_error[4]),
    .host_rsp_data(response_data[4]),
    .host_rsp_ack(response_ack[4]),
    .far_req_pending(far_pending[4]),
    .far_req_grant(far_grant[4]),
    .far_req_valid(far_beat_valid[4]),
    .far_req_data(far_beat_data[4]),
    .far_rsp_valid(far_return_valid[4]),
    .far_rsp_data(far_return_data[1]),
    .near_cmd_valid(near_cmd_valid[4]),
    .near_cmd_write(near_cmd_write[4]),
    .near_cmd_addr(near_cmd_addr[169:136]),
    .near_cmd_credit(near_cmd_credit[4]),
    .near_wr_valid(near_wr_valid[4]),
    .near_wr_data(near_wr_data[639:512]),
    .near_wr_meta(near_wr_meta[19:16]),
    .near_rd_valid(near_rd_valid[4]),
    .near_rd_data(near_rd_data[639:512]),
    .near_rd_meta(near_rd_meta[19:16]),
    .cfg_slice_id(3'd4),
    .cfg_enable(core_enable),
    .cfg_ready(slice_ready[4]),
    .cfg_idle(slice_idle[4]),
    .cfg_hit(slice_hit[4]),
    .cfg_miss(slice_miss[4]),
    .mbist_enable(mbist_enable[1]),
    .mbist_clear(mbist_clear[1]),
    .mbist_write(mbist_write[1]),
    .mbist_read(mbist_read[1]),
    .mbist_addr(mbist_addr[1]),
    .mbist_value(mbist_value[1]),
    .mbist_background(mbist_background[1]),
    .mbist_fail(slice_mbist_fail[4]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[19:16]),
    .scan_out(scan_out[19:16])
  );

  msc_slice u_slice_5 (
    .clk(clk),
    .rst_n(slice_rst_n[5]),
    .host_req_valid(request_valid[5]),
    .host_req_write(request_write[1]),
    .host_req_tag(request_tag[1]),
    .host_req_addr(request_addr[1]),
    .host_req_be(request_be[1]),
    .host_req_data(request_data[1]),
    .host_req_credit(request_credit[5]),
    .host_req_wdata_credit(request_wdata_credit[5]),
    .host_rsp_valid(response_valid[5]),
    .host_rsp_tag(response_tag[5]),
    .host_rsp_error(response_error[5]),
    .host_rsp_data(response_data[5]),
    .host_rsp_ack(response_ack[5]),
    .far_req_pending(far_pending[5]),
    .far_req_grant(far_grant[5]),
    .far_req_valid(far_beat_valid[5]),
    .far_req_data(far_beat_data[5]),
    .far_rsp_valid(far_return_valid[5]),
    .far_rsp_data(far_return_data[1]),
    .near_cmd_valid(near_cmd_valid[5]),
    .near_cmd_write(near_cmd_write[5]),
    .near_cmd_addr(near_cmd_addr[203:170]),
    .near_cmd_credit(near_cmd_credit[5]),
    .near_wr_valid(near_wr_valid[5]),
    .near_wr_data(near_wr_data[767:640]),
    .near_wr_meta(near_wr_meta[23:20]),
    .near_rd_valid(near_rd_valid[5]),
    .near_rd_data(near_rd_data[767:640]),
    .near_rd_meta(near_rd_meta[23:20]),
    .cfg_slice_id(3'd5),
    .cfg_enable(core_enable),
    .cfg_ready(slice_ready[5]),
    .cfg_idle(slice_idle[5]),
    .cfg_hit(slice_hit[5]),
    .cfg_miss(slice_miss[5]),
    .mbist_enable(mbist_enable[1]),
    .mbist_clear(mbist_clear[1]),
    .mbist_write(mbist_write[1]),
    .mbist_read(mbist_read[1]),
    .mbist_addr(mbist_addr[1]),
    .mbist_value(mbist_value[1]),
    .mbist_background(mbist_background[1]),
    .mbist_fail(slice_mbist_fail[5]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[23:20]),
    .scan_out(scan_out[23:20])
  );

  msc_slice u_slice_6 (
    .clk(clk),
    .rst_n(slice_rst_n[6]),
    .host_req_valid(request_valid[6]),
    .host_req_write(request_write[1]),
    .host_req_tag(request_tag[1]),
    .host_req_addr(request_addr[1]),
    .host_req_be(request_be[1]),
    .host_req_data(request_data[1]),
    .host_req_credit(request_credit[6]),
    .host_req_wdata_credit(request_wdata_credit[6]),
    .host_rsp_valid(response_valid[6]),
    .host_rsp_tag(response_tag[6]),
    .host_rsp_error(response_error[6]),
    .host_rsp_data(response_data[6]),
    .host_rsp_ack(response_ack[6]),
    .far_req_pending(far_pending[6]),
    .far_req_grant(far_grant[6]),
    .far_req_valid(far_beat_valid[6]),
    .far_req_data(far_beat_data[6]),
    .far_rsp_valid(far_return_valid[6]),
    .far_rsp_data(far_return_data[1]),
    .near_cmd_valid(near_cmd_valid[6]),
    .near_cmd_write(near_cmd_write[6]),
    .near_cmd_addr(near_cmd_addr[237:204]),
    .near_cmd_credit(near_cmd_credit[6]),
    .near_wr_valid(near_wr_valid[6]),
    .near_wr_data(near_wr_data[895:768]),
    .near_wr_meta(near_wr_meta[27:24]),
    .near_rd_valid(near_rd_valid[6]),
    .near_rd_data(near_rd_data[895:768]),
    .near_rd_meta(near_rd_meta[27:24]),
    .cfg_slice_id(3'd6),
    .cfg_enable(core_enable),
    .cfg_ready(slice_ready[6]),
    .cfg_idle(slice_idle[6]),
    .cfg_hit(slice_hit[6]),
    .cfg_miss(slice_miss[6]),
    .mbist_enable(mbist_enable[1]),
    .mbist_clear(mbist_clear[1]),
    .mbist_write(mbist_write[1]),
    .mbist_read(mbist_read[1]),
    .mbist_addr(mbist_addr[1]),
    .mbist_value(mbist_value[1]),
    .mbist_background(mbist_background[1]),
    .mbist_fail(slice_mbist_fail[6]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[27:24]),
    .scan_out(scan_out[27:24])
  );

  msc_slice u_slice_7 (
    .clk(clk),
    .rst_n(slice_rst_n[7]),
    .host_req_valid(request_valid[7]),
    .host_req_write(request_write[1]),
    .host_req_tag(request_tag[1]),
    .host_req_addr(request_addr[1]),
    .host_req_be(request_be[1]),
    .host_req_data(request_data[1]),
    .host_req_credit(request_credit[7]),
    .host_req_wdata_credit(request_wdata_credit[7]),
    .host_rsp_valid(response_valid[7]),
    .host_rsp_tag(response_tag[7]),
    .host_rsp_error(response_error[7]),
    .host_rsp_data(response_data[7]),
    .host_rsp_ack(response_ack[7]),
    .far_req_pending(far_pending[7]),
    .far_req_grant(far_grant[7]),
    .far_req_valid(far_beat_valid[7]),
    .far_req_data(far_beat_data[7]),
    .far_rsp_valid(far_return_valid[7]),
    .far_rsp_data(far_return_data[1]),
    .near_cmd_valid(near_cmd_valid[7]),
    .near_cmd_write(near_cmd_write[7]),
    .near_cmd_addr(near_cmd_addr[271:238]),
    .near_cmd_credit(near_cmd_credit[7]),
    .near_wr_valid(near_wr_valid[7]),
    .near_wr_data(near_wr_data[1023:896]),
    .near_wr_meta(near_wr_meta[31:28]),
    .near_rd_valid(near_rd_valid[7]),
    .near_rd_data(near_rd_data[1023:896]),
    .near_rd_meta(near_rd_meta[31:28]),
    .cfg_slice_id(3'd7),
    .cfg_enable(core_enable),
    .cfg_ready(slice_ready[7]),
    .cfg_idle(slice_idle[7]),
    .cfg_hit(slice_hit[7]),
    .cfg_miss(slice_miss[7]),
    .mbist_enable(mbist_enable[1]),
    .mbist_clear(mbist_clear[1]),
    .mbist_write(mbist_write[1]),
    .mbist_read(mbist_read[1]),
    .mbist_addr(mbist_addr[1]),
    .mbist_value(mbist_value[1]),
    .mbist_background(mbist_background[1]),
    .mbist_fail(slice_mbist_fail[7]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[31:28]),
    .scan_out(scan_out[31:28])
  );

endmodule
