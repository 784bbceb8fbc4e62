module temuco_kvc (a, y);
  input a;
  output [3:0] y;
  wire n1;
  BUFx2_ASAP7_75t_SL u_input (.A(a), .Y(n1));
  kvc_head u_head0 (.a(n1), .y(y[0]));
  kvc_head u_head1 (.a(n1), .y(y[1]));
  kvc_head u_head2 (.a(n1), .y(y[2]));
  kvc_head u_head3 (.a(n1), .y(y[3]));
endmodule
