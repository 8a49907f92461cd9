module spe_power (
  input  logic               clk,
  input  logic signed [17:0] in_i,
  input  logic signed [17:0] in_q,
  output logic [35:0]        power
);

  // read by the instantiating unit to align its tags
  /* verilator lint_off UNUSEDPARAM */
  localparam int LATENCY = 2;
  /* verilator lint_on UNUSEDPARAM */

  // squares by halves: x^2 = h^2 * 2^18 + h * l * 2^10 + l^2, with h = x >>> 9 and l = x[8:0]
  logic signed [8:0] high_i;
  logic signed [9:0] low_i;
  logic signed [8:0] high_q;
  logic signed [9:0] low_q;

  assign high_i = in_i[17:9];
  assign low_i = {1'b0, in_i[8:0]};
  assign high_q = in_q[17:9];
  assign low_q = {1'b0, in_q[8:0]};

  logic        [16:0] high_square_i_1;
  logic signed [17:0] cross_i_1;
  logic        [17:0] low_square_i_1;
  logic        [16:0] high_square_q_1;
  logic signed [17:0] cross_q_1;
  logic        [17:0] low_square_q_1;

  always_ff @(posedge clk) begin
    high_square_i_1 <= 17'(high_i * high_i);
    cross_i_1 <= 18'(high_i * low_i);
    low_square_i_1 <= 18'(low_i * low_i);
    high_square_q_1 <= 17'(high_q * high_q);
    cross_q_1 <= 18'(high_q * low_q);
    low_square_q_1 <= 18'(low_q * low_q);
  end

  // sum of the six products, modulo 2^36 since the power fits
  always_ff @(posedge clk) begin
    power <= ((36'(high_square_i_1) + 36'(high_square_q_1)) << 18) + ((36'(cross_i_1) + 36'(cross_q_1)) << 10)
      + 36'(low_square_i_1) + 36'(low_square_q_1);
  end

endmodule
