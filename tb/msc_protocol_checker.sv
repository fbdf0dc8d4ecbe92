// Port protocol assertions

module msc_protocol_checker (
  input logic          clk,
  input logic          rst_n,
  input logic          host_req_ready,
  input logic          host_rsp_valid,
  input logic          host_rsp_ready,
  input logic [7:0]    host_rsp_tag,
  input logic [511:0]  host_rsp_data,
  input logic          host_rsp_error,
  input logic          far_req_valid,
  input logic          far_req_ready,
  input logic [127:0]  far_req_data,
  input logic          far_rsp_ready,
  input logic [7:0]    near_cmd_valid,
  input logic [7:0]    near_cmd_credit,
  input logic [7:0]    near_wr_valid
);

  import msc_pkg::*;

  // Core reset seen at the previous edge, so the first edge of a reset is exempt. It starts at 0
  // because gate-level runs begin from a random state, in which the first edge shows the
  // flip-flops' start values before the reset has acted.
  logic reset_seen = 1'b0;
  always @(posedge clk) begin
    reset_seen <= !rst_n;
  end

  // outputs known outside reset
  assert property (@(posedge clk) disable iff (!rst_n || reset_seen)
                   !$isunknown({host_req_ready, host_rsp_valid, far_req_valid, far_rsp_ready,
                                near_cmd_valid, near_wr_valid}))
    else msc_tb_pkg::fail("control output unknown");

  // no port takes a transfer while the core is in reset
  assert property (@(posedge clk) (!rst_n && reset_seen) |-> !host_req_ready && !far_rsp_ready)
    else msc_tb_pkg::fail("host_req_ready or far_rsp_ready high during core reset");

  // a response is held with its fields until it is taken
  assert property (@(posedge clk) disable iff (!rst_n || reset_seen)
                   host_rsp_valid && !host_rsp_ready |=>
                   host_rsp_valid && $stable(host_rsp_tag) && $stable(host_rsp_data)
                   && $stable(host_rsp_error))
    else msc_tb_pkg::fail("host response changed before it was taken");

  // a far request beat is held until it is taken
  assert property (@(posedge clk) disable iff (!rst_n || reset_seen)
                   far_req_valid && !far_req_ready |=> far_req_valid && $stable(far_req_data))
    else msc_tb_pkg::fail("far request beat changed before it was taken");

  // near command credits of each slice
  for (genvar s = 0; s < SLICE_COUNT; s++) begin : g_credit
    int credits;
    always @(posedge clk) begin
      if (!rst_n) begin
        credits <= NEAR_CMD_CREDITS;
      end else begin
        credits <= credits - int'(near_cmd_valid[s]) + int'(near_cmd_credit[s]);
      end
    end
    assert property (@(posedge clk) disable iff (!rst_n) credits >= 0 && credits <= NEAR_CMD_CREDITS)
      else msc_tb_pkg::fail($sformatf("slice %0d near credit count %0d out of range", s, credits));
  end

endmodule
