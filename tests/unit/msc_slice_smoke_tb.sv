// Slice smoke test

`timescale 1ns / 1ps

module msc_slice_smoke_tb;
  import msc_pkg::*;

  localparam int FAR_LATENCY = 24;
  localparam int NEAR_LATENCY = 10;
  localparam int RANDOM_REQUESTS = 600;
  localparam int ENTRIES = 8;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         cfg_enable = 1'b1;

  logic         host_req_valid = 1'b0;
  logic         host_req_write = 1'b0;
  logic [7:0]   host_req_tag = '0;
  logic [30:0]  host_req_addr = '0;
  logic [63:0]  host_req_be = '0;
  logic [511:0] host_req_data = '0;
  logic         host_req_credit;
  logic         host_req_wdata_credit;
  logic         host_rsp_valid;
  logic [7:0]   host_rsp_tag;
  logic         host_rsp_error;
  logic [511:0] host_rsp_data;
  logic         host_rsp_ack = 1'b0;
  logic         far_req_pending;
  logic         far_req_grant = 1'b0;
  logic         far_req_valid;
  logic [127:0] far_req_data;
  logic         far_rsp_valid = 1'b0;
  logic [127:0] far_rsp_data = '0;
  logic         near_cmd_valid;
  logic         near_cmd_write;
  logic [33:0]  near_cmd_addr;
  logic         near_cmd_credit = 1'b0;
  logic         near_wr_valid;
  logic [127:0] near_wr_data;
  logic [3:0]   near_wr_meta;
  logic         near_rd_valid = 1'b0;
  logic [127:0] near_rd_data = '0;
  logic [3:0]   near_rd_meta = '0;
  logic         cfg_ready;
  logic         cfg_idle;
  logic         cfg_hit;
  logic         cfg_miss;
  logic [5:0]   mbist_fail;
  logic [3:0]   scan_out;

  msc_slice #(
    .INFLIGHT_ENTRIES(ENTRIES)
  ) dut (
    .clk(clk), .rst_n(rst_n),
    .host_req_valid(host_req_valid), .host_req_write(host_req_write), .host_req_tag(host_req_tag),
    .host_req_addr(host_req_addr), .host_req_be(host_req_be), .host_req_data(host_req_data),
    .host_req_credit(host_req_credit), .host_req_wdata_credit(host_req_wdata_credit),
    .host_rsp_valid(host_rsp_valid), .host_rsp_tag(host_rsp_tag), .host_rsp_error(host_rsp_error),
    .host_rsp_data(host_rsp_data), .host_rsp_ack(host_rsp_ack),
    .far_req_pending(far_req_pending), .far_req_grant(far_req_grant), .far_req_valid(far_req_valid),
    .far_req_data(far_req_data), .far_rsp_valid(far_rsp_valid), .far_rsp_data(far_rsp_data),
    .near_cmd_valid(near_cmd_valid), .near_cmd_write(near_cmd_write), .near_cmd_addr(near_cmd_addr),
    .near_cmd_credit(near_cmd_credit), .near_wr_valid(near_wr_valid), .near_wr_data(near_wr_data),
    .near_wr_meta(near_wr_meta), .near_rd_valid(near_rd_valid), .near_rd_data(near_rd_data),
    .near_rd_meta(near_rd_meta),
    .cfg_slice_id(3'd0), .cfg_enable(cfg_enable), .cfg_ready(cfg_ready), .cfg_idle(cfg_idle),
    .cfg_hit(cfg_hit), .cfg_miss(cfg_miss),
    .mbist_enable(1'b0), .mbist_clear(1'b0), .mbist_write(1'b0), .mbist_read(1'b0), .mbist_addr(8'd0),
    .mbist_value(1'b0), .mbist_background(1'b0), .mbist_fail(mbist_fail),
    .test_mode(1'b0), .scan_en(1'b0), .scan_in(4'd0), .scan_out(scan_out));

  always #0.4165 clk = ~clk;

  int cycle = 0;
  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  int failures = 0;
  int checks = 0;

  // lines written by the host in the random phase, and the reads waiting for their data
  logic [511:0] reference [logic [30:0]];
  logic [511:0] expected [int];
  logic [30:0]  expected_addr [int];
  int           expected_number [int];
  int           wrong = 0;
  int           bad_writebacks = 0;

  // far memory contents by {page, sector}; lines never written hold a pattern
  logic [511:0] far_memory [logic [33:0]];
  int           far_writes = 0;

  function automatic logic [511:0] far_pattern(input logic [33:0] key);
    logic [511:0] line;
    for (int w = 0; w < 16; w++) begin
      line[w * 32 +: 32] = {key[31:0]} ^ (32'h9e37_79b9 * (w + 1));
    end
    return line;
  endfunction

  function automatic logic [511:0] far_line(input logic [33:0] key);
    if (far_memory.exists(key)) begin
      return far_memory[key];
    end
    return far_pattern(key);
  endfunction

  // far key and near address of a slice address {page tag, frame in slice, sector} in slice 0
  function automatic logic [33:0] far_key(input logic [30:0] addr);
    logic [20:0] frame;
    logic [23:0] frame_number;
    frame = addr[26:6];
    frame_number = {frame, frame[7:5] ^ frame[15:13]};
    return {addr[30:27], frame_number, addr[5:0]};
  endfunction

  // near memory
  logic [511:0] near_data [logic [33:0]];
  logic [15:0]  near_meta [logic [33:0]];

  // requests, responses and latency marks
  logic [511:0] response_data [int];
  logic         response_error [int];
  int           response_cycle [int];
  int           request_credits = 8;
  int           wdata_credits = 1;
  int           far_reads = 0;
  int           hits = 0;
  int           misses = 0;

  // mark the pins for the latency figures
  int          marked_request_cycle = -1;
  int          marked_command_cycle = -1;
  int          marked_header_cycle = -1;
  logic [7:0]  marked_tag = 8'hff;
  logic [5:0]  marked_sector = 6'd63;
  logic        in_far_packet = 1'b0;
  int          far_packet_beats = 0;

  always @(posedge clk) begin
    if (host_req_valid && host_req_tag == marked_tag) begin
      marked_request_cycle = cycle;
      marked_command_cycle = -1;
    end
    if (near_cmd_valid && marked_request_cycle >= 0 && marked_command_cycle < 0) begin
      marked_command_cycle = cycle;
    end
    if (far_rsp_valid) begin
      if (!in_far_packet) begin
        if (far_rsp_data[3:0] == FAR_OP_READ_DATA) begin
          in_far_packet = 1'b1;
          far_packet_beats = 0;
          if (far_rsp_data[45:40] == marked_sector && marked_header_cycle < 0) begin
            marked_header_cycle = cycle;
          end
        end
      end else begin
        far_packet_beats++;
        if (far_packet_beats == 4) begin
          in_far_packet = 1'b0;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (host_req_credit) begin
      request_credits++;
    end
    if (host_req_wdata_credit) begin
      wdata_credits++;
    end
    if (cfg_hit) begin
      hits++;
    end
    if (cfg_miss) begin
      misses++;
    end
  end

  // take responses the way the top does
  int ignore = 0;
  always @(posedge clk) begin
    host_rsp_ack <= 1'b0;
    if (ignore > 0) begin
      ignore <= ignore - 1;
    end else if (host_rsp_valid) begin
      response_data[host_rsp_tag] = host_rsp_data;
      if (expected.exists(int'(host_rsp_tag))) begin
        if (host_rsp_data != expected[int'(host_rsp_tag)] || host_rsp_error) begin
          wrong++;
          if (wrong < 4) begin
            $display("  [%0d] read %0d of %h returned %h, expected %h", cycle, expected_number[int'(host_rsp_tag)],
                     expected_addr[int'(host_rsp_tag)], host_rsp_data[127:0], expected[int'(host_rsp_tag)][127:0]);
          end
        end
        expected.delete(int'(host_rsp_tag));
      end
      response_error[host_rsp_tag] = host_rsp_error;
      response_cycle[host_rsp_tag] = cycle;
      host_rsp_ack <= 1'b1;
      ignore <= 2;
    end
  end

  // near memory: credits, and commands carried out in the order they were issued
  typedef struct {
    logic         write;
    logic [33:0]  addr;
    int           ready;
    logic         complete;
    logic [511:0] line;
    logic [15:0]  meta;
  } near_command_t;

  near_command_t near_commands [$];
  int            credit_times [$];
  int            write_beat = 0;
  logic [511:0]  write_line;
  logic [15:0]   write_meta;
  int            read_beat = -1;
  logic [511:0]  read_line;
  logic [15:0]   read_meta;
  int            near_writes = 0;
  int            near_delay = 0;
  int            near_reads_at [logic [33:0]];

  always @(posedge clk) begin
    near_cmd_credit <= 1'b0;
    if (credit_times.size() > 0 && credit_times[0] <= cycle) begin
      void'(credit_times.pop_front());
      near_cmd_credit <= 1'b1;
    end
    if (near_cmd_valid && !near_cmd_write) begin
      near_reads_at[near_cmd_addr] = near_reads_at.exists(near_cmd_addr) ? near_reads_at[near_cmd_addr] + 1 : 1;
    end
    if (near_cmd_valid) begin
      credit_times.push_back(cycle + 2 + (spread_latency ? $urandom_range(0, 20) : 4));
      near_commands.push_back('{write: near_cmd_write, addr: near_cmd_addr, complete: !near_cmd_write,
                                ready: cycle + NEAR_LATENCY + near_delay + (spread_latency ? $urandom_range(0, 12) : 0),
                                line: '0, meta: '0});
    end
    if (near_wr_valid) begin
      write_line[write_beat * 128 +: 128] = near_wr_data;
      write_meta[write_beat * 4 +: 4] = near_wr_meta;
      write_beat++;
      if (write_beat == 4) begin
        for (int i = 0; i < near_commands.size(); i++) begin
          if (near_commands[i].write && !near_commands[i].complete) begin
            near_commands[i].complete = 1'b1;
            near_commands[i].line = write_line;
            near_commands[i].meta = write_meta;
            break;
          end
        end
        write_beat = 0;
        near_writes++;
      end
    end
    while (near_commands.size() > 0 && near_commands[0].write && near_commands[0].complete) begin
      near_data[near_commands[0].addr] = near_commands[0].line;
      near_meta[near_commands[0].addr] = near_commands[0].meta;
      void'(near_commands.pop_front());
    end
    near_rd_valid <= 1'b0;
    if (read_beat < 0 && near_commands.size() > 0 && !near_commands[0].write && near_commands[0].ready <= cycle) begin
      read_line = '0;
      read_meta = '0;
      if (near_data.exists(near_commands[0].addr)) begin
        read_line = near_data[near_commands[0].addr];
        read_meta = near_meta[near_commands[0].addr];
      end
      void'(near_commands.pop_front());
      read_beat = 0;
    end
    if (read_beat >= 0) begin
      near_rd_valid <= 1'b1;
      near_rd_data <= read_line[read_beat * 128 +: 128];
      near_rd_meta <= read_meta[read_beat * 4 +: 4];
      read_beat = (read_beat == 3) ? -1 : read_beat + 1;
    end
  end

  // far memory: grants, request packets, responses in order of readiness
  typedef struct {
    logic [127:0] header;
    logic         data;
    logic [511:0] line;
    int           ready;
  } far_response_t;

  far_response_t far_responses [$];
  logic          spread_latency = 1'b0;

  function automatic int far_latency();
    return spread_latency ? 10 + $urandom_range(0, 60) : FAR_LATENCY;
  endfunction
  int            grant_wait = 0;
  int            far_rx_beats = 0;
  logic [127:0]  far_rx_header;
  logic [511:0]  far_rx_line;
  int            far_tx_beat = -1;
  far_response_t far_current;
  logic [33:0]   error_key = '1;
  logic          far_error [logic [33:0]];
  logic          far_hold [logic [33:0]];

  function automatic logic far_held(input logic [127:0] header);
    return far_hold.exists({header[39:12], header[45:40]});
  endfunction

  always @(posedge clk) begin
    far_req_grant <= 1'b0;
    if (far_req_pending && grant_wait == 0) begin
      far_req_grant <= 1'b1;
      grant_wait <= 8;
    end else if (grant_wait > 0) begin
      grant_wait <= grant_wait - 1;
    end
    if (far_req_valid) begin
      if (far_rx_beats == 0) begin
        far_rx_header = far_req_data;
        grant_wait <= 0;
        if (far_req_data[3:0] == FAR_OP_READ_SECTOR) begin
          logic [33:0] key;
          key = {far_req_data[39:12], far_req_data[45:40]};
          far_reads++;
          far_responses.push_back('{header: {79'd0, key == error_key || far_error.exists(key), far_req_data[47:4], FAR_OP_READ_DATA},
                                    data: 1'b1, line: far_line(key), ready: cycle + far_latency()});
        end else begin
          far_rx_beats = 1;
        end
      end else begin
        far_rx_line[(far_rx_beats - 1) * 128 +: 128] = far_req_data;
        far_rx_beats++;
        if (far_rx_beats == 5) begin
          far_memory[{far_rx_header[39:12], far_rx_header[45:40]}] = far_rx_line;
          if (spread_latency && !reference.exists({far_rx_header[39:36], far_rx_header[35:15], far_rx_header[45:40]})) begin
            bad_writebacks++;
            if (bad_writebacks < 4) begin
              $display("  [%0d] writeback of a line never written: page %h sector %0d entry %0d", cycle,
                       far_rx_header[39:12], far_rx_header[45:40], far_rx_header[11:7]);
            end
          end
          far_writes++;
          far_responses.push_back('{header: {80'd0, far_rx_header[47:4], FAR_OP_WRITE_ACK}, data: 1'b0,
                                    line: '0, ready: cycle + far_latency()});
          far_rx_beats = 0;
        end
      end
    end
    far_rsp_valid <= 1'b0;
    if (far_tx_beat < 0) begin
      for (int i = 0; i < far_responses.size(); i++) begin
        if (far_responses[i].ready <= cycle && !far_held(far_responses[i].header)) begin
          far_current = far_responses[i];
          far_responses.delete(i);
          far_tx_beat = 0;
          break;
        end
      end
    end
    if (far_tx_beat == 0) begin
      far_rsp_valid <= 1'b1;
      far_rsp_data <= far_current.header;
      far_tx_beat = far_current.data ? 1 : -1;
    end else if (far_tx_beat > 0) begin
      far_rsp_valid <= 1'b1;
      far_rsp_data <= far_current.line[(far_tx_beat - 1) * 128 +: 128];
      far_tx_beat = (far_tx_beat == 4) ? -1 : far_tx_beat + 1;
    end
  end

  // drive one request for one cycle
  task automatic send(input logic write, input logic [7:0] tag, input logic [30:0] addr,
                      input logic [63:0] be, input logic [511:0] data);
    while (request_credits == 0 || (write && wdata_credits == 0)) begin
      @(posedge clk);
    end
    host_req_valid <= 1'b1;
    host_req_write <= write;
    host_req_tag <= tag;
    host_req_addr <= addr;
    host_req_be <= be;
    host_req_data <= data;
    request_credits--;
    if (write) begin
      wdata_credits--;
    end
    @(posedge clk);
    host_req_valid <= 1'b0;
    host_req_data <= '1;
  endtask

  task automatic wait_response(input logic [7:0] tag, input int limit);
    int start;
    start = cycle;
    while (!response_cycle.exists(tag) && cycle - start < limit) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_idle(input int limit);
    int start;
    start = cycle;
    repeat (4) @(posedge clk);
    while (!cfg_idle && cycle - start < limit) begin
      @(posedge clk);
    end
  endtask

  task automatic check(input string name, input logic condition);
    checks++;
    if (condition) begin
      $display("  pass: %s", name);
    end else begin
      failures++;
      $display("  FAIL: %s", name);
    end
  endtask

  function automatic logic [511:0] merge(input logic [511:0] old_line, input logic [511:0] new_line,
                                         input logic [63:0] be);
    logic [511:0] line;
    for (int b = 0; b < 64; b++) begin
      line[b * 8 +: 8] = be[b] ? new_line[b * 8 +: 8] : old_line[b * 8 +: 8];
    end
    return line;
  endfunction

  // watch the in-flight table: one entry per frame, and a held way keeps its frame
  int double_entries = 0;
  int lost_ways = 0;

  function automatic logic [31:0] tag_row(input logic way, input logic [7:0] set);
    return way ? dut.u_pipeline.u_tag_way1.u_macro.memory[set] : dut.u_pipeline.u_tag_way0.u_macro.memory[set];
  endfunction

  function automatic logic [127:0] sector_row(input logic way, input logic [7:0] set);
    return way ? dut.u_pipeline.u_sector_way1.u_macro.memory[set] : dut.u_pipeline.u_sector_way0.u_macro.memory[set];
  endfunction

  always @(posedge clk) begin
    for (int a = 0; a < ENTRIES; a++) begin
      if (dut.u_table.valid[a]) begin
        logic [31:0] row;
        row = tag_row(dut.u_table.way[a], dut.u_table.frame[a][7:0]);
        if (row[TAG_WORD_VALID_BIT] && row[12:0] != dut.u_table.frame[a][20:8]) begin
          lost_ways++;
          if (lost_ways < 4) begin
            $display("  [%0d] entry %0d of frame %h lost way %0d to frame tag %h", cycle, a, dut.u_table.frame[a],
                     dut.u_table.way[a], row[12:0]);
          end
        end
        for (int b = a + 1; b < ENTRIES; b++) begin
          if (dut.u_table.valid[b] && dut.u_table.frame[a] == dut.u_table.frame[b]) begin
            double_entries++;
            if (double_entries < 4) begin
              $display("  [%0d] entries %0d and %0d both open on frame %h", cycle, a, b, dut.u_table.frame[a]);
            end
          end
        end
      end
    end
  end

  // look up the table, the slots and the metadata rows
  function automatic logic entry_open(input logic [20:0] frame);
    for (int e = 0; e < ENTRIES; e++) begin
      if (dut.u_table.valid[e] && dut.u_table.frame[e] == frame) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic logic sector_landed(input logic [20:0] frame, input logic [5:0] sector);
    for (int e = 0; e < ENTRIES; e++) begin
      if (dut.u_table.valid[e] && dut.u_table.frame[e] == frame && dut.u_table.landed[e][sector]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic logic slot_in_state(input logic [30:0] addr, input int wanted);
    for (int i = 0; i < 8; i++) begin
      if (int'(dut.u_queue.state[i]) == wanted && dut.u_queue.slot_addr[i] == addr) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic int row_way(input logic [20:0] frame);
    for (int w = 0; w < 2; w++) begin
      logic [31:0] row;
      row = tag_row(w[0], frame[7:0]);
      if (row[TAG_WORD_VALID_BIT] && row[12:0] == frame[20:8]) begin
        return w;
      end
    end
    return -1;
  endfunction

  task automatic wait_until_closed(input logic [20:0] frame, input int limit);
    int start;
    start = cycle;
    while (entry_open(frame) && cycle - start < limit) begin
      @(posedge clk);
    end
    repeat (8) @(posedge clk);
  endtask

  // record the way that each late update of one frame writes
  logic [20:0] watched_frame = '1;
  int          watched_update_way = -1;
  int          watched_updates = 0;

  always @(posedge clk) begin
    if (dut.u_pipeline.s2_valid && dut.u_pipeline.s2_op.kind == 2'd1 && dut.u_pipeline.s2_op.frame == watched_frame) begin
      watched_updates++;
      watched_update_way = dut.u_pipeline.write_meta ? int'(dut.u_pipeline.write_meta_way) : -1;
    end
  end

  // random requests checked against the reference when each read returns
  task automatic random_traffic(input string name, input int count, input logic [20:0] frame_step,
                                input int frames, input int pages, input int sectors, input int write_percent);
    int missing;
    int wrong_before;
    missing = 0;
    wrong_before = wrong;
    $display("smoke: %0d random requests, %s, %0d sectors", count, name, sectors);
    for (int n = 0; n < count; n++) begin
      logic [30:0]  addr;
      logic         write;
      logic [63:0]  be;
      logic [511:0] data;
      logic [511:0] current;
      int           tag;
      tag = n % 200 + 40;
      while (n >= 8 && !response_cycle.exists((n - 8) % 200 + 40)) begin
        @(posedge clk);
      end
      if (n >= 8) begin
        response_cycle.delete((n - 8) % 200 + 40);
      end
      addr = {4'(4 + $urandom_range(0, pages - 1)), 21'h00100 + 21'($urandom_range(0, frames - 1)) * frame_step,
              6'($urandom_range(0, sectors - 1) * 3)};
      write = ($urandom_range(0, 99) < write_percent);
      be = ($urandom_range(0, 1) == 0) ? '1 : {$urandom, $urandom};
      for (int w = 0; w < 16; w++) begin
        data[w * 32 +: 32] = $urandom;
      end
      if (reference.exists(addr)) begin
        current = reference[addr];
      end else begin
        current = far_line(far_key(addr));
      end
      if (write) begin
        reference[addr] = merge(current, data, be);
      end else begin
        expected[tag] = current;
        expected_addr[tag] = addr;
        expected_number[tag] = n;
      end
      response_cycle.delete(tag);
      send(write, 8'(tag), addr, be, data);
    end
    repeat (4000) @(posedge clk);
    for (int n = count - 8; n < count; n++) begin
      if (!response_cycle.exists(n % 200 + 40)) begin
        missing++;
      end
    end
    check("every random request answered", missing == 0);
    check("every random read returned the data of the writes before it", wrong == wrong_before);
    wait_idle(20000);
    check("slice idle after random traffic", cfg_idle);
  endtask

  // addresses: page tag 3 and 5 share frame 0x1234 in slice 0
  localparam logic [20:0] FRAME = 21'h01234;
  logic [30:0] page_a_sector_5;
  logic [30:0] page_a_sector_9;
  logic [30:0] page_a_sector_12;
  logic [30:0] page_a_sector_20;
  logic [30:0] page_b_sector_7;
  logic [511:0] written_full;
  logic [511:0] written_part;
  logic [63:0]  part_be;
  int           command_latency;
  int           fill_latency;
  int           seed;
  logic [511:0] data_a0;
  logic [511:0] data_a1;
  logic [511:0] expected_a0;
  logic [127:0] row_sectors;
  int           hit_reads;
  logic [30:0]  held_addr;

  initial begin
    page_a_sector_5 = {4'd3, FRAME, 6'd5};
    page_a_sector_9 = {4'd3, FRAME, 6'd9};
    page_a_sector_12 = {4'd3, FRAME, 6'd12};
    page_a_sector_20 = {4'd3, FRAME, 6'd20};
    page_b_sector_7 = {4'd5, FRAME, 6'd7};
    for (int w = 0; w < 16; w++) begin
      written_full[w * 32 +: 32] = 32'hc0de_0000 + w;
      written_part[w * 32 +: 32] = 32'h5a5a_0000 + w;
    end
    part_be = 64'h00ff_0000_f0f0_000f;
    for (int w = 0; w < 16; w++) begin
      data_a0[w * 32 +: 32] = 32'ha0a0_0000 + w;
      data_a1[w * 32 +: 32] = 32'ha1a1_0000 + w;
    end
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("smoke: seed %0d", seed);

    $display("smoke: reset and metadata sweep");
    repeat (20) @(posedge clk);
    rst_n <= 1'b1;
    while (!cfg_ready) begin
      @(posedge clk);
    end
    $display("smoke: ready after %0d cycles", cycle);

    $display("smoke: read miss on an empty frame, page fill, critical sector first");
    marked_sector = 6'd5;
    send(1'b0, 8'h10, page_a_sector_5, '0, '0);
    wait_response(8'h10, 2000);
    fill_latency = response_cycle.exists(8'h10) ? response_cycle[8'h10] - marked_header_cycle : -1;
    check("read miss answered", response_cycle.exists(8'h10));
    check("read miss data from far memory", response_data[8'h10] == far_line(far_key(page_a_sector_5))
          && !response_error[8'h10]);
    wait_idle(6000);
    check("page fill finished and slice idle", cfg_idle);
    check("all 64 sectors read from far memory", far_reads == 64);

    $display("smoke: read hit");
    marked_tag = 8'h11;
    send(1'b0, 8'h11, page_a_sector_9, '0, '0);
    wait_response(8'h11, 500);
    command_latency = marked_command_cycle - marked_request_cycle;
    check("read hit data", response_data[8'h11] == far_line(far_key(page_a_sector_9)) && !response_error[8'h11]);
    check("read hit used no far memory", far_reads == 64);

    $display("smoke: full-line write and read back");
    send(1'b1, 8'h12, page_a_sector_12, '1, written_full);
    wait_response(8'h12, 500);
    check("full write answered", response_cycle.exists(8'h12) && !response_error[8'h12]);
    send(1'b0, 8'h13, page_a_sector_12, '0, '0);
    wait_response(8'h13, 500);
    check("read returns the full write", response_data[8'h13] == written_full);

    $display("smoke: partial write and read back");
    send(1'b1, 8'h14, page_a_sector_20, part_be, written_part);
    send(1'b0, 8'h15, page_a_sector_20, '0, '0);
    wait_response(8'h15, 500);
    check("partial write answered", response_cycle.exists(8'h14) && !response_error[8'h14]);
    check("read returns the merged line",
          response_data[8'h15] == merge(far_line(far_key(page_a_sector_20)), written_part, part_be));
    wait_idle(2000);

    $display("smoke: page miss on the same frame writes back the dirty sectors");
    send(1'b0, 8'h16, page_b_sector_7, '0, '0);
    wait_response(8'h16, 4000);
    check("page miss data from far memory", response_data[8'h16] == far_line(far_key(page_b_sector_7)));
    wait_idle(8000);
    check("two dirty sectors written back", far_writes == 2);
    check("writeback of the full write", far_memory.exists(far_key(page_a_sector_12))
          && far_memory[far_key(page_a_sector_12)] == written_full);
    check("writeback of the partial write", far_memory.exists(far_key(page_a_sector_20))
          && far_memory[far_key(page_a_sector_20)] == merge(far_line(far_key(page_a_sector_20)) , written_part,
                                                             part_be));

    $display("smoke: the old page comes back with its written data");
    send(1'b0, 8'h17, page_a_sector_12, '0, '0);
    wait_response(8'h17, 4000);
    check("refilled line holds the full write", response_data[8'h17] == written_full);
    wait_idle(8000);
    check("slice idle at the end", cfg_idle);

    $display("smoke: far read error on the critical sector of a new page");
    error_key = far_key({4'd2, 21'h00777, 6'd3});
    send(1'b0, 8'h20, {4'd2, 21'h00777, 6'd3}, '0, '0);
    wait_response(8'h20, 4000);
    check("read of the failed sector answers with an error", response_cycle.exists(8'h20) && response_error[8'h20]
          && response_data[8'h20] == '0);
    wait_idle(8000);
    check("entry with the failed sector retires", cfg_idle);
    send(1'b0, 8'h21, {4'd2, 21'h00777, 6'd4}, '0, '0);
    wait_response(8'h21, 4000);
    check("other sectors of that page read normally", response_data[8'h21] == far_line(far_key({4'd2, 21'h00777, 6'd4}))
          && !response_error[8'h21]);
    error_key = '1;
    send(1'b0, 8'h22, {4'd2, 21'h00777, 6'd3}, '0, '0);
    wait_response(8'h22, 4000);
    check("the failed sector is fetched again", response_data[8'h22] == far_line(far_key({4'd2, 21'h00777, 6'd3}))
          && !response_error[8'h22]);
    wait_idle(8000);
    check("slice idle after the error case", cfg_idle);

    // Frame 0x02345, pages 6 and 7. The later partial write of 6:0 still owes its merge write
    // when the read of 7:1 replays into a page miss, so the miss must wait for it. Near reads
    // are slowed down to hold the merge read open.
    $display("smoke: later partial write passes an earlier held request");
    far_hold[far_key({4'd6, 21'h02345, 6'd63})] = 1'b1;
    expected_a0 = merge(far_pattern(far_key({4'd6, 21'h02345, 6'd0})), data_a0, part_be);
    send(1'b0, 8'h30, {4'd6, 21'h02345, 6'd1}, '0, '0);
    send(1'b0, 8'h31, {4'd7, 21'h02345, 6'd1}, '0, '0);
    wait_response(8'h30, 4000);
    near_delay = 80;
    send(1'b1, 8'h32, {4'd6, 21'h02345, 6'd0}, part_be, data_a0);
    begin
      int start;
      start = cycle;
      while (!slot_in_state({4'd6, 21'h02345, 6'd0}, 4) && cycle - start < 4000) begin
        @(posedge clk);
      end
    end
    check("partial write served by the landed bits before the entry retires",
          slot_in_state({4'd6, 21'h02345, 6'd0}, 4) && entry_open(21'h02345));
    far_hold.delete(far_key({4'd6, 21'h02345, 6'd63}));
    wait_response(8'h31, 8000);
    wait_response(8'h32, 8000);
    near_delay = 0;
    check("held read of the other page answered after the page miss",
          response_data[8'h31] == far_line(far_key({4'd7, 21'h02345, 6'd1})) && !response_error[8'h31]
          && response_cycle.exists(8'h32) && !response_error[8'h32]);
    wait_idle(20000);
    check("far memory holds the partial write after the eviction", far_memory.exists(far_key({4'd6, 21'h02345, 6'd0}))
          && far_memory[far_key({4'd6, 21'h02345, 6'd0})] == expected_a0);
    send(1'b0, 8'h33, {4'd6, 21'h02345, 6'd0}, '0, '0);
    wait_response(8'h33, 8000);
    check("read of that line returns the partial write", response_data[8'h33] == expected_a0 && !response_error[8'h33]);
    wait_idle(20000);

    // Frame 0x02346. A partial write held on a sector whose far read fails.
    $display("smoke: far error under a held partial write");
    far_error[far_key({4'd6, 21'h02346, 6'd1})] = 1'b1;
    send(1'b1, 8'h34, {4'd6, 21'h02346, 6'd1}, part_be, data_a1);
    wait_response(8'h34, 4000);
    check("partial write on a failed sector answers with an error", response_cycle.exists(8'h34) && response_error[8'h34]);
    wait_idle(20000);
    far_error.delete(far_key({4'd6, 21'h02346, 6'd1}));
    check("entry retires, write-data credit and request credits all returned",
          cfg_idle && wdata_credits == 1 && request_credits == 8);

    // Frame 0x03456 holds page 6 with every sector unknown after a far error. The reads of
    // 6:5 and 7:5 follow each other, and the second must not open an entry of its own.
    $display("smoke: back-to-back requests, one frame, two page tags");
    far_error[far_key({4'd6, 21'h03456, 6'd5})] = 1'b1;
    send(1'b0, 8'h40, {4'd6, 21'h03456, 6'd1}, '0, '0);
    wait_response(8'h40, 4000);
    wait_idle(20000);
    far_error.delete(far_key({4'd6, 21'h03456, 6'd5}));
    double_entries = 0;
    send(1'b0, 8'h41, {4'd6, 21'h03456, 6'd5}, '0, '0);
    send(1'b0, 8'h42, {4'd7, 21'h03456, 6'd5}, '0, '0);
    wait_response(8'h41, 8000);
    wait_response(8'h42, 8000);
    check("second request held, never a second entry on the frame", double_entries == 0);
    check("both reads return their own page", response_data[8'h41] == far_line(far_key({4'd6, 21'h03456, 6'd5}))
          && response_data[8'h42] == far_line(far_key({4'd7, 21'h03456, 6'd5}))
          && !response_error[8'h41] && !response_error[8'h42]);
    wait_idle(20000);

    // Frame 0x04567, page 6. Sector 0 fails while sector 62 is held back, so a full-line
    // write to 6:0 is served by the landed bits before the failed fill retires.
    $display("smoke: error landing behind a full-line write");
    far_error[far_key({4'd6, 21'h04567, 6'd0})] = 1'b1;
    far_hold[far_key({4'd6, 21'h04567, 6'd62})] = 1'b1;
    send(1'b0, 8'h50, {4'd6, 21'h04567, 6'd1}, '0, '0);
    wait_response(8'h50, 4000);
    begin
      int start;
      start = cycle;
      while (!sector_landed(21'h04567, 6'd0) && cycle - start < 8000) begin
        @(posedge clk);
      end
    end
    send(1'b1, 8'h51, {4'd6, 21'h04567, 6'd0}, '1, data_a0);
    wait_response(8'h51, 4000);
    check("full-line write on the failed sector proceeds", response_cycle.exists(8'h51) && !response_error[8'h51]
          && entry_open(21'h04567));
    far_hold.delete(far_key({4'd6, 21'h04567, 6'd62}));
    wait_idle(20000);
    far_error.delete(far_key({4'd6, 21'h04567, 6'd0}));
    row_sectors = (row_way(21'h04567) >= 0) ? sector_row(row_way(21'h04567) == 1, 8'h67) : '0;
    check("metadata keeps the written sector valid and dirty", row_sectors[0] && row_sectors[64]);
    hit_reads = near_reads_at.exists({1'b0, 21'h04567, 6'd0, 6'd0}) ? near_reads_at[{1'b0, 21'h04567, 6'd0, 6'd0}] : 0;
    send(1'b0, 8'h52, {4'd6, 21'h04567, 6'd0}, '0, '0);
    wait_response(8'h52, 4000);
    hit_reads = near_reads_at[{1'b0, 21'h04567, 6'd0, 6'd0}] - hit_reads;
    check("read of the written sector hits with one near read", response_data[8'h52] == data_a0 && hit_reads == 1);
    wait_idle(20000);

    // Frames 0x00089, 0x00189 and 0x00289 share set 0x89. Sector 62 of the first two is held
    // back so their entries stay open.
    $display("smoke: three frames on one set");
    far_hold[far_key({4'd6, 21'h00189, 6'd62})] = 1'b1;
    far_hold[far_key({4'd6, 21'h00289, 6'd62})] = 1'b1;
    lost_ways = 0;
    watched_frame = 21'h00189;
    send(1'b0, 8'h60, {4'd6, 21'h00189, 6'd1}, '0, '0);
    wait_response(8'h60, 4000);
    send(1'b0, 8'h61, {4'd6, 21'h00089, 6'd1}, '0, '0);
    wait_response(8'h61, 4000);
    wait_until_closed(21'h00089, 8000);
    check("first two frames take way 0 and way 1", row_way(21'h00189) == 0 && row_way(21'h00089) == 1
          && dut.u_pipeline.lru[8'h89] == 1'b0);
    send(1'b0, 8'h62, {4'd6, 21'h00289, 6'd1}, '0, '0);
    wait_response(8'h62, 4000);
    check("third frame takes the retired frame's way, not the held one", row_way(21'h00289) == 1
          && row_way(21'h00189) == 0 && lost_ways == 0);
    send(1'b0, 8'h63, {4'd6, 21'h00089, 6'd2}, '0, '0);
    repeat (400) @(posedge clk);
    check("a miss waits while both ways are held", !response_cycle.exists(8'h63) && !entry_open(21'h00089)
          && row_way(21'h00189) == 0 && row_way(21'h00289) == 1);
    far_hold.delete(far_key({4'd6, 21'h00189, 6'd62}));
    wait_until_closed(21'h00189, 8000);
    check("late update of the held frame lands in its own way", watched_updates == 1 && watched_update_way == 0);
    far_hold.delete(far_key({4'd6, 21'h00289, 6'd62}));
    wait_response(8'h63, 8000);
    check("waiting miss answered once a way is free", response_data[8'h63] == far_line(far_key({4'd6, 21'h00089, 6'd2}))
          && !response_error[8'h63] && lost_ways == 0);
    wait_idle(20000);

    // Frame 0x05678 holds page 6. Page 7 fills it with sector 63 held back, and a read of
    // 6:0 after sector 0 of page 7 has landed must wait for the entry to retire.
    $display("smoke: request of the old page after a landing");
    send(1'b0, 8'h70, {4'd6, 21'h05678, 6'd0}, '0, '0);
    wait_response(8'h70, 4000);
    wait_idle(20000);
    far_hold[far_key({4'd7, 21'h05678, 6'd63})] = 1'b1;
    send(1'b0, 8'h71, {4'd7, 21'h05678, 6'd0}, '0, '0);
    wait_response(8'h71, 4000);
    send(1'b0, 8'h72, {4'd6, 21'h05678, 6'd0}, '0, '0);
    repeat (300) @(posedge clk);
    check("request of the old page waits on the entry", !response_cycle.exists(8'h72) && sector_landed(21'h05678, 6'd0));
    far_hold.delete(far_key({4'd7, 21'h05678, 6'd63}));
    wait_response(8'h72, 8000);
    check("old page read back after the entry retires", response_data[8'h72] == far_line(far_key({4'd6, 21'h05678, 6'd0}))
          && !response_error[8'h72]);
    wait_idle(20000);
    check("slice idle after the directed cases", cfg_idle);


    spread_latency = 1'b1;
    random_traffic("3 frames on one set, 3 pages each", RANDOM_REQUESTS, 21'h00800, 3, 3, 4, 40);
    random_traffic("8 frames on 8 sets, 2 pages each", RANDOM_REQUESTS, 21'h00001, 8, 2, 16, 30);

    check("never two in-flight entries on one frame", double_entries == 0);
    check("a held way always keeps its frame", lost_ways == 0);
    $display("FIGURE slice_hit_cmd_cycles %0d", command_latency);
    $display("FIGURE slice_fill_rsp_cycles %0d", fill_latency);
    $display("smoke: %0d hits, %0d misses, %0d near writes, %0d far reads, %0d far writes",
             hits, misses, near_writes, far_reads, far_writes);
    check("hit command 4 cycles after the port register", command_latency == 5);
    check("response valid 6 cycles after the critical header at the pin", fill_latency == 6);
    $display("%0d passed, %0d failed", checks - failures, failures);
    if (failures != 0) begin
      $error("smoke test failed");
    end
    $finish;
  end

  initial begin
    #4000000;
    $display("smoke: timeout at cycle %0d", cycle);
    for (int i = 0; i < 8; i++) begin
      $display("  slot %0d state %0d write %b partial %b addr %h hold %0d ref %0d pending %b committed %b", i,
               dut.u_queue.state[i], dut.u_queue.slot_write[i], dut.u_queue.slot_partial[i], dut.u_queue.slot_addr[i],
               dut.u_queue.hold_kind[i], dut.u_queue.hold_reference[i], dut.u_queue.pending[i], dut.u_queue.committed[i]);
    end
    for (int e = 0; e < ENTRIES; e++) begin
      if (dut.u_table.valid[e]) begin
        $display("  entry %0d state %0d page %b frame %h tag %0d issued %0d landed %h count %0d attached %b", e,
                 dut.u_table.state[e], dut.u_table.page[e], dut.u_table.frame[e], dut.u_table.new_tag[e],
                 dut.u_table.issued[e], dut.u_table.landed[e], dut.u_table.writeback_count[e], dut.u_table.attached[e]);
      end
    end
    $display("  evictors %b %b, credits %0d, fifo %0d near %0d far %0d, staging busy %b moving %b owner %0d",
             dut.u_table.evictor_valid[0], dut.u_table.evictor_valid[1], dut.u_near.credits, dut.u_buffer.fifo_count,
             dut.u_buffer.near_outstanding, dut.u_buffer.far_outstanding, dut.u_queue.staging_busy,
             dut.u_queue.staging_moving, dut.u_queue.staging_owner);
    for (int i = 0; i < 20; i++) begin
      if (dut.u_far.fill_state[i] != 0) begin
        $display("  fill line %0d state %0d entry %0d sector %0d", i, dut.u_far.fill_state[i],
                 dut.u_far.fill_line_entry[i], dut.u_far.fill_line_sector[i]);
      end
    end
    $display("  response valid %b busy %b, packet %b granted %b", host_rsp_valid, dut.u_response.busy,
             dut.u_far.packet_valid, dut.u_far.packet_granted);
    $display("%0d passed, %0d failed", checks - failures, failures + 1);
    $error("smoke test timed out");
    $finish;
  end

endmodule
