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
    read_mask = '1;
    raw_path = $sformatf("%m");
    path = "";
    // drop the escape marks of a netlist's flattened names, so RTL and netlist paths read alike
    foreach (raw_path[i]) begin
      if (raw_path[i] != "\\" && raw_path[i] != " ") begin
        path = {path, raw_path.substr(i, i)};
      end
    end
    if ($value$plusargs("mbist_stuck=%s", target) && target.len() > 0) begin
      for (int i = 0; i + target.len() <= path.len(); i++) begin
        if (path.substr(i, i + target.len() - 1) == target) begin
          read_mask[0] = 1'b0;
        end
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
