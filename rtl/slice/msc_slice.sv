// Rockface-MSC slice

module msc_slice
  import msc_pkg::*;
#(
  parameter int INFLIGHT_ENTRIES = 8
) (
  input  logic                       clk,
  input  logic                       rst_n,

  // host requests from the top
  input  logic                       host_req_valid,
  input  logic                       host_req_write,
  input  logic [HOST_TAG_BITS-1:0]   host_req_tag,
  input  logic [SLICE_ADDR_BITS-1:0] host_req_addr,
  input  logic [LINE_BYTES-1:0]      host_req_be,
  input  logic [LINE_BITS-1:0]       host_req_data,
  output logic                       host_req_credit,
  output logic                       host_req_wdata_credit,

  // host responses to the top
  output logic                       host_rsp_valid,
  output logic [HOST_TAG_BITS-1:0]   host_rsp_tag,
  output logic                       host_rsp_error,
  output logic [LINE_BITS-1:0]       host_rsp_data,
  input  logic                       host_rsp_ack,

  // far memory through the top
  output logic                       far_req_pending,
  input  logic                       far_req_grant,
  output logic                       far_req_valid,
  output logic [BEAT_BITS-1:0]       far_req_data,
  input  logic                       far_rsp_valid,
  input  logic [BEAT_BITS-1:0]       far_rsp_data,

  // near memory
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

  // configuration and status
  input  logic [SLICE_ID_BITS-1:0]   cfg_slice_id,
  input  logic                       cfg_enable,
  output logic                       cfg_ready,
  output logic                       cfg_idle,
  output logic                       cfg_hit,
  output logic                       cfg_miss,

  // MBIST
  input  logic                       mbist_enable,
  input  logic                       mbist_clear,
  input  logic                       mbist_write,
  input  logic                       mbist_read,
  input  logic [7:0]                 mbist_addr,
  input  logic                       mbist_value,
  input  logic                       mbist_background,
  output logic [MACROS_PER_SLICE-1:0] mbist_fail,

  // scan, stitched after synthesis
  input  logic                       test_mode,
  input  logic                       scan_en,
  input  logic [3:0]                 scan_in,
  output logic [3:0]                 scan_out
);

  // reset pin register
  logic       reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // configuration and MBIST pin registers
  logic       enable;
  logic       test_enable;
  logic       test_clear;
  logic       test_write;
  logic       test_read;
  logic [7:0] test_addr;
  logic       test_value;
  logic       test_background;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      enable <= 1'b0;
      test_enable <= 1'b0;
      // hold the collars' clear, so the fail bits read 0 from early in a reset
      test_clear <= 1'b1;
      test_write <= 1'b0;
      test_read <= 1'b0;
    end else begin
      enable <= cfg_enable;
      test_enable <= mbist_enable;
      test_clear <= mbist_clear;
      test_write <= mbist_write;
      test_read <= mbist_read;
    end
  end

  always_ff @(posedge clk) begin
    test_addr <= mbist_addr;
    test_value <= mbist_value;
    test_background <= mbist_background;
  end

  // Scan chains are stitched into the netlist, and no clock gate uses the test controls.
  /* verilator lint_off UNUSEDSIGNAL */
  logic test_unused;
  assign test_unused = test_mode ^ scan_en ^ (^scan_in);
  /* verilator lint_on UNUSEDSIGNAL */
  assign scan_out = 4'b0000;

  // request queue links
  logic                  arrival_valid;
  logic [SLOT_BITS-1:0]  arrival_slot;
  logic                  arrival_write;
  logic                  arrival_partial;
  logic [30:0]           arrival_addr;
  logic                  arrival_taken;
  logic                  replay_valid;
  logic [SLOT_BITS-1:0]  replay_slot;
  logic                  replay_write;
  logic                  replay_partial;
  logic                  replay_probe;
  logic [30:0]           replay_addr;
  logic                  replay_taken;
  logic [SLOT_BITS-1:0]  search_slot;
  logic [26:0]           search_line;
  logic                  line_blocked;
  logic [SLOT_BITS-1:0]  line_blocker;
  logic                  frame_blocked;
  logic [SLOT_BITS-1:0]  frame_blocker;
  logic                  outcome_valid;
  logic [SLOT_BITS-1:0]  outcome_slot;
  logic [2:0]            outcome_kind;
  logic [4:0]            outcome_reference;
  logic                  outcome_miss;
  logic                  outcome_unknown;
  logic                  fix_valid;
  logic [20:0]           fix_frame;
  logic                  fix_taken;
  logic                  queue_idle;

  // in-flight table links
  logic                  entry_match;
  logic [ENTRY_BITS-1:0] entry_index;
  logic                  entry_probing;
  logic [3:0]            entry_tag;
  logic                  entry_landed;
  logic                  entry_way;
  logic [1:0]            held_ways;
  logic                  entry_free;
  logic [ENTRY_BITS-1:0] entry_free_index;
  logic                  evictor_free;
  logic                  allocate_valid;
  logic [ENTRY_BITS-1:0] allocate_index;
  logic [1:0]            allocate_kind;
  logic [20:0]           allocate_frame;
  logic                  allocate_way;
  logic [3:0]            allocate_tag;
  logic [3:0]            allocate_old_tag;
  logic [5:0]            allocate_sector;
  logic                  allocate_evict;
  logic [63:0]           allocate_candidates;
  logic                  allocate_kept;
  logic                  update_valid;
  logic [20:0]           update_frame;
  logic [3:0]            update_tag;
  logic [5:0]            update_sector;
  logic [1:0]            update_kind;
  logic                  update_bad;
  logic                  update_stale;
  logic                  update_dirty;
  logic                  update_taken;
  logic                  landing_valid;
  logic [ENTRY_BITS-1:0] landing_entry;
  logic [5:0]            landing_sector;
  logic                  landing_error;
  logic                  decide_valid;
  logic [ENTRY_BITS-1:0] decide_entry;
  logic                  retire_valid;
  logic [ENTRY_BITS-1:0] retire_entry;
  logic                  probe_valid;
  logic [ENTRY_BITS-1:0] probe_entry;
  logic [15:0]           probe_meta;
  logic                  far_read_valid;
  logic [ENTRY_BITS-1:0] far_read_entry;
  logic [5:0]            far_read_sector;
  logic [20:0]           far_read_frame;
  logic [3:0]            far_read_tag;
  logic                  far_read_issued;
  logic                  writeback_valid;
  logic [ENTRY_BITS-1:0] writeback_entry;
  logic [5:0]            writeback_sector;
  logic [20:0]           writeback_frame;
  logic [3:0]            writeback_tag;
  logic                  writeback_issued;
  logic                  writeback_drop;
  logic [ENTRY_BITS-1:0] writeback_drop_entry;
  logic                  writeback_ack;
  logic [ENTRY_BITS-1:0] writeback_ack_entry;
  logic [ENTRY_BITS-1:0] fill_query_entry;
  logic [5:0]            fill_query_sector;
  logic [20:0]           fill_query_frame;
  logic [3:0]            fill_query_tag;
  logic                  fill_query_ordered;
  logic [20:0]           fill_frame;
  logic [3:0]            fill_tag;
  logic                  fill_ordered;
  logic [ENTRY_BITS-1:0] packet_query_entry;
  logic [20:0]           packet_query_frame;
  logic [3:0]            packet_query_tag;
  logic                  table_idle;

  // pipeline, near and far links
  logic                  lookup_deciding;
  logic                  fifo_reserve;
  logic                  command_valid;
  logic [26:0]           command_line;
  logic [1:0]            command_target;
  logic [4:0]            command_index;
  logic [3:0]            command_tag;
  logic                  credit_ok;
  logic                  fifo_ok;
  logic                  far_ok;
  logic                  reserve_far;
  logic                  meta_ready;
  logic [3:0]            meta_mbist_fail;
  logic [1:0]            line_mbist_fail;

  logic                  write_valid;
  logic [SLOT_BITS-1:0]  write_slot;
  logic [30:0]           write_addr;
  logic                  write_start;
  logic                  write_end;
  logic [SLOT_BITS-1:0]  write_end_slot;
  logic                  fill_valid;
  logic [LINE_INDEX_BITS-1:0] fill_line;
  logic [ENTRY_BITS-1:0] fill_entry;
  logic [5:0]            fill_sector;
  logic                  fill_error;
  logic                  fill_start;
  logic                  fill_skip;
  logic                  fill_end;
  logic [LINE_INDEX_BITS-1:0] fill_end_line;
  logic                  writeback_line_free;
  logic [LINE_INDEX_BITS-1:0] writeback_line;
  logic                  near_burst_request;
  logic [LINE_INDEX_BITS-1:0] near_burst_line;
  logic                  near_burst_grant;
  logic [BEAT_BITS-1:0]  read_data;
  logic                  fifo_push;
  logic [LINE_INDEX_BITS-1:0] fifo_push_line;
  logic [1:0]            fifo_push_beat;
  logic [BEAT_BITS-1:0]  fifo_push_data;
  logic                  fifo_push_good;
  logic                  merge_beat_valid;
  logic [1:0]            merge_beat;
  logic [BEAT_BITS-1:0]  merge_data;
  logic                  merge_done_valid;
  logic                  merge_done_good;
  logic                  near_idle;

  logic                  read_done_valid;
  logic [SLOT_BITS-1:0]  read_done_slot;
  logic                  read_done_good;
  logic                  writeback_done_valid;
  logic [1:0]            writeback_done_index;
  logic                  writeback_done_good;
  logic                  move_valid;
  logic [SLOT_BITS-1:0]  move_slot;
  logic [1:0]            move_beat;
  logic [BEAT_BITS-1:0]  move_data;
  logic                  move_taken;
  logic                  buffer_idle;

  logic                  far_beat;
  logic                  far_write_valid;
  logic [LINE_INDEX_BITS-1:0] far_write_line;
  logic [1:0]            far_write_beat;
  logic [BEAT_BITS-1:0]  far_write_data;
  logic                  far_burst_request;
  logic [LINE_INDEX_BITS-1:0] far_burst_line;
  logic                  far_burst_grant;
  logic [ENTRY_BITS-1:0] bypass_entry;
  logic [5:0]            bypass_sector;
  logic                  bypass_found;
  logic [SLOT_BITS-1:0]  bypass_slot;
  logic [HOST_TAG_BITS-1:0] bypass_tag;
  logic                  bypass_claim;
  logic                  bypass_error;
  logic                  bypass_beat_valid;
  logic [1:0]            bypass_beat;
  logic [BEAT_BITS-1:0]  bypass_data;
  logic                  far_idle;

  logic                  respond_valid;
  logic [SLOT_BITS-1:0]  respond_slot;
  logic [HOST_TAG_BITS-1:0] respond_tag;
  logic                  respond_error;
  logic                  respond_data;
  logic                  respond_miss;
  logic                  respond_taken;
  logic                  complete_valid;
  logic [SLOT_BITS-1:0]  complete_slot;
  logic                  response_free;
  logic                  response_read_request;
  logic [LINE_INDEX_BITS-1:0] response_read_line;
  logic [1:0]            response_read_beat;
  logic                  response_read_grant;
  logic                  response_idle;

  msc_request_queue u_queue (
    .clk(clk), .rst_n(reset_n),
    .host_req_valid(host_req_valid), .host_req_write(host_req_write), .host_req_tag(host_req_tag),
    .host_req_addr(host_req_addr), .host_req_be(host_req_be), .host_req_data(host_req_data),
    .host_req_credit(host_req_credit), .host_req_wdata_credit(host_req_wdata_credit),
    .arrival_valid(arrival_valid), .arrival_slot(arrival_slot), .arrival_write(arrival_write),
    .arrival_partial(arrival_partial), .arrival_addr(arrival_addr), .arrival_taken(arrival_taken),
    .replay_valid(replay_valid), .replay_slot(replay_slot), .replay_write(replay_write),
    .replay_partial(replay_partial), .replay_addr(replay_addr), .replay_taken(replay_taken),
    .replay_probe(replay_probe),
    .search_slot(search_slot), .search_line(search_line),
    .line_blocked(line_blocked), .line_blocker(line_blocker),
    .frame_blocked(frame_blocked), .frame_blocker(frame_blocker),
    .outcome_valid(outcome_valid), .outcome_slot(outcome_slot), .outcome_kind(outcome_kind),
    .outcome_reference(outcome_reference), .outcome_miss(outcome_miss), .outcome_unknown(outcome_unknown),
    .landing_valid(landing_valid), .landing_entry(landing_entry), .landing_sector(landing_sector),
    .landing_error(landing_error),
    .decide_valid(decide_valid), .decide_entry(decide_entry),
    .retire_valid(retire_valid), .retire_entry(retire_entry),
    .bypass_entry(bypass_entry), .bypass_sector(bypass_sector), .bypass_found(bypass_found),
    .bypass_slot(bypass_slot), .bypass_tag(bypass_tag), .bypass_claim(bypass_claim),
    .read_done_valid(read_done_valid), .read_done_slot(read_done_slot), .read_done_good(read_done_good),
    .merge_beat_valid(merge_beat_valid), .merge_beat(merge_beat), .merge_data(merge_data),
    .merge_done_valid(merge_done_valid), .merge_done_good(merge_done_good),
    .move_valid(move_valid), .move_slot(move_slot), .move_beat(move_beat), .move_data(move_data),
    .move_taken(move_taken),
    .write_valid(write_valid), .write_slot(write_slot), .write_addr(write_addr), .write_start(write_start),
    .write_end(write_end), .write_end_slot(write_end_slot),
    .respond_valid(respond_valid), .respond_slot(respond_slot), .respond_tag(respond_tag),
    .respond_error(respond_error), .respond_data(respond_data), .respond_miss(respond_miss),
    .respond_taken(respond_taken), .complete_valid(complete_valid), .complete_slot(complete_slot),
    .fix_valid(fix_valid), .fix_frame(fix_frame), .fix_taken(fix_taken),
    .idle(queue_idle));

  msc_meta_pipeline u_pipeline (
    .clk(clk), .rst_n(reset_n), .cfg_enable(enable), .ready(meta_ready),
    .mbist_enable(test_enable), .mbist_clear(test_clear), .mbist_write(test_write), .mbist_read(test_read),
    .mbist_addr(test_addr), .mbist_value(test_value), .mbist_background(test_background),
    .mbist_fail(meta_mbist_fail),
    .arrival_valid(arrival_valid), .arrival_slot(arrival_slot), .arrival_write(arrival_write),
    .arrival_partial(arrival_partial), .arrival_addr(arrival_addr), .arrival_taken(arrival_taken),
    .replay_valid(replay_valid), .replay_slot(replay_slot), .replay_write(replay_write),
    .replay_partial(replay_partial), .replay_addr(replay_addr), .replay_taken(replay_taken),
    .replay_probe(replay_probe),
    .update_valid(update_valid), .update_frame(update_frame), .update_tag(update_tag),
    .update_sector(update_sector), .update_kind(update_kind), .update_bad(update_bad),
    .update_stale(update_stale), .update_dirty(update_dirty), .update_taken(update_taken),
    .fix_valid(fix_valid), .fix_frame(fix_frame), .fix_taken(fix_taken),
    .search_slot(search_slot), .search_line(search_line),
    .line_blocked(line_blocked), .line_blocker(line_blocker),
    .frame_blocked(frame_blocked), .frame_blocker(frame_blocker),
    .entry_match(entry_match), .entry_index(entry_index), .entry_probing(entry_probing),
    .entry_tag(entry_tag), .entry_landed(entry_landed), .entry_way(entry_way), .held_ways(held_ways),
    .entry_free(entry_free), .entry_free_index(entry_free_index), .evictor_free(evictor_free),
    .credit_ok(credit_ok), .fifo_ok(fifo_ok),
    .landing_valid(landing_valid), .landing_entry(landing_entry), .landing_sector(landing_sector),
    .decide_valid(decide_valid), .decide_entry(decide_entry),
    .retire_valid(retire_valid), .retire_entry(retire_entry),
    .outcome_valid(outcome_valid), .outcome_slot(outcome_slot), .outcome_kind(outcome_kind),
    .outcome_reference(outcome_reference), .outcome_miss(outcome_miss), .outcome_unknown(outcome_unknown),
    .allocate_valid(allocate_valid), .allocate_index(allocate_index), .allocate_kind(allocate_kind),
    .allocate_frame(allocate_frame), .allocate_way(allocate_way), .allocate_tag(allocate_tag),
    .allocate_old_tag(allocate_old_tag), .allocate_sector(allocate_sector), .allocate_evict(allocate_evict),
    .allocate_candidates(allocate_candidates), .allocate_kept(allocate_kept),
    .fifo_reserve(fifo_reserve), .lookup_deciding(lookup_deciding),
    .command_valid(command_valid), .command_line(command_line), .command_target(command_target),
    .command_index(command_index), .command_tag(command_tag));

  msc_inflight_table #(
    .ENTRIES(INFLIGHT_ENTRIES)
  ) u_table (
    .clk(clk), .rst_n(reset_n),
    .search_frame(search_line[26:6]), .search_sector(search_line[5:0]),
    .entry_match(entry_match), .entry_index(entry_index), .entry_probing(entry_probing),
    .entry_tag(entry_tag), .entry_landed(entry_landed), .entry_way(entry_way), .held_ways(held_ways),
    .entry_free(entry_free), .entry_free_index(entry_free_index), .evictor_free(evictor_free),
    .allocate_valid(allocate_valid), .allocate_index(allocate_index), .allocate_kind(allocate_kind),
    .allocate_frame(allocate_frame), .allocate_way(allocate_way), .allocate_tag(allocate_tag),
    .allocate_old_tag(allocate_old_tag), .allocate_sector(allocate_sector), .allocate_evict(allocate_evict),
    .allocate_candidates(allocate_candidates), .allocate_kept(allocate_kept),
    .probe_valid(probe_valid), .probe_entry(probe_entry), .probe_meta(probe_meta),
    .far_read_valid(far_read_valid), .far_read_entry(far_read_entry), .far_read_sector(far_read_sector),
    .far_read_frame(far_read_frame), .far_read_tag(far_read_tag), .far_read_issued(far_read_issued),
    .fill_written(fill_start), .fill_written_entry(fill_entry), .fill_written_sector(fill_sector),
    .fill_written_error(fill_error),
    .writeback_valid(writeback_valid), .writeback_entry(writeback_entry), .writeback_sector(writeback_sector),
    .writeback_frame(writeback_frame), .writeback_tag(writeback_tag), .writeback_issued(writeback_issued),
    .writeback_drop(writeback_drop), .writeback_drop_entry(writeback_drop_entry),
    .writeback_ack(writeback_ack), .writeback_ack_entry(writeback_ack_entry),
    .fill_query_entry(fill_query_entry), .fill_query_sector(fill_query_sector),
    .fill_query_frame(fill_query_frame), .fill_query_tag(fill_query_tag),
    .fill_query_ordered(fill_query_ordered),
    .packet_query_entry(packet_query_entry), .packet_query_frame(packet_query_frame),
    .packet_query_tag(packet_query_tag),
    .update_valid(update_valid), .update_frame(update_frame), .update_tag(update_tag),
    .update_sector(update_sector), .update_kind(update_kind), .update_bad(update_bad),
    .update_stale(update_stale), .update_dirty(update_dirty), .update_taken(update_taken),
    .landing_valid(landing_valid), .landing_entry(landing_entry), .landing_sector(landing_sector),
    .landing_error(landing_error),
    .decide_valid(decide_valid), .decide_entry(decide_entry),
    .retire_valid(retire_valid), .retire_entry(retire_entry),
    .idle(table_idle));

  msc_near_builder u_near (
    .clk(clk), .rst_n(reset_n),
    .near_cmd_valid(near_cmd_valid), .near_cmd_write(near_cmd_write), .near_cmd_addr(near_cmd_addr),
    .near_cmd_credit(near_cmd_credit), .near_wr_valid(near_wr_valid), .near_wr_data(near_wr_data),
    .near_wr_meta(near_wr_meta), .near_rd_valid(near_rd_valid), .near_rd_data(near_rd_data),
    .near_rd_meta(near_rd_meta),
    .credit_ok(credit_ok),
    .command_valid(command_valid), .command_line(command_line), .command_target(command_target),
    .command_index(command_index), .command_tag(command_tag),
    .host_write_valid(write_valid), .host_write_slot(write_slot), .host_write_addr(write_addr),
    .host_write_start(write_start), .host_write_end(write_end), .host_write_end_slot(write_end_slot),
    .fill_valid(fill_valid), .fill_line(fill_line), .fill_sector(fill_sector),
    .fill_error(fill_error), .fill_frame(fill_frame), .fill_tag(fill_tag), .fill_ordered(fill_ordered),
    .fill_start(fill_start), .fill_skip(fill_skip), .fill_end(fill_end), .fill_end_line(fill_end_line),
    .writeback_valid(writeback_valid), .writeback_frame(writeback_frame), .writeback_sector(writeback_sector),
    .writeback_tag(writeback_tag), .writeback_line_free(writeback_line_free), .writeback_line(writeback_line),
    .fifo_ok(fifo_ok), .lookup_deciding(lookup_deciding), .writeback_issued(writeback_issued),
    .burst_request(near_burst_request), .burst_line(near_burst_line), .burst_grant(near_burst_grant),
    .read_data(read_data),
    .fifo_push(fifo_push), .fifo_push_line(fifo_push_line), .fifo_push_beat(fifo_push_beat),
    .fifo_push_data(fifo_push_data), .fifo_push_good(fifo_push_good),
    .merge_beat_valid(merge_beat_valid), .merge_beat(merge_beat), .merge_data(merge_data),
    .merge_done_valid(merge_done_valid), .merge_done_good(merge_done_good),
    .probe_valid(probe_valid), .probe_entry(probe_entry), .probe_meta(probe_meta),
    .idle(near_idle));

  msc_line_buffer u_buffer (
    .clk(clk), .rst_n(reset_n),
    .mbist_enable(test_enable), .mbist_clear(test_clear), .mbist_write(test_write), .mbist_read(test_read),
    .mbist_addr(test_addr), .mbist_value(test_value), .mbist_background(test_background),
    .mbist_fail(line_mbist_fail),
    .far_write_valid(far_write_valid), .far_write_line(far_write_line), .far_write_beat(far_write_beat),
    .far_write_data(far_write_data),
    .fifo_push(fifo_push), .fifo_push_line(fifo_push_line), .fifo_push_beat(fifo_push_beat),
    .fifo_push_data(fifo_push_data), .fifo_push_good(fifo_push_good),
    .move_valid(move_valid), .move_slot(move_slot), .move_beat(move_beat), .move_data(move_data),
    .move_taken(move_taken),
    .read_done_valid(read_done_valid), .read_done_slot(read_done_slot), .read_done_good(read_done_good),
    .writeback_done_valid(writeback_done_valid), .writeback_done_index(writeback_done_index),
    .writeback_done_good(writeback_done_good),
    .reserve_lookup(fifo_reserve), .reserve_writeback(writeback_issued), .reserve_far(reserve_far),
    .far_beat(far_beat), .fifo_ok(fifo_ok), .far_ok(far_ok),
    .far_burst_request(far_burst_request), .far_burst_line(far_burst_line), .far_burst_grant(far_burst_grant),
    .near_burst_request(near_burst_request), .near_burst_line(near_burst_line),
    .near_burst_grant(near_burst_grant),
    .response_read_request(response_read_request), .response_read_line(response_read_line),
    .response_read_beat(response_read_beat), .response_read_grant(response_read_grant),
    .read_data(read_data),
    .idle(buffer_idle));

  msc_far_builder u_far (
    .clk(clk), .rst_n(reset_n), .cfg_slice_id(cfg_slice_id),
    .far_req_pending(far_req_pending), .far_req_grant(far_req_grant), .far_req_valid(far_req_valid),
    .far_req_data(far_req_data), .far_rsp_valid(far_rsp_valid), .far_rsp_data(far_rsp_data),
    .far_read_valid(far_read_valid), .far_read_entry(far_read_entry), .far_read_sector(far_read_sector),
    .far_read_frame(far_read_frame), .far_read_tag(far_read_tag), .far_read_issued(far_read_issued),
    .far_ok(far_ok), .lookup_deciding(lookup_deciding), .writeback_issuing(writeback_issued),
    .reserve_far(reserve_far),
    .writeback_line_free(writeback_line_free), .writeback_line(writeback_line),
    .writeback_issued_entry(writeback_entry), .writeback_issued_sector(writeback_sector),
    .writeback_done_valid(writeback_done_valid), .writeback_done_index(writeback_done_index),
    .writeback_done_good(writeback_done_good),
    .writeback_drop(writeback_drop), .writeback_drop_entry(writeback_drop_entry),
    .writeback_ack(writeback_ack), .writeback_ack_entry(writeback_ack_entry),
    .packet_query_entry(packet_query_entry), .packet_query_frame(packet_query_frame),
    .packet_query_tag(packet_query_tag),
    .fill_query_entry(fill_query_entry), .fill_query_sector(fill_query_sector),
    .fill_query_frame(fill_query_frame), .fill_query_tag(fill_query_tag),
    .fill_query_ordered(fill_query_ordered),
    .fill_valid(fill_valid), .fill_line(fill_line), .fill_entry(fill_entry), .fill_sector(fill_sector),
    .fill_error(fill_error), .fill_frame(fill_frame), .fill_tag(fill_tag), .fill_ordered(fill_ordered),
    .fill_start(fill_start), .fill_skip(fill_skip), .fill_end(fill_end),
    .fill_end_line(fill_end_line),
    .far_beat(far_beat), .far_write_valid(far_write_valid), .far_write_line(far_write_line),
    .far_write_beat(far_write_beat), .far_write_data(far_write_data),
    .far_burst_request(far_burst_request), .far_burst_line(far_burst_line), .far_burst_grant(far_burst_grant),
    .read_data(read_data),
    .bypass_entry(bypass_entry), .bypass_sector(bypass_sector), .bypass_found(bypass_found),
    .response_free(response_free), .bypass_claim(bypass_claim), .bypass_error(bypass_error),
    .bypass_beat_valid(bypass_beat_valid), .bypass_beat(bypass_beat), .bypass_data(bypass_data),
    .idle(far_idle));

  msc_response_port u_response (
    .clk(clk), .rst_n(reset_n),
    .host_rsp_valid(host_rsp_valid), .host_rsp_tag(host_rsp_tag), .host_rsp_error(host_rsp_error),
    .host_rsp_data(host_rsp_data), .host_rsp_ack(host_rsp_ack),
    .cfg_hit(cfg_hit), .cfg_miss(cfg_miss),
    .respond_valid(respond_valid), .respond_slot(respond_slot), .respond_tag(respond_tag),
    .respond_error(respond_error), .respond_data(respond_data), .respond_miss(respond_miss),
    .respond_taken(respond_taken), .complete_valid(complete_valid), .complete_slot(complete_slot),
    .bypass_claim(bypass_claim), .bypass_slot(bypass_slot), .bypass_tag(bypass_tag),
    .bypass_error(bypass_error), .bypass_beat_valid(bypass_beat_valid), .bypass_beat(bypass_beat),
    .bypass_data(bypass_data), .response_free(response_free),
    .read_request(response_read_request), .read_line(response_read_line), .read_beat(response_read_beat),
    .read_grant(response_read_grant), .read_data(read_data),
    .idle(response_idle));

  assign mbist_fail = {line_mbist_fail, meta_mbist_fail};

  // status registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cfg_ready <= 1'b0;
      cfg_idle <= 1'b0;
    end else begin
      cfg_ready <= meta_ready;
      cfg_idle <= queue_idle && table_idle && near_idle && buffer_idle && far_idle && response_idle;
    end
  end

endmodule
