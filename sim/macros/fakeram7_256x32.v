// fakeram7_256x32 simulation model

module fakeram7_256x32 (
  input  wire        clk,
  input  wire        ce_in,
  input  wire        we_in,
  input  wire [7:0]  addr_in,
  input  wire [31:0] wd_in,
  output reg  [31:0] rd_out
);

  reg [31:0] memory [0:255];
  reg [31:0] read_mask;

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

  // write replaces the word, read registers it
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end else begin
        rd_out <= memory[addr_in] & read_mask;
      end
    end
  end

endmodule
