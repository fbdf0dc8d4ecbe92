// MBIST collar

module msc_mbist_collar #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 256,
  parameter int GROUP_BITS = 16
) (
  input  logic             clk,
  input  logic             mbist_enable,
  input  logic             mbist_clear,
  input  logic             mbist_write,
  input  logic             mbist_read,
  input  logic [7:0]       mbist_addr,
  input  logic             mbist_value,
  input  logic             mbist_background,
  output logic             test_write,
  output logic             test_read,
  output logic [WIDTH-1:0] test_data,
  input  logic [WIDTH-1:0] read_data,
  output logic             mbist_fail
);

  localparam int GROUPS = WIDTH / GROUP_BITS;

  logic              in_range;
  logic              even_bit;
  logic              odd_bit;
  logic              compare_valid;
  logic              expected_even;
  logic              expected_odd;
  logic [GROUPS-1:0] even_mismatch;
  logic [GROUPS-1:0] odd_mismatch;
  logic [GROUPS-1:0] group_fail;
  logic              sticky_fail;

  // decode the address range
  assign in_range = {1'b0, mbist_addr} < 9'(DEPTH);
  assign test_write = mbist_enable & mbist_write & in_range;
  assign test_read = mbist_enable & mbist_read & in_range;

  // generate the pattern, bit i inverted by the background where i[0] differs from a[0]
  assign even_bit = mbist_value ^ (mbist_background & mbist_addr[0]);
  assign odd_bit = mbist_value ^ (mbist_background & ~mbist_addr[0]);
  assign test_data = {(WIDTH / 2){odd_bit, even_bit}};

  // hold the expected pattern for the cycle the data appears
  always_ff @(posedge clk) begin
    compare_valid <= test_read;
    expected_even <= even_bit;
    expected_odd <= odd_bit;
  end

  // Compare each group against the expected even and odd bits by an OR and an
  // AND of its read bits, chosen by the expected bit. That keeps the two
  // expected flip-flops off the front of a wide XOR fan-out.
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [GROUP_BITS/2-1:0] even_bits;
    logic [GROUP_BITS/2-1:0] odd_bits;

    for (genvar b = 0; b < GROUP_BITS / 2; b++) begin : g_bit
      assign even_bits[b] = read_data[g*GROUP_BITS + 2*b];
      assign odd_bits[b] = read_data[g*GROUP_BITS + 2*b + 1];
    end

    assign even_mismatch[g] = expected_even ? ~(&even_bits) : (|even_bits);
    assign odd_mismatch[g] = expected_odd ? ~(&odd_bits) : (|odd_bits);
  end

  always_ff @(posedge clk) begin
    if (mbist_clear) begin
      group_fail <= '0;
    end else begin
      group_fail <= {GROUPS{compare_valid}} & (even_mismatch | odd_mismatch);
    end
  end

  // collect the groups into the sticky fail bit
  always_ff @(posedge clk) begin
    if (mbist_clear) begin
      sticky_fail <= 1'b0;
    end else if (|group_fail) begin
      sticky_fail <= 1'b1;
    end
  end

  assign mbist_fail = sticky_fail;

endmodule
