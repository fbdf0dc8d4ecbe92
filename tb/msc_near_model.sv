// Near-memory subchannel model

module msc_near_model #(
  parameter int SLICE = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cmd_valid,
  input  logic         cmd_write,
  input  logic [33:0]  cmd_addr,
  output logic         cmd_credit,
  input  logic         wr_valid,
  input  logic [127:0] wr_data,
  input  logic [3:0]   wr_meta,
  output logic         rd_valid,
  output logic [127:0] rd_data,
  output logic [3:0]   rd_meta
);

  import msc_pkg::*;
  import msc_tb_pkg::*;

  typedef struct {
    bit write;
    int unsigned line;
    longint due;
    bit [511:0] data;
    bit [15:0] meta;
    int beats;
    int draw;
  } command_t;

  command_t queue[$];
  longint credit_due[$];
  int outstanding;
  bit [511:0] stream_data;
  bit [15:0] stream_meta;
  int stream_beat;
  longint last_credit;

  function automatic void report(string text);
    fail($sformatf("near %0d: %s", SLICE, text));
  endfunction

  // index of the oldest write still short of beats
  function automatic int first_open_write();
    foreach (queue[i]) begin
      if (queue[i].write && queue[i].beats < 4) begin
        return i;
      end
    end
    return -1;
  endfunction

  always @(posedge clk) begin
    int index;
    int unsigned line;
    near_store store;
    store = near(SLICE);
    cmd_credit <= 1'b0;

    // scrub and restart on core reset
    if (!rst_n) begin
      store.scrub();
      queue.delete();
      credit_due.delete();
      outstanding = 0;
      stream_beat = 0;
      last_credit = -1000;
      rd_valid <= 1'b0;
      rd_data <= '0;
      rd_meta <= '0;
    end else begin

      // take a command
      if (cmd_valid) begin
        command_t command;
        int latency;
        if (outstanding >= NEAR_CMD_CREDITS) begin
          report($sformatf("command with no credit left (%0d outstanding)", outstanding));
        end
        if ($isunknown(cmd_addr) || $isunknown(cmd_write) || cmd_addr[33] || cmd_addr[5:0] != 6'd0) begin
          report($sformatf("malformed command address %h", cmd_addr));
        end
        outstanding++;
        command.write = cmd_write;
        command.line = {5'd0, cmd_addr[32:6]};
        latency = cmd_write ? 1 : pick(near_read_latency_min, near_read_latency_max);
        command.due = now + latency;
        command.data = '0;
        command.meta = '0;
        command.beats = 0;
        command.draw = near_draw_count[SLICE] % NEAR_DRAWS;
        if (cmd_write) begin
          near_writes[SLICE]++;
        end else begin
          near_reads[SLICE]++;
          near_draw_cycle[SLICE][command.draw] = now;
          near_draw_latency[SLICE][command.draw] = latency;
          near_draw_start[SLICE][command.draw] = -1;
          near_draw_count[SLICE]++;
        end
        queue.push_back(command);
      end

      // take a write beat for the oldest write short of beats
      if (wr_valid) begin
        index = first_open_write();
        if (index < 0) begin
          report("write beat without its command");
        end else begin
          if ($isunknown(wr_data) || $isunknown(wr_meta)) begin
            report("write beat with unknown bits");
          end
          queue[index].data[queue[index].beats*128 +: 128] = wr_data;
          queue[index].meta[queue[index].beats*4 +: 4] = wr_meta;
          queue[index].beats++;
        end
      end

      // keep the write beats of one command back to back
      index = first_open_write();
      if (index >= 0 && queue[index].beats > 0 && !wr_valid) begin
        report("gap between the write beats of one command");
      end

      // stream read data
      rd_valid <= 1'b0;
      if (stream_beat > 0) begin
        rd_valid <= 1'b1;
        rd_data <= stream_data[(4-stream_beat)*128 +: 128];
        rd_meta <= stream_meta[(4-stream_beat)*4 +: 4];
        stream_beat--;
      end

      // carry out the oldest command, in issue order
      if (queue.size() > 0 && queue[0].due <= now) begin
        if (queue[0].write && queue[0].beats == 4) begin
          line = queue[0].line;
          if (!meta_marked(queue[0].meta)) begin
            report($sformatf("line %h written with unmarked metadata %h", line, queue[0].meta));
          end
          store.put(line, queue[0].data, queue[0].meta);
          void'(queue.pop_front());
          credit_due.push_back(now + pick(near_credit_delay_min, near_credit_delay_max));
        end else if (!queue[0].write && stream_beat == 0) begin
          line = queue[0].line;
          stream_data = store.get_data(line);
          stream_meta = store.get_meta(line);
          stream_beat = 4;
          near_draw_start[SLICE][queue[0].draw] = now;
          void'(queue.pop_front());
          credit_due.push_back(now + 4 + pick(near_credit_delay_min, near_credit_delay_max));
        end
      end

      // return at most one credit every near_credit_spacing cycles
      if (credit_due.size() > 0 && credit_due[0] <= now && now - last_credit >= near_credit_spacing) begin
        void'(credit_due.pop_front());
        cmd_credit <= 1'b1;
        outstanding--;
        last_credit = now;
      end
    end
    near_outstanding[SLICE] = outstanding;
    near_queued[SLICE] = queue.size() + stream_beat;
  end

  initial begin
    outstanding = 0;
    stream_beat = 0;
    cmd_credit = 1'b0;
    rd_valid = 1'b0;
    rd_data = '0;
    rd_meta = '0;
  end

endmodule
