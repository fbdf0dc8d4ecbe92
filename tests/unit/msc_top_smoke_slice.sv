// Slice stand-in for the top smoke test

module msc_slice
  import msc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         host_req_valid,
  input  logic         host_req_write,
  input  logic [7:0]   host_req_tag,
  input  logic [30:0]  host_req_addr,
  input  logic [63:0]  host_req_be,
  input  logic [511:0] host_req_data,
  output logic         host_req_credit,
  output logic         host_req_wdata_credit,
  output logic         host_rsp_valid,
  output logic [7:0]   host_rsp_tag,
  output logic         host_rsp_error,
  output logic [511:0] host_rsp_data,
  input  logic         host_rsp_ack,
  output logic         far_req_pending,
  input  logic         far_req_grant,
  output logic         far_req_valid,
  output logic [127:0] far_req_data,
  input  logic         far_rsp_valid,
  input  logic [127:0] far_rsp_data,
  output logic         near_cmd_valid,
  output logic         near_cmd_write,
  output logic [33:0]  near_cmd_addr,
  input  logic         near_cmd_credit,
  output logic         near_wr_valid,
  output logic [127:0] near_wr_data,
  output logic [3:0]   near_wr_meta,
  input  logic         near_rd_valid,
  input  logic [127:0] near_rd_data,
  input  logic [3:0]   near_rd_meta,
  input  logic [2:0]   cfg_slice_id,
  input  logic         cfg_enable,
  output logic         cfg_ready,
  output logic         cfg_idle,
  output logic         cfg_hit,
  output logic         cfg_miss,
  input  logic         mbist_enable,
  input  logic         mbist_clear,
  input  logic         mbist_write,
  input  logic         mbist_read,
  input  logic [7:0]   mbist_addr,
  input  logic         mbist_value,
  input  logic         mbist_background,
  output logic [5:0]   mbist_fail,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  localparam int QUEUE_DEPTH = 8;
  localparam int SWEEP_CYCLES = 40;
  localparam int SERVICE_CYCLES = 3;

  typedef struct packed {
    logic        write;
    logic [7:0]  tag;
    logic [30:0] addr;
  } request_t;

  // port registers
  logic         port_valid;
  logic         port_write;
  logic [7:0]   port_tag;
  logic [30:0]  port_addr;
  logic         port_ack;
  logic         port_grant;
  logic         port_far_valid;
  logic [127:0] port_far_data;
  logic [3:0]   port_mbist;
  logic [7:0]   port_mbist_addr;

  request_t     queue [$];
  request_t     head;
  int           service_wait;
  int           sweep_count;
  logic         wdata_busy;
  int           wdata_wait;
  logic         far_waiting;
  int           far_beats_sent;
  logic [127:0] far_packet [5];
  int           far_packet_beats;
  int           far_outstanding;
  int           far_rsp_beats_left;
  int           errors = 0;
  logic         response_held;
  logic         reset_seen = 1'b0;

  // no near-memory traffic in the stand-in
  assign near_cmd_valid = 1'b0;
  assign near_cmd_write = 1'b0;
  assign near_cmd_addr = '0;
  assign near_wr_valid = 1'b0;
  assign near_wr_data = '0;
  assign near_wr_meta = '0;
  assign scan_out = scan_in ^ {3'b000, test_mode ^ scan_en};

  function automatic logic [511:0] response_line(input logic [2:0] slice, input logic [7:0] tag,
                                                 input logic [30:0] addr);
    response_line = {16{5'd0, slice, tag, addr[15:0]}};
  endfunction

  // far packets start with a write or with a read of an odd sector
  function automatic logic needs_far(input request_t request);
    needs_far = request.write || request.addr[0];
  endfunction

  always_ff @(posedge clk) begin
    port_valid <= rst_n && host_req_valid;
    port_write <= host_req_write;
    port_tag <= host_req_tag;
    port_addr <= host_req_addr;
    port_ack <= rst_n && host_rsp_ack;
    port_grant <= rst_n && far_req_grant;
    port_far_valid <= rst_n && far_rsp_valid;
    port_far_data <= far_rsp_data;
    port_mbist <= {mbist_enable, mbist_clear, mbist_read, mbist_write};
    port_mbist_addr <= mbist_addr;
  end

  // Internal state uses blocking assignments, and every output is assigned non-blocking.
  // Nothing is checked before the first reset, which reaches the slice two cycles late.
  always @(posedge clk) begin
    if (!rst_n) begin
      queue.delete();
      service_wait = 0;
      sweep_count = 0;
      wdata_busy = 1'b0;
      wdata_wait = 0;
      far_waiting = 1'b0;
      far_beats_sent = 0;
      far_packet_beats = 0;
      far_outstanding = 0;
      far_rsp_beats_left = 0;
      response_held = 1'b0;
      reset_seen = 1'b1;
      cfg_ready <= 1'b0;
      cfg_idle <= 1'b0;
      cfg_hit <= 1'b0;
      cfg_miss <= 1'b0;
      host_req_credit <= 1'b0;
      host_req_wdata_credit <= 1'b0;
      host_rsp_valid <= 1'b0;
      host_rsp_tag <= '0;
      host_rsp_error <= 1'b0;
      host_rsp_data <= '0;
      far_req_pending <= 1'b0;
      far_req_valid <= 1'b0;
      far_req_data <= '0;
      mbist_fail <= '0;
    end else if (reset_seen) begin
      host_req_credit <= 1'b0;
      host_req_wdata_credit <= 1'b0;
      cfg_hit <= 1'b0;
      cfg_miss <= 1'b0;

      // sweep after reset and after MBIST
      if (port_mbist[3]) begin
        cfg_ready <= 1'b0;
        sweep_count = 0;
      end else if (sweep_count < SWEEP_CYCLES) begin
        sweep_count = sweep_count + 1;
      end else begin
        cfg_ready <= 1'b1;
      end

      // MBIST fail bits, with one planted fault in slice 5, macro 2
      if (port_mbist[2]) begin
        mbist_fail <= '0;
      end else if (port_mbist[1] && cfg_slice_id == 3'd5 && port_mbist_addr == 8'h33) begin
        mbist_fail[2] <= 1'b1;
      end

      // take a request into the queue
      if (port_valid) begin
        if (!cfg_ready || port_mbist[3]) begin
          $error("slice %0d: request while not ready", cfg_slice_id);
          errors = errors + 1;
        end
        if (queue.size() == QUEUE_DEPTH) begin
          $error("slice %0d: request queue overflow", cfg_slice_id);
          errors = errors + 1;
        end
        queue.push_back('{write: port_write, tag: port_tag, addr: port_addr});
        if (port_write) begin
          if (wdata_busy) begin
            $error("slice %0d: write data while the staging register is full", cfg_slice_id);
            errors = errors + 1;
          end
          wdata_busy = 1'b1;
          wdata_wait = 4;
        end
      end else if (wdata_busy) begin
        if (wdata_wait == 0) begin
          wdata_busy = 1'b0;
          host_req_wdata_credit <= 1'b1;
        end else begin
          wdata_wait = wdata_wait - 1;
        end
      end

      // clear the response register on the acknowledge, or load the next response
      if (port_ack) begin
        if (!host_rsp_valid) begin
          $error("slice %0d: acknowledge without a response", cfg_slice_id);
          errors = errors + 1;
        end
        host_rsp_valid <= 1'b0;
        response_held = 1'b0;
      end

      if (service_wait > 0) begin
        service_wait = service_wait - 1;
      end else if (!response_held && queue.size() > 0 && !far_waiting
                   && !(needs_far(queue[0]) && far_req_pending)) begin
        head = queue.pop_front();
        response_held = 1'b1;
        host_rsp_valid <= 1'b1;
        host_rsp_tag <= head.tag;
        host_rsp_error <= 1'b0;
        host_rsp_data <= head.write ? '0 : response_line(cfg_slice_id, head.tag, head.addr);
        cfg_hit <= !needs_far(head);
        cfg_miss <= needs_far(head);
        host_req_credit <= 1'b1;
        service_wait = SERVICE_CYCLES;
        if (needs_far(head)) begin
          far_req_pending <= 1'b1;
          far_packet[0] = {68'h0, 5'd0, head.addr, 8'h00, head.tag, 1'b0,
                           cfg_slice_id, head.write ? FAR_OP_WRITE_SECTOR : FAR_OP_READ_SECTOR};
          for (int b = 1; b < 5; b++) begin
            far_packet[b] = {cfg_slice_id, 29'(b), head.tag, 88'h0};
          end
          far_packet_beats = head.write ? 5 : 1;
        end
      end

      // send the granted packet without gaps, dropping pending with the header
      far_req_valid <= 1'b0;
      if (port_grant) begin
        if (!far_req_pending || far_waiting) begin
          $error("slice %0d: grant without a pending packet", cfg_slice_id);
          errors = errors + 1;
        end
        far_waiting = 1'b1;
        far_beats_sent = 0;
      end else if (far_waiting) begin
        far_req_valid <= 1'b1;
        far_req_data <= far_packet[far_beats_sent];
        if (far_beats_sent == 0) begin
          far_req_pending <= 1'b0;
          far_outstanding = far_outstanding + 1;
        end
        far_beats_sent = far_beats_sent + 1;
        if (far_beats_sent == far_packet_beats) begin
          far_waiting = 1'b0;
        end
      end

      // check far responses
      if (port_far_valid) begin
        if (far_rsp_beats_left == 0) begin
          if (port_far_data[6:4] != cfg_slice_id) begin
            $error("slice %0d: far response for slice %0d", cfg_slice_id, port_far_data[6:4]);
            errors = errors + 1;
          end
          if (port_far_data[3:0] == FAR_OP_READ_DATA) begin
            far_rsp_beats_left = 4;
          end else begin
            far_outstanding = far_outstanding - 1;
          end
        end else begin
          if (port_far_data[127:125] != cfg_slice_id) begin
            $error("slice %0d: far data beat of another slice", cfg_slice_id);
            errors = errors + 1;
          end
          far_rsp_beats_left = far_rsp_beats_left - 1;
          if (far_rsp_beats_left == 0) begin
            far_outstanding = far_outstanding - 1;
          end
        end
      end

      cfg_idle <= queue.size() == 0 && !response_held && !far_req_pending && !far_waiting
                  && far_outstanding == 0 && !port_valid;
    end
  end

endmodule
