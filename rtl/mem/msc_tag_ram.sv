// Metadata tag memory

module msc_tag_ram (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata,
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
  logic [31:0] test_data;
  logic        macro_ce;
  logic        macro_we;
  logic [7:0]  macro_addr;
  logic [31:0] macro_wdata;

  msc_mbist_collar #(
    .WIDTH(32),
    .DEPTH(256)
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
  assign macro_ce = mbist_enable ? (test_write | test_read) : ce;
  assign macro_we = mbist_enable ? test_write : we;
  assign macro_addr = mbist_enable ? mbist_addr : addr;
  assign macro_wdata = mbist_enable ? test_data : wdata;

  fakeram7_256x32 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (rdata)
  );

endmodule
