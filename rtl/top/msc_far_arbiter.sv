// Far-memory arbiter and response demultiplexer

module msc_far_arbiter
  import msc_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  // slice request side
  input  logic [SLICE_COUNT-1:0]              slice_req_pending,
  output logic [SLICE_COUNT-1:0]              slice_req_grant,
  output logic                                owner_load,
  output logic [SLICE_COUNT-1:0]              owner_next,

  // beats merged along the strip, each half towards the centre
  input  logic                                west_beat_valid,
  input  logic [BEAT_BITS-1:0]                west_beat_data,
  input  logic                                east_beat_valid,
  input  logic [BEAT_BITS-1:0]                east_beat_data,

  // far request port
  output logic                                far_req_valid,
  input  logic                                far_req_ready,
  output logic [BEAT_BITS-1:0]                far_req_data,

  // far response port
  input  logic                                far_rsp_valid,
  output logic                                far_rsp_ready,
  input  logic [BEAT_BITS-1:0]                far_rsp_data,

  // slice response side
  output logic [SLICE_COUNT-1:0]              slice_rsp_valid,
  output logic [1:0][BEAT_BITS-1:0]           slice_rsp_data,

  input  logic                                response_enable,
  output logic                                arbiter_empty
);

  // The FIFO and the output register hold a whole packet and one more beat, so a grant can follow a
  // one-beat packet as soon as it has arrived.
  localparam int FIFO_DEPTH = 5;
  localparam int POINTER_BITS = $clog2(FIFO_DEPTH);
  localparam int COUNT_BITS = POINTER_BITS + 2;
  localparam int PACKET_BEATS = 1 + BEATS_PER_LINE;
  localparam int HELD_BEATS = FIFO_DEPTH + 1;

  logic [SLICE_COUNT-1:0]     pending;
  logic                       receive_valid;
  logic [BEAT_BITS-1:0]       receive_data;
  logic [BEAT_BITS-1:0]       merged_data;
  logic                       merged_valid;
  logic                       packet_busy;
  logic [2:0]                 packet_beats_left;
  logic                       packet_end;
  logic                       receive_header;
  logic [2:0]                 pointer;
  logic [SLICE_COUNT-1:0]     pointer_mask;
  logic [2*SLICE_COUNT-1:0]   ordered;
  logic [2*SLICE_COUNT-1:0]   first;
  logic [SLICE_COUNT-1:0]     grant;
  logic                       grant_any;
  logic                       room;
  logic [BEAT_BITS-1:0]       fifo_data [FIFO_DEPTH];
  logic [FIFO_DEPTH-1:0]      fifo_clk;
  logic [FIFO_DEPTH-1:0]      fifo_write;
  logic [POINTER_BITS-1:0]    write_pointer;
  logic [POINTER_BITS-1:0]    read_pointer;
  logic [COUNT_BITS-1:0]      held;
  logic [POINTER_BITS:0]      fifo_count;
  logic [POINTER_BITS:0]      fifo_count_kept;
  logic [POINTER_BITS:0]      fifo_count_popped;
  logic [COUNT_BITS-1:0]      held_received;
  logic [COUNT_BITS-1:0]      held_sent;
  logic                       fifo_empty;
  logic                       push;
  logic                       pop;
  logic                       head_free;
  logic                       load_head;
  logic                       head_clk;
  logic [BEAT_BITS-1:0]       head_next;
  logic                       response_accept;
  logic                       response_header;
  logic [2:0]                 response_beats_left;
  logic [SLICE_ID_BITS-1:0]   response_slice;
  logic [SLICE_ID_BITS-1:0]   header_slice;
  logic [1:0]                 response_clk;

  // receive slice beats
  // Only the granted slice's stage passes its data, so the two chains are joined by OR. The data
  // is not gated by the valid and is used only with it.
  assign merged_valid = west_beat_valid || east_beat_valid;
  assign merged_data = west_beat_data | east_beat_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      receive_valid <= 1'b0;
    end else begin
      receive_valid <= merged_valid;
    end
  end

  // The pending flags follow the slices' own reset, like the other receive registers.
  always_ff @(posedge clk) begin
    pending <= slice_req_pending;
  end

  always_ff @(posedge clk) begin
    receive_data <= merged_data;
  end

  // find the end of the packet in flight from its header's opcode
  assign receive_header = packet_beats_left == 3'd0;
  assign packet_end = receive_valid && (receive_header
                      ? receive_data[3:0] != FAR_OP_WRITE_SECTOR
                      : packet_beats_left == 3'd1);

  // grant round-robin, one packet in flight at a time
  // The delay from grant to header is not fixed, so the next grant waits for the end of the packet.
  assign held_received = held + COUNT_BITS'(receive_valid);
  assign held_sent = held_received - 1'b1;
  assign room = held_received + COUNT_BITS'(PACKET_BEATS) <= COUNT_BITS'(HELD_BEATS);

  always_comb begin
    for (int s = 0; s < SLICE_COUNT; s++) begin
      pointer_mask[s] = 3'(s) >= pointer;
    end
  end

  assign ordered = {pending, pending & pointer_mask};
  assign first = ordered & (~ordered + 1'b1);
  assign grant_any = (!packet_busy || packet_end) && room && (|pending);
  assign grant = grant_any ? (first[SLICE_COUNT-1:0] | first[2*SLICE_COUNT-1:SLICE_COUNT]) : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_req_grant <= '0;
      owner_load <= 1'b0;
      pointer <= '0;
      packet_busy <= 1'b0;
      packet_beats_left <= '0;
    end else begin
      slice_req_grant <= grant;
      owner_load <= grant_any;
      for (int s = 0; s < SLICE_COUNT; s++) begin
        if (grant[s]) begin
          pointer <= 3'(s + 1);
        end
      end
      if (grant_any) begin
        packet_busy <= 1'b1;
      end else if (packet_end) begin
        packet_busy <= 1'b0;
      end
      if (receive_valid) begin
        if (receive_header) begin
          packet_beats_left <= (receive_data[3:0] == FAR_OP_WRITE_SECTOR) ? 3'(BEATS_PER_LINE) : 3'd0;
        end else begin
          packet_beats_left <= packet_beats_left - 3'd1;
        end
      end
    end
  end

  // move the owner registers in the merge stages one cycle after each grant
  // The grant passes the slice's port register and its beat the slice's output register, so the
  // header cannot reach the chain before the owner has changed.
  assign owner_next = slice_req_grant;

  // beat FIFO toward far memory, behind an output register
  // A beat goes straight to the output register when the FIFO is empty.
  assign fifo_empty = fifo_count == '0;
  assign head_free = !far_req_valid || far_req_ready;
  assign load_head = head_free && (!fifo_empty || receive_valid);
  assign push = receive_valid && !(head_free && fifo_empty);
  assign pop = head_free && !fifo_empty;

  // count both outcomes ahead, since far_req_ready arrives late in the cycle
  assign fifo_count_kept = fifo_count + (POINTER_BITS + 1)'(receive_valid);
  assign fifo_count_popped = fifo_count_kept - 1'b1;

  always_comb begin
    for (int i = 0; i < FIFO_DEPTH; i++) begin
      fifo_write[i] = push && (write_pointer == POINTER_BITS'(i));
    end
  end

  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : g_fifo
    logic [BEAT_BITS-1:0] entry;

    msc_clock_gate u_entry_gate (
      .clk(clk),
      .enable(fifo_write[i]),
      .test_enable(scan_en),
      .gated_clk(fifo_clk[i])
    );

    always_ff @(posedge fifo_clk[i]) begin
      entry <= receive_data;
    end

    assign fifo_data[i] = entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fifo_count <= '0;
      held <= '0;
      far_req_valid <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_BITS'(FIFO_DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_BITS'(FIFO_DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      if (!head_free) begin
        fifo_count <= fifo_count_kept;
      end else if (!fifo_empty) begin
        fifo_count <= fifo_count_popped;
      end
      held <= (far_req_valid && far_req_ready) ? held_sent : held_received;
      if (head_free) begin
        far_req_valid <= !fifo_empty || receive_valid;
      end
    end
  end

  msc_clock_gate u_head_gate (
    .clk(clk),
    .enable(load_head),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  // pick the FIFO head by comparison, since the pointer never passes the last entry
  always_comb begin
    head_next = receive_data;
    for (int i = 0; i < FIFO_DEPTH; i++) begin
      if (!fifo_empty && read_pointer == POINTER_BITS'(i)) begin
        head_next = fifo_data[i];
      end
    end
  end

  always_ff @(posedge head_clk) begin
    far_req_data <= head_next;
  end

  // demultiplex far responses by the header's slice field
  // Responses are never stalled, so the register drives the strip directly.
  assign response_accept = far_rsp_valid && far_rsp_ready;
  assign response_header = response_beats_left == 3'd0;
  assign header_slice = far_rsp_data[FAR_SLICE_LSB +: SLICE_ID_BITS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      far_rsp_ready <= 1'b0;
      slice_rsp_valid <= '0;
      response_beats_left <= '0;
      response_slice <= '0;
    end else begin
      far_rsp_ready <= response_enable;
      slice_rsp_valid <= '0;
      if (response_accept) begin
        if (response_header) begin
          slice_rsp_valid[header_slice] <= 1'b1;
          response_slice <= header_slice;
          response_beats_left <= (far_rsp_data[3:0] == FAR_OP_READ_DATA) ? 3'(BEATS_PER_LINE) : 3'd0;
        end else begin
          slice_rsp_valid[response_slice] <= 1'b1;
          response_beats_left <= response_beats_left - 3'd1;
        end
      end
    end
  end

  // hold the response beat once for each half of the strip, each copy behind its own clock gate
  // Each copy drives only its own four slices.
  for (genvar h = 0; h < 2; h++) begin : g_half
    logic [BEAT_BITS-1:0] beat;

    msc_clock_gate u_response_gate (
      .clk(clk),
      .enable(response_accept),
      .test_enable(scan_en),
      .gated_clk(response_clk[h])
    );

    always_ff @(posedge response_clk[h]) begin
      beat <= far_rsp_data;
    end

    assign slice_rsp_data[h] = beat;
  end

  assign arbiter_empty = !packet_busy && !receive_valid && (held == '0) && (response_beats_left == 3'd0);

endmodule
