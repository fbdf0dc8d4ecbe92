// Top with mbist_done left without reset

module xcheck_unreset_top
  import msc_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   pclk,
  input  logic                                   presetn,
  input  logic                                   host_req_valid,
  output logic                                   host_req_ready,
  input  logic                                   host_req_write,
  input  logic [HOST_ADDR_BITS-1:0]              host_req_addr,
  input  logic [HOST_TAG_BITS-1:0]               host_req_tag,
  input  logic [LINE_BITS-1:0]                   host_req_data,
  input  logic [LINE_BYTES-1:0]                  host_req_be,
  output logic                                   host_rsp_valid,
  input  logic                                   host_rsp_ready,
  output logic [HOST_TAG_BITS-1:0]               host_rsp_tag,
  output logic [LINE_BITS-1:0]                   host_rsp_data,
  output logic                                   host_rsp_error,
  output logic                                   far_req_valid,
  input  logic                                   far_req_ready,
  output logic [BEAT_BITS-1:0]                   far_req_data,
  input  logic                                   far_rsp_valid,
  output logic                                   far_rsp_ready,
  input  logic [BEAT_BITS-1:0]                   far_rsp_data,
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
  input  logic                                   apb_psel,
  input  logic                                   apb_penable,
  input  logic                                   apb_pwrite,
  input  logic [11:0]                            apb_paddr,
  input  logic [31:0]                            apb_pwdata,
  output logic [31:0]                            apb_prdata,
  output logic                                   apb_pready,
  output logic                                   apb_pslverr,
  input  logic                                   test_mode,
  input  logic                                   scan_en,
  input  logic [31:0]                            scan_in,
  output logic [31:0]                            scan_out,
  input  logic                                   mbist_start,
  output logic                                   mbist_done,
  output logic                                   mbist_fail
);

  logic core_done;
  logic done_seen;

  msc_top u_top (
    .*,
    .mbist_done(core_done)
  );

  // hold the done flag in a register that no reset clears
  always_ff @(posedge clk) begin
    if (core_done) begin
      done_seen <= 1'b1;
    end
  end

  assign mbist_done = done_seen;

endmodule
