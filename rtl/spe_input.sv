module spe_input
  import spe_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               engine_rst,
  input  logic               scan_en,
  input  logic               fft_valid,
  input  logic               fft_start,
  input  logic               reload_wait,
  input  logic [4:0]         fft_exponent,
  input  logic signed [17:0] fft_i0,
  input  logic signed [17:0] fft_q0,
  input  logic signed [17:0] fft_i1,
  input  logic signed [17:0] fft_q1,
  output logic               lane_step,
  output logic               state_step,
  output logic               trace_step,
  output logic               hist_step,
  output logic               drain_step,
  output logic               control_step,
  output logic signed [17:0] pair_i0,
  output logic signed [17:0] pair_q0,
  output logic signed [17:0] pair_i1,
  output logic signed [17:0] pair_q1,
  output logic               frame_start,
  output logic               locked,
  output logic               pair_valid,
  output logic [$clog2(PAIRS)-1:0] pair_index,
  output logic [4:0]         pair_exponent,
  output logic               start_error
);

  logic       control_clk;
  logic       pair_start;
  logic [4:0] pair_start_exponent;
  logic [$clog2(PAIRS)-1:0] pair_count;
  logic       accept;
  logic       misplaced_start;

  // step enable copies, one a region
  logic lane_step_enable_copy;
  logic state_step_enable_copy;
  logic trace_step_enable_copy;
  logic hist_step_enable_copy;
  logic drain_step_enable_copy;
  logic control_step_enable_copy;

  always_ff @(posedge clk) begin
    lane_step_enable_copy <= fft_valid;
    state_step_enable_copy <= fft_valid;
    trace_step_enable_copy <= fft_valid;
    hist_step_enable_copy <= fft_valid;
    drain_step_enable_copy <= fft_valid;
    control_step_enable_copy <= fft_valid;
  end

  assign lane_step = lane_step_enable_copy;
  assign state_step = state_step_enable_copy;
  assign trace_step = trace_step_enable_copy;
  assign hist_step = hist_step_enable_copy;
  assign drain_step = drain_step_enable_copy;
  assign control_step = control_step_enable_copy;

  // input registers
  // these load in every cycle and are read only in the step after a valid pair, so they need no enable.
  // a gate opened by fft_valid itself missed the first pair of a burst in a zero-delay simulation whose
  // testbench drives the port at the clock edge
  always_ff @(posedge clk) begin
    pair_start <= fft_start;
    pair_start_exponent <= fft_exponent;
    pair_i0 <= fft_i0;
    pair_q0 <= fft_q0;
    pair_i1 <= fft_i1;
    pair_q1 <= fft_q1;
  end

  // pair counting
  spe_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_step | engine_rst),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  assign accept = pair_start & ~reload_wait & (~locked | (pair_count == '0));
  assign misplaced_start = pair_start & locked & (pair_count != '0);
  assign frame_start = accept | (locked & (pair_count == '0));

  always_ff @(posedge control_clk) begin
    if (engine_rst) begin
      locked <= 1'b0;
      pair_valid <= 1'b0;
    end else begin
      locked <= locked | accept;
      pair_valid <= locked | accept;
    end
  end

  always_ff @(posedge control_clk) begin
    if (accept) begin
      pair_count <= 1;
      pair_index <= '0;
      pair_exponent <= pair_start_exponent;
    end else begin
      pair_count <= pair_count + 1'b1;
      pair_index <= pair_count;
    end
  end

  // one cycle per misplaced start, also when a stall follows
  always_ff @(posedge clk) begin
    if (rst) begin
      start_error <= 1'b0;
    end else begin
      start_error <= control_step & misplaced_start;
    end
  end

endmodule
