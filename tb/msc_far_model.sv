// Far-memory model

module msc_far_model (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [127:0] req_data,
  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [127:0] rsp_data,
  output logic         rsp_header
);

  import msc_pkg::*;
  import msc_ref_model_pkg::*;
  import msc_tb_pkg::*;

  typedef struct {
    bit [127:0] header;
    bit [511:0] data;
    bit write;
    line_t line;
    longint due;
  } pending_t;

  // settings the testbench may change
  int ready_percent = 80;
  int delay_min = 20;
  int delay_max = 80;
  int gap_percent = 10;
  int write_delay_extra = 0;
  bit in_order = 1'b0;
  bit held_lines[line_t];
  bit hold_write_acks = 1'b0;

  // first sector read of one page, for ordering checks
  bit [27:0] read_watch_page;
  bit read_watch_armed = 1'b0;
  longint read_watch_cycle = -1;

  // counts
  int reads;
  int writes;
  int read_errors;

  // request packet being received
  bit [127:0] request_header;
  bit [511:0] request_data;
  int request_beats;
  bit request_open;

  // answers not yet sent, and the packet on the port
  pending_t pending[$];
  pending_t sending;
  bit send_open;
  int send_beat;

  function automatic void report(string text);
    fail($sformatf("far: %s", text));
  endfunction

  function automatic line_t line_of_header(bit [127:0] header);
    return {header[39:12], header[45:40]};
  endfunction

  function automatic bit write_pending(line_t line);
    foreach (pending[i]) begin
      if (pending[i].write && pending[i].line == line) begin
        return 1'b1;
      end
    end
    return send_open && sending.write && sending.line == line;
  endfunction

  function automatic bit idle();
    return pending.size() == 0 && !send_open && !request_open;
  endfunction

  function automatic int outstanding();
    return pending.size() + (send_open ? 1 : 0);
  endfunction

  function automatic int held_reads();
    int count;
    count = 0;
    foreach (pending[i]) begin
      count += (!pending[i].write && held_lines.exists(pending[i].line)) ? 1 : 0;
    end
    return count;
  endfunction

  function automatic int writes_owed();
    int count;
    count = (send_open && sending.write) ? 1 : 0;
    foreach (pending[i]) begin
      count += pending[i].write ? 1 : 0;
    end
    return count;
  endfunction

  // check a request header and queue its answer
  function automatic void take_header(bit [127:0] header);
    bit [3:0] opcode;
    bit [27:0] page;
    bit [2:0] slice;
    opcode = header[3:0];
    page = header[39:12];
    slice = header[6:4];
    if (header[127:46] != '0) begin
      report($sformatf("request header %h has upper bits set", header));
    end
    if (slice != frame_slice(page[23:0])) begin
      report($sformatf("request header %h names slice %0d, page %h belongs to slice %0d",
                       header, slice, page, frame_slice(page[23:0])));
    end
    if (opcode == FAR_OP_READ_SECTOR) begin
      pending_t entry;
      entry.header = header;
      entry.line = line_of_header(header);
      entry.write = 1'b0;
      if (write_pending(entry.line)) begin
        report($sformatf("sector read of line %h overtakes its unacknowledged writeback",
                         entry.line));
      end
      entry.data = model().far_read(entry.line);
      entry.header[FAR_ERROR_BIT] = model().far_fails(entry.line);
      if (entry.header[FAR_ERROR_BIT]) begin
        entry.data = {16{32'hDEAD_BEEF}};
        read_errors++;
      end
      entry.due = now + pick(delay_min, delay_max);
      pending.push_back(entry);
      reads++;
      if (read_watch_armed && read_watch_cycle < 0 && page == read_watch_page) begin
        read_watch_cycle = now;
      end
    end else if (opcode == FAR_OP_WRITE_SECTOR) begin
      request_open = 1'b1;
      request_beats = 0;
      request_header = header;
    end else begin
      report($sformatf("request header %h has opcode %0d", header, opcode));
    end
  endfunction

  // choose the next answer, oldest or any that is due
  function automatic int choose();
    int due[$];
    foreach (pending[i]) begin
      if (!pending[i].write && held_lines.exists(pending[i].line)) begin
        continue;
      end
      if (pending[i].write && hold_write_acks) begin
        continue;
      end
      if (pending[i].due <= now) begin
        if (in_order) begin
          return (i == 0) ? 0 : -1;
        end
        due.push_back(i);
      end
    end
    if (due.size() == 0) begin
      return -1;
    end
    return due[$urandom_range(due.size() - 1)];
  endfunction

  function automatic bit [127:0] answer_header(pending_t entry);
    bit [127:0] header;
    header = '0;
    header[47:4] = entry.header[47:4];
    header[3:0] = entry.write ? FAR_OP_WRITE_ACK : FAR_OP_READ_DATA;
    header[FAR_ERROR_BIT] = entry.header[FAR_ERROR_BIT];
    header[127:49] = 79'({$urandom, $urandom, $urandom});
    return header;
  endfunction

  always @(posedge clk) begin
    int index;
    if (!rst_n) begin

      // the peer restarts with the core; writes it already holds stay in the media
      foreach (pending[i]) begin
        if (pending[i].write) begin
          model().far_write(pending[i].line, pending[i].data);
        end
      end
      if (send_open && sending.write) begin
        model().far_write(sending.line, sending.data);
      end
      pending.delete();
      send_open = 1'b0;
      request_open = 1'b0;
      req_ready <= 1'b0;
      rsp_valid <= 1'b0;
      rsp_header <= 1'b0;
      rsp_data <= '0;
    end else begin

      // receive a request beat
      if (req_valid && req_ready) begin
        if ($isunknown(req_data)) begin
          report("request beat with unknown bits");
        end
        if (!request_open) begin
          take_header(req_data);
        end else begin
          request_data[request_beats*128 +: 128] = req_data;
          request_beats++;
          if (request_beats == 4) begin
            pending_t entry;
            entry.header = request_header;
            entry.header[FAR_ERROR_BIT] = 1'b0;
            entry.data = request_data;
            entry.write = 1'b1;
            entry.line = line_of_header(request_header);
            entry.due = now + pick(delay_min, delay_max) + write_delay_extra;
            pending.push_back(entry);
            request_open = 1'b0;
            writes++;
          end
        end
      end
      req_ready <= ($urandom_range(99) < ready_percent);

      // A write reaches the media when its acknowledgement is taken, so a read that
      // overtakes it sees the old data.
      if (rsp_valid && rsp_ready) begin
        if (send_beat == 0 && sending.write) begin
          model().far_write(sending.line, sending.data);
        end
        send_beat++;
        if (sending.write || send_beat == 5) begin
          send_open = 1'b0;
        end
      end

      // start the next answer
      if (!send_open) begin
        index = choose();
        if (index >= 0) begin
          sending = pending[index];
          pending.delete(index);
          send_open = 1'b1;
          send_beat = 0;
        end
      end

      // drive the port, holding a beat until it is taken
      if (send_open && !(rsp_valid && !rsp_ready)) begin
        if (send_beat > 0 && $urandom_range(99) < gap_percent) begin
          rsp_valid <= 1'b0;
          rsp_header <= 1'b0;
        end else begin
          rsp_valid <= 1'b1;
          rsp_header <= (send_beat == 0);
          rsp_data <= (send_beat == 0) ? answer_header(sending)
                                       : sending.data[(send_beat-1)*128 +: 128];
        end
      end else if (!send_open) begin
        rsp_valid <= 1'b0;
        rsp_header <= 1'b0;
      end
    end
  end

  initial begin
    request_open = 1'b0;
    send_open = 1'b0;
    req_ready = 1'b0;
    rsp_valid = 1'b0;
    rsp_header = 1'b0;
    rsp_data = '0;
  end

endmodule
