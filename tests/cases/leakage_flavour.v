module leakage_flavour (data, out);
  input data;
  output out;
  wire data_n;
  INVx1_ASAP7_75t_R invert (.A(data), .Y(data_n));
  INVx1_ASAP7_75t_SL fast_invert (.A(data_n), .Y(out));
endmodule
