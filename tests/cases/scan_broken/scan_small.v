// Small stitched block, flop1 scan input left open

module scan_small (clk, rst_n, test_mode, scan_en, data_in, data_out, scan_in, scan_out);
  input clk;
  input rst_n;
  input test_mode;
  input scan_en;
  input [1:0] data_in;
  output [1:0] data_out;
  input [1:0] scan_in;
  output [1:0] scan_out;

  wire enable;
  wire chain0_in;
  wire q0_n;
  wire q1_n;
  wire q1;
  wire q2_n;
  wire q3_n;
  wire q4_n;
  wire d1;
  wire d4;
  wire q5_n;

  BUFx2_ASAP7_75t_R enable_buffer (.A(scan_en), .Y(enable));
  BUFx2_ASAP7_75t_R input_buffer (.A(scan_in[0]), .Y(chain0_in));

  // chain 0: three flops, an inverter between the second and the third
  SDFHx1_ASAP7_75t_R flop0 (.CLK(clk), .D(data_in[0]), .SE(enable), .SI(chain0_in), .QN(q0_n));
  NAND2xp5_ASAP7_75t_R logic1 (.A(q0_n), .B(rst_n), .Y(d1));
  SDFHx1_ASAP7_75t_L flop1 (.CLK(clk), .D(d1), .SE(enable), .SI(), .QN(q1_n));
  INVx1_ASAP7_75t_R chain0_invert (.A(q1_n), .Y(q1));
  SDFHx2_ASAP7_75t_R flop2 (.CLK(clk), .D(q1), .SE(enable), .SI(q1), .QN(q2_n));
  BUFx2_ASAP7_75t_R output_buffer0 (.A(q2_n), .Y(scan_out[0]));
  INVx1_ASAP7_75t_R data_invert0 (.A(q2_n), .Y(data_out[0]));

  // chain 1: three flops, so it inverts
  SDFHx1_ASAP7_75t_SL flop3 (.CLK(clk), .D(data_in[1]), .SE(enable), .SI(scan_in[1]), .QN(q3_n));
  NOR2xp33_ASAP7_75t_R logic4 (.A(q3_n), .B(test_mode), .Y(d4));
  SDFHx1_ASAP7_75t_R flop4 (.CLK(clk), .D(d4), .SE(enable), .SI(q3_n), .QN(q4_n));
  SDFHx1_ASAP7_75t_R flop5 (.CLK(clk), .D(q4_n), .SE(enable), .SI(q4_n), .QN(q5_n));
  assign scan_out[1] = q5_n;
  INVx1_ASAP7_75t_R data_invert1 (.A(q5_n), .Y(data_out[1]));
endmodule
