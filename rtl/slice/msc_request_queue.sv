// Request queue and write data staging

module msc_request_queue
  import msc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // host request pins
  input  logic                  host_req_valid,
  input  logic                  host_req_write,
  input  logic [7:0]            host_req_tag,
  input  logic [30:0]           host_req_addr,
  input  logic [63:0]           host_req_be,
  input  logic [511:0]          host_req_data,
  output logic                  host_req_credit,
  output logic                  host_req_wdata_credit,

  // arrival toward the pipeline
  output logic                  arrival_valid,
  output logic [SLOT_BITS-1:0]  arrival_slot,
  output logic                  arrival_write,
  output logic                  arrival_partial,
  output logic [30:0]           arrival_addr,
  input  logic                  arrival_taken,

  // replay toward the pipeline
  output logic                  replay_valid,
  output logic [SLOT_BITS-1:0]  replay_slot,
  output logic                  replay_write,
  output logic                  replay_partial,
  output logic [30:0]           replay_addr,
  output logic                  replay_probe,
  input  logic                  replay_taken,

  // order search for the lookup in the second stage
  input  logic [SLOT_BITS-1:0]  search_slot,
  input  logic [26:0]           search_line,
  output logic                  line_blocked,
  output logic [SLOT_BITS-1:0]  line_blocker,
  output logic                  frame_blocked,
  output logic [SLOT_BITS-1:0]  frame_blocker,

  // lookup outcome
  input  logic                  outcome_valid,
  input  logic [SLOT_BITS-1:0]  outcome_slot,
  input  logic [2:0]            outcome_kind,
  input  logic [4:0]            outcome_reference,
  input  logic                  outcome_miss,
  input  logic                  outcome_unknown,

  // in-flight table events
  input  logic                  landing_valid,
  input  logic [ENTRY_BITS-1:0] landing_entry,
  input  logic [5:0]            landing_sector,
  input  logic                  landing_error,
  input  logic                  decide_valid,
  input  logic [ENTRY_BITS-1:0] decide_entry,
  input  logic                  retire_valid,
  input  logic [ENTRY_BITS-1:0] retire_entry,

  // critical sector bypass
  input  logic [ENTRY_BITS-1:0] bypass_entry,
  input  logic [5:0]            bypass_sector,
  output logic                  bypass_found,
  output logic [SLOT_BITS-1:0]  bypass_slot,
  output logic [7:0]            bypass_tag,
  input  logic                  bypass_claim,

  // near read results
  input  logic                  read_done_valid,
  input  logic [SLOT_BITS-1:0]  read_done_slot,
  input  logic                  read_done_good,
  input  logic                  merge_beat_valid,
  input  logic [1:0]            merge_beat,
  input  logic [127:0]          merge_data,
  input  logic                  merge_done_valid,
  input  logic                  merge_done_good,

  // staging register to the line buffer
  output logic                  move_valid,
  output logic [SLOT_BITS-1:0]  move_slot,
  output logic [1:0]            move_beat,
  output logic [127:0]          move_data,
  input  logic                  move_taken,

  // near write candidate
  output logic                  write_valid,
  output logic [SLOT_BITS-1:0]  write_slot,
  output logic [30:0]           write_addr,
  input  logic                  write_start,
  input  logic                  write_end,
  input  logic [SLOT_BITS-1:0]  write_end_slot,

  // response candidate
  output logic                  respond_valid,
  output logic [SLOT_BITS-1:0]  respond_slot,
  output logic [7:0]            respond_tag,
  output logic                  respond_error,
  output logic                  respond_data,
  output logic                  respond_miss,
  input  logic                  respond_taken,
  input  logic                  complete_valid,
  input  logic [SLOT_BITS-1:0]  complete_slot,

  // metadata correction
  output logic                  fix_valid,
  output logic [20:0]           fix_frame,
  input  logic                  fix_taken,

  output logic                  idle
);

  localparam int SLOTS = REQUEST_SLOTS;

  typedef enum logic [3:0] {
    SLOT_FREE,
    SLOT_READY,
    SLOT_PIPE,
    SLOT_HELD,
    SLOT_NEAR,
    SLOT_WRITE,
    SLOT_DRAIN,
    SLOT_RESPOND,
    SLOT_LOAD
  } slot_state_t;

  localparam logic [1:0] HOLD_REQUEST = 2'd0;
  localparam logic [1:0] HOLD_ENTRY = 2'd1;
  localparam logic [1:0] HOLD_SECTOR = 2'd2;
  localparam logic [1:0] HOLD_RETRY = 2'd3;

  // port registers
  logic         port_valid;
  logic         port_write;
  logic [7:0]   port_tag;
  logic [30:0]  port_addr;
  logic [63:0]  staging_be;
  logic [511:0] staging_data;

  // slots
  slot_state_t  state [SLOTS];
  logic         slot_write [SLOTS];
  logic         slot_partial [SLOTS];
  logic [7:0]   slot_tag [SLOTS];
  logic [30:0]  slot_addr [SLOTS];
  logic [1:0]   hold_kind [SLOTS];
  logic [4:0]   hold_reference [SLOTS];
  logic [2:0]   retry_count [SLOTS];
  logic         slot_miss [SLOTS];
  logic         slot_unknown [SLOTS];
  logic         slot_probe [SLOTS];
  logic         slot_error [SLOTS];
  logic         slot_has_data [SLOTS];
  logic         data_in_line [SLOTS];
  logic [SLOTS-1:0] older [SLOTS];

  // staging register ownership
  logic                 staging_busy;
  logic                 staging_moving;
  logic [SLOT_BITS-1:0] staging_owner;
  logic [1:0]           staging_beat;

  logic         fix_pending;
  logic [20:0]  fix_pending_frame;

  logic [SLOTS-1:0] pending;
  logic [SLOTS-1:0] committed;
  logic [SLOTS-1:0] wake;
  logic [SLOTS-1:0] failed;
  logic         failed_release;
  logic         refused_release;
  logic [SLOTS-1:0] ready_slots;
  logic [SLOTS-1:0] oldest_ready;
  logic [SLOTS-1:0] write_slots;
  logic [SLOTS-1:0] oldest_write;
  logic [SLOTS-1:0] respond_slots;
  logic [SLOTS-1:0] oldest_respond;
  logic         replay_found;
  logic [SLOT_BITS-1:0] replay_pick;
  logic [SLOTS-1:0] free_slots;
  logic [SLOT_BITS-1:0] free_slot;
  logic         staging_release;
  logic         staging_load;
  logic         move_last;
  logic         fix_request;
  logic [20:0]  fix_request_frame;

  // capture the request at the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= host_req_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_write <= host_req_write;
    port_tag <= host_req_tag;
    port_addr <= host_req_addr;
  end

  // Load the shared data pins in every cycle while the staging register is free, and stop
  // once the port register shows the write. This keeps the pins off the load enable.
  assign staging_load = !staging_busy && !(port_valid && port_write);

  // load write data and merge near data into it
  always_ff @(posedge clk) begin
    if (staging_load) begin
      staging_be <= host_req_be;
      staging_data <= host_req_data;
    end else if (merge_beat_valid) begin
      // Write each byte through a constant part-select, because the simulator misreads the
      // negative-offset select that a netlist writer emits for a variable one.
      for (int b = 0; b < LINE_BYTES; b++) begin
        if (merge_beat == 2'(b / 16) && !staging_be[b]) begin
          staging_data[b * 8 +: 8] <= merge_data[(b % 16) * 8 +: 8];
        end
      end
    end
  end

  // pick a free slot for the arrival
  always_comb begin
    free_slot = '0;
    for (int i = SLOTS - 1; i >= 0; i--) begin
      free_slots[i] = (state[i] == SLOT_FREE);
      if (free_slots[i]) begin
        free_slot = SLOT_BITS'(i);
      end
    end
  end

  assign arrival_valid = port_valid;
  assign arrival_slot = free_slot;
  assign arrival_write = port_write;
  assign arrival_partial = port_write && !(&staging_be);
  assign arrival_addr = port_addr;

  // Requests that still have a near command to issue. A read of a sector not known valid counts
  // until its data are checked, because a line found invalid sends it back to a probe.
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      pending[i] = (state[i] == SLOT_READY) || (state[i] == SLOT_PIPE) || (state[i] == SLOT_HELD)
                   || (state[i] == SLOT_WRITE) || ((state[i] == SLOT_NEAR) && (slot_write[i] || slot_unknown[i]));
    end
  end

  // writes that passed their lookup and still owe their near write, and lookups that may become such writes
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      committed[i] = (state[i] == SLOT_WRITE) || ((state[i] == SLOT_NEAR) && slot_write[i])
                     || (state[i] == SLOT_PIPE);
    end
  end

  // Search the older requests to the same line and frame. An entry that would evict the
  // frame also waits for a younger write that has passed or is passing its lookup, because
  // an older request repeating its lookup can come after it.
  always_comb begin
    line_blocked = 1'b0;
    line_blocker = '0;
    frame_blocked = 1'b0;
    frame_blocker = '0;
    for (int i = 0; i < SLOTS; i++) begin
      if (slot_addr[i][26:6] == search_line[26:6] && SLOT_BITS'(i) != search_slot) begin
        if ((pending[i] && older[i][search_slot]) || committed[i]) begin
          frame_blocked = 1'b1;
          frame_blocker = SLOT_BITS'(i);
        end
        if (pending[i] && older[i][search_slot] && slot_addr[i][5:0] == search_line[5:0]) begin
          line_blocked = 1'b1;
          line_blocker = SLOT_BITS'(i);
        end
      end
    end
  end

  // wake held requests
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      logic entry_event;
      entry_event = (decide_valid && decide_entry == hold_reference[i][ENTRY_BITS-1:0])
                    || (retire_valid && retire_entry == hold_reference[i][ENTRY_BITS-1:0]);
      case (hold_kind[i])
        HOLD_REQUEST: wake[i] = !pending[hold_reference[i][SLOT_BITS-1:0]]
                                || !(older[hold_reference[i][SLOT_BITS-1:0]][i]
                                     || committed[hold_reference[i][SLOT_BITS-1:0]]);
        HOLD_ENTRY: wake[i] = entry_event;
        HOLD_SECTOR: wake[i] = entry_event
                               || (landing_valid && landing_entry == hold_reference[i][ENTRY_BITS-1:0]
                                   && landing_sector == slot_addr[i][5:0]);
        default: wake[i] = (retry_count[i] == 3'd0);
      endcase
    end
  end

  // Fail a read or partial write held on a sector that lands with an error. Repeating its
  // lookup instead can meet the entry already retired, and a new probe then reads the failing
  // sector again. A full-line write repeats and proceeds.
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      failed[i] = (state[i] == SLOT_HELD) && (hold_kind[i] == HOLD_SECTOR)
                  && landing_valid && landing_error
                  && landing_entry == hold_reference[i][ENTRY_BITS-1:0]
                  && landing_sector == slot_addr[i][5:0]
                  && !(slot_write[i] && !slot_partial[i]);
    end
  end

  // find a read held on the sector that far memory is returning
  always_comb begin
    bypass_found = 1'b0;
    bypass_slot = '0;
    bypass_tag = '0;
    for (int i = 0; i < SLOTS; i++) begin
      if (state[i] == SLOT_HELD && hold_kind[i] == HOLD_SECTOR && !slot_write[i]
          && hold_reference[i][ENTRY_BITS-1:0] == bypass_entry && slot_addr[i][5:0] == bypass_sector) begin
        bypass_found = 1'b1;
        bypass_slot = SLOT_BITS'(i);
        bypass_tag = slot_tag[i];
      end
    end
  end

  // find the oldest request waiting to repeat its lookup
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      ready_slots[i] = (state[i] == SLOT_READY);
    end
    for (int i = 0; i < SLOTS; i++) begin
      oldest_ready[i] = ready_slots[i];
      for (int j = 0; j < SLOTS; j++) begin
        if (ready_slots[j] && older[j][i]) begin
          oldest_ready[i] = 1'b0;
        end
      end
    end
  end

  // Find the oldest write with its data in the line and the oldest response. A fixed order
  // here lets a stream of hits through the low slots hold a higher slot back without bound.
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      write_slots[i] = (state[i] == SLOT_WRITE) && data_in_line[i];
      respond_slots[i] = (state[i] == SLOT_RESPOND);
    end
    for (int i = 0; i < SLOTS; i++) begin
      oldest_write[i] = write_slots[i];
      oldest_respond[i] = respond_slots[i];
      for (int j = 0; j < SLOTS; j++) begin
        if (write_slots[j] && older[j][i]) begin
          oldest_write[i] = 1'b0;
        end
        if (respond_slots[j] && older[j][i]) begin
          oldest_respond[i] = 1'b0;
        end
      end
    end
  end

  // pick the replay, write and response candidates
  always_comb begin
    replay_found = |ready_slots;
    replay_pick = '0;
    write_valid = |write_slots;
    write_slot = '0;
    respond_valid = |respond_slots;
    respond_slot = '0;
    for (int i = SLOTS - 1; i >= 0; i--) begin
      if (oldest_ready[i]) begin
        replay_pick = SLOT_BITS'(i);
      end
      if (oldest_write[i]) begin
        write_slot = SLOT_BITS'(i);
      end
      if (oldest_respond[i]) begin
        respond_slot = SLOT_BITS'(i);
      end
    end
  end

  // offer the replay from a register, since its address goes straight to the macros
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_valid <= 1'b0;
    end else begin
      replay_valid <= replay_found && !replay_taken;
    end
  end

  always_ff @(posedge clk) begin
    replay_slot <= replay_pick;
    replay_write <= slot_write[replay_pick];
    replay_partial <= slot_partial[replay_pick];
    replay_addr <= slot_addr[replay_pick];
    replay_probe <= slot_probe[replay_pick];
  end
  assign write_addr = slot_addr[write_slot];
  assign respond_tag = slot_tag[respond_slot];
  assign respond_error = slot_error[respond_slot];
  assign respond_data = slot_has_data[respond_slot];
  assign respond_miss = slot_miss[respond_slot];

  // move staged write data into the slot's own line
  assign move_valid = staging_busy && staging_moving;
  assign move_slot = staging_owner;
  assign move_beat = staging_beat;
  assign move_data = staging_data[staging_beat * 128 +: 128];
  assign move_last = move_valid && move_taken && (staging_beat == 2'd3);
  assign failed_release = staging_busy && !staging_moving && failed[staging_owner];

  // Free the staging register of a write refused at its lookup, and stop its move, because the
  // slot may be answered and given to another request before a move at the lowest priority ends.
  assign refused_release = staging_busy && outcome_valid && outcome_kind == OUTCOME_ERROR
                           && outcome_slot == staging_owner;
  assign staging_release = move_last || (merge_done_valid && !merge_done_good) || failed_release
                           || refused_release;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staging_busy <= 1'b0;
      staging_moving <= 1'b0;
      staging_owner <= '0;
      staging_beat <= '0;
    end else begin
      if (port_valid && port_write) begin
        staging_busy <= 1'b1;
        staging_moving <= &staging_be;
        staging_owner <= free_slot;
        staging_beat <= '0;
      end else if (staging_release) begin
        staging_busy <= 1'b0;
        staging_moving <= 1'b0;
      end else if (merge_done_valid) begin
        staging_moving <= 1'b1;
        staging_beat <= '0;
      end else if (move_valid && move_taken) begin
        staging_beat <= staging_beat + 2'd1;
      end
    end
  end

  // correct the metadata of a line found invalid
  always_comb begin
    fix_request = 1'b0;
    fix_request_frame = '0;
    if (read_done_valid && !read_done_good && !slot_unknown[read_done_slot]) begin
      fix_request = 1'b1;
      fix_request_frame = slot_addr[read_done_slot][26:6];
    end else if (merge_done_valid && !merge_done_good) begin
      fix_request = 1'b1;
      fix_request_frame = slot_addr[staging_owner][26:6];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fix_pending <= 1'b0;
      fix_pending_frame <= '0;
    end else if (fix_request) begin
      fix_pending <= 1'b1;
      fix_pending_frame <= fix_request_frame;
    end else if (fix_taken) begin
      fix_pending <= 1'b0;
    end
  end

  assign fix_valid = fix_pending;
  assign fix_frame = fix_pending_frame;

  // advance each slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < SLOTS; i++) begin
        state[i] <= SLOT_FREE;
        older[i] <= '0;
        hold_kind[i] <= HOLD_RETRY;
        hold_reference[i] <= '0;
        retry_count[i] <= '0;
        slot_miss[i] <= 1'b0;
        slot_unknown[i] <= 1'b0;
        slot_probe[i] <= 1'b0;
        slot_error[i] <= 1'b0;
        slot_has_data[i] <= 1'b0;
        data_in_line[i] <= 1'b0;
        slot_write[i] <= 1'b0;
        slot_partial[i] <= 1'b0;
        slot_tag[i] <= '0;
        slot_addr[i] <= '0;
      end
    end else begin
      for (int i = 0; i < SLOTS; i++) begin
        if (state[i] == SLOT_HELD && hold_kind[i] == HOLD_RETRY && retry_count[i] != 3'd0) begin
          retry_count[i] <= retry_count[i] - 3'd1;
        end

        case (state[i])
          SLOT_FREE: begin
            if (port_valid && free_slot == SLOT_BITS'(i)) begin
              state[i] <= arrival_taken ? SLOT_PIPE : SLOT_READY;
              slot_write[i] <= port_write;
              slot_partial[i] <= port_write && !(&staging_be);
              slot_tag[i] <= port_tag;
              slot_addr[i] <= port_addr;
              slot_miss[i] <= 1'b0;
              slot_probe[i] <= 1'b0;
              slot_error[i] <= 1'b0;
              slot_has_data[i] <= 1'b0;
              data_in_line[i] <= 1'b0;
              for (int p = 0; p < SLOTS; p++) begin
                older[i][p] <= 1'b0;
              end
            end
          end
          SLOT_READY: begin
            if (replay_taken && replay_slot == SLOT_BITS'(i)) begin
              state[i] <= SLOT_PIPE;
            end
          end
          SLOT_PIPE: begin
            if (outcome_valid && outcome_slot == SLOT_BITS'(i)) begin
              slot_miss[i] <= slot_miss[i] | outcome_miss;
              slot_unknown[i] <= outcome_unknown;
              hold_reference[i] <= outcome_reference;
              case (outcome_kind)
                OUTCOME_HOLD_REQUEST: begin
                  state[i] <= SLOT_HELD;
                  hold_kind[i] <= HOLD_REQUEST;
                end
                OUTCOME_HOLD_ENTRY: begin
                  state[i] <= SLOT_HELD;
                  hold_kind[i] <= HOLD_ENTRY;
                end
                OUTCOME_HOLD_SECTOR: begin
                  state[i] <= SLOT_HELD;
                  hold_kind[i] <= HOLD_SECTOR;
                end
                OUTCOME_RETRY: begin
                  state[i] <= SLOT_HELD;
                  hold_kind[i] <= HOLD_RETRY;
                  retry_count[i] <= 3'd7;
                end
                OUTCOME_REPLAY: begin
                  state[i] <= SLOT_READY;
                end
                OUTCOME_READ: begin
                  state[i] <= SLOT_NEAR;
                end
                OUTCOME_WRITE: begin
                  state[i] <= SLOT_WRITE;
                end
                default: begin
                  state[i] <= SLOT_RESPOND;
                  slot_error[i] <= 1'b1;
                end
              endcase
            end
          end
          SLOT_HELD: begin
            if (bypass_claim && bypass_slot == SLOT_BITS'(i)) begin
              state[i] <= SLOT_LOAD;
            end else if (failed[i]) begin
              state[i] <= SLOT_RESPOND;
              slot_error[i] <= 1'b1;
            end else if (wake[i]) begin
              state[i] <= SLOT_READY;
            end
          end
          SLOT_NEAR: begin
            // a sector read before it was known valid repeats its lookup as a probe
            if (read_done_valid && read_done_slot == SLOT_BITS'(i) && slot_unknown[i] && !read_done_good) begin
              state[i] <= SLOT_READY;
              slot_probe[i] <= 1'b1;
            end else if (read_done_valid && read_done_slot == SLOT_BITS'(i)) begin
              state[i] <= SLOT_RESPOND;
              slot_has_data[i] <= read_done_good;
              slot_error[i] <= !read_done_good;
            end else if (merge_done_valid && staging_owner == SLOT_BITS'(i)) begin
              state[i] <= merge_done_good ? SLOT_WRITE : SLOT_RESPOND;
              slot_error[i] <= !merge_done_good;
            end
          end
          SLOT_WRITE: begin
            if (write_start && write_slot == SLOT_BITS'(i)) begin
              state[i] <= SLOT_DRAIN;
            end
          end
          SLOT_DRAIN: begin
            if (write_end && write_end_slot == SLOT_BITS'(i)) begin
              state[i] <= SLOT_RESPOND;
            end
          end
          SLOT_RESPOND: begin
            if (respond_taken && respond_slot == SLOT_BITS'(i)) begin
              state[i] <= (complete_valid && complete_slot == SLOT_BITS'(i)) ? SLOT_FREE : SLOT_LOAD;
            end
          end
          default: begin
            if (complete_valid && complete_slot == SLOT_BITS'(i)) begin
              state[i] <= SLOT_FREE;
            end
          end
        endcase

        // the line holds the write once the last beat has moved
        if (move_last && staging_owner == SLOT_BITS'(i)) begin
          data_in_line[i] <= 1'b1;
        end

        // a new request is younger than every request already held
        if (port_valid && free_slot != SLOT_BITS'(i) && state[i] != SLOT_FREE) begin
          older[i][free_slot] <= 1'b1;
        end
        if (state[i] == SLOT_FREE && !(port_valid && free_slot == SLOT_BITS'(i))) begin
          older[i] <= '0;
        end
      end
    end
  end

  // return credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_req_credit <= 1'b0;
      host_req_wdata_credit <= 1'b0;
    end else begin
      host_req_credit <= complete_valid;
      host_req_wdata_credit <= staging_release;
    end
  end

  assign idle = (&free_slots) && !staging_busy && !port_valid;

endmodule
