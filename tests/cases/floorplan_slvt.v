module slvt_case (a, b, y);
  input a;
  input b;
  output y;
  wire n1, n2, n3, n4, n5, n6, n7;
  INVx1_ASAP7_75t_R u_inv_1 (.A(a), .Y(n1));
  NAND2xp5_ASAP7_75t_R u_nand_1 (.A(n1), .B(b), .Y(n2));
  BUFx2_ASAP7_75t_L u_buf_1 (.A(n2), .Y(n3));
  INVx2_ASAP7_75t_SL u_inv_2 (.A(n3), .Y(n4));
  BUFx4_ASAP7_75t_SL u_buf_2 (.A(n4), .Y(n5));
  NOR2xp33_ASAP7_75t_SL u_nor_1 (.A(n5), .B(a), .Y(n6));
  INVx1_ASAP7_75t_R u_inv_3 (.A(n6), .Y(n7));
  BUFx2_ASAP7_75t_R u_buf_3 (.A(n7), .Y(y));
  TAPCELL_ASAP7_75t_R u_tap_1 ();
endmodule
