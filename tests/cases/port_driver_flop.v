module tiny (pclk, flag, enable, irq);
  input pclk;
  input flag;
  input enable;
  output irq;
  wire any;
  wire held_n;
  wire held;
  AND2x2_ASAP7_75t_R gate (.A(flag), .B(enable), .Y(any));
  DFFHQNx1_ASAP7_75t_R held_reg (.CLK(pclk), .D(any), .QN(held_n));
  INVx1_ASAP7_75t_R invert (.A(held_n), .Y(held));
  BUFx2_ASAP7_75t_R port_buffer (.A(held), .Y(irq));
endmodule
