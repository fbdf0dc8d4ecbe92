// Rockface-MSC shared definitions

package msc_pkg;

  // host address fields
  localparam int HOST_ADDR_BITS = 46;
  localparam int HOST_TAG_BITS = 8;
  localparam int LINE_BITS = 512;
  localparam int LINE_BYTES = 64;

  // page, frame and slice split
  localparam int SECTOR_BITS = 6;
  localparam int PAGE_BITS = 28;
  localparam int PAGE_TAG_BITS = 4;
  localparam int FRAME_BITS = 24;
  localparam int SLICE_COUNT = 8;
  localparam int SLICE_ID_BITS = 3;
  localparam int SLICE_FRAME_BITS = 21;
  localparam int SET_BITS = 8;
  localparam int META_TAG_BITS = SLICE_FRAME_BITS - SET_BITS;

  // slice request address: {page tag, frame in slice, sector}
  localparam int SLICE_ADDR_BITS = PAGE_TAG_BITS + SLICE_FRAME_BITS + SECTOR_BITS;

  // near-memory port
  localparam int NEAR_ADDR_BITS = 34;
  localparam int BEAT_BITS = 128;
  localparam int BEAT_META_BITS = 4;
  localparam int BEATS_PER_LINE = 4;
  localparam int NEAR_CMD_CREDITS = 8;

  // top to slice link credits
  localparam int HOST_REQ_CREDITS = 8;
  localparam int HOST_WDATA_CREDITS = 1;

  // far-memory packet opcodes
  localparam logic [3:0] FAR_OP_READ_SECTOR = 4'h1;
  localparam logic [3:0] FAR_OP_WRITE_SECTOR = 4'h2;
  localparam logic [3:0] FAR_OP_READ_DATA = 4'h1;
  localparam logic [3:0] FAR_OP_WRITE_ACK = 4'h2;

  // far-memory header fields, bit positions in the 128-bit header beat
  localparam int FAR_OPCODE_LSB = 0;
  localparam int FAR_SLICE_LSB = 4;
  localparam int FAR_ENTRY_LSB = 7;
  localparam int FAR_ENTRY_BITS = 5;
  localparam int FAR_PAGE_LSB = 12;
  localparam int FAR_SECTOR_LSB = 40;
  localparam int FAR_ERROR_BIT = 48;

  // near-memory line metadata, 16 bits over four beats
  localparam int META_BITS = 16;
  localparam int META_VALID_BIT = 4;
  localparam int META_DIRTY_BIT = 5;
  localparam int META_OCCUPIED_BIT = 6;
  localparam logic [5:0] META_CHECK_SEED = 6'h25;

  typedef struct packed {
    logic [2:0] reserved;
    logic [5:0] check;
    logic occupied;
    logic dirty;
    logic valid;
    logic [PAGE_TAG_BITS-1:0] page_tag;
  } line_meta_t;

  function automatic logic [5:0] meta_check(input logic [6:0] info);
    meta_check = META_CHECK_SEED ^ info[5:0] ^ {5'b0, info[6]};
  endfunction

  function automatic logic [15:0] meta_encode(input logic [3:0] page_tag, input logic valid,
                                              input logic dirty, input logic occupied);
    logic [6:0] info;
    info = {occupied, dirty, valid, page_tag};
    meta_encode = {3'b000, meta_check(info), info};
  endfunction

  // a line is marked only when its check bits match; anything else reads as an empty frame
  function automatic logic meta_marked(input logic [15:0] meta);
    meta_marked = (meta[15:13] == 3'b000) && (meta[12:7] == meta_check(meta[6:0]));
  endfunction

  // slice selection by XOR of three frame fields
  function automatic logic [SLICE_ID_BITS-1:0] frame_slice(input logic [FRAME_BITS-1:0] frame);
    frame_slice = frame[2:0] ^ frame[10:8] ^ frame[18:16];
  endfunction

  // MBIST macro numbering within a slice
  localparam int MACROS_PER_SLICE = 6;
  localparam int MACRO_TAG_WAY0 = 0;
  localparam int MACRO_TAG_WAY1 = 1;
  localparam int MACRO_SECTOR_WAY0 = 2;
  localparam int MACRO_SECTOR_WAY1 = 3;
  localparam int MACRO_LINE_BUFFER0 = 4;
  localparam int MACRO_LINE_BUFFER1 = 5;

  // slice internals: request slots, line buffer split, staging FIFO
  localparam int REQUEST_SLOTS = 8;
  localparam int SLOT_BITS = 3;
  localparam int ENTRY_BITS = 5;
  localparam int LINE_INDEX_BITS = 5;
  localparam int FILL_LINE_FIRST = 8;
  localparam int FILL_LINES = 20;
  localparam int WRITEBACK_LINE_FIRST = 28;
  localparam int WRITEBACK_LINES = 4;
  localparam int STAGING_FIFO_DEPTH = 8;
  localparam int EVICTORS = 2;

  // metadata tag word: {check, complete, occupied, valid, page tag, metadata tag}
  localparam int TAG_WORD_VALID_BIT = 17;
  localparam int TAG_WORD_OCCUPIED_BIT = 18;
  localparam int TAG_WORD_COMPLETE_BIT = 19;

  function automatic logic [2:0] tag_word_check(input logic [19:0] info);
    tag_word_check = {^info[19:14], ^info[13:7], ^info[6:0]};
  endfunction

  function automatic logic [31:0] tag_word_encode(input logic [12:0] meta_tag, input logic [3:0] page_tag,
                                                  input logic valid, input logic occupied,
                                                  input logic complete);
    logic [19:0] info;
    info = {complete, occupied, valid, page_tag, meta_tag};
    tag_word_encode = {9'b0, tag_word_check(info), info};
  endfunction

  // near read destinations
  localparam logic [1:0] NEAR_TO_HOST = 2'd0;
  localparam logic [1:0] NEAR_TO_MERGE = 2'd1;
  localparam logic [1:0] NEAR_TO_PROBE = 2'd2;
  localparam logic [1:0] NEAR_TO_WRITEBACK = 2'd3;

  // lookup outcomes applied to a request slot
  localparam logic [2:0] OUTCOME_HOLD_REQUEST = 3'd0;
  localparam logic [2:0] OUTCOME_HOLD_ENTRY = 3'd1;
  localparam logic [2:0] OUTCOME_HOLD_SECTOR = 3'd2;
  localparam logic [2:0] OUTCOME_RETRY = 3'd3;
  localparam logic [2:0] OUTCOME_REPLAY = 3'd4;
  localparam logic [2:0] OUTCOME_READ = 3'd5;
  localparam logic [2:0] OUTCOME_WRITE = 3'd6;
  localparam logic [2:0] OUTCOME_ERROR = 3'd7;

  // in-flight entry kinds and late update kinds
  localparam logic [1:0] FILL_PROBE = 2'd0;
  localparam logic [1:0] FILL_SINGLE = 2'd1;
  localparam logic [1:0] FILL_PAGE = 2'd2;
  localparam logic [1:0] UPDATE_HIT = 2'd0;
  localparam logic [1:0] UPDATE_SINGLE = 2'd1;
  localparam logic [1:0] UPDATE_PAGE = 2'd2;
  localparam logic [1:0] UPDATE_DROP = 2'd3;

endpackage
