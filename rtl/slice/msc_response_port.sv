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
  logic                 miss;
  logic [SLOT_BITS-1:0] slot;
  logic [2:0]           requested;
  logic                 returning;
  logic [1:0]           returning_beat;
  logic                 load_last;
  logic                 bypass_last;
  logic                 status_only;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledged <= 1'b0;
    end else begin
      acknowledged <= host_rsp_ack;
    end
  end

  assign response_free = !host_rsp_valid && !busy;
  assign respond_taken = respond_valid && response_free && !bypass_claim;
  assign status_only = respond_taken && !respond_data;

  assign read_request = loading && (requested != 3'd4);
  assign read_line = {2'b00, slot};
  assign read_beat = requested[1:0];
  assign load_last = returning && returning_beat == 2'd3;
  assign bypass_last = bypass_beat_valid && bypass_beat == 2'd3;

  assign complete_valid = status_only || load_last || bypass_last;
  assign complete_slot = status_only ? respond_slot : slot;

  // load the register from the line buffer or from far memory
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_rsp_valid <= 1'b0;
      busy <= 1'b0;
      loading <= 1'b0;
      miss <= 1'b0;
      slot <= '0;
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
      returning_beat <= requested[1:0];
      if (acknowledged) begin
        host_rsp_valid <= 1'b0;
      end
      if (bypass_claim) begin
        busy <= 1'b1;
        miss <= 1'b1;
        slot <= bypass_slot;
        host_rsp_tag <= bypass_tag;
        host_rsp_error <= bypass_error;
      end else if (respond_taken) begin
        slot <= respond_slot;
        miss <= respond_miss;
        host_rsp_tag <= respond_tag;
        host_rsp_error <= respond_error;
        if (respond_data) begin
          busy <= 1'b1;
          loading <= 1'b1;
          requested <= '0;
        end else begin
          host_rsp_valid <= 1'b1;
        end
      end
      if (read_request && read_grant) begin
        requested <= requested + 3'd1;
      end
      if (load_last) begin
        loading <= 1'b0;
      end
      if (load_last || bypass_last) begin
        busy <= 1'b0;
        host_rsp_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (status_only) begin
      host_rsp_data <= '0;
    end else if (returning) begin
      host_rsp_data[returning_beat * BEAT_BITS +: BEAT_BITS] <= read_data;
    end else if (bypass_beat_valid) begin
      host_rsp_data[bypass_beat * BEAT_BITS +: BEAT_BITS] <= bypass_data;
    end
  end

  assign idle = !host_rsp_valid && !busy;

endmodule
