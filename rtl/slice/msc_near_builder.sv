// Near-memory request builder

module msc_near_builder
  import msc_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // near-memory pins
  output logic                       near_cmd_valid,
  output logic                       near_cmd_write,
  output logic [NEAR_ADDR_BITS-1:0]  near_cmd_addr,
  input  logic                       near_cmd_credit,
  output logic                       near_wr_valid,
  output logic [BEAT_BITS-1:0]       near_wr_data,
  output logic [BEAT_META_BITS-1:0]  near_wr_meta,
  input  logic                       near_rd_valid,
  input  logic [BEAT_BITS-1:0]       near_rd_data,
  input  logic [BEAT_META_BITS-1:0]  near_rd_meta,

  output logic                       credit_ok,

  // read command from the metadata pipeline
  input  logic                       command_valid,
  input  logic [26:0]                command_line,
  input  logic [1:0]                 command_target,
  input  logic [4:0]                 command_index,
  input  logic [3:0]                 command_tag,

  // host write candidate
  input  logic                       host_write_valid,
  input  logic [SLOT_BITS-1:0]       host_write_slot,
  input  logic [30:0]                host_write_addr,
  output logic                       host_write_start,
  output logic                       host_write_end,
  output logic [SLOT_BITS-1:0]       host_write_end_slot,

  // fill write candidate
  input  logic                       fill_valid,
  input  logic [LINE_INDEX_BITS-1:0] fill_line,
  input  logic [5:0]                 fill_sector,
  input  logic                       fill_error,
  input  logic [20:0]                fill_frame,
  input  logic [3:0]                 fill_tag,
  input  logic                       fill_ordered,
  output logic                       fill_start,
  output logic                       fill_skip,
  output logic                       fill_end,
  output logic [LINE_INDEX_BITS-1:0] fill_end_line,

  // writeback read candidate
  input  logic                       writeback_valid,
  input  logic [20:0]                writeback_frame,
  input  logic [5:0]                 writeback_sector,
  input  logic [3:0]                 writeback_tag,
  input  logic                       writeback_line_free,
  input  logic [LINE_INDEX_BITS-1:0] writeback_line,
  input  logic                       fifo_ok,
  input  logic                       lookup_deciding,
  output logic                       writeback_issued,

  // line buffer read port
  output logic                       burst_request,
  output logic [LINE_INDEX_BITS-1:0] burst_line,
  input  logic                       burst_grant,
  input  logic [BEAT_BITS-1:0]       read_data,

  // near read data
  output logic                       fifo_push,
  output logic [LINE_INDEX_BITS-1:0] fifo_push_line,
  output logic [1:0]                 fifo_push_beat,
  output logic [BEAT_BITS-1:0]       fifo_push_data,
  output logic                       fifo_push_good,
  output logic                       merge_beat_valid,
  output logic [1:0]                 merge_beat,
  output logic [BEAT_BITS-1:0]       merge_data,
  output logic                       merge_done_valid,
  output logic                       merge_done_good,
  output logic                       probe_valid,
  output logic [ENTRY_BITS-1:0]      probe_entry,
  output logic [15:0]                probe_meta,

  output logic                       idle
);

  localparam int TRACK_DEPTH = NEAR_CMD_CREDITS;

  // port registers
  logic                       credit_in;
  logic                       read_valid;
  logic [BEAT_BITS-1:0]       read_beat_data;
  logic [BEAT_META_BITS-1:0]  read_beat_meta;

  logic [3:0]                 credits;

  // reads waiting for data, in command order
  logic [1:0]                 track_target [TRACK_DEPTH];
  logic [4:0]                 track_index [TRACK_DEPTH];
  logic [3:0]                 track_tag [TRACK_DEPTH];
  logic [2:0]                 track_head;
  logic [2:0]                 track_tail;
  logic [3:0]                 track_count;
  logic [1:0]                 return_beat;
  logic [11:0]                return_meta;

  // write burst
  logic                       burst_active;
  logic [2:0]                 burst_beat;
  logic                       burst_host;
  logic [SLOT_BITS-1:0]       burst_slot;
  logic [LINE_INDEX_BITS-1:0] burst_fill_line;
  logic [15:0]                burst_meta;
  logic                       prefer_fill;

  logic                       issue_read;
  logic                       issue_write;
  logic                       issue_writeback;
  logic                       write_wanted;
  logic                       use_fill;
  logic                       fill_usable;
  logic [26:0]                write_line;
  logic [15:0]                write_meta;
  logic [NEAR_ADDR_BITS-1:0]  next_addr;
  logic                       push_track;
  logic [1:0]                 push_target;
  logic [4:0]                 push_index;
  logic [3:0]                 push_tag;
  logic                       pop_track;
  logic [15:0]                line_meta;
  logic                       line_marked;
  logic                       line_same_page;

  // capture the returning pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      credit_in <= near_cmd_credit;
      read_valid <= near_rd_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_beat_data <= near_rd_data;
    read_beat_meta <= near_rd_meta;
  end

  // A credit frees a command slot, not the read behind it, so reads in flight are counted
  // too. The pipeline checks a cycle before it issues, so it leaves room for one more.
  assign credit_ok = (credits >= 4'd2) && (track_count <= 4'(TRACK_DEPTH - 2));

  // pick the command: pipeline read, then a write, then a writeback read
  assign fill_usable = fill_valid && fill_ordered;
  assign use_fill = fill_usable && (prefer_fill || !host_write_valid);
  assign write_wanted = !command_valid && (credits != 4'd0) && !burst_active && (fill_usable || host_write_valid);
  assign burst_request = write_wanted;
  assign burst_line = use_fill ? fill_line : {2'b00, host_write_slot};
  assign issue_read = command_valid;
  assign issue_write = write_wanted && burst_grant;
  assign issue_writeback = !command_valid && !write_wanted && (credits != 4'd0)
                           && (track_count != 4'(TRACK_DEPTH)) && writeback_valid
                           && writeback_line_free && fifo_ok && !lookup_deciding;

  assign host_write_start = issue_write && !use_fill;
  assign fill_start = issue_write && use_fill;
  assign fill_skip = fill_valid && !fill_ordered;
  assign writeback_issued = issue_writeback;

  assign write_line = use_fill ? {fill_frame, fill_sector} : host_write_addr[26:0];
  assign write_meta = use_fill ? meta_encode(fill_tag, !fill_error, 1'b0, 1'b1)
                               : meta_encode(host_write_addr[30:27], 1'b1, 1'b1, 1'b1);

  always_comb begin
    if (issue_read) begin
      next_addr = {1'b0, command_line, 6'b0};
    end else if (issue_write) begin
      next_addr = {1'b0, write_line, 6'b0};
    end else begin
      next_addr = {1'b0, writeback_frame, writeback_sector, 6'b0};
    end
  end

  // command port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      near_cmd_valid <= 1'b0;
      near_cmd_write <= 1'b0;
    end else begin
      near_cmd_valid <= issue_read || issue_write || issue_writeback;
      near_cmd_write <= issue_write;
    end
  end

  always_ff @(posedge clk) begin
    near_cmd_addr <= next_addr;
  end

  // count command credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 4'(NEAR_CMD_CREDITS);
    end else begin
      credits <= credits + {3'b000, credit_in} - {3'b000, issue_read || issue_write || issue_writeback};
    end
  end

  // alternate fills and host writes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefer_fill <= 1'b0;
    end else if (issue_write) begin
      prefer_fill <= !use_fill;
    end
  end

  // stream the write beats from the line buffer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_active <= 1'b0;
      burst_beat <= '0;
      burst_host <= 1'b0;
      burst_slot <= '0;
      burst_fill_line <= '0;
      burst_meta <= '0;
      near_wr_valid <= 1'b0;
    end else begin
      near_wr_valid <= burst_active;
      if (issue_write) begin
        burst_active <= 1'b1;
        burst_beat <= '0;
        burst_host <= !use_fill;
        burst_slot <= host_write_slot;
        burst_fill_line <= fill_line;
        burst_meta <= write_meta;
      end else if (burst_active) begin
        burst_beat <= burst_beat + 3'd1;
        if (burst_beat == 3'd3) begin
          burst_active <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    near_wr_data <= read_data;
    near_wr_meta <= burst_meta[burst_beat[1:0] * 4 +: 4];
  end

  assign host_write_end = burst_active && burst_beat == 3'd3 && burst_host;
  assign host_write_end_slot = burst_slot;
  assign fill_end = burst_active && burst_beat == 3'd3 && !burst_host;
  assign fill_end_line = burst_fill_line;

  // track reads in command order
  always_comb begin
    push_track = issue_read || issue_writeback;
    if (issue_read) begin
      push_target = command_target;
      push_index = command_index;
      push_tag = command_tag;
    end else begin
      push_target = NEAR_TO_WRITEBACK;
      push_index = writeback_line;
      push_tag = writeback_tag;
    end
  end

  assign pop_track = read_valid && return_beat == 2'd3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      track_head <= '0;
      track_tail <= '0;
      track_count <= '0;
      return_beat <= '0;
    end else begin
      if (push_track) begin
        track_tail <= track_tail + 3'd1;
      end
      if (pop_track) begin
        track_head <= track_head + 3'd1;
      end
      track_count <= track_count + {3'b000, push_track} - {3'b000, pop_track};
      if (read_valid) begin
        return_beat <= return_beat + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push_track) begin
      track_target[track_tail] <= push_target;
      track_index[track_tail] <= push_index;
      track_tag[track_tail] <= push_tag;
    end
    if (read_valid) begin
      // Write each beat through a constant part-select, because the simulator misreads the
      // negative-offset select that a netlist writer emits for a variable one.
      for (int beat = 0; beat < BEATS_PER_LINE - 1; beat++) begin
        if (return_beat == 2'(beat)) begin
          return_meta[beat * 4 +: 4] <= read_beat_meta;
        end
      end
    end
  end

  // steer the returning beats
  assign line_meta = {read_beat_meta, return_meta};
  assign line_marked = meta_marked(line_meta) && line_meta[META_VALID_BIT];
  assign line_same_page = line_meta[3:0] == track_tag[track_head];

  always_comb begin
    fifo_push = 1'b0;
    fifo_push_line = track_index[track_head];
    fifo_push_beat = return_beat;
    fifo_push_data = read_beat_data;
    fifo_push_good = 1'b0;
    merge_beat_valid = 1'b0;
    merge_beat = return_beat;
    merge_data = read_beat_data;
    merge_done_valid = 1'b0;
    merge_done_good = line_marked && line_same_page;
    probe_valid = 1'b0;
    probe_entry = track_index[track_head];
    probe_meta = line_meta;
    case (track_target[track_head])
      NEAR_TO_HOST: begin
        fifo_push = read_valid;
        fifo_push_line = {2'b00, track_index[track_head][2:0]};
        fifo_push_good = line_marked && line_same_page;
      end
      NEAR_TO_WRITEBACK: begin
        fifo_push = read_valid;
        fifo_push_good = line_marked && line_same_page && line_meta[META_DIRTY_BIT];
      end
      NEAR_TO_MERGE: begin
        merge_beat_valid = read_valid;
        merge_done_valid = pop_track;
      end
      default: begin
        probe_valid = pop_track;
      end
    endcase
  end

  assign idle = (credits == 4'(NEAR_CMD_CREDITS)) && (track_count == 4'd0) && !burst_active && !near_wr_valid;

endmodule
