// In-flight page table

module msc_inflight_table
  import msc_pkg::*;
#(
  parameter int ENTRIES = 16
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // search by frame for the lookup in the second stage
  input  logic [20:0]           search_frame,
  input  logic [5:0]            search_sector,
  output logic                  entry_match,
  output logic [ENTRY_BITS-1:0] entry_index,
  output logic                  entry_probing,
  output logic [3:0]            entry_tag,
  output logic                  entry_landed,
  output logic                  entry_way,
  output logic [1:0]            held_ways,
  output logic                  entry_free,
  output logic [ENTRY_BITS-1:0] entry_free_index,
  output logic                  evictor_free,

  // opening an entry
  input  logic                  allocate_valid,
  input  logic [ENTRY_BITS-1:0] allocate_index,
  input  logic [1:0]            allocate_kind,
  input  logic [20:0]           allocate_frame,
  input  logic                  allocate_way,
  input  logic [3:0]            allocate_tag,
  input  logic [3:0]            allocate_old_tag,
  input  logic [5:0]            allocate_sector,
  input  logic                  allocate_evict,
  input  logic [63:0]           allocate_candidates,
  input  logic                  allocate_kept,

  // probe result from near memory
  input  logic                  probe_valid,
  input  logic [ENTRY_BITS-1:0] probe_entry,
  input  logic [15:0]           probe_meta,

  // far sector reads
  output logic                  far_read_valid,
  output logic [ENTRY_BITS-1:0] far_read_entry,
  output logic [5:0]            far_read_sector,
  output logic [20:0]           far_read_frame,
  output logic [3:0]            far_read_tag,
  input  logic                  far_read_issued,

  // fill written to near memory
  input  logic                  fill_written,
  input  logic [ENTRY_BITS-1:0] fill_written_entry,
  input  logic [5:0]            fill_written_sector,
  input  logic                  fill_written_error,

  // writeback reads and their acknowledgements
  output logic                  writeback_valid,
  output logic [ENTRY_BITS-1:0] writeback_entry,
  output logic [5:0]            writeback_sector,
  output logic [20:0]           writeback_frame,
  output logic [3:0]            writeback_tag,
  input  logic                  writeback_issued,
  input  logic                  writeback_drop,
  input  logic [ENTRY_BITS-1:0] writeback_drop_entry,
  input  logic                  writeback_ack,
  input  logic [ENTRY_BITS-1:0] writeback_ack_entry,

  // lookups for the near write of a fill and the far writeback packet
  input  logic [ENTRY_BITS-1:0] fill_query_entry,
  input  logic [5:0]            fill_query_sector,
  output logic [20:0]           fill_query_frame,
  output logic [3:0]            fill_query_tag,
  output logic                  fill_query_ordered,
  input  logic [ENTRY_BITS-1:0] packet_query_entry,
  output logic [20:0]           packet_query_frame,
  output logic [3:0]            packet_query_tag,

  // late update at retirement
  output logic                  update_valid,
  output logic [20:0]           update_frame,
  output logic [3:0]            update_tag,
  output logic [5:0]            update_sector,
  output logic [1:0]            update_kind,
  output logic                  update_bad,
  output logic                  update_stale,
  output logic                  update_dirty,
  input  logic                  update_taken,

  // events for held requests
  output logic                  landing_valid,
  output logic [ENTRY_BITS-1:0] landing_entry,
  output logic [5:0]            landing_sector,
  output logic                  landing_error,
  output logic                  decide_valid,
  output logic [ENTRY_BITS-1:0] decide_entry,
  output logic                  retire_valid,
  output logic [ENTRY_BITS-1:0] retire_entry,

  output logic                  idle
);

  localparam int INDEX_BITS = $clog2(ENTRIES);

  // Entry numbers travel as five bits; a table of 16 uses the low four.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [INDEX_BITS-1:0] position(input logic [ENTRY_BITS-1:0] number);
    position = number[INDEX_BITS-1:0];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  typedef enum logic [1:0] {
    ENTRY_PROBE,
    ENTRY_WAIT_EVICTOR,
    ENTRY_FILL,
    ENTRY_DONE
  } entry_state_t;

  logic              valid [ENTRIES];
  entry_state_t      state [ENTRIES];
  logic              page [ENTRIES];
  logic              kept [ENTRIES];
  logic [20:0]       frame [ENTRIES];
  logic              way [ENTRIES];
  logic [3:0]        new_tag [ENTRIES];
  logic [3:0]        old_tag [ENTRIES];
  logic [5:0]        sector [ENTRIES];
  logic [6:0]        issued [ENTRIES];
  logic [63:0]       landed [ENTRIES];
  logic [6:0]        writeback_count [ENTRIES];
  logic              bad [ENTRIES];
  logic              hit_dirty [ENTRIES];

  logic              evictor_valid [EVICTORS];
  logic [ENTRY_BITS-1:0] evictor_entry [EVICTORS];
  logic [63:0]       evictor_vector [EVICTORS];

  logic [ENTRIES-1:0] attached;
  logic [ENTRIES-1:0] retire_ready;
  logic [ENTRY_BITS-1:0] retire_index;
  logic [ENTRY_BITS-1:0] retire_pick;
  logic              retire_found;
  logic              free_evictor;
  logic              waiting_found;
  logic [ENTRY_BITS-1:0] waiting_index;
  logic              attach_waiting;
  logic              writeback_evictor;
  logic              writeback_turn;
  logic [ENTRIES-1:0] far_read_requests;
  logic [ENTRIES-1:0] waiting;

  // entries from the one whose turn it is, and after the last winner
  logic [ENTRIES-1:0] far_read_turn;
  logic               far_read_last;
  logic [ENTRIES-1:0] waiting_after;
  logic [ENTRIES-1:0] retire_after;

  // find the lowest set bit with a prefix OR, so the depth grows with the log of the width
  function automatic logic [ENTRY_BITS-1:0] first_entry(input logic [ENTRIES-1:0] requests);
    logic [ENTRIES-1:0] below;
    logic [ENTRIES-1:0] first;
    below = requests << 1;
    for (int step = 1; step < ENTRIES; step = step * 2) begin
      below = below | (below << step);
    end
    first = requests & ~below;
    first_entry = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (first[e]) begin
        first_entry = first_entry | ENTRY_BITS'(e);
      end
    end
  endfunction

  // take the first request in the turn mask, else the first of all
  function automatic logic [ENTRY_BITS-1:0] next_entry(input logic [ENTRIES-1:0] requests,
                                                       input logic [ENTRIES-1:0] turn);
    next_entry = (|(requests & turn)) ? first_entry(requests & turn) : first_entry(requests);
  endfunction

  function automatic logic [ENTRIES-1:0] entries_after(input logic [ENTRY_BITS-1:0] winner);
    for (int e = 0; e < ENTRIES; e++) begin
      entries_after[e] = ENTRY_BITS'(e) > winner;
    end
  endfunction

  function automatic logic [ENTRIES-1:0] entries_from(input logic [ENTRY_BITS-1:0] winner);
    for (int e = 0; e < ENTRIES; e++) begin
      entries_from[e] = ENTRY_BITS'(e) >= winner;
    end
  endfunction

  // search by frame and by set
  always_comb begin
    entry_match = 1'b0;
    entry_index = '0;
    held_ways = 2'b00;
    for (int e = 0; e < ENTRIES; e++) begin
      if (valid[e] && frame[e] == search_frame) begin
        entry_match = 1'b1;
        entry_index = ENTRY_BITS'(e);
      end
      if (valid[e] && frame[e][7:0] == search_frame[7:0]) begin
        held_ways[way[e]] = 1'b1;
      end
    end
  end

  assign entry_probing = (state[position(entry_index)] == ENTRY_PROBE) || (state[position(entry_index)] == ENTRY_DONE);
  assign entry_tag = new_tag[position(entry_index)];
  assign entry_landed = landed[position(entry_index)][search_sector];
  assign entry_way = way[position(entry_index)];

  // free entry and evictor
  always_comb begin
    entry_free = 1'b0;
    entry_free_index = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (!valid[e] && !(allocate_valid && allocate_index == ENTRY_BITS'(e))) begin
        entry_free = 1'b1;
        entry_free_index = ENTRY_BITS'(e);
      end
    end
  end

  // A waiting entry that takes the last free evictor in this cycle leaves none for the lookup
  // behind it, which would then open its page miss without a writeback.
  assign evictor_free = (!evictor_valid[0] && !evictor_valid[1])
                        || ((!evictor_valid[0] || !evictor_valid[1]) && !(allocate_valid && allocate_evict)
                            && !attach_waiting);
  assign free_evictor = evictor_valid[0];

  // entries that an evictor still serves
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      attached[e] = 1'b0;
      for (int v = 0; v < EVICTORS; v++) begin
        if (evictor_valid[v] && evictor_entry[v] == ENTRY_BITS'(e)) begin
          attached[e] = 1'b1;
        end
      end
    end
  end

  // an entry found occupied by another page waits for an evictor, taken in turn
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      waiting[e] = valid[e] && state[e] == ENTRY_WAIT_EVICTOR;
    end
  end

  assign waiting_found = |waiting;
  assign waiting_index = next_entry(waiting, waiting_after);

  assign attach_waiting = waiting_found && (!evictor_valid[0] || !evictor_valid[1]) && !(allocate_valid && allocate_evict);

`ifndef SYNTHESIS
  // check that every page miss that needs a writeback finds an evictor, from the first reset on
  // A netlist simulation may start with the reset released and every register at random.
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else if (reset_seen && allocate_valid && allocate_evict && evictor_valid[0] && evictor_valid[1]) begin
      $error("page miss of entry %0d opened with both evictors busy", allocate_index);
    end
  end
`endif

  // Give the far reads to one fill at a time, from its critical sector on, and pass the turn on
  // after its last read. Fills taking turns read by read would all finish late together.
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      far_read_requests[e] = valid[e] && state[e] == ENTRY_FILL && issued[e] != (page[e] ? 7'd64 : 7'd1);
    end
  end

  assign far_read_valid = |far_read_requests;
  assign far_read_entry = next_entry(far_read_requests, far_read_turn);
  assign far_read_last = issued[position(far_read_entry)] == (page[position(far_read_entry)] ? 7'd63 : 7'd0);

  assign far_read_sector = sector[position(far_read_entry)] + issued[position(far_read_entry)][5:0];
  assign far_read_frame = frame[position(far_read_entry)];
  assign far_read_tag = new_tag[position(far_read_entry)];

  // next writeback read, lowest sector of the evictor whose turn it is, registered and skipped for a
  // cycle after each issue
  // find the lowest set bit with a prefix OR, so the depth grows with the log of the width
  function automatic logic [5:0] lowest_set(input logic [63:0] vector);
    logic [63:0] below;
    logic [63:0] first;
    below = {vector[62:0], 1'b0};
    for (int step = 1; step < 64; step = step * 2) begin
      below = below | (below << step);
    end
    first = vector & ~below;
    lowest_set = '0;
    for (int i = 0; i < 64; i++) begin
      if (first[i]) begin
        lowest_set = lowest_set | 6'(i);
      end
    end
  endfunction

  logic       next_writeback_valid;
  logic       next_writeback_evictor;

  logic       writeback_wanted [EVICTORS];

  assign writeback_wanted[0] = evictor_valid[0] && (|evictor_vector[0]);
  assign writeback_wanted[1] = evictor_valid[1] && (|evictor_vector[1]);
  assign next_writeback_evictor = writeback_wanted[writeback_turn] ? writeback_turn : !writeback_turn;
  assign next_writeback_valid = writeback_wanted[0] || writeback_wanted[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writeback_valid <= 1'b0;
      writeback_turn <= 1'b0;
    end else begin
      writeback_valid <= next_writeback_valid && !writeback_issued;

      // keep the turn until the vector is empty, so a reattached evictor cannot take it back
      if (next_writeback_valid) begin
        writeback_turn <= next_writeback_evictor;
      end
    end
  end

  always_ff @(posedge clk) begin
    writeback_evictor <= next_writeback_evictor;
    writeback_sector <= next_writeback_evictor ? lowest_set(evictor_vector[1]) : lowest_set(evictor_vector[0]);
  end

  assign writeback_entry = evictor_entry[writeback_evictor];
  assign writeback_frame = frame[position(writeback_entry)];
  assign writeback_tag = old_tag[position(writeback_entry)];

  // lookups
  assign fill_query_frame = frame[position(fill_query_entry)];
  assign fill_query_tag = new_tag[position(fill_query_entry)];
  assign packet_query_frame = frame[position(packet_query_entry)];
  assign packet_query_tag = old_tag[position(packet_query_entry)];

  always_comb begin
    fill_query_ordered = 1'b1;
    for (int v = 0; v < EVICTORS; v++) begin
      if (evictor_valid[v] && evictor_entry[v] == fill_query_entry && evictor_vector[v][fill_query_sector]) begin
        fill_query_ordered = 1'b0;
      end
    end
  end

  // retirement once every fill has landed and every writeback is acknowledged, entries in turn
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      logic all_landed;
      all_landed = page[e] ? (&landed[e]) : landed[e][sector[e]];
      retire_ready[e] = valid[e] && ((state[e] == ENTRY_DONE)
                        || (state[e] == ENTRY_FILL && all_landed && writeback_count[e] == 7'd0 && !attached[e]));
    end
  end

  assign retire_found = |retire_ready;
  assign retire_pick = next_entry(retire_ready, retire_after);

  // offer the retiring entry from a register, and none in the cycle after one is taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= retire_found && !update_taken;
    end
  end

  always_ff @(posedge clk) begin
    retire_index <= retire_pick;
  end

  assign update_frame = frame[position(retire_index)];
  assign update_tag = new_tag[position(retire_index)];
  assign update_sector = sector[position(retire_index)];
  assign update_bad = bad[position(retire_index)];
  assign update_dirty = hit_dirty[position(retire_index)];

  // a kept probe that found another page leaves a row that no longer describes the frame
  assign update_stale = kept[position(retire_index)] && page[position(retire_index)];

  always_comb begin
    if (state[position(retire_index)] == ENTRY_DONE) begin
      update_kind = UPDATE_HIT;
    end else if (page[position(retire_index)]) begin
      update_kind = UPDATE_PAGE;
    end else begin
      update_kind = UPDATE_SINGLE;
    end
  end

  // update the entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int e = 0; e < ENTRIES; e++) begin
        valid[e] <= 1'b0;
        state[e] <= ENTRY_PROBE;
      end
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        logic [6:0] count;

        if (allocate_valid && allocate_index == ENTRY_BITS'(e)) begin
          valid[e] <= 1'b1;
          state[e] <= (allocate_kind == FILL_PROBE) ? ENTRY_PROBE : ENTRY_FILL;
          page[e] <= (allocate_kind == FILL_PAGE);
          kept[e] <= allocate_kept;
          frame[e] <= allocate_frame;
          way[e] <= allocate_way;
          new_tag[e] <= allocate_tag;
          old_tag[e] <= allocate_old_tag;
          sector[e] <= allocate_sector;
          issued[e] <= '0;
          landed[e] <= '0;
          writeback_count[e] <= '0;
          bad[e] <= 1'b0;
          hit_dirty[e] <= 1'b0;
        end

        // decide on the probe result
        if (probe_valid && probe_entry == ENTRY_BITS'(e)) begin
          logic marked;
          logic same_page;
          marked = meta_marked(probe_meta) && probe_meta[META_OCCUPIED_BIT];
          same_page = probe_meta[3:0] == new_tag[e];
          if (marked && same_page && probe_meta[META_VALID_BIT]) begin
            state[e] <= ENTRY_DONE;
            hit_dirty[e] <= probe_meta[META_DIRTY_BIT];
          end else if (marked && same_page) begin
            state[e] <= ENTRY_FILL;
            page[e] <= 1'b0;
          end else if (marked) begin
            state[e] <= ENTRY_WAIT_EVICTOR;
            page[e] <= 1'b1;
            old_tag[e] <= probe_meta[3:0];
          end else begin
            state[e] <= ENTRY_FILL;
            page[e] <= 1'b1;
          end
        end

        if (attach_waiting && waiting_index == ENTRY_BITS'(e)) begin
          state[e] <= ENTRY_FILL;
        end

        if (far_read_issued && far_read_entry == ENTRY_BITS'(e)) begin
          issued[e] <= issued[e] + 7'd1;
        end

        if (fill_written && fill_written_entry == ENTRY_BITS'(e)) begin
          landed[e][fill_written_sector] <= 1'b1;
          if (fill_written_error) begin
            bad[e] <= 1'b1;
          end
        end

        count = writeback_count[e];
        if (writeback_issued && writeback_entry == ENTRY_BITS'(e)) begin
          count = count + 7'd1;
        end
        if (writeback_drop && writeback_drop_entry == ENTRY_BITS'(e)) begin
          count = count - 7'd1;
        end
        if (writeback_ack && writeback_ack_entry == ENTRY_BITS'(e)) begin
          count = count - 7'd1;
        end
        if (!(allocate_valid && allocate_index == ENTRY_BITS'(e))) begin
          writeback_count[e] <= count;
        end

        if (update_taken && retire_index == ENTRY_BITS'(e)) begin
          valid[e] <= 1'b0;
        end
      end
    end
  end

  // advance the turns
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      far_read_turn <= '0;
      waiting_after <= '0;
      retire_after <= '0;
    end else begin
      if (far_read_issued) begin
        far_read_turn <= far_read_last ? entries_after(far_read_entry) : entries_from(far_read_entry);
      end
      if (attach_waiting) begin
        waiting_after <= entries_after(waiting_index);
      end
      if (update_taken) begin
        retire_after <= entries_after(retire_index);
      end
    end
  end

  // attach, advance and release the evictors
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int v = 0; v < EVICTORS; v++) begin
        evictor_valid[v] <= 1'b0;
        evictor_vector[v] <= '0;
      end
    end else begin
      for (int v = 0; v < EVICTORS; v++) begin
        logic [63:0] vector;
        vector = evictor_vector[v];
        if (writeback_issued && writeback_evictor == v[0]) begin
          vector[writeback_sector] = 1'b0;
        end
        evictor_vector[v] <= vector;
        if (evictor_valid[v] && evictor_vector[v] == 64'd0) begin
          evictor_valid[v] <= 1'b0;
        end
        if (!evictor_valid[v] && free_evictor == v[0]) begin
          if (allocate_valid && allocate_evict) begin
            evictor_valid[v] <= 1'b1;
            evictor_entry[v] <= allocate_index;
            evictor_vector[v] <= allocate_candidates;
          end else if (attach_waiting) begin
            evictor_valid[v] <= 1'b1;
            evictor_entry[v] <= waiting_index;
            evictor_vector[v] <= {64{1'b1}};
          end
        end
      end
    end
  end

  // events
  assign landing_valid = fill_written;
  assign landing_entry = fill_written_entry;
  assign landing_sector = fill_written_sector;
  assign landing_error = fill_written_error;
  assign decide_valid = probe_valid;
  assign decide_entry = probe_entry;
  assign retire_valid = update_taken;
  assign retire_entry = retire_index;

  always_comb begin
    idle = !evictor_valid[0] && !evictor_valid[1];
    for (int e = 0; e < ENTRIES; e++) begin
      if (valid[e]) begin
        idle = 1'b0;
      end
    end
  end

endmodule
