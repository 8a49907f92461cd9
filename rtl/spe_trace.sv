module spe_trace (
  input  logic         clk,
  input  logic         clk_free,
  input  logic         step,
  input  logic         rst,
  input  logic         in_valid,
  input  logic         dump,
  input  logic         first_pair,
  input  logic         qp_restart,
  // the scale is taken with the restart itself, so the commit tag is not needed here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         load_config,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [15:0]  qp_scale,
  input  logic [255:0] state,
  output logic         trace_valid,
  output logic         trace_start,
  output logic [95:0]  trace_data
);

  // read by the instantiating unit to align the trace tags
  /* verilator lint_off UNUSEDPARAM */
  localparam int LATENCY = 4;
  /* verilator lint_on UNUSEDPARAM */

  // beat tags
  // these run on the free clock with the step as enable, so a reset inside an input gap clears them
  logic [3:1] beat;
  logic [3:1] start;

  always_ff @(posedge clk_free) begin
    if (rst) begin
      beat <= '0;
      start <= '0;
    end else if (step) begin
      beat <= {beat[2:1], in_valid && dump};
      start <= {start[2:1], in_valid && dump && first_pair};
    end
  end

  // frame tags
  logic [2:1] frame;
  logic [2:1] restart;

  always_ff @(posedge clk) begin
    frame <= {frame[1], in_valid && first_pair};
    restart <= {restart[1], qp_restart};
  end

  // stage 1: stored fields
  logic [15:0] peak_1 [2];
  logic [31:0] average_1 [2];
  logic [39:0] meter_1 [2];

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      peak_1[b] <= state[128*b +: 16];
      average_1[b] <= state[128*b+16 +: 32];
      meter_1[b] <= state[128*b+88 +: 40];
    end
  end

  // stages 2 and 3: logs
  logic [15:0] average_level_3 [2];
  logic [15:0] meter_level_3 [2];

  for (genvar b = 0; b < 2; b++) begin : g_bin
    spe_log2 #(
      .WIDTH (26)
    ) u_average_log (
      .clk    (clk),
      .value  (average_1[b][25:0]),
      .offset ({1'b0, average_1[b][31:26]}),
      .level  (average_level_3[b])
    );

    spe_log2 #(
      .WIDTH (40)
    ) u_meter_log (
      .clk    (clk),
      .value  (meter_1[b]),
      .offset (7'd0),
      .level  (meter_level_3[b])
    );
  end

  logic [15:0] peak_2 [2];
  logic [15:0] peak_3 [2];
  logic        meter_zero_2 [2];
  logic        meter_zero_3 [2];

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      peak_2[b] <= peak_1[b];
      peak_3[b] <= peak_2[b];
      meter_zero_2[b] <= meter_1[b] == '0;
      meter_zero_3[b] <= meter_zero_2[b];
    end
  end

  // quasi-peak scale of the dumped state
  // a restart builds new state in the new scale, while the beats of its own frame still read state of the
  // old one, so the scale moves to the conversion only when the next frame's first pair reaches it
  logic [15:0] scale_next;
  logic [15:0] scale_dumped;

  always_ff @(posedge clk) begin
    if (frame[2]) begin
      scale_dumped <= scale_next;
      if (restart[2]) begin
        scale_next <= qp_scale;
      end
    end
  end

  // stage 4: quasi-peak field and port registers
  logic signed [17:0] meter_field [2];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      meter_field[b] = signed'({2'b0, scale_dumped}) + signed'({1'b0, meter_level_3[b], 1'b0}) - 18'sd16384;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      trace_data[48*b +: 16] <= peak_3[b];
      trace_data[48*b+16 +: 16] <= average_level_3[b];
      if (meter_zero_3[b] || meter_field[b] < 0) begin
        trace_data[48*b+32 +: 16] <= '0;
      end else if (meter_field[b] > 18'sd65535) begin
        trace_data[48*b+32 +: 16] <= '1;
      end else begin
        trace_data[48*b+32 +: 16] <= 16'(meter_field[b]);
      end
    end
  end

  always_ff @(posedge clk_free) begin
    if (rst) begin
      trace_valid <= 1'b0;
      trace_start <= 1'b0;
    end else begin
      trace_valid <= beat[3] && step;
      trace_start <= start[3] && step;
    end
  end

endmodule
