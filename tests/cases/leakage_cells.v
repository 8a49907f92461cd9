module leakage_cells (clk, scan_in, scan_enable, data, out);
  input clk;
  input scan_in;
  input scan_enable;
  input [1:0] data;
  output out;
  wire data_n;
  wire both;
  wire stored_n;
  wire [7:0] word;
  INVx1_ASAP7_75t_R invert (.A(data[0]), .Y(data_n));
  AND2x2_ASAP7_75t_R \gate.both  (.A(data_n), .B(data[1]), .Y(both));
  SDFHx1_ASAP7_75t_R \stored_reg[0]  (.CLK(clk), .D(both), .SE(scan_enable), .SI(scan_in), .QN(stored_n));
  BUFx2_ASAP7_75t_R first (.A(stored_n), .Y(word[0]));
  BUFx2_ASAP7_75t_R second (.A(word[0]), .Y(out));
  fakeram7_256x256 \u_state.u_macro  (.rd_out({word[7:1],
    word[0]}),
    .clk(clk));
  assign word[7:1] = 7'b0;
endmodule
