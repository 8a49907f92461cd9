module tignish_spe (clk_core, irq);
  input clk_core;
  output irq;
  BUFx2_ASAP7_75t_R grade_final_buffer (.A(clk_core), .Y(irq));
endmodule
