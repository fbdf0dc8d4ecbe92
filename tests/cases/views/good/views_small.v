module views_small (clk,
    rst_n,
    data_in,
    data_out);
 input clk;
 input rst_n;
 input [1:0] data_in;
 output [1:0] data_out;

 DFFHQNx1_ASAP7_75t_R data_reg_0 (.CLK(clk),
    .D(data_in[0]),
    .QN(data_out[0]));
 DFFHQNx1_ASAP7_75t_R data_reg_1 (.CLK(clk),
    .D(data_in[1]),
    .QN(data_out[1]));
 block_small u_block (.clk(clk),
    .rst_n(rst_n));
endmodule
