module spe_state #(
  parameter int POWER_LATENCY    = 2,
  parameter int LOG_LATENCY      = 2,
  parameter int ANTILOG_LATENCY  = 2,
  parameter int DETECTOR_LATENCY = 6,
  parameter int SPARE_STAGE      = (DETECTOR_LATENCY % 2 == 1) ? 1 : 0
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  input  logic          step,
  input  logic          pair_valid,
  input  logic [8:0]    pair_index,
  input  logic [4:0]    pair_exponent,
  input  logic          frame_first,
  input  logic          frame_dump,
  input  logic          frame_qp_restart,
  input  logic          frame_interval,
  input  logic          frame_load,
  input  logic          frame_set,
  input  logic          frame_window_start,
  input  logic          frame_drain,
  input  logic [15:0]   shadow_qp_scale,
  input  logic [35:0]   power0,
  input  logic [35:0]   power1,
  input  logic [15:0]   level0,
  input  logic [15:0]   level1,
  output logic [6:0]    log_offset,
  output logic [15:0]   qp_scale,
  output logic          hist_pair_valid,
  output logic [8:0]    hist_pair_index,
  output logic          hist_frame_set,
  output logic          hist_frame_noread,
  output logic          hist_frame_window_start,
  output logic          hist_frame_clear_idle,
  output logic          hist_frame_drain,
  output logic          detect_valid,
  output logic [15:0]   detect_level0,
  output logic [15:0]   detect_level1,
  output logic [35:0]   detect_power0,
  output logic [35:0]   detect_power1,
  output logic [4:0]    detect_exponent,
  output logic [255:0]  detect_state,
  output logic          detect_first_pair,
  output logic          detect_dump,
  output logic          detect_restart_peak_avg,
  output logic          detect_restart_qp,
  output logic          detect_interval,
  output logic          detect_load_config,
  input  logic [127:0]  state_out0,
  input  logic [127:0]  state_out1,
  input  logic          state_out_valid,
  output logic          bank0_ce,
  output logic          bank0_we,
  output logic [7:0]    bank0_addr,
  output logic [255:0]  bank0_wdata,
  input  logic [255:0]  bank0_rdata,
  output logic          bank1_ce,
  output logic          bank1_we,
  output logic [7:0]    bank1_addr,
  output logic [255:0]  bank1_wdata,
  input  logic [255:0]  bank1_rdata
);

  // stages in steps after the input registers
  localparam int MERGE = POWER_LATENCY + LOG_LATENCY;
  localparam int DETECT = MERGE + ANTILOG_LATENCY;
  localparam int READ = DETECT - 1;
  localparam int RESULT = DETECT + DETECTOR_LATENCY;
  localparam int WRITE = RESULT + SPARE_STAGE;

  // frame flags as carried: first, dump, qp_restart, interval, load
  localparam int FIRST = 4;
  localparam int DUMP = 3;
  localparam int QP_RESTART = 2;
  localparam int INTERVAL = 1;
  localparam int LOAD = 0;

  logic                 step_clk;
  logic [WRITE-2:0]     valid_line;
  logic [8:0]           index_line [WRITE-1];
  logic [4:0]           exponent_line [DETECT-1];
  logic [4:0]           flag_line [DETECT-2];
  logic [2:0]           hist_line [MERGE-2];
  logic [35:0]          power_line [2][DETECT-POWER_LATENCY];
  logic [15:0]          level_line [2][ANTILOG_LATENCY];
  logic                 scale_load;
  logic                 read_valid;
  logic [8:0]           read_index;
  logic                 write_valid;
  logic [8:0]           write_index;
  logic [255:0]         write_word;

  spe_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (step | rst),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  // pair tags, index k holding stage k + 2
  always_ff @(posedge step_clk) begin
    if (rst) begin
      valid_line <= '0;
    end else begin
      valid_line <= {valid_line[WRITE-3:0], pair_valid};
    end
  end

  always_ff @(posedge step_clk) begin
    index_line[0] <= pair_index;
    for (int k = 1; k < WRITE - 1; k++) begin
      index_line[k] <= index_line[k-1];
    end
  end

  always_ff @(posedge step_clk) begin
    exponent_line[0] <= pair_exponent;
    for (int k = 1; k < DETECT - 1; k++) begin
      exponent_line[k] <= exponent_line[k-1];
    end
  end

  // frame flags, index k holding stage k + 3
  always_ff @(posedge step_clk) begin
    flag_line[0] <= {frame_first, frame_dump, frame_qp_restart, frame_interval, frame_load};
    for (int k = 1; k < DETECT - 2; k++) begin
      flag_line[k] <= flag_line[k-1];
    end
  end

  always_ff @(posedge step_clk) begin
    hist_line[0] <= {frame_set, frame_window_start, frame_drain};
    for (int k = 1; k < MERGE - 2; k++) begin
      hist_line[k] <= hist_line[k-1];
    end
  end

  // lane values up to the detectors
  always_ff @(posedge step_clk) begin
    power_line[0][0] <= power0;
    power_line[1][0] <= power1;
    level_line[0][0] <= level0;
    level_line[1][0] <= level1;
    for (int k = 1; k < DETECT - POWER_LATENCY; k++) begin
      power_line[0][k] <= power_line[0][k-1];
      power_line[1][k] <= power_line[1][k-1];
    end
    for (int k = 1; k < ANTILOG_LATENCY; k++) begin
      level_line[0][k] <= level_line[0][k-1];
      level_line[1][k] <= level_line[1][k-1];
    end
  end

  assign log_offset = {1'b0, exponent_line[POWER_LATENCY-2], 1'b0};

  // quasi-peak scale in use, switched as the first pair of a restart frame enters the magnitude stage
  assign scale_load = valid_line[MERGE-3] & (index_line[MERGE-3] == 9'd0) & flag_line[MERGE-4][QP_RESTART];

  always_ff @(posedge step_clk) begin
    if (scale_load) begin
      qp_scale <= shadow_qp_scale;
    end
  end

  // histogram merge input
  assign hist_pair_valid = valid_line[MERGE-2];
  assign hist_pair_index = index_line[MERGE-2];
  assign hist_frame_set = hist_line[MERGE-3][2];
  assign hist_frame_window_start = hist_line[MERGE-3][1];
  assign hist_frame_drain = hist_line[MERGE-3][0];
  assign hist_frame_noread = flag_line[MERGE-3][FIRST];
  assign hist_frame_clear_idle = flag_line[MERGE-3][FIRST];

  // detector and trace input
  assign detect_valid = valid_line[DETECT-2];
  assign detect_level0 = level_line[0][ANTILOG_LATENCY-1];
  assign detect_level1 = level_line[1][ANTILOG_LATENCY-1];
  assign detect_power0 = power_line[0][DETECT-POWER_LATENCY-1];
  assign detect_power1 = power_line[1][DETECT-POWER_LATENCY-1];
  assign detect_exponent = exponent_line[DETECT-2];
  assign detect_first_pair = index_line[DETECT-2] == 9'd0;
  assign detect_dump = flag_line[DETECT-3][DUMP];
  assign detect_restart_peak_avg = flag_line[DETECT-3][FIRST] | flag_line[DETECT-3][DUMP];
  assign detect_restart_qp = flag_line[DETECT-3][QP_RESTART];
  assign detect_interval = flag_line[DETECT-3][INTERVAL];
  assign detect_load_config = flag_line[DETECT-3][LOAD] & detect_first_pair;
  assign detect_state = index_line[DETECT-2][0] ? bank1_rdata : bank0_rdata;

  // state banks: even pairs in bank 0, odd pairs in bank 1, word = pair / 2
  assign read_valid = valid_line[READ-2];
  assign read_index = index_line[READ-2];
  assign write_valid = valid_line[WRITE-2];
  assign write_index = index_line[WRITE-2];

  if (SPARE_STAGE != 0) begin : g_spare
    logic [255:0] spare_word;

    always_ff @(posedge step_clk) begin
      spare_word <= {state_out1, state_out0};
    end

    assign write_word = spare_word;
  end else begin : g_direct
    assign write_word = {state_out1, state_out0};
  end

  assign bank0_ce = step & ((read_valid & ~read_index[0]) | (write_valid & ~write_index[0]));
  assign bank0_we = write_valid & ~write_index[0];
  assign bank0_addr = bank0_we ? write_index[8:1] : read_index[8:1];
  assign bank0_wdata = write_word;
  assign bank1_ce = step & ((read_valid & read_index[0]) | (write_valid & write_index[0]));
  assign bank1_we = write_valid & write_index[0];
  assign bank1_addr = bank1_we ? write_index[8:1] : read_index[8:1];
  assign bank1_wdata = write_word;

  // a read and a write meet only on opposite banks when their distance is odd
  initial begin
    assert ((WRITE - READ) % 2 == 1);
    assert (POWER_LATENCY >= 2 && MERGE >= 4);
  end

  // assertions count only from the domain's first reset on, since simulation may start every register
  // at a random value
  bit reset_done = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      reset_done <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_done && !rst && step && read_valid && write_valid) begin
      assert (read_index[0] != write_index[0]);
    end
    if (reset_done && !rst) begin
      assert (state_out_valid == valid_line[RESULT-2]);
    end
  end

endmodule
