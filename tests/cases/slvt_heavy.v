module slvt_only (input a, output y);
  INVx1_ASAP7_75t_SL u_0 (.A(a), .Y(n));
  BUFx2_ASAP7_75t_SL u_1 (.A(n), .Y(y));
  INVx1_ASAP7_75t_L u_2 (.A(a), .Y(m));
endmodule
