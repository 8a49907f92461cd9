module spe_antilog (
  input  logic        clk,
  input  logic [15:0] level,
  input  logic [15:0] qp_scale,
  output logic [39:0] magnitude
);

  // read by the instantiating unit to align its tags
  /* verilator lint_off UNUSEDPARAM */
  localparam int LATENCY = 2;
  /* verilator lint_on UNUSEDPARAM */

  // distance from the scale, 2^32 at 16384
  logic signed [17:0] distance;

  assign distance = 18'(level) - 18'(qp_scale) + 18'sd16384;

  // 65536 * (2^(k/64) - 1) rounded, and the step to the next entry
  logic [26:0] entry;

  always_comb begin
    case (distance[8:3])
      6'd0: entry = {16'd0, 11'd714};
      6'd1: entry = {16'd714, 11'd721};
      6'd2: entry = {16'd1435, 11'd729};
      6'd3: entry = {16'd2164, 11'd738};
      6'd4: entry = {16'd2902, 11'd745};
      6'd5: entry = {16'd3647, 11'd753};
      6'd6: entry = {16'd4400, 11'd762};
      6'd7: entry = {16'd5162, 11'd770};
      6'd8: entry = {16'd5932, 11'd778};
      6'd9: entry = {16'd6710, 11'd786};
      6'd10: entry = {16'd7496, 11'd796};
      6'd11: entry = {16'd8292, 11'd804};
      6'd12: entry = {16'd9096, 11'd812};
      6'd13: entry = {16'd9908, 11'd822};
      6'd14: entry = {16'd10730, 11'd830};
      6'd15: entry = {16'd11560, 11'd840};
      6'd16: entry = {16'd12400, 11'd849};
      6'd17: entry = {16'd13249, 11'd857};
      6'd18: entry = {16'd14106, 11'd868};
      6'd19: entry = {16'd14974, 11'd876};
      6'd20: entry = {16'd15850, 11'd887};
      6'd21: entry = {16'd16737, 11'd896};
      6'd22: entry = {16'd17633, 11'd905};
      6'd23: entry = {16'd18538, 11'd916};
      6'd24: entry = {16'd19454, 11'd925};
      6'd25: entry = {16'd20379, 11'd936};
      6'd26: entry = {16'd21315, 11'd945};
      6'd27: entry = {16'd22260, 11'd956};
      6'd28: entry = {16'd23216, 11'd967};
      6'd29: entry = {16'd24183, 11'd977};
      6'd30: entry = {16'd25160, 11'd988};
      6'd31: entry = {16'd26148, 11'd998};
      6'd32: entry = {16'd27146, 11'd1009};
      6'd33: entry = {16'd28155, 11'd1020};
      6'd34: entry = {16'd29175, 11'd1032};
      6'd35: entry = {16'd30207, 11'd1042};
      6'd36: entry = {16'd31249, 11'd1054};
      6'd37: entry = {16'd32303, 11'd1066};
      6'd38: entry = {16'd33369, 11'd1077};
      6'd39: entry = {16'd34446, 11'd1088};
      6'd40: entry = {16'd35534, 11'd1101};
      6'd41: entry = {16'd36635, 11'd1112};
      6'd42: entry = {16'd37747, 11'd1125};
      6'd43: entry = {16'd38872, 11'd1137};
      6'd44: entry = {16'd40009, 11'd1149};
      6'd45: entry = {16'd41158, 11'd1162};
      6'd46: entry = {16'd42320, 11'd1175};
      6'd47: entry = {16'd43495, 11'd1187};
      6'd48: entry = {16'd44682, 11'd1200};
      6'd49: entry = {16'd45882, 11'd1213};
      6'd50: entry = {16'd47095, 11'd1227};
      6'd51: entry = {16'd48322, 11'd1240};
      6'd52: entry = {16'd49562, 11'd1253};
      6'd53: entry = {16'd50815, 11'd1267};
      6'd54: entry = {16'd52082, 11'd1281};
      6'd55: entry = {16'd53363, 11'd1295};
      6'd56: entry = {16'd54658, 11'd1308};
      6'd57: entry = {16'd55966, 11'd1323};
      6'd58: entry = {16'd57289, 11'd1338};
      6'd59: entry = {16'd58627, 11'd1352};
      6'd60: entry = {16'd59979, 11'd1367};
      6'd61: entry = {16'd61346, 11'd1381};
      6'd62: entry = {16'd62727, 11'd1397};
      6'd63: entry = {16'd64124, 11'd1412};
    endcase
  end

  logic [15:0] base_1;
  logic [13:0] step_1;
  logic [5:0]  shift_1;
  logic        below_1;
  logic        above_1;

  always_ff @(posedge clk) begin
    base_1 <= entry[26:11];
    step_1 <= 14'(entry[10:0] * distance[2:0]);
    shift_1 <= distance[14:9];
    below_1 <= distance < 0;
    above_1 <= distance >= 18'sd20480;
  end

  // interpolation stays below 2^19, so the leading one is a plain bit
  logic [19:0] mantissa;
  logic [58:0] scaled;

  assign mantissa = {1'b1, 19'({base_1, 3'b0}) + 19'(step_1)};
  assign scaled = 59'(mantissa) << shift_1;

  always_ff @(posedge clk) begin
    if (below_1) begin
      magnitude <= '0;
    end else if (above_1) begin
      magnitude <= '1;
    end else begin
      magnitude <= 40'(scaled >> 19);
    end
  end

endmodule
