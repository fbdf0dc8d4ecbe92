// Response port register toward the top

module msc_response_port
  import msc_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // response pins
  output logic                       host_rsp_valid,
  output logic [HOST_TAG_BITS-1:0]   host_rsp_tag,
  output logic                       host_rsp_error,
  output logic [LINE_BITS-1:0]       host_rsp_data,
  input  logic                       host_rsp_ack,
  output logic                       cfg_hit,
  output logic                       cfg_miss,

  // next response from the request queue
  input  logic                       respond_valid,
  input  logic [SLOT_BITS-1:0]       respond_slot,
  input  logic [HOST_TAG_BITS-1:0]   respond_tag,
  input  logic                       respond_error,
  input  logic                       respond_data,
  input  logic                       respond_miss,
  output logic                       respond_taken,
  output logic                       complete_valid,
  output logic [SLOT_BITS-1:0]       complete_slot,

  // critical sector straight from far memory
  input  logic                       bypass_claim,
  input  logic [SLOT_BITS-1:0]       bypass_slot,
  input  logic [HOST_TAG_BITS-1:0]   bypass_tag,
  input  logic                       bypass_error,
  input  logic                       bypass_beat_valid,
  input  logic [1:0]                 bypass_beat,
  input  logic [BEAT_BITS-1:0]       bypass_data,
  output logic                       response_free,

  // read data from the slot's line
  output logic                       read_request,
  output logic [LINE_INDEX_BITS-1:0] read_line,
  output logic [1:0]                 read_beat,
  input  logic                       read_grant,
  input  logic [BEAT_BITS-1:0]       read_data,

  output logic                       idle
);

  logic                 acknowledged;
  logic                 busy;
  logic                 loading;
  logic                 queued_status;
  logic                 miss;
  logic [SLOT_BITS-1:0] slot;
  logic [HOST_TAG_BITS-1:0] next_tag;
  logic                 next_error;
  logic [2:0]           requested;
  logic [2:0]           next_beat;
  logic                 returning;
  logic [1:0]           returning_beat;
  logic                 register_free;
  logic                 beat_kept;
  logic                 early_drop;
  logic                 load_last;
  logic                 bypass_last;
  logic                 status_only;
  logic                 status_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledged <= 1'b0;
    end else begin
      acknowledged <= host_rsp_ack;
    end
  end

  // The register may be rewritten at the end of a cycle in which it is empty or acknowledged.
  // While the top still holds the register, beat 0 of the next line is read in every cycle and
  // kept only if the acknowledge is there when it returns, so the reload starts at once.
  assign register_free = !host_rsp_valid || acknowledged;
  assign early_drop = returning && !register_free;
  assign beat_kept = returning && register_free;
  assign next_beat = early_drop ? 3'd0 : requested;

  // take the next response, into the register or queued behind it
  assign response_free = !host_rsp_valid && !busy && !queued_status;
  assign respond_taken = respond_valid && !busy && !queued_status && !bypass_claim;
  assign status_only = respond_taken && !respond_data;
  assign status_now = status_only && register_free;
  assign read_request = loading && (next_beat != 3'd4) && (register_free || next_beat == 3'd0);
  assign read_line = {2'b00, slot};
  assign read_beat = next_beat[1:0];
  assign load_last = beat_kept && returning_beat == 2'd3;
  assign bypass_last = bypass_beat_valid && bypass_beat == 2'd3;
  assign complete_valid = status_only || load_last || bypass_last;
  assign complete_slot = status_only ? respond_slot : slot;

  // load the register from the line buffer or from far memory
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_rsp_valid <= 1'b0;
      busy <= 1'b0;
      loading <= 1'b0;
      queued_status <= 1'b0;
      miss <= 1'b0;
      slot <= '0;
      next_tag <= '0;
      next_error <= 1'b0;
      requested <= '0;
      returning <= 1'b0;
      returning_beat <= '0;
      host_rsp_tag <= '0;
      host_rsp_error <= 1'b0;
      cfg_hit <= 1'b0;
      cfg_miss <= 1'b0;
    end else begin
      cfg_hit <= complete_valid && !(status_only ? respond_miss : miss);
      cfg_miss <= complete_valid && (status_only ? respond_miss : miss);
      returning <= read_request && read_grant;
      returning_beat <= next_beat[1:0];
      requested <= (read_request && read_grant) ? next_beat + 3'd1 : next_beat;
      if (acknowledged) begin
        host_rsp_valid <= 1'b0;
      end

      if (bypass_claim) begin
        busy <= 1'b1;
        miss <= 1'b1;
        slot <= bypass_slot;
        host_rsp_tag <= bypass_tag;
        host_rsp_error <= bypass_error;
      end else if (status_now) begin
        host_rsp_valid <= 1'b1;
        host_rsp_tag <= respond_tag;
        host_rsp_error <= respond_error;
      end else if (status_only) begin
        queued_status <= 1'b1;
        next_tag <= respond_tag;
        next_error <= respond_error;
      end else if (respond_taken) begin
        busy <= 1'b1;
        loading <= 1'b1;
        requested <= '0;
        slot <= respond_slot;
        miss <= respond_miss;
        next_tag <= respond_tag;
        next_error <= respond_error;
      end

      // a status response queued behind the register
      if (queued_status && register_free) begin
        queued_status <= 1'b0;
        host_rsp_valid <= 1'b1;
        host_rsp_tag <= next_tag;
        host_rsp_error <= next_error;
      end

      if (load_last) begin
        busy <= 1'b0;
        loading <= 1'b0;
        host_rsp_valid <= 1'b1;
        host_rsp_tag <= next_tag;
        host_rsp_error <= next_error;
      end
      if (bypass_last) begin
        busy <= 1'b0;
        host_rsp_valid <= 1'b1;
      end
    end
  end

  // Write each beat through a constant part-select, because the simulator misreads the
  // negative-offset select that a netlist writer emits for a variable one.
  always_ff @(posedge clk) begin
    if (status_now || (queued_status && register_free)) begin
      host_rsp_data <= '0;
    end else if (beat_kept) begin
      for (int beat = 0; beat < BEATS_PER_LINE; beat++) begin
        if (returning_beat == 2'(beat)) begin
          host_rsp_data[beat * BEAT_BITS +: BEAT_BITS] <= read_data;
        end
      end
    end else if (bypass_beat_valid) begin
      for (int beat = 0; beat < BEATS_PER_LINE; beat++) begin
        if (bypass_beat == 2'(beat)) begin
          host_rsp_data[beat * BEAT_BITS +: BEAT_BITS] <= bypass_data;
        end
      end
    end
  end

  assign idle = !host_rsp_valid && !busy && !queued_status;

endmodule
