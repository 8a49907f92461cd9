module spe_detector (
  input  logic         clk,
  input  logic         rst,
  input  logic         in_valid,
  input  logic [15:0]  level,
  input  logic [39:0]  magnitude,
  input  logic [35:0]  power,
  input  logic [4:0]   exponent,
  input  logic [127:0] state_in,
  input  logic         restart_peak_avg,
  input  logic         restart_qp,
  input  logic         interval,
  input  logic         load_config,
  input  logic [4:0]   avg_shift,
  input  logic [20:0]  qp_charge,
  input  logic [20:0]  qp_discharge,
  input  logic [20:0]  qp_meter,
  output logic         out_valid,
  output logic [127:0] state_out
);

  // read by the instantiating unit to align the write back
  /* verilator lint_off UNUSEDPARAM */
  localparam int LATENCY = 8;
  /* verilator lint_on UNUSEDPARAM */

  // tags
  logic [LATENCY:1] valid;
  logic [6:1]       load;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
      load <= '0;
    end else begin
      valid <= {valid[LATENCY-1:1], in_valid};
      load <= {load[5:1], load_config};
    end
  end

  assign out_valid = valid[LATENCY];

  // stored fields
  logic [15:0] peak_in;
  logic [5:0]  average_exponent_in;
  logic [25:0] average_mantissa_in;
  logic [39:0] charge_in;
  logic [39:0] meter_in;

  assign peak_in = state_in[15:0];
  assign average_exponent_in = state_in[47:42];
  assign average_mantissa_in = state_in[41:16];
  assign charge_in = state_in[87:48];
  assign meter_in = state_in[127:88];

  // stage 1: peak, leading one of the power
  logic [5:0] power_lead;
  logic [6:0] sample_sum;
  logic       power_zero;
  logic       sample_small;
  logic       sample_saturated;

  always_comb begin
    power_lead = '0;
    for (int b = 1; b < 36; b++) begin
      if (power[b]) begin
        power_lead = 6'(b);
      end
    end
  end

  assign sample_sum = 7'(power_lead) + 7'({exponent, 1'b0});
  assign power_zero = power == '0;
  assign sample_small = sample_sum <= 7'd25;
  assign sample_saturated = !power_zero && sample_sum > 7'd88;

  logic [15:0] peak_1;
  logic [35:0] power_1;
  logic [5:0]  sample_exponent_1;
  logic [5:0]  sample_shift_1;
  logic        sample_saturated_1;
  logic [5:0]  average_exponent_1;
  logic [25:0] average_mantissa_1;
  logic        restart_average_1;
  logic [39:0] magnitude_1;
  logic [39:0] charge_1;
  logic [39:0] meter_1;
  logic        restart_qp_1;
  logic        interval_1;

  always_ff @(posedge clk) begin
    if (restart_peak_avg || level > peak_in) begin
      peak_1 <= level;
    end else begin
      peak_1 <= peak_in;
    end
    power_1 <= power;
    if (power_zero || sample_small) begin
      sample_exponent_1 <= '0;
    end else if (sample_saturated) begin
      sample_exponent_1 <= '1;
    end else begin
      sample_exponent_1 <= 6'(sample_sum - 7'd25);
    end
    if (sample_small) begin
      sample_shift_1 <= 6'd25 - {exponent, 1'b0};
    end else begin
      sample_shift_1 <= power_lead;
    end
    sample_saturated_1 <= sample_saturated;
    average_exponent_1 <= average_exponent_in;
    average_mantissa_1 <= average_mantissa_in;
    restart_average_1 <= restart_peak_avg;
    magnitude_1 <= magnitude;
    // a restart takes the input as the old state too, so an unwritten state word never reaches the products
    if (restart_qp) begin
      charge_1 <= magnitude;
      meter_1 <= magnitude;
    end else begin
      charge_1 <= charge_in;
      meter_1 <= meter_in;
    end
    restart_qp_1 <= restart_qp;
    interval_1 <= interval;
  end

  // stage 2: input mantissa, charge difference
  logic [40:0] charge_difference;

  assign charge_difference = {1'b0, magnitude_1} - {1'b0, charge_1};

  logic [15:0] peak_2;
  logic [5:0]  sample_exponent_2;
  logic [25:0] sample_mantissa_2;
  logic [5:0]  average_exponent_2;
  logic [25:0] average_mantissa_2;
  logic        restart_average_2;
  logic [39:0] charge_difference_2;
  logic        charge_rises_2;
  logic [39:0] charge_2;
  logic [39:0] meter_2;
  logic        restart_qp_2;
  logic        interval_2;

  always_ff @(posedge clk) begin
    peak_2 <= peak_1;
    sample_exponent_2 <= sample_exponent_1;
    if (sample_saturated_1) begin
      sample_mantissa_2 <= '1;
    end else begin
      sample_mantissa_2 <= 26'({power_1, 25'b0} >> sample_shift_1);
    end
    average_exponent_2 <= average_exponent_1;
    average_mantissa_2 <= average_mantissa_1;
    restart_average_2 <= restart_average_1;
    charge_difference_2 <= charge_difference[39:0];
    // an equal magnitude gives a zero product, so the borrow alone decides the charge
    charge_rises_2 <= !charge_difference[40] && !restart_qp_1;
    charge_2 <= charge_1;
    meter_2 <= meter_1;
    restart_qp_2 <= restart_qp_1;
    interval_2 <= interval_1;
  end

  // stage 3: average alignment, charge product halves
  logic [15:0] charge_mantissa;

  always_ff @(posedge clk) begin
    if (load[1]) begin
      charge_mantissa <= qp_charge[15:0];
    end
  end

  // a restart enters as the state, which the update then returns unchanged because the input is normalised
  logic [5:0]  older_exponent;
  logic [25:0] older_mantissa;
  logic [5:0]  top;
  logic [15:0] charge_factor;

  assign older_exponent = restart_average_2 ? sample_exponent_2 : average_exponent_2;
  assign older_mantissa = restart_average_2 ? sample_mantissa_2 : average_mantissa_2;
  assign top = older_exponent > sample_exponent_2 ? older_exponent : sample_exponent_2;
  assign charge_factor = charge_rises_2 ? charge_mantissa : '0;

  logic [15:0] peak_3;
  logic [5:0]  top_3;
  logic [25:0] older_3;
  logic [25:0] newer_3;
  logic [47:0] charge_high_3;
  logic [47:0] charge_low_3;
  logic [39:0] charge_3;
  logic [39:0] meter_3;
  logic        restart_qp_3;
  logic        interval_3;

  always_ff @(posedge clk) begin
    peak_3 <= peak_2;
    top_3 <= top;
    older_3 <= older_mantissa >> (top - older_exponent);
    newer_3 <= sample_mantissa_2 >> (top - sample_exponent_2);
    charge_high_3 <= 48'(charge_difference_2) * 48'(charge_factor[15:8]);
    charge_low_3 <= 48'(charge_difference_2) * 48'(charge_factor[7:0]);
    charge_3 <= charge_2;
    meter_3 <= meter_2;
    restart_qp_3 <= restart_qp_2;
    interval_3 <= interval_2;
  end

  // stage 4: average difference, charge
  logic [4:0] charge_shift;

  always_ff @(posedge clk) begin
    if (load[2]) begin
      charge_shift <= qp_charge[20:16];
    end
  end

  logic [55:0] charge_product;

  assign charge_product = {charge_high_3, 8'b0} + 56'(charge_low_3);

  logic [15:0]        peak_4;
  logic [5:0]         top_4;
  logic [25:0]        older_4;
  logic signed [26:0] average_gap_4;
  logic [39:0]        charge_4;
  logic [39:0]        meter_4;
  logic               restart_qp_4;
  logic               interval_4;

  always_ff @(posedge clk) begin
    peak_4 <= peak_3;
    top_4 <= top_3;
    older_4 <= older_3;
    average_gap_4 <= signed'({1'b0, newer_3}) - signed'({1'b0, older_3});
    charge_4 <= charge_3 + 40'(charge_product >> (6'd16 + 6'(charge_shift)));
    meter_4 <= meter_3;
    restart_qp_4 <= restart_qp_3;
    interval_4 <= interval_3;
  end

  // stage 5: average blend, discharge product halves, meter difference before the discharge
  logic [4:0]  average_shift;
  logic [15:0] discharge_mantissa;

  always_ff @(posedge clk) begin
    if (load[3]) begin
      average_shift <= avg_shift;
      discharge_mantissa <= qp_discharge[15:0];
    end
  end

  logic [15:0] discharge_factor;

  assign discharge_factor = interval_4 && !restart_qp_4 ? discharge_mantissa : '0;

  logic [15:0]        peak_5;
  logic [5:0]         top_5;
  logic [25:0]        blend_5;
  logic [47:0]        discharge_high_5;
  logic [47:0]        discharge_low_5;
  logic [39:0]        charge_5;
  logic signed [40:0] meter_gap_5;
  logic [39:0]        meter_5;
  logic               restart_qp_5;
  logic               interval_5;

  always_ff @(posedge clk) begin
    peak_5 <= peak_4;
    top_5 <= top_4;
    blend_5 <= 26'(signed'({1'b0, older_4}) + (average_gap_4 >>> average_shift));
    discharge_high_5 <= 48'(charge_4) * 48'(discharge_factor[15:8]);
    discharge_low_5 <= 48'(charge_4) * 48'(discharge_factor[7:0]);
    charge_5 <= charge_4;
    meter_gap_5 <= signed'({1'b0, charge_4}) - signed'({1'b0, meter_4});
    meter_5 <= meter_4;
    restart_qp_5 <= restart_qp_4;
    interval_5 <= interval_4;
  end

  // stage 6: average normalisation, discharge
  logic [4:0] discharge_shift;

  always_ff @(posedge clk) begin
    if (load[4]) begin
      discharge_shift <= qp_discharge[20:16];
    end
  end

  logic [4:0] blend_lead;
  logic [5:0] normal_shift;
  logic [5:0] blend_shift;

  always_comb begin
    blend_lead = '0;
    for (int b = 1; b < 26; b++) begin
      if (blend_5[b]) begin
        blend_lead = 5'(b);
      end
    end
  end

  assign normal_shift = 6'd25 - 6'(blend_lead);

  assign blend_shift = blend_5 == '0 || top_5 < normal_shift ? top_5 : normal_shift;

  logic [55:0] discharge_product;
  logic [39:0] discharge_step;

  assign discharge_product = {discharge_high_5, 8'b0} + 56'(discharge_low_5);
  assign discharge_step = 40'(discharge_product >> (6'd16 + 6'(discharge_shift)));

  logic [15:0]        peak_6;
  logic [31:0]        average_6;
  logic [39:0]        charge_6;
  logic signed [40:0] meter_gap_6;
  logic [39:0]        meter_6;
  logic               meter_applies_6;

  always_ff @(posedge clk) begin
    peak_6 <= peak_5;
    average_6 <= {top_5 - blend_shift, blend_5 << blend_shift};
    charge_6 <= charge_5 - discharge_step;
    meter_gap_6 <= meter_gap_5 - signed'({1'b0, discharge_step});
    meter_6 <= meter_5;
    meter_applies_6 <= interval_5 && !restart_qp_5;
  end

  // stage 7: meter product halves
  logic [15:0] meter_mantissa;

  always_ff @(posedge clk) begin
    if (load[5]) begin
      meter_mantissa <= qp_meter[15:0];
    end
  end

  logic [15:0] meter_factor;

  assign meter_factor = meter_applies_6 ? meter_mantissa : '0;

  logic [15:0]        peak_7;
  logic [31:0]        average_7;
  logic [39:0]        charge_7;
  logic [39:0]        meter_7;
  logic signed [49:0] meter_high_7;
  logic signed [49:0] meter_low_7;

  always_ff @(posedge clk) begin
    peak_7 <= peak_6;
    average_7 <= average_6;
    charge_7 <= charge_6;
    meter_7 <= meter_6;
    meter_high_7 <= 50'(meter_gap_6) * 50'(signed'({1'b0, meter_factor[15:8]}));
    meter_low_7 <= 50'(meter_gap_6) * 50'(signed'({1'b0, meter_factor[7:0]}));
  end

  // stage 8: meter, the step floored
  logic [4:0] meter_shift;

  always_ff @(posedge clk) begin
    if (load[6]) begin
      meter_shift <= qp_meter[20:16];
    end
  end

  logic signed [57:0] meter_product;
  logic signed [40:0] meter_step;

  assign meter_product = (58'(meter_high_7) <<< 8) + 58'(meter_low_7);
  assign meter_step = 41'(meter_product >>> (6'd16 + 6'(meter_shift)));

  always_ff @(posedge clk) begin
    state_out <= {40'(signed'({1'b0, meter_7}) + meter_step), charge_7, average_7, peak_7};
  end

endmodule
