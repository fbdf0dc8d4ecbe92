// Line buffer and near read staging FIFO

module msc_line_buffer
  import msc_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // MBIST, registered at the slice pins
  input  logic                       mbist_enable,
  input  logic                       mbist_clear,
  input  logic                       mbist_write,
  input  logic                       mbist_read,
  input  logic [7:0]                 mbist_addr,
  input  logic                       mbist_value,
  input  logic                       mbist_background,
  output logic [1:0]                 mbist_fail,

  // far data beats, never stalled
  input  logic                       far_write_valid,
  input  logic [LINE_INDEX_BITS-1:0] far_write_line,
  input  logic [1:0]                 far_write_beat,
  input  logic [BEAT_BITS-1:0]       far_write_data,

  // near read data bound for the buffer
  input  logic                       fifo_push,
  input  logic [LINE_INDEX_BITS-1:0] fifo_push_line,
  input  logic [1:0]                 fifo_push_beat,
  input  logic [BEAT_BITS-1:0]       fifo_push_data,
  input  logic                       fifo_push_good,

  // host write data from the staging register
  input  logic                       move_valid,
  input  logic [SLOT_BITS-1:0]       move_slot,
  input  logic [1:0]                 move_beat,
  input  logic [BEAT_BITS-1:0]       move_data,
  output logic                       move_taken,

  // lines completed from the FIFO
  output logic                       read_done_valid,
  output logic [SLOT_BITS-1:0]       read_done_slot,
  output logic                       read_done_good,
  output logic                       writeback_done_valid,
  output logic [1:0]                 writeback_done_index,
  output logic                       writeback_done_good,

  // FIFO room reservations
  input  logic                       reserve_lookup,
  input  logic                       reserve_writeback,
  input  logic                       reserve_far,
  input  logic                       far_beat,
  output logic                       fifo_ok,
  output logic                       far_ok,

  // read port
  input  logic                       far_burst_request,
  input  logic [LINE_INDEX_BITS-1:0] far_burst_line,
  output logic                       far_burst_grant,
  input  logic                       near_burst_request,
  input  logic [LINE_INDEX_BITS-1:0] near_burst_line,
  output logic                       near_burst_grant,
  input  logic                       response_read_request,
  input  logic [LINE_INDEX_BITS-1:0] response_read_line,
  input  logic [1:0]                 response_read_beat,
  output logic                       response_read_grant,
  output logic [BEAT_BITS-1:0]       read_data,

  output logic                       idle
);

  localparam int DEPTH = STAGING_FIFO_DEPTH;

  logic [BEAT_BITS-1:0]       fifo_data [DEPTH];
  logic [LINE_INDEX_BITS-1:0] fifo_line [DEPTH];
  logic [1:0]                 fifo_beat [DEPTH];
  logic                       fifo_good [DEPTH];
  logic [2:0]                 fifo_head;
  logic [2:0]                 fifo_tail;
  logic [3:0]                 fifo_count;
  logic                       fifo_pop;

  logic [5:0]                 near_outstanding;
  logic [6:0]                 far_outstanding;
  logic [6:0]                 near_bound;
  logic [6:0]                 far_bound;

  logic                       burst_busy;
  logic [1:0]                 burst_beat;
  logic [LINE_INDEX_BITS-1:0] burst_line;

  logic                       write_enable;
  logic [6:0]                 write_addr;
  logic [BEAT_BITS-1:0]       write_data;
  logic                       read_enable;
  logic [6:0]                 read_addr;

  // write port: far beats first, then the FIFO, then host write data
  assign fifo_pop = (fifo_count != 4'd0) && !far_write_valid;
  assign move_taken = move_valid && !far_write_valid && (fifo_count == 4'd0);

  always_comb begin
    write_enable = 1'b1;
    if (far_write_valid) begin
      write_addr = {far_write_line, far_write_beat};
      write_data = far_write_data;
    end else if (fifo_pop) begin
      write_addr = {fifo_line[fifo_head], fifo_beat[fifo_head]};
      write_data = fifo_data[fifo_head];
    end else begin
      write_enable = move_valid;
      write_addr = {2'b00, move_slot, move_beat};
      write_data = move_data;
    end
  end

  // staging FIFO
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_head <= '0;
      fifo_tail <= '0;
      fifo_count <= '0;
    end else begin
      if (fifo_push) begin
        fifo_tail <= fifo_tail + 3'd1;
      end
      if (fifo_pop) begin
        fifo_head <= fifo_head + 3'd1;
      end
      fifo_count <= fifo_count + {3'b000, fifo_push} - {3'b000, fifo_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_push) begin
      fifo_data[fifo_tail] <= fifo_push_data;
      fifo_line[fifo_tail] <= fifo_push_line;
      fifo_beat[fifo_tail] <= fifo_push_beat;
      fifo_good[fifo_tail] <= fifo_push_good;
    end
  end

  // report a line once its last beat is in the buffer
  always_comb begin
    logic last;
    last = fifo_pop && fifo_beat[fifo_head] == 2'd3;
    read_done_valid = last && fifo_line[fifo_head] < LINE_INDEX_BITS'(FILL_LINE_FIRST);
    read_done_slot = fifo_line[fifo_head][SLOT_BITS-1:0];
    read_done_good = fifo_good[fifo_head];
    writeback_done_valid = last && fifo_line[fifo_head] >= LINE_INDEX_BITS'(WRITEBACK_LINE_FIRST);
    writeback_done_index = fifo_line[fifo_head][1:0];
    writeback_done_good = fifo_good[fifo_head];
  end

  // Near beats only wait in the FIFO in cycles taken by far beats, so the FIFO never
  // holds more than the smaller of the near and far beats still to come. A reservation
  // keeps that bound, plus one beat for the cycle a beat spends in the FIFO. A lookup
  // reserves a cycle after it checks, so its reservation counts in that check too.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      near_outstanding <= '0;
      far_outstanding <= '0;
    end else begin
      near_outstanding <= near_outstanding + {3'b000, reserve_lookup, 2'b00} + {3'b000, reserve_writeback, 2'b00}
                          - {5'b00000, fifo_push};
      far_outstanding <= far_outstanding + {4'b0000, reserve_far, 2'b00} - {6'b000000, far_beat};
    end
  end

  always_comb begin
    logic [6:0] near_more;
    logic [6:0] far_more;
    near_more = {1'b0, near_outstanding} + (reserve_lookup ? 7'd8 : 7'd4);
    far_more = far_outstanding + 7'd4;
    near_bound = (near_more < far_outstanding) ? near_more : far_outstanding;
    far_bound = ({1'b0, near_outstanding} < far_more) ? {1'b0, near_outstanding} : far_more;
  end

  assign fifo_ok = ({3'b000, fifo_count} + near_bound) < 7'(DEPTH);
  assign far_ok = ({3'b000, fifo_count} + far_bound) < 7'(DEPTH);

  // read port: bursts of four beats, then single response beats
  assign far_burst_grant = !burst_busy && far_burst_request;
  assign near_burst_grant = !burst_busy && !far_burst_request && near_burst_request;
  assign response_read_grant = !burst_busy && !far_burst_request && !near_burst_request && response_read_request;

  always_comb begin
    read_enable = 1'b1;
    if (burst_busy) begin
      read_addr = {burst_line, burst_beat};
    end else if (far_burst_request) begin
      read_addr = {far_burst_line, 2'b00};
    end else if (near_burst_request) begin
      read_addr = {near_burst_line, 2'b00};
    end else begin
      read_enable = response_read_request;
      read_addr = {response_read_line, response_read_beat};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_busy <= 1'b0;
      burst_beat <= '0;
      burst_line <= '0;
    end else begin
      if (far_burst_grant || near_burst_grant) begin
        burst_busy <= 1'b1;
        burst_beat <= 2'd1;
        burst_line <= far_burst_grant ? far_burst_line : near_burst_line;
      end else if (burst_busy) begin
        burst_beat <= burst_beat + 2'd1;
        if (burst_beat == 2'd3) begin
          burst_busy <= 1'b0;
        end
      end
    end
  end

  msc_line_ram u_line_low (
    .clk(clk), .we(write_enable), .waddr(write_addr), .wdata(write_data[63:0]),
    .re(read_enable), .raddr(read_addr), .rdata(read_data[63:0]),
    .mbist_enable(mbist_enable), .mbist_clear(mbist_clear), .mbist_write(mbist_write), .mbist_read(mbist_read),
    .mbist_addr(mbist_addr), .mbist_value(mbist_value), .mbist_background(mbist_background),
    .mbist_fail(mbist_fail[0]));

  msc_line_ram u_line_high (
    .clk(clk), .we(write_enable), .waddr(write_addr), .wdata(write_data[127:64]),
    .re(read_enable), .raddr(read_addr), .rdata(read_data[127:64]),
    .mbist_enable(mbist_enable), .mbist_clear(mbist_clear), .mbist_write(mbist_write), .mbist_read(mbist_read),
    .mbist_addr(mbist_addr), .mbist_value(mbist_value), .mbist_background(mbist_background),
    .mbist_fail(mbist_fail[1]));

  assign idle = (fifo_count == 4'd0) && (near_outstanding == 6'd0) && (far_outstanding == 7'd0);

endmodule
