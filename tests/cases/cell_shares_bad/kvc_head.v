module kvc_head (a, y);
  input a;
  output y;
  wire n1;
  wire n2;
  wire n3;
  HB4xp67_ASAP7_75t_R hold1 (.A(a), .Y(n1));
  HB4xp67_ASAP7_75t_R hold2 (.A(n1), .Y(n2));
  INVx1_ASAP7_75t_SL u_inverter (.A(n2), .Y(n3));
  BUFx2_ASAP7_75t_L u_buffer (.A(n3), .Y(y));
endmodule
