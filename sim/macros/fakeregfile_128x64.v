// fakeregfile_128x64 simulation model

module fakeregfile_128x64 (
  input  wire        wclk,
  input  wire        rclk,
  input  wire        wen_in,
  input  wire [6:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in,
  input  wire        ren_in,
  input  wire [6:0]  raddr_in,
  output reg  [63:0] rdata_out
);

  reg [63:0] memory [0:127];
  reg [63:0] read_mask;

  // pick up an injected fault
  initial begin : fault_injection
    string target;
    string path;
    string raw_path;
    string part;
    bit found;
    read_mask = '1;
    raw_path = $sformatf("%m");
    path = "";
    // drop the escape marks of a netlist's flattened names, so RTL and netlist paths read alike
    foreach (raw_path[i]) begin
      if (raw_path[i] != "\\" && raw_path[i] != " ") begin
        path = {path, raw_path.substr(i, i)};
      end
    end
    // TEXT may hold several parts separated by commas, each of which the path must contain
    if ($value$plusargs("mbist_stuck=%s", target) && target.len() > 0) begin
      int part_start;
      bit every_part;
      part_start = 0;
      every_part = 1'b1;
      for (int cut = 0; cut <= target.len(); cut++) begin
        if (cut == target.len() || target[cut] == ",") begin
          if (cut > part_start) begin
            part = target.substr(part_start, cut - 1);
            found = 1'b0;
            for (int i = 0; i + part.len() <= path.len(); i++) begin
              if (path.substr(i, i + part.len() - 1) == part) begin
                found = 1'b1;
              end
            end
            every_part = every_part && found;
          end
          part_start = cut + 1;
        end
      end
      if (every_part) begin
        read_mask[0] = 1'b0;
      end
      if (read_mask[0] == 1'b0) begin
        $display("%s: read bit 0 stuck at 0", path);
      end
    end
  end

  // write the masked bits only
  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // register the read word; a read of the address being written returns the old word
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in] & read_mask;
    end
  end

endmodule
