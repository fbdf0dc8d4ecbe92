// Probes bound into the RTL

// slice response register, its reload, the near command credits and the MBIST fail bits
module msc_slice_probe
  import msc_pkg::*;
  import msc_tb_pkg::*;
(
  input logic                     clk,
  input logic [SLICE_ID_BITS-1:0] slice,
  input logic                     register_valid,
  input logic                     loading,
  input logic                     respond_valid,
  input logic [3:0]               near_credits,
  input logic [MACROS_PER_SLICE-1:0] mbist_fail
);

  initial begin
    probe_bound = 1'b1;
  end

  // Copy between edges, so a process that samples on the rising edge reads the state of the
  // cycle that ends there.
  always @(negedge clk) begin
    probe_register_valid[slice] = register_valid;
    probe_loading[slice] = loading;
    probe_respond_valid[slice] = respond_valid;
    probe_near_credits[slice] = near_credits;
    probe_mbist_fail[slice] = mbist_fail;
  end

endmodule

// host port credits and the response network at the centre
module msc_network_probe
  import msc_pkg::*;
  import msc_tb_pkg::*;
(
  input logic                   clk,
  input logic [3:0]             request_credits [SLICE_COUNT],
  input logic                   output_valid,
  input logic [1:0]             queued,
  input logic                   landing,
  input logic                   take_allowed,
  input logic [SLICE_COUNT:0]   enable,
  input logic [SLICE_COUNT:0]   select,
  input logic                   take_any,
  input logic [SLICE_COUNT-1:0] valid_received
);

  always @(negedge clk) begin
    for (int s = 0; s < SLICE_COUNT; s++) begin
      probe_host_credits[s] = request_credits[s];
    end
    probe_output_valid = output_valid;
    probe_queued = queued;
    probe_landing = landing;
    probe_take_allowed = take_allowed;
    probe_enable = enable;
    probe_select = select;
    probe_take = take_any;
    probe_valid_received = valid_received;
  end

endmodule

// Bind into the RTL by its internal names. The probes are compiled with the RTL only, so the
// testbench files that also run on a netlist never name them.
bind msc_slice msc_slice_probe u_bandwidth_probe (
  .clk(clk),
  .slice(cfg_slice_id),
  .register_valid(host_rsp_valid),
  .loading(u_response.busy),
  .respond_valid(u_queue.respond_valid),
  .near_credits(u_near.credits),
  .mbist_fail(mbist_fail)
);

bind msc_top msc_network_probe u_bandwidth_probe (
  .clk(clk),
  .request_credits(u_host_port.request_credits),
  .output_valid(u_response_network.output_valid),
  .queued(u_response_network.queued),
  .landing(u_response_network.landing),
  .take_allowed(u_response_network.take_allowed),
  .enable(u_response_network.enable),
  .select(u_response_network.select),
  .take_any(u_response_network.take_any),
  .valid_received(u_response_network.valid_received)
);
