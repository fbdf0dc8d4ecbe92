// Testbench shared state

package msc_tb_pkg;

  import msc_pkg::*;
  import msc_ref_model_pkg::*;

  // core clock cycle, counted by the testbench
  longint now;

  // failures and the limit after which the run stops
  int failures;
  int failure_limit = 25;

  function automatic void fail(string text);
    $display("BENCH FAIL cycle %0d: %s", now, text);
    failures++;
  endfunction

  // one reference model for the host view and far memory
  msc_ref_model model_handle;

  function automatic msc_ref_model model();
    if (model_handle == null) begin
      model_handle = new();
    end
    return model_handle;
  endfunction

  // near-memory contents of one subchannel, zero where never written
  class near_store;
    bit [511:0] data[int unsigned];
    bit [15:0] meta[int unsigned];

    function void scrub();
      data.delete();
      meta.delete();
    endfunction

    function void put(int unsigned line, bit [511:0] line_data, bit [15:0] line_meta);
      data[line] = line_data;
      meta[line] = line_meta;
    endfunction

    function bit [511:0] get_data(int unsigned line);
      if (data.exists(line)) begin
        return data[line];
      end
      return '0;
    endfunction

    function bit [15:0] get_meta(int unsigned line);
      if (meta.exists(line)) begin
        return meta[line];
      end
      return '0;
    endfunction
  endclass

  near_store near_handles[SLICE_COUNT];

  function automatic near_store near(int slice);
    if (near_handles[slice] == null) begin
      near_handles[slice] = new();
    end
    return near_handles[slice];
  endfunction

  // near-memory timing, shared by the eight subchannels
  int near_read_latency_min = 12;
  int near_read_latency_max = 24;
  int near_credit_delay_min = 1;
  int near_credit_delay_max = 4;
  int near_credit_spacing = 1;

  // near-memory activity, kept by each subchannel model
  int near_outstanding[SLICE_COUNT];
  int near_queued[SLICE_COUNT];
  int near_reads[SLICE_COUNT];
  int near_writes[SLICE_COUNT];

  // near read latencies drawn, the last few of each subchannel
  localparam int NEAR_DRAWS = 8;
  longint near_draw_cycle[SLICE_COUNT][NEAR_DRAWS];
  int near_draw_latency[SLICE_COUNT][NEAR_DRAWS];
  longint near_draw_start[SLICE_COUNT][NEAR_DRAWS];
  int near_draw_count[SLICE_COUNT];

  // response path state copied by the probes, where they are bound
  bit probe_bound;
  bit [SLICE_COUNT-1:0] probe_register_valid;
  bit [SLICE_COUNT-1:0] probe_loading;
  bit [SLICE_COUNT-1:0] probe_respond_valid;
  int probe_near_credits[SLICE_COUNT];
  int probe_host_credits[SLICE_COUNT];
  bit probe_output_valid;
  int probe_queued;
  bit probe_landing;
  bit probe_take_allowed;
  bit [SLICE_COUNT:0] probe_enable;
  bit [SLICE_COUNT:0] probe_select;
  bit probe_take;
  bit [SLICE_COUNT-1:0] probe_valid_received;

  // MBIST fail bits at each slice's port, four-state so that unknown bits show
  logic [MACROS_PER_SLICE-1:0] probe_mbist_fail[SLICE_COUNT];

  function automatic bit near_idle();
    for (int s = 0; s < SLICE_COUNT; s++) begin
      if (near_outstanding[s] != 0 || near_queued[s] != 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic int pick(int low, int high);
    if (high <= low) begin
      return low;
    end
    return low + int'($urandom_range(high - low));
  endfunction

endpackage
