// Line buffer memory

module msc_line_ram (
  input  logic        clk,
  input  logic        we,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        re,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,
  input  logic        mbist_enable,
  input  logic        mbist_clear,
  input  logic        mbist_write,
  input  logic        mbist_read,
  input  logic [7:0]  mbist_addr,
  input  logic        mbist_value,
  input  logic        mbist_background,
  output logic        mbist_fail
);

  logic        test_write;
  logic        test_read;
  logic [63:0] test_data;
  logic        macro_wen;
  logic [6:0]  macro_waddr;
  logic [63:0] macro_wdata;
  logic        macro_ren;
  logic [6:0]  macro_raddr;

  msc_mbist_collar #(
    .WIDTH(64),
    .DEPTH(128)
  ) u_collar (
    .clk              (clk),
    .mbist_enable     (mbist_enable),
    .mbist_clear      (mbist_clear),
    .mbist_write      (mbist_write),
    .mbist_read       (mbist_read),
    .mbist_addr       (mbist_addr),
    .mbist_value      (mbist_value),
    .mbist_background (mbist_background),
    .test_write       (test_write),
    .test_read        (test_read),
    .test_data        (test_data),
    .read_data        (rdata),
    .mbist_fail       (mbist_fail)
  );

  // select the macro inputs
  assign macro_wen = mbist_enable ? test_write : we;
  assign macro_waddr = mbist_enable ? mbist_addr[6:0] : waddr;
  assign macro_wdata = mbist_enable ? test_data : wdata;
  assign macro_ren = mbist_enable ? test_read : re;
  assign macro_raddr = mbist_enable ? mbist_addr[6:0] : raddr;

  fakeregfile_128x64 u_macro (
    .wclk      (clk),
    .rclk      (clk),
    .wen_in    (macro_wen),
    .waddr_in  (macro_waddr),
    .wdata_in  (macro_wdata),
    .wmask_in  ({64{1'b1}}),
    .ren_in    (macro_ren),
    .raddr_in  (macro_raddr),
    .rdata_out (rdata)
  );

endmodule
