module tiny (pclk, flag, enable, irq);
  input pclk;
  input flag;
  input enable;
  output irq;
  wire flag_n;
  wire flag_q;
  wire any;
  DFFHQNx1_ASAP7_75t_R flag_reg (.CLK(pclk), .D(flag), .QN(flag_n));
  INVx1_ASAP7_75t_R invert (.A(flag_n), .Y(flag_q));
  AND2x2_ASAP7_75t_R gate (.A(flag_q), .B(enable), .Y(any));
  BUFx2_ASAP7_75t_R port_buffer (.A(any), .Y(irq));
endmodule
