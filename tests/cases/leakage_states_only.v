module leakage_states_only (data, out);
  input data;
  output out;
  wire data_n;
  INVx1_ASAP7_75t_R invert (.A(data), .Y(data_n));
  KEEPERx1 keep (.A(data_n), .Y(out));
endmodule
