// Far-memory request builder and response capture

module msc_far_builder
  import msc_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [SLICE_ID_BITS-1:0]   cfg_slice_id,

  // far-memory link pins
  output logic                       far_req_pending,
  input  logic                       far_req_grant,
  output logic                       far_req_valid,
  output logic [BEAT_BITS-1:0]       far_req_data,
  input  logic                       far_rsp_valid,
  input  logic [BEAT_BITS-1:0]       far_rsp_data,

  // far read candidate
  input  logic                       far_read_valid,
  input  logic [ENTRY_BITS-1:0]      far_read_entry,
  input  logic [5:0]                 far_read_sector,
  input  logic [20:0]                far_read_frame,
  input  logic [3:0]                 far_read_tag,
  output logic                       far_read_issued,
  input  logic                       far_ok,
  input  logic                       lookup_deciding,
  input  logic                       writeback_issuing,
  output logic                       reserve_far,

  // writeback lines
  output logic                       writeback_line_free,
  output logic [LINE_INDEX_BITS-1:0] writeback_line,
  input  logic [ENTRY_BITS-1:0]      writeback_issued_entry,
  input  logic [5:0]                 writeback_issued_sector,
  input  logic                       writeback_done_valid,
  input  logic [1:0]                 writeback_done_index,
  input  logic                       writeback_done_good,
  output logic                       writeback_drop,
  output logic [ENTRY_BITS-1:0]      writeback_drop_entry,
  output logic                       writeback_ack,
  output logic [ENTRY_BITS-1:0]      writeback_ack_entry,
  output logic [ENTRY_BITS-1:0]      packet_query_entry,
  input  logic [20:0]                packet_query_frame,
  input  logic [3:0]                 packet_query_tag,

  // filled lines toward the near write engine
  output logic [ENTRY_BITS-1:0]      fill_query_entry,
  output logic [5:0]                 fill_query_sector,
  input  logic [20:0]                fill_query_frame,
  input  logic [3:0]                 fill_query_tag,
  input  logic                       fill_query_ordered,
  output logic                       fill_valid,
  output logic [LINE_INDEX_BITS-1:0] fill_line,
  output logic [ENTRY_BITS-1:0]      fill_entry,
  output logic [5:0]                 fill_sector,
  output logic                       fill_error,
  output logic [20:0]                fill_frame,
  output logic [3:0]                 fill_tag,
  output logic                       fill_ordered,
  input  logic                       fill_start,
  input  logic                       fill_skip,
  input  logic                       fill_end,
  input  logic [LINE_INDEX_BITS-1:0] fill_end_line,

  // line buffer ports
  output logic                       far_beat,
  output logic                       far_write_valid,
  output logic [LINE_INDEX_BITS-1:0] far_write_line,
  output logic [1:0]                 far_write_beat,
  output logic [BEAT_BITS-1:0]       far_write_data,
  output logic                       far_burst_request,
  output logic [LINE_INDEX_BITS-1:0] far_burst_line,
  input  logic                       far_burst_grant,
  input  logic [BEAT_BITS-1:0]       read_data,

  // critical sector bypass into the response port
  output logic [ENTRY_BITS-1:0]      bypass_entry,
  output logic [5:0]                 bypass_sector,
  input  logic                       bypass_found,
  input  logic                       response_free,
  output logic                       bypass_claim,
  output logic                       bypass_error,
  output logic                       bypass_beat_valid,
  output logic [1:0]                 bypass_beat,
  output logic [BEAT_BITS-1:0]       bypass_data,

  output logic                       idle
);

  localparam logic [1:0] LINE_FREE = 2'd0;
  localparam logic [1:0] LINE_WAIT = 2'd1;
  localparam logic [1:0] LINE_READY = 2'd2;
  localparam logic [1:0] LINE_BUSY = 2'd3;

  // port registers
  logic [SLICE_ID_BITS-1:0]   slice_number;
  logic                       grant;
  logic                       response_valid;
  logic [BEAT_BITS-1:0]       response_data;

  // fill and writeback lines
  logic [1:0]                 fill_state [FILL_LINES];
  logic [ENTRY_BITS-1:0]      fill_line_entry [FILL_LINES];
  logic [5:0]                 fill_line_sector [FILL_LINES];
  logic                       fill_line_error [FILL_LINES];
  logic [1:0]                 writeback_state [WRITEBACK_LINES];
  logic [ENTRY_BITS-1:0]      writeback_line_entry [WRITEBACK_LINES];
  logic [5:0]                 writeback_line_sector [WRITEBACK_LINES];

  // packet waiting for a grant
  logic                       packet_valid;
  logic                       packet_write;
  logic                       packet_granted;
  logic [45:0]                packet_header;
  logic [1:0]                 packet_line;
  logic                       sending;
  logic [2:0]                 send_beat;

  // response parser
  logic                       in_packet;
  logic [1:0]                 receive_beat;
  logic [4:0]                 receive_line;
  logic                       receive_bypass;
  logic                       receive_error;
  logic                       receive_found;

  logic [FILL_LINES-1:0]      fill_ready;
  logic [4:0]                 fill_free_index;
  logic                       fill_free_found;
  logic [4:0]                 fill_pointer;
  logic [4:0]                 fill_pick;
  logic                       writeback_ready_found;
  logic [1:0]                 writeback_ready_index;
  logic [WRITEBACK_LINES-1:0] writeback_after;
  logic [1:0]                 writeback_free_index;
  logic                       build_writeback;
  logic                       build_read;
  logic                       send_header;
  logic                       header_seen;
  logic [3:0]                 header_opcode;
  logic [ENTRY_BITS-1:0]      header_entry;
  logic [5:0]                 header_sector;
  logic                       header_error;
  logic                       header_found;
  logic [4:0]                 header_line;
  logic                       beat_seen;

  // capture the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant <= 1'b0;
      response_valid <= 1'b0;
    end else begin
      grant <= far_req_grant;
      response_valid <= far_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    response_data <= far_rsp_data;
    slice_number <= cfg_slice_id;
  end

  // free and filled lines
  always_comb begin
    fill_free_found = 1'b0;
    fill_free_index = '0;
    for (int i = FILL_LINES - 1; i >= 0; i--) begin
      fill_ready[i] = (fill_state[i] == LINE_READY);
      if (fill_state[i] == LINE_FREE) begin
        fill_free_found = 1'b1;
        fill_free_index = 5'(i);
      end
    end
  end

  // pick a filled line at or after the pointer, so that one held by an eviction is passed over
  always_comb begin
    logic found_after;
    logic [4:0] pick_after;
    logic [4:0] pick_any;
    found_after = 1'b0;
    pick_after = '0;
    pick_any = '0;
    for (int i = FILL_LINES - 1; i >= 0; i--) begin
      if (fill_ready[i]) begin
        pick_any = 5'(i);
        if (5'(i) >= fill_pointer) begin
          found_after = 1'b1;
          pick_after = 5'(i);
        end
      end
    end
    fill_pick = found_after ? pick_after : pick_any;
  end

  // Pick the candidate in one register stage and look up its entry in the next. After a
  // line is taken or passed over, both stages hold no candidate for a cycle.
  logic                       pick_valid;
  logic [4:0]                 pick_line;
  logic [ENTRY_BITS-1:0]      pick_entry;
  logic [5:0]                 pick_sector;
  logic                       pick_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      fill_valid <= 1'b0;
    end else begin
      pick_valid <= (|fill_ready) && !fill_start && !fill_skip;
      fill_valid <= pick_valid && !fill_start && !fill_skip;
    end
  end

  always_ff @(posedge clk) begin
    pick_line <= fill_pick;
    pick_entry <= fill_line_entry[fill_pick];
    pick_sector <= fill_line_sector[fill_pick];
    pick_error <= fill_line_error[fill_pick];
    fill_line <= 5'(FILL_LINE_FIRST) + pick_line;
    fill_entry <= pick_entry;
    fill_sector <= pick_sector;
    fill_error <= pick_error;
    fill_frame <= fill_query_frame;
    fill_tag <= fill_query_tag;
    fill_ordered <= fill_query_ordered;
  end

  assign fill_query_entry = pick_entry;
  assign fill_query_sector = pick_sector;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_pointer <= '0;
    end else if (fill_start || fill_skip) begin
      fill_pointer <= (fill_line == 5'(FILL_LINE_FIRST + FILL_LINES - 1)) ? 5'd0 : fill_line - 5'(FILL_LINE_FIRST - 1);
    end
  end

  // writeback lines, the ready ones sent in turn from the line after the last one sent
  always_comb begin
    logic found_after;
    logic [1:0] ready_after;
    logic [1:0] ready_any;
    writeback_line_free = 1'b0;
    writeback_free_index = '0;
    writeback_ready_found = 1'b0;
    found_after = 1'b0;
    ready_after = '0;
    ready_any = '0;
    for (int i = WRITEBACK_LINES - 1; i >= 0; i--) begin
      if (writeback_state[i] == LINE_FREE) begin
        writeback_line_free = 1'b1;
        writeback_free_index = 2'(i);
      end
      if (writeback_state[i] == LINE_READY) begin
        writeback_ready_found = 1'b1;
        ready_any = 2'(i);
        if (writeback_after[i]) begin
          found_after = 1'b1;
          ready_after = 2'(i);
        end
      end
    end
    writeback_ready_index = found_after ? ready_after : ready_any;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writeback_after <= '0;
    end else if (build_writeback) begin
      for (int i = 0; i < WRITEBACK_LINES; i++) begin
        writeback_after[i] <= 2'(i) > writeback_ready_index;
      end
    end
  end

  assign writeback_line = 5'(WRITEBACK_LINE_FIRST) + {3'b000, writeback_free_index};
  assign writeback_drop = writeback_done_valid && !writeback_done_good;
  assign writeback_drop_entry = writeback_line_entry[writeback_done_index];
  assign packet_query_entry = writeback_line_entry[writeback_ready_index];

  // build the next packet once the last one has left: writebacks first, then sector reads
  assign build_writeback = !packet_valid && !sending && writeback_ready_found;
  assign build_read = !packet_valid && !sending && !writeback_ready_found && far_read_valid && fill_free_found
                      && far_ok && !lookup_deciding && !writeback_issuing;
  assign far_read_issued = build_read;
  assign reserve_far = build_read;
  assign send_header = (packet_valid && grant && !packet_write) || far_burst_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_valid <= 1'b0;
      packet_granted <= 1'b0;
    end else begin
      if (build_writeback || build_read) begin
        packet_valid <= 1'b1;
        packet_granted <= 1'b0;
      end else if (packet_valid && grant && !packet_write) begin
        packet_valid <= 1'b0;
      end else if (packet_valid && grant) begin
        packet_granted <= 1'b1;
      end else if (far_burst_grant) begin
        packet_valid <= 1'b0;
        packet_granted <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (build_writeback) begin
      logic [23:0] frame_number;
      frame_number = {packet_query_frame, slice_number ^ packet_query_frame[7:5] ^ packet_query_frame[15:13]};
      packet_write <= 1'b1;
      packet_line <= writeback_ready_index;
      packet_header <= {writeback_line_sector[writeback_ready_index], packet_query_tag, frame_number,
                        packet_query_entry, slice_number, FAR_OP_WRITE_SECTOR};
    end else if (build_read) begin
      logic [23:0] frame_number;
      frame_number = {far_read_frame, slice_number ^ far_read_frame[7:5] ^ far_read_frame[15:13]};
      packet_write <= 1'b0;
      packet_header <= {far_read_sector, far_read_tag, frame_number, far_read_entry, slice_number,
                        FAR_OP_READ_SECTOR};
    end
  end

  assign far_burst_request = packet_valid && packet_write && packet_granted;
  assign far_burst_line = 5'(WRITEBACK_LINE_FIRST) + {3'b000, packet_line};

  // send the header, then the writeback data as the buffer returns it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      far_req_pending <= 1'b0;
      far_req_valid <= 1'b0;
      sending <= 1'b0;
      send_beat <= '0;
    end else begin
      far_req_pending <= (packet_valid && !send_header) || build_writeback || build_read;
      if (send_header) begin
        far_req_valid <= 1'b1;
        sending <= far_burst_grant;
        send_beat <= '0;
      end else if (sending) begin
        far_req_valid <= 1'b1;
        send_beat <= send_beat + 3'd1;
        if (send_beat == 3'd3) begin
          sending <= 1'b0;
        end
      end else begin
        far_req_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (send_header) begin
      far_req_data <= {82'd0, packet_header};
    end else begin
      far_req_data <= read_data;
    end
  end

  // parse the response beats
  assign header_seen = response_valid && !in_packet;
  assign beat_seen = response_valid && in_packet;
  assign header_opcode = response_data[3:0];
  assign header_entry = response_data[FAR_ENTRY_LSB +: ENTRY_BITS];
  assign header_sector = response_data[FAR_SECTOR_LSB +: 6];
  assign header_error = response_data[FAR_ERROR_BIT];

  always_comb begin
    header_found = 1'b0;
    header_line = '0;
    for (int i = 0; i < FILL_LINES; i++) begin
      if (fill_state[i] == LINE_WAIT && fill_line_entry[i] == header_entry
          && fill_line_sector[i] == header_sector) begin
        header_found = 1'b1;
        header_line = 5'(i);
      end
    end
  end

  assign bypass_entry = header_entry;
  assign bypass_sector = header_sector;
  assign bypass_claim = header_seen && header_opcode == FAR_OP_READ_DATA && header_found && bypass_found
                        && response_free;
  assign bypass_error = header_error;
  assign writeback_ack = header_seen && header_opcode == FAR_OP_WRITE_ACK;
  assign writeback_ack_entry = header_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_packet <= 1'b0;
      receive_beat <= '0;
      receive_bypass <= 1'b0;
      receive_found <= 1'b0;
    end else begin
      if (header_seen && header_opcode == FAR_OP_READ_DATA) begin
        in_packet <= 1'b1;
        receive_beat <= '0;
        receive_bypass <= bypass_claim;
        receive_found <= header_found;
      end else if (beat_seen) begin
        receive_beat <= receive_beat + 2'd1;
        if (receive_beat == 2'd3) begin
          in_packet <= 1'b0;
          receive_bypass <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (header_seen) begin
      receive_line <= header_line;
      receive_error <= header_error;
    end
  end

  assign far_beat = beat_seen;
  assign far_write_valid = beat_seen && receive_found;
  assign far_write_line = 5'(FILL_LINE_FIRST) + receive_line;
  assign far_write_beat = receive_beat;
  assign far_write_data = response_data;
  assign bypass_beat_valid = beat_seen && receive_bypass;
  assign bypass_beat = receive_beat;
  assign bypass_data = receive_error ? '0 : response_data;

  // fill line states
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < FILL_LINES; i++) begin
        fill_state[i] <= LINE_FREE;
      end
    end else begin
      for (int i = 0; i < FILL_LINES; i++) begin
        if (build_read && fill_free_index == 5'(i)) begin
          fill_state[i] <= LINE_WAIT;
        end
        if (beat_seen && receive_found && receive_beat == 2'd3 && receive_line == 5'(i)) begin
          fill_state[i] <= LINE_READY;
        end
        if (fill_start && fill_line == 5'(FILL_LINE_FIRST + i)) begin
          fill_state[i] <= LINE_BUSY;
        end
        if (fill_end && fill_end_line == 5'(FILL_LINE_FIRST + i)) begin
          fill_state[i] <= LINE_FREE;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < FILL_LINES; i++) begin
      if (build_read && fill_free_index == 5'(i)) begin
        fill_line_entry[i] <= far_read_entry;
        fill_line_sector[i] <= far_read_sector;
      end
      if (header_seen && header_opcode == FAR_OP_READ_DATA && header_found && header_line == 5'(i)) begin
        fill_line_error[i] <= header_error;
      end
    end
  end

  // writeback line states
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < WRITEBACK_LINES; i++) begin
        writeback_state[i] <= LINE_FREE;
      end
    end else begin
      for (int i = 0; i < WRITEBACK_LINES; i++) begin
        if (writeback_issuing && writeback_free_index == 2'(i)) begin
          writeback_state[i] <= LINE_WAIT;
        end
        if (writeback_done_valid && writeback_done_index == 2'(i)) begin
          writeback_state[i] <= writeback_done_good ? LINE_READY : LINE_FREE;
        end
        if (build_writeback && writeback_ready_index == 2'(i)) begin
          writeback_state[i] <= LINE_BUSY;
        end
        if (sending && send_beat == 3'd3 && packet_line == 2'(i)) begin
          writeback_state[i] <= LINE_FREE;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < WRITEBACK_LINES; i++) begin
      if (writeback_issuing && writeback_free_index == 2'(i)) begin
        writeback_line_entry[i] <= writeback_issued_entry;
        writeback_line_sector[i] <= writeback_issued_sector;
      end
    end
  end

  always_comb begin
    idle = !packet_valid && !sending && !in_packet && !far_req_valid;
    for (int i = 0; i < FILL_LINES; i++) begin
      if (fill_state[i] != LINE_FREE) begin
        idle = 1'b0;
      end
    end
    for (int i = 0; i < WRITEBACK_LINES; i++) begin
      if (writeback_state[i] != LINE_FREE) begin
        idle = 1'b0;
      end
    end
  end

endmodule
