// Metadata pipeline

module msc_meta_pipeline
  import msc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  cfg_enable,
  output logic                  ready,

  // MBIST, registered at the slice pins
  input  logic                  mbist_enable,
  input  logic                  mbist_clear,
  input  logic                  mbist_write,
  input  logic                  mbist_read,
  input  logic [7:0]            mbist_addr,
  input  logic                  mbist_value,
  input  logic                  mbist_background,
  output logic [3:0]            mbist_fail,

  // new request from the port register
  input  logic                  arrival_valid,
  input  logic [SLOT_BITS-1:0]  arrival_slot,
  input  logic                  arrival_write,
  input  logic                  arrival_partial,
  input  logic [30:0]           arrival_addr,
  output logic                  arrival_taken,

  // request repeating its lookup
  input  logic                  replay_valid,
  input  logic [SLOT_BITS-1:0]  replay_slot,
  input  logic                  replay_write,
  input  logic                  replay_partial,
  input  logic [30:0]           replay_addr,
  input  logic                  replay_probe,
  output logic                  replay_taken,

  // late update of a retiring in-flight entry
  input  logic                  update_valid,
  input  logic [20:0]           update_frame,
  input  logic [3:0]            update_tag,
  input  logic [5:0]            update_sector,
  input  logic [1:0]            update_kind,
  input  logic                  update_bad,
  input  logic                  update_stale,
  input  logic                  update_dirty,
  output logic                  update_taken,

  // metadata correction
  input  logic                  fix_valid,
  input  logic [20:0]           fix_frame,
  output logic                  fix_taken,

  // searches made in the second stage
  output logic [SLOT_BITS-1:0]  search_slot,
  output logic [26:0]           search_line,
  input  logic                  line_blocked,
  input  logic [SLOT_BITS-1:0]  line_blocker,
  input  logic                  frame_blocked,
  input  logic [SLOT_BITS-1:0]  frame_blocker,
  input  logic                  entry_match,
  input  logic [ENTRY_BITS-1:0] entry_index,
  input  logic                  entry_probing,
  input  logic [3:0]            entry_tag,
  input  logic                  entry_landed,
  input  logic                  entry_way,
  input  logic [1:0]            held_ways,

  // resources for the decision
  input  logic                  entry_free,
  input  logic [ENTRY_BITS-1:0] entry_free_index,
  input  logic                  evictor_free,
  input  logic                  credit_ok,
  input  logic                  fifo_ok,

  // in-flight table events
  input  logic                  landing_valid,
  input  logic [ENTRY_BITS-1:0] landing_entry,
  input  logic [5:0]            landing_sector,
  input  logic                  decide_valid,
  input  logic [ENTRY_BITS-1:0] decide_entry,
  input  logic                  retire_valid,
  input  logic [ENTRY_BITS-1:0] retire_entry,

  // decision
  output logic                  outcome_valid,
  output logic [SLOT_BITS-1:0]  outcome_slot,
  output logic [2:0]            outcome_kind,
  output logic [4:0]            outcome_reference,
  output logic                  outcome_miss,
  output logic                  outcome_unknown,
  output logic                  allocate_valid,
  output logic [ENTRY_BITS-1:0] allocate_index,
  output logic [1:0]            allocate_kind,
  output logic [20:0]           allocate_frame,
  output logic                  allocate_way,
  output logic [3:0]            allocate_tag,
  output logic [3:0]            allocate_old_tag,
  output logic [5:0]            allocate_sector,
  output logic                  allocate_evict,
  output logic [63:0]           allocate_candidates,
  output logic                  allocate_kept,
  output logic                  fifo_reserve,
  output logic                  lookup_deciding,

  // near read command from the last stage
  output logic                  command_valid,
  output logic [26:0]           command_line,
  output logic [1:0]            command_target,
  output logic [4:0]            command_index,
  output logic [3:0]            command_tag
);

  localparam logic [1:0] OP_LOOKUP = 2'd0;
  localparam logic [1:0] OP_UPDATE = 2'd1;
  localparam logic [1:0] OP_FIX = 2'd2;

  // operation fields carried down the pipeline
  typedef struct packed {
    logic [1:0]           kind;
    logic [SLOT_BITS-1:0] slot;
    logic                 write;
    logic                 partial;
    logic                 probe;
    logic [3:0]           tag;
    logic [20:0]          frame;
    logic [5:0]           sector;
    logic [1:0]           update_kind;
    logic                 update_bad;
    logic                 update_stale;
    logic                 update_dirty;
  } operation_t;

  // fields of one way that the decision needs
  typedef struct packed {
    logic valid;
    logic page_equal;
    logic occupied;
    logic complete;
    logic sector_valid;
    logic sector_dirty;
  } way_info_t;

  function automatic way_info_t way_info(input logic [31:0] tag_word, input logic [127:0] sector_word,
                                         input logic [3:0] page_tag, input logic [5:0] sector);
    logic check_ok;
    check_ok = (tag_word[31:23] == 9'd0) && (tag_word[22:20] == tag_word_check(tag_word[19:0]));
    way_info.valid = tag_word[TAG_WORD_VALID_BIT] && check_ok;
    way_info.page_equal = tag_word[16:13] == page_tag;
    way_info.occupied = tag_word[TAG_WORD_OCCUPIED_BIT];
    way_info.complete = tag_word[TAG_WORD_COMPLETE_BIT];
    way_info.sector_valid = sector_word[{1'b0, sector}];
    way_info.sector_dirty = sector_word[64 + {25'd0, sector}];
  endfunction

  // sweep
  logic        sweep_active;
  logic [7:0]  sweep_set;
  logic        mbist_enable_delayed;

  // stage registers
  logic        s1_valid;
  operation_t  s1_op;
  logic        s2_valid;
  operation_t  s2_op;
  logic [31:0] s2_tag_word [2];
  logic [127:0] s2_sector_word [2];
  way_info_t   s2_info [2];
  logic [1:0]  s2_hit_macro;
  logic [1:0]  s2_hit_bypass;
  logic [1:0]  s2_bypassed;
  logic        s2_line_blocked;
  logic [SLOT_BITS-1:0] s2_line_blocker;
  logic        s2_frame_blocked;
  logic [SLOT_BITS-1:0] s2_frame_blocker;
  logic        s2_entry_match;
  logic [ENTRY_BITS-1:0] s2_entry_index;
  logic        s2_entry_probing;
  logic [3:0]  s2_entry_tag;
  logic        s2_entry_landed;
  logic        s2_entry_way;
  logic [1:0]  s2_held_ways;

  logic        s3_write_valid;
  logic        s3_write_way;
  logic [7:0]  s3_set;
  logic [31:0] s3_tag_word;
  logic [127:0] s3_sector_word;
  logic        s3_lookup;
  logic [SLOT_BITS-1:0] s3_slot;
  logic [2:0]  s3_outcome_kind;
  logic [4:0]  s3_outcome_reference;
  logic        s3_outcome_miss;
  logic        s3_outcome_unknown;
  logic        s3_race_check;
  logic [5:0]  s3_sector;
  logic        s3_allocate_valid;
  logic [ENTRY_BITS-1:0] s3_allocate_index;
  logic [1:0]  s3_allocate_kind;
  logic [20:0] s3_allocate_frame;
  logic        s3_allocate_way;
  logic [3:0]  s3_allocate_tag;
  logic [3:0]  s3_allocate_old_tag;
  logic        s3_allocate_evict;
  logic [63:0] s3_allocate_candidates;
  logic        s3_allocate_kept;
  logic        s3_lru_update;
  logic        s3_lru_way;
  logic        s3_fifo_reserve;

  // events of the last two cycles
  logic        landing_history [2];
  logic [ENTRY_BITS-1:0] landing_entry_history [2];
  logic [5:0]  landing_sector_history [2];
  logic        decide_history [2];
  logic [ENTRY_BITS-1:0] decide_entry_history [2];
  logic        retire_history [2];
  logic [ENTRY_BITS-1:0] retire_entry_history [2];

  logic [255:0] lru;

  // macro ports
  logic        macro_ce [2];
  logic        macro_we [2];
  logic [7:0]  macro_addr [2];
  logic [31:0] tag_wdata [2];
  logic [127:0] sector_wdata [2];
  logic [31:0] tag_rdata [2];
  logic [127:0] sector_rdata [2];

  logic        stage0_blocked;
  logic        stage0_take;
  operation_t  s0_op;
  logic [1:0]  s1_hit;
  logic [1:0]  s1_bypass;

  // choose the next operation
  assign stage0_blocked = sweep_active || s3_write_valid || mbist_enable;
  assign update_taken = !stage0_blocked && update_valid;
  assign fix_taken = !stage0_blocked && !update_valid && fix_valid;
  assign replay_taken = !stage0_blocked && !update_valid && !fix_valid && replay_valid;
  assign arrival_taken = !stage0_blocked && !update_valid && !fix_valid && !replay_valid && arrival_valid;
  assign stage0_take = update_taken || fix_taken || replay_taken || arrival_taken;

  always_comb begin
    s0_op = '0;
    if (update_valid) begin
      s0_op.kind = OP_UPDATE;
      s0_op.tag = update_tag;
      s0_op.frame = update_frame;
      s0_op.sector = update_sector;
      s0_op.update_kind = update_kind;
      s0_op.update_bad = update_bad;
      s0_op.update_stale = update_stale;
      s0_op.update_dirty = update_dirty;
    end else if (fix_valid) begin
      s0_op.kind = OP_FIX;
      s0_op.frame = fix_frame;
    end else if (replay_valid) begin
      s0_op.kind = OP_LOOKUP;
      s0_op.slot = replay_slot;
      s0_op.write = replay_write;
      s0_op.partial = replay_partial;
      s0_op.probe = replay_probe;
      s0_op.tag = replay_addr[30:27];
      s0_op.frame = replay_addr[26:6];
      s0_op.sector = replay_addr[5:0];
    end else begin
      s0_op.kind = OP_LOOKUP;
      s0_op.slot = arrival_slot;
      s0_op.write = arrival_write;
      s0_op.partial = arrival_partial;
      s0_op.tag = arrival_addr[30:27];
      s0_op.frame = arrival_addr[26:6];
      s0_op.sector = arrival_addr[5:0];
    end
  end

  // drive the macros: sweep, stage 3 write or stage 0 read
  always_comb begin
    for (int w = 0; w < 2; w++) begin
      macro_ce[w] = 1'b0;
      macro_we[w] = 1'b0;
      macro_addr[w] = s0_op.frame[7:0];
      tag_wdata[w] = s3_tag_word;
      sector_wdata[w] = s3_sector_word;
      if (sweep_active) begin
        macro_ce[w] = 1'b1;
        macro_we[w] = 1'b1;
        macro_addr[w] = sweep_set;
        tag_wdata[w] = '0;
        sector_wdata[w] = '0;
      end else if (s3_write_valid) begin
        macro_ce[w] = (s3_write_way == w[0]);
        macro_we[w] = 1'b1;
        macro_addr[w] = s3_set;
      end else if (stage0_take) begin
        macro_ce[w] = 1'b1;
      end
    end
  end

  msc_tag_ram u_tag_way0 (
    .clk(clk), .ce(macro_ce[0]), .we(macro_we[0]), .addr(macro_addr[0]), .wdata(tag_wdata[0]),
    .rdata(tag_rdata[0]),
    .mbist_enable(mbist_enable), .mbist_clear(mbist_clear), .mbist_write(mbist_write), .mbist_read(mbist_read),
    .mbist_addr(mbist_addr), .mbist_value(mbist_value), .mbist_background(mbist_background),
    .mbist_fail(mbist_fail[0]));

  msc_tag_ram u_tag_way1 (
    .clk(clk), .ce(macro_ce[1]), .we(macro_we[1]), .addr(macro_addr[1]), .wdata(tag_wdata[1]),
    .rdata(tag_rdata[1]),
    .mbist_enable(mbist_enable), .mbist_clear(mbist_clear), .mbist_write(mbist_write), .mbist_read(mbist_read),
    .mbist_addr(mbist_addr), .mbist_value(mbist_value), .mbist_background(mbist_background),
    .mbist_fail(mbist_fail[1]));

  msc_sector_ram u_sector_way0 (
    .clk(clk), .ce(macro_ce[0]), .we(macro_we[0]), .addr(macro_addr[0]), .wdata(sector_wdata[0]),
    .rdata(sector_rdata[0]),
    .mbist_enable(mbist_enable), .mbist_clear(mbist_clear), .mbist_write(mbist_write), .mbist_read(mbist_read),
    .mbist_addr(mbist_addr), .mbist_value(mbist_value), .mbist_background(mbist_background),
    .mbist_fail(mbist_fail[2]));

  msc_sector_ram u_sector_way1 (
    .clk(clk), .ce(macro_ce[1]), .we(macro_we[1]), .addr(macro_addr[1]), .wdata(sector_wdata[1]),
    .rdata(sector_rdata[1]),
    .mbist_enable(mbist_enable), .mbist_clear(mbist_clear), .mbist_write(mbist_write), .mbist_read(mbist_read),
    .mbist_addr(mbist_addr), .mbist_value(mbist_value), .mbist_background(mbist_background),
    .mbist_fail(mbist_fail[3]));

  // sweep every set after reset and after MBIST
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_active <= 1'b1;
      sweep_set <= '0;
      mbist_enable_delayed <= 1'b0;
    end else begin
      mbist_enable_delayed <= mbist_enable;
      if (mbist_enable) begin
        sweep_active <= 1'b0;
      end else if (mbist_enable_delayed) begin
        sweep_active <= 1'b1;
        sweep_set <= '0;
      end else if (sweep_active) begin
        sweep_set <= sweep_set + 8'd1;
        if (sweep_set == 8'd255) begin
          sweep_active <= 1'b0;
        end
      end
    end
  end

  assign ready = !sweep_active && !mbist_enable && !mbist_enable_delayed;

  // stage 0 to stage 1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= stage0_take;
    end
  end

  always_ff @(posedge clk) begin
    s1_op <= s0_op;
  end

  // compare straight at the macro outputs
  always_comb begin
    for (int w = 0; w < 2; w++) begin
      s1_hit[w] = tag_rdata[w][TAG_WORD_VALID_BIT] && (tag_rdata[w][12:0] == s1_op.frame[20:8]);
      s1_bypass[w] = s3_write_valid && s3_write_way == w[0] && s3_set == s1_op.frame[7:0];
    end
  end

  assign search_slot = s1_op.slot;
  assign search_line = {s1_op.frame, s1_op.sector};

  // stage 1 to stage 2, taking a write of the last stage that the macro read missed
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_op <= s1_op;
    s2_hit_macro <= s1_hit;
    s2_bypassed <= s1_bypass;
    for (int w = 0; w < 2; w++) begin
      s2_hit_bypass[w] <= s3_tag_word[TAG_WORD_VALID_BIT] && (s3_tag_word[12:0] == s1_op.frame[20:8]);
      if (s1_bypass[w]) begin
        s2_tag_word[w] <= s3_tag_word;
        s2_sector_word[w] <= s3_sector_word;
        s2_info[w] <= way_info(s3_tag_word, s3_sector_word, s1_op.tag, s1_op.sector);
      end else begin
        s2_tag_word[w] <= tag_rdata[w];
        s2_sector_word[w] <= sector_rdata[w];
        s2_info[w] <= way_info(tag_rdata[w], sector_rdata[w], s1_op.tag, s1_op.sector);
      end
    end
    s2_line_blocked <= line_blocked;
    s2_line_blocker <= line_blocker;
    s2_frame_blocked <= frame_blocked;
    s2_frame_blocker <= frame_blocker;
    s2_entry_match <= entry_match;
    s2_entry_index <= entry_index;
    s2_entry_probing <= entry_probing;
    s2_entry_tag <= entry_tag;
    s2_entry_landed <= entry_landed;
    s2_entry_way <= entry_way;
    s2_held_ways <= held_ways;

    // an entry that stage 3 opens is not in the table yet
    if (s3_allocate_valid && s3_allocate_frame[7:0] == s1_op.frame[7:0]) begin
      s2_held_ways[s3_allocate_way] <= 1'b1;
    end
    if (s3_allocate_valid && s3_allocate_frame == s1_op.frame) begin
      s2_entry_match <= 1'b1;
      s2_entry_index <= s3_allocate_index;
      s2_entry_probing <= (s3_allocate_kind == FILL_PROBE);
      s2_entry_tag <= s3_allocate_tag;
      s2_entry_landed <= 1'b0;
      s2_entry_way <= s3_allocate_way;
    end
  end

  // stage 2: decide
  logic [31:0]  way_tag_word [2];
  logic [127:0] way_sector_word [2];
  way_info_t    info [2];
  logic [1:0]   way_hit;
  logic         any_hit;
  logic         hit_way;
  logic         hit_occupied;
  logic         hit_page_equal;
  logic         hit_complete;
  logic         hit_sector_valid;
  logic [127:0] hit_sector_word;
  logic         match;
  logic [ENTRY_BITS-1:0] match_index;
  logic         match_probing;
  logic [3:0]   match_tag;
  logic         match_landed;
  logic         match_way;
  logic [1:0]   held;
  logic         lru_way;
  logic         free_way_found;
  logic         free_way;
  logic         go_way;
  logic         go_sector_valid;
  logic         go_sector_dirty;
  logic [7:0]   s2_set;
  logic [63:0]  sector_bit;
  logic [63:0]  candidates;

  logic [2:0]   decide_kind;
  logic [4:0]   decide_reference;
  logic         decide_miss;
  logic         decide_unknown;
  logic         decide_race_check;
  logic         decide_allocate;
  logic [1:0]   decide_allocate_kind;
  logic         decide_allocate_way;
  logic         decide_allocate_evict;
  logic         decide_allocate_kept;
  logic         write_meta;
  logic         write_meta_way;
  logic [31:0]  write_tag_word;
  logic [127:0] write_sector_word;
  logic         lru_update;
  logic         lru_update_way;
  logic         issue_command;
  logic [1:0]   issue_target;
  logic [4:0]   issue_index;
  logic         reserve;

  assign s2_set = s2_op.frame[7:0];
  assign sector_bit = 64'd1 << s2_op.sector;

  // take the write that stage 3 makes in this cycle
  always_comb begin
    for (int w = 0; w < 2; w++) begin
      logic bypass_now;
      logic hit_raw;
      bypass_now = s3_write_valid && s3_write_way == w[0] && s3_set == s2_set;
      if (bypass_now) begin
        way_tag_word[w] = s3_tag_word;
        way_sector_word[w] = s3_sector_word;
        info[w] = way_info(s3_tag_word, s3_sector_word, s2_op.tag, s2_op.sector);
        hit_raw = s3_tag_word[TAG_WORD_VALID_BIT] && (s3_tag_word[12:0] == s2_op.frame[20:8]);
      end else begin
        way_tag_word[w] = s2_tag_word[w];
        way_sector_word[w] = s2_sector_word[w];
        info[w] = s2_info[w];
        hit_raw = s2_bypassed[w] ? s2_hit_bypass[w] : s2_hit_macro[w];
      end
      way_hit[w] = hit_raw && info[w].valid;
    end
  end

  assign any_hit = |way_hit;
  assign hit_way = !way_hit[0];
  assign hit_occupied = info[hit_way].occupied;
  assign hit_page_equal = info[hit_way].page_equal;
  assign hit_complete = info[hit_way].complete;
  assign hit_sector_valid = info[hit_way].sector_valid;
  assign hit_sector_word = way_sector_word[hit_way];
  assign lru_way = lru[s2_set];
  assign candidates = hit_complete ? hit_sector_word[127:64] : (hit_sector_word[127:64] | ~hit_sector_word[63:0]);

  // an entry opened by the operation one stage ahead is not yet in the search
  always_comb begin
    match = s2_entry_match;
    match_index = s2_entry_index;
    match_probing = s2_entry_probing;
    match_tag = s2_entry_tag;
    match_landed = s2_entry_landed;
    match_way = s2_entry_way;
    held = s2_held_ways;
    if (s3_allocate_valid && s3_allocate_frame[7:0] == s2_set) begin
      held[s3_allocate_way] = 1'b1;
    end
    if (s3_allocate_valid && s3_allocate_frame == s2_op.frame) begin
      match = 1'b1;
      match_index = s3_allocate_index;
      match_probing = (s3_allocate_kind == FILL_PROBE);
      match_tag = s3_allocate_tag;
      match_landed = 1'b0;
      match_way = s3_allocate_way;
    end
  end

  // victim for a metadata miss: an invalid way, then LRU, never a way an entry holds
  always_comb begin
    free_way_found = 1'b1;
    free_way = 1'b0;
    if (!info[0].valid && !held[0]) begin
      free_way = 1'b0;
    end else if (!info[1].valid && !held[1]) begin
      free_way = 1'b1;
    end else if (!held[lru_way]) begin
      free_way = lru_way;
    end else if (!held[!lru_way]) begin
      free_way = !lru_way;
    end else begin
      free_way_found = 1'b0;
    end
  end

  assign go_way = match ? match_way : hit_way;
  assign go_sector_valid = info[go_way].sector_valid;
  assign go_sector_dirty = info[go_way].sector_dirty;

  always_comb begin
    decide_kind = OUTCOME_RETRY;
    decide_reference = '0;
    decide_miss = 1'b0;
    decide_unknown = 1'b0;
    decide_race_check = 1'b0;
    decide_allocate = 1'b0;
    decide_allocate_kind = FILL_PROBE;
    decide_allocate_way = 1'b0;
    decide_allocate_evict = 1'b0;
    decide_allocate_kept = 1'b0;
    write_meta = 1'b0;
    write_meta_way = 1'b0;
    write_tag_word = '0;
    write_sector_word = '0;
    lru_update = 1'b0;
    lru_update_way = 1'b0;
    issue_command = 1'b0;
    issue_target = NEAR_TO_HOST;
    issue_index = {2'b00, s2_op.slot};
    reserve = 1'b0;

    case (s2_op.kind)
      OP_LOOKUP: begin
        logic go;
        logic unknown;
        logic open;
        logic [1:0] open_kind;
        logic open_way;
        logic open_kept;
        logic open_evict;
        go = 1'b0;
        unknown = 1'b0;
        open = 1'b0;
        open_kind = FILL_PROBE;
        open_way = hit_way;
        open_kept = 1'b0;
        open_evict = 1'b0;

        if (s2_line_blocked) begin
          decide_kind = OUTCOME_HOLD_REQUEST;
          decide_reference = {2'b00, s2_line_blocker};
        end else if (match) begin
          decide_reference = match_index;
          decide_race_check = 1'b1;
          if (match_probing || match_tag != s2_op.tag) begin
            decide_kind = OUTCOME_HOLD_ENTRY;
          end else if (!match_landed) begin
            decide_kind = OUTCOME_HOLD_SECTOR;
            decide_miss = 1'b1;
          end else begin
            go = 1'b1;
            decide_miss = 1'b1;
          end
        end else if (any_hit && hit_occupied && hit_page_equal) begin
          if (hit_sector_valid || (s2_op.write && !s2_op.partial)) begin
            go = 1'b1;
            lru_update = 1'b1;
            lru_update_way = hit_way;
          end else if (hit_complete) begin
            open = 1'b1;
            open_kind = FILL_SINGLE;
          end else if (!s2_op.write && !s2_op.probe) begin
            // Read a sector not known valid at once and let its line decide. A line found
            // invalid sends the read back with the probe flag, so a probe is paid only then.
            go = 1'b1;
            unknown = 1'b1;
            lru_update = 1'b1;
            lru_update_way = hit_way;
          end else begin
            open = 1'b1;
            open_kind = FILL_PROBE;
            open_kept = 1'b1;
          end
        end else if (any_hit) begin
          open = 1'b1;
          open_kind = FILL_PAGE;
          open_evict = hit_occupied && (|candidates);
        end else begin
          open = 1'b1;
          open_kind = FILL_PROBE;
          open_way = free_way;
        end

        // proceed on a present line
        if (go) begin
          if (!s2_op.write) begin
            if (credit_ok && fifo_ok) begin
              decide_kind = OUTCOME_READ;
              decide_unknown = unknown;
              issue_command = 1'b1;
              reserve = 1'b1;
            end else begin
              decide_kind = OUTCOME_RETRY;
              lru_update = 1'b0;
            end
          end else if (s2_op.partial) begin
            if (credit_ok) begin
              decide_kind = OUTCOME_READ;
              issue_command = 1'b1;
              issue_target = NEAR_TO_MERGE;
            end else begin
              decide_kind = OUTCOME_RETRY;
              lru_update = 1'b0;
            end
          end else begin
            decide_kind = OUTCOME_WRITE;
          end
          if (s2_op.write && (decide_kind != OUTCOME_RETRY) && way_hit[go_way]
              && !(go_sector_valid && go_sector_dirty)) begin
            write_meta = 1'b1;
            write_meta_way = go_way;
            write_tag_word = way_tag_word[go_way];
            write_sector_word = way_sector_word[go_way] | {sector_bit, sector_bit};
          end
        end

        // open an in-flight entry
        if (open) begin
          decide_reference = entry_free_index;
          if (s2_frame_blocked) begin
            decide_kind = OUTCOME_HOLD_REQUEST;
            decide_reference = {2'b00, s2_frame_blocker};
          end else if (!cfg_enable) begin
            decide_kind = OUTCOME_ERROR;
          end else if (!entry_free || (open_kind == FILL_PROBE && !credit_ok)
                       || (open_evict && !evictor_free) || (!any_hit && !free_way_found)) begin
            decide_kind = OUTCOME_RETRY;
          end else begin
            decide_allocate = 1'b1;
            decide_allocate_kind = open_kind;
            decide_allocate_way = open_way;
            decide_allocate_evict = open_evict;
            decide_allocate_kept = open_kept;
            lru_update = 1'b1;
            lru_update_way = open_way;
            if (open_kind == FILL_PROBE) begin
              decide_kind = OUTCOME_HOLD_ENTRY;
              issue_command = 1'b1;
              issue_target = NEAR_TO_PROBE;
              issue_index = entry_free_index;
            end else begin
              decide_kind = OUTCOME_HOLD_SECTOR;
              decide_miss = 1'b1;
            end
            if (open_kind == FILL_PAGE) begin
              write_meta = 1'b1;
              write_meta_way = open_way;
              write_tag_word = tag_word_encode(s2_op.frame[20:8], s2_op.tag, 1'b1, 1'b1, 1'b0);
              write_sector_word = '0;
            end
            if (!any_hit) begin
              write_meta = 1'b1;
              write_meta_way = open_way;
              write_tag_word = tag_word_encode(s2_op.frame[20:8], s2_op.tag, 1'b1, 1'b0, 1'b0);
              write_sector_word = '0;
            end
          end
        end
      end

      OP_UPDATE: begin
        logic [127:0] new_sector_word;
        logic new_complete;
        new_sector_word = hit_sector_word;
        new_complete = hit_complete;
        case (s2_op.update_kind)
          UPDATE_HIT: begin
            new_sector_word[63:0] = new_sector_word[63:0] | sector_bit;
            if (s2_op.update_dirty) begin
              new_sector_word[127:64] = new_sector_word[127:64] | sector_bit;
            end
          end
          UPDATE_SINGLE: begin
            if (s2_op.update_bad) begin
              new_complete = 1'b0;
            end else begin
              new_sector_word[63:0] = new_sector_word[63:0] | sector_bit;
            end
          end
          // Set bits only. After a far error the bits stay as they are, because a write served
          // by the landed bits may have set its sector since. A stale row is cleared instead.
          default: begin
            new_complete = !s2_op.update_bad && !s2_op.update_stale;
            if (s2_op.update_stale) begin
              new_sector_word[63:0] = 64'd0;
            end else if (!s2_op.update_bad) begin
              new_sector_word[63:0] = {64{1'b1}};
            end
          end
        endcase
        write_meta = any_hit && (s2_op.update_kind != UPDATE_DROP);
        write_meta_way = hit_way;
        write_tag_word = tag_word_encode(s2_op.frame[20:8], s2_op.tag, 1'b1, 1'b1, new_complete);
        write_sector_word = new_sector_word;
      end

      default: begin
        write_meta = any_hit;
        write_meta_way = hit_way;
        write_tag_word = '0;
        write_sector_word = '0;
      end
    endcase
  end

  // Hold off the evictor and far reads only for a lookup that takes FIFO room. A lookup that
  // retries reserves nothing, and replays that wait for an evictor would otherwise fill stages
  // 2 and 3 in every cycle and keep the evictor from ever issuing.
  assign lookup_deciding = (s2_valid && reserve) || s3_fifo_reserve;

  // stage 3: write the macros, issue the near command and apply the decision
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_write_valid <= 1'b0;
      s3_lookup <= 1'b0;
      s3_allocate_valid <= 1'b0;
      s3_lru_update <= 1'b0;
      s3_fifo_reserve <= 1'b0;
      command_valid <= 1'b0;
    end else begin
      s3_write_valid <= s2_valid && write_meta;
      s3_lookup <= s2_valid && (s2_op.kind == OP_LOOKUP);
      s3_allocate_valid <= s2_valid && (s2_op.kind == OP_LOOKUP) && decide_allocate;
      s3_lru_update <= s2_valid && (s2_op.kind == OP_LOOKUP) && lru_update;
      s3_fifo_reserve <= s2_valid && (s2_op.kind == OP_LOOKUP) && reserve;
      command_valid <= s2_valid && (s2_op.kind == OP_LOOKUP) && issue_command;
    end
  end

  always_ff @(posedge clk) begin
    s3_write_way <= write_meta_way;
    s3_set <= s2_set;
    s3_tag_word <= write_tag_word;
    s3_sector_word <= write_sector_word;
    s3_slot <= s2_op.slot;
    s3_outcome_kind <= decide_kind;
    s3_outcome_reference <= decide_reference;
    s3_outcome_miss <= decide_miss;
    s3_outcome_unknown <= decide_unknown;
    s3_race_check <= decide_race_check && (decide_kind == OUTCOME_HOLD_ENTRY || decide_kind == OUTCOME_HOLD_SECTOR);
    s3_sector <= s2_op.sector;
    s3_allocate_index <= entry_free_index;
    s3_allocate_kind <= decide_allocate_kind;
    s3_allocate_frame <= s2_op.frame;
    s3_allocate_way <= decide_allocate_way;
    s3_allocate_tag <= s2_op.tag;
    s3_allocate_old_tag <= way_tag_word[hit_way][16:13];
    s3_allocate_evict <= decide_allocate_evict;
    s3_allocate_candidates <= candidates;
    s3_allocate_kept <= decide_allocate_kept;
    s3_lru_way <= lru_update_way;
    command_line <= {s2_op.frame, s2_op.sector};
    command_target <= issue_target;
    command_index <= issue_index;
    command_tag <= s2_op.tag;
  end

  // remember the events that the search in stage 1 could not see
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int h = 0; h < 2; h++) begin
        landing_history[h] <= 1'b0;
        decide_history[h] <= 1'b0;
        retire_history[h] <= 1'b0;
      end
    end else begin
      landing_history[0] <= landing_valid;
      decide_history[0] <= decide_valid;
      retire_history[0] <= retire_valid;
      landing_history[1] <= landing_history[0];
      decide_history[1] <= decide_history[0];
      retire_history[1] <= retire_history[0];
    end
  end

  always_ff @(posedge clk) begin
    landing_entry_history[0] <= landing_entry;
    landing_sector_history[0] <= landing_sector;
    decide_entry_history[0] <= decide_entry;
    retire_entry_history[0] <= retire_entry;
    landing_entry_history[1] <= landing_entry_history[0];
    landing_sector_history[1] <= landing_sector_history[0];
    decide_entry_history[1] <= decide_entry_history[0];
    retire_entry_history[1] <= retire_entry_history[0];
  end

  // a hold on an entry that changed since the search repeats the lookup at once
  logic race;
  always_comb begin
    race = (landing_valid && landing_entry == s3_outcome_reference && landing_sector == s3_sector)
           || (decide_valid && decide_entry == s3_outcome_reference)
           || (retire_valid && retire_entry == s3_outcome_reference);
    for (int h = 0; h < 2; h++) begin
      if ((landing_history[h] && landing_entry_history[h] == s3_outcome_reference
           && landing_sector_history[h] == s3_sector)
          || (decide_history[h] && decide_entry_history[h] == s3_outcome_reference)
          || (retire_history[h] && retire_entry_history[h] == s3_outcome_reference)) begin
        race = 1'b1;
      end
    end
  end

  assign outcome_valid = s3_lookup;
  assign outcome_slot = s3_slot;
  assign outcome_kind = (s3_race_check && race) ? OUTCOME_REPLAY : s3_outcome_kind;
  assign outcome_reference = s3_outcome_reference;
  assign outcome_miss = s3_outcome_miss;
  assign outcome_unknown = s3_outcome_unknown;
  assign allocate_valid = s3_allocate_valid;
  assign allocate_index = s3_allocate_index;
  assign allocate_kind = s3_allocate_kind;
  assign allocate_frame = s3_allocate_frame;
  assign allocate_way = s3_allocate_way;
  assign allocate_tag = s3_allocate_tag;
  assign allocate_old_tag = s3_allocate_old_tag;
  assign allocate_sector = s3_sector;
  assign allocate_evict = s3_allocate_evict;
  assign allocate_candidates = s3_allocate_candidates;
  assign allocate_kept = s3_allocate_kept;
  assign fifo_reserve = s3_fifo_reserve;

  // LRU points at the way to replace next
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lru <= '0;
    end else if (s3_lru_update) begin
      lru[s3_set] <= !s3_lru_way;
    end
  end

endmodule
