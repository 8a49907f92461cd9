module spe_log2 #(
  parameter int WIDTH = 36
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] value,
  input  logic [6:0]       offset,
  output logic [15:0]      level
);

  // read by the instantiating unit to align its tags
  /* verilator lint_off UNUSEDPARAM */
  localparam int LATENCY = 2;
  /* verilator lint_on UNUSEDPARAM */

  // leading one and the 14 bits behind it
  logic [5:0] lead;

  always_comb begin
    lead = '0;
    for (int b = 1; b < WIDTH; b++) begin
      if (value[b]) begin
        lead = 6'(b);
      end
    end
  end

  logic [7:0]  whole_1;
  logic [13:0] fraction_1;
  logic        zero_1;

  always_ff @(posedge clk) begin
    whole_1 <= 8'(lead) + 8'(offset);
    fraction_1 <= 14'({value, 14'b0} >> lead);
    zero_1 <= value == '0;
  end

  // 4096 * log2(1 + k/64) rounded, and the step to the next entry
  logic [18:0] entry;

  always_comb begin
    case (fraction_1[13:8])
      6'd0: entry = {12'd0, 7'd92};
      6'd1: entry = {12'd92, 7'd90};
      6'd2: entry = {12'd182, 7'd89};
      6'd3: entry = {12'd271, 7'd87};
      6'd4: entry = {12'd358, 7'd87};
      6'd5: entry = {12'd445, 7'd85};
      6'd6: entry = {12'd530, 7'd83};
      6'd7: entry = {12'd613, 7'd83};
      6'd8: entry = {12'd696, 7'd82};
      6'd9: entry = {12'd778, 7'd80};
      6'd10: entry = {12'd858, 7'd79};
      6'd11: entry = {12'd937, 7'd79};
      6'd12: entry = {12'd1016, 7'd77};
      6'd13: entry = {12'd1093, 7'd76};
      6'd14: entry = {12'd1169, 7'd75};
      6'd15: entry = {12'd1244, 7'd75};
      6'd16: entry = {12'd1319, 7'd73};
      6'd17: entry = {12'd1392, 7'd73};
      6'd18: entry = {12'd1465, 7'd71};
      6'd19: entry = {12'd1536, 7'd71};
      6'd20: entry = {12'd1607, 7'd70};
      6'd21: entry = {12'd1677, 7'd69};
      6'd22: entry = {12'd1746, 7'd68};
      6'd23: entry = {12'd1814, 7'd68};
      6'd24: entry = {12'd1882, 7'd67};
      6'd25: entry = {12'd1949, 7'd66};
      6'd26: entry = {12'd2015, 7'd65};
      6'd27: entry = {12'd2080, 7'd65};
      6'd28: entry = {12'd2145, 7'd63};
      6'd29: entry = {12'd2208, 7'd64};
      6'd30: entry = {12'd2272, 7'd62};
      6'd31: entry = {12'd2334, 7'd62};
      6'd32: entry = {12'd2396, 7'd61};
      6'd33: entry = {12'd2457, 7'd61};
      6'd34: entry = {12'd2518, 7'd60};
      6'd35: entry = {12'd2578, 7'd59};
      6'd36: entry = {12'd2637, 7'd59};
      6'd37: entry = {12'd2696, 7'd58};
      6'd38: entry = {12'd2754, 7'd58};
      6'd39: entry = {12'd2812, 7'd57};
      6'd40: entry = {12'd2869, 7'd57};
      6'd41: entry = {12'd2926, 7'd56};
      6'd42: entry = {12'd2982, 7'd55};
      6'd43: entry = {12'd3037, 7'd55};
      6'd44: entry = {12'd3092, 7'd54};
      6'd45: entry = {12'd3146, 7'd54};
      6'd46: entry = {12'd3200, 7'd54};
      6'd47: entry = {12'd3254, 7'd53};
      6'd48: entry = {12'd3307, 7'd52};
      6'd49: entry = {12'd3359, 7'd53};
      6'd50: entry = {12'd3412, 7'd51};
      6'd51: entry = {12'd3463, 7'd51};
      6'd52: entry = {12'd3514, 7'd51};
      6'd53: entry = {12'd3565, 7'd50};
      6'd54: entry = {12'd3615, 7'd50};
      6'd55: entry = {12'd3665, 7'd50};
      6'd56: entry = {12'd3715, 7'd49};
      6'd57: entry = {12'd3764, 7'd48};
      6'd58: entry = {12'd3812, 7'd49};
      6'd59: entry = {12'd3861, 7'd47};
      6'd60: entry = {12'd3908, 7'd48};
      6'd61: entry = {12'd3956, 7'd47};
      6'd62: entry = {12'd4003, 7'd47};
      6'd63: entry = {12'd4050, 7'd46};
    endcase
  end

  // interpolation, rounded half up
  logic [20:0] interpolated;

  assign interpolated = {1'b0, entry[18:7], 8'b0} + 21'(entry[6:0] * fraction_1[7:0]) + 21'd2048;

  always_ff @(posedge clk) begin
    if (zero_1) begin
      level <= '0;
    end else begin
      level <= {whole_1, 8'b0} + 16'(interpolated >> 12);
    end
  end

endmodule
