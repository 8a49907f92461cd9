module tignish_spe
  import spe_pkg::*;
#(
  parameter int HIST_ROWS = 64
) (
  input  logic        fft_valid,
  input  logic        fft_start,
  input  logic [4:0]  fft_exponent,
  input  logic [17:0] fft_i0,
  input  logic [17:0] fft_q0,
  input  logic [17:0] fft_i1,
  input  logic [17:0] fft_q1,
  input  logic        clk_core,
  input  logic        rst_core_n,
  output logic        trace_valid,
  output logic        trace_start,
  output logic [95:0] trace_data,
  output logic        hist_valid,
  input  logic        hist_ready,
  output logic        hist_last,
  output logic [63:0] hist_data,
  input  logic        pclk,
  input  logic        presetn,
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  input  logic [3:0]  pstrb,
  input  logic [2:0]  pprot,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        irq,
  input  logic        scan_en,
  // the chains are stitched by the flow, which rewires these ports
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  // unit latencies in steps, as the units declare them
  localparam int POWER_LATENCY = 2;
  localparam int LOG_LATENCY = 2;
  localparam int ANTILOG_LATENCY = 2;
  localparam int DETECTOR_LATENCY = 8;
  localparam int TRACE_LATENCY = 4;
  localparam int DETECT = POWER_LATENCY + LOG_LATENCY + ANTILOG_LATENCY;
  localparam int ACK_STEPS = DETECT + (DETECTOR_LATENCY > TRACE_LATENCY ? DETECTOR_LATENCY : TRACE_LATENCY);

  logic               rst_core;
  logic               rst_apb;
  logic               engine_rst;

  spe_config_t        config_p;
  // the frame counts of the shadow are used inside the control unit only
  /* verilator lint_off UNUSEDSIGNAL */
  spe_config_t        shadow;
  /* verilator lint_on UNUSEDSIGNAL */
  logic               commit_req_p;
  logic               commit_qp_restart_p;
  logic               commit_resync_p;
  logic               commit_ack_p;
  logic               commit_req_c;
  logic               commit_ack_c;
  logic               core_reset_p;
  logic               apb_reset_c;
  logic               reload_wait;
  logic               reload_wait_p;
  logic               locked_p;
  logic [2:0]         event_p;
  logic [2:0]         event_c;

  logic               lane_step;
  logic               state_step;
  logic               trace_step;
  logic               hist_step;
  logic               drain_step;
  logic               control_step;
  logic               lane_clk;
  logic               detector_clk;
  logic               trace_clk;

  logic signed [17:0] pair_i0;
  logic signed [17:0] pair_q0;
  logic signed [17:0] pair_i1;
  logic signed [17:0] pair_q1;
  logic               frame_start;
  logic               locked;
  logic               pair_valid;
  logic [8:0]         pair_index;
  logic [4:0]         pair_exponent;
  logic               start_error;

  logic               frame_first;
  logic               frame_dump;
  logic               frame_qp_restart;
  logic               frame_interval;
  logic               frame_load;
  logic               frame_set;
  logic               frame_window_start;
  logic               frame_drain;
  logic               overrun_event;

  logic [35:0]        power0;
  logic [35:0]        power1;
  logic [6:0]         log_offset;
  logic [15:0]        level0;
  logic [15:0]        level1;
  logic [15:0]        qp_scale;
  logic [39:0]        magnitude0;
  logic [39:0]        magnitude1;

  logic               hist_pair_valid;
  logic [8:0]         hist_pair_index;
  logic               hist_frame_set;
  logic               hist_frame_noread;
  logic               hist_frame_window_start;
  logic               hist_frame_clear_idle;
  logic               hist_frame_drain;

  logic               detect_valid;
  logic [15:0]        detect_level0;
  logic [15:0]        detect_level1;
  logic [35:0]        detect_power0;
  logic [35:0]        detect_power1;
  logic [4:0]         detect_exponent;
  logic [255:0]       detect_state;
  logic               detect_first_pair;
  logic               detect_dump;
  logic               detect_restart_peak_avg;
  logic               detect_restart_qp;
  logic               detect_interval;
  logic               detect_load_config;
  logic [127:0]       state_out0;
  logic [127:0]       state_out1;
  logic               state_out_valid0;
  logic               state_out_valid1;

  logic               bank0_ce;
  logic               bank0_we;
  logic [7:0]         bank0_addr;
  logic [255:0]       bank0_wdata;
  logic [255:0]       bank0_rdata;
  logic               bank1_ce;
  logic               bank1_we;
  logic [7:0]         bank1_addr;
  logic [255:0]       bank1_wdata;
  logic [255:0]       bank1_rdata;

  logic [3:0]         column_phase;
  logic [6:0]         column;
  logic               column_set;
  logic               column_noread;
  logic [(HIST_ROWS > 32 ? 2 : 1)*64-1:0] column_counts;
  logic [(HIST_ROWS > 32 ? 2 : 1)-1:0]    drain_ce;
  logic               drain_we;
  logic [7:0]         drain_addr;
  logic               drain_set;
  logic               drain_busy;
  logic               drain_done_event;
  // the hi SRAMs and their ports are not built at 32 rows
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]         sram_ce;
  logic [3:0]         sram_we;
  logic [3:0][7:0]    sram_addr;
  logic [3:0][255:0]  sram_wdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0][255:0]  sram_rdata;

  assign scan_out = '0;

  // resets
  spe_reset_sync u_core_reset_sync (
    .clk         (clk_core),
    .rst_n_async (rst_core_n),
    .rst         (rst_core)
  );

  spe_reset_sync u_apb_reset_sync (
    .clk         (pclk),
    .rst_n_async (presetn),
    .rst         (rst_apb)
  );

  // registers and crossings
  spe_apb #(
    .HIST_ROWS (HIST_ROWS)
  ) u_apb (
    .pclk                (pclk),
    .rst                 (rst_apb),
    .paddr               (paddr),
    .psel                (psel),
    .penable             (penable),
    .pwrite              (pwrite),
    .pwdata              (pwdata),
    .pstrb               (pstrb),
    .pprot               (pprot),
    .prdata              (prdata),
    .pready              (pready),
    .pslverr             (pslverr),
    .irq                 (irq),
    .config_p            (config_p),
    .commit_req_p        (commit_req_p),
    .commit_qp_restart_p (commit_qp_restart_p),
    .commit_resync_p     (commit_resync_p),
    .commit_ack_p        (commit_ack_p),
    .core_reset_p        (core_reset_p),
    .reload_wait_p       (reload_wait_p),
    .locked_p            (locked_p),
    .event_p             (event_p)
  );

  assign event_c = {drain_done_event, overrun_event, start_error};

  spe_cdc u_cdc (
    .clk_core      (clk_core),
    .rst_core      (rst_core),
    .pclk          (pclk),
    .rst_apb       (rst_apb),
    .commit_req_p  (commit_req_p),
    .commit_ack_p  (commit_ack_p),
    .commit_req_c  (commit_req_c),
    .commit_ack_c  (commit_ack_c),
    .event_c       (event_c),
    .event_p       (event_p),
    .locked_c      (locked),
    .locked_p      (locked_p),
    .core_reset_p  (core_reset_p),
    .reload_wait_c (reload_wait),
    .reload_wait_p (reload_wait_p),
    .apb_reset_c   (apb_reset_c)
  );

  // input, step enables and frame control
  spe_input u_input (
    .clk           (clk_core),
    .rst           (rst_core),
    .engine_rst    (engine_rst),
    .scan_en       (scan_en),
    .fft_valid     (fft_valid),
    .fft_start     (fft_start),
    .reload_wait   (reload_wait),
    .fft_exponent  (fft_exponent),
    .fft_i0        (fft_i0),
    .fft_q0        (fft_q0),
    .fft_i1        (fft_i1),
    .fft_q1        (fft_q1),
    .lane_step     (lane_step),
    .state_step    (state_step),
    .trace_step    (trace_step),
    .hist_step     (hist_step),
    .drain_step    (drain_step),
    .control_step  (control_step),
    .pair_i0       (pair_i0),
    .pair_q0       (pair_q0),
    .pair_i1       (pair_i1),
    .pair_q1       (pair_q1),
    .frame_start   (frame_start),
    .locked        (locked),
    .pair_valid    (pair_valid),
    .pair_index    (pair_index),
    .pair_exponent (pair_exponent),
    .start_error   (start_error)
  );

  spe_control #(
    .ACK_STEPS (ACK_STEPS)
  ) u_control (
    .clk                 (clk_core),
    .rst                 (rst_core),
    .scan_en             (scan_en),
    .step                (control_step),
    .engine_rst          (engine_rst),
    .frame_start         (frame_start),
    .locked              (locked),
    .pair_valid          (pair_valid),
    .pair_index          (pair_index),
    .config_p            (config_p),
    .commit_req_c        (commit_req_c),
    .commit_qp_restart_p (commit_qp_restart_p),
    .commit_resync_p     (commit_resync_p),
    .commit_ack_c        (commit_ack_c),
    .drain_busy          (drain_busy),
    .apb_reset_c         (apb_reset_c),
    .reload_wait         (reload_wait),
    .shadow              (shadow),
    .frame_first         (frame_first),
    .frame_dump          (frame_dump),
    .frame_qp_restart    (frame_qp_restart),
    .frame_interval      (frame_interval),
    .frame_load          (frame_load),
    .frame_set           (frame_set),
    .frame_window_start  (frame_window_start),
    .frame_drain         (frame_drain),
    .overrun_event       (overrun_event)
  );

  // power, log and magnitude lanes
  spe_clock_gate u_lane_gate (
    .clk         (clk_core),
    .enable      (lane_step),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  spe_power u_power0 (
    .clk   (lane_clk),
    .in_i  (pair_i0),
    .in_q  (pair_q0),
    .power (power0)
  );

  spe_power u_power1 (
    .clk   (lane_clk),
    .in_i  (pair_i1),
    .in_q  (pair_q1),
    .power (power1)
  );

  spe_log2 #(
    .WIDTH (36)
  ) u_log0 (
    .clk    (lane_clk),
    .value  (power0),
    .offset (log_offset),
    .level  (level0)
  );

  spe_log2 #(
    .WIDTH (36)
  ) u_log1 (
    .clk    (lane_clk),
    .value  (power1),
    .offset (log_offset),
    .level  (level1)
  );

  spe_antilog u_antilog0 (
    .clk       (lane_clk),
    .level     (level0),
    .qp_scale  (qp_scale),
    .magnitude (magnitude0)
  );

  spe_antilog u_antilog1 (
    .clk       (lane_clk),
    .level     (level1),
    .qp_scale  (qp_scale),
    .magnitude (magnitude1)
  );

  // tag alignment and state banks
  spe_state #(
    .POWER_LATENCY    (POWER_LATENCY),
    .LOG_LATENCY      (LOG_LATENCY),
    .ANTILOG_LATENCY  (ANTILOG_LATENCY),
    .DETECTOR_LATENCY (DETECTOR_LATENCY)
  ) u_state (
    .clk                     (clk_core),
    .rst                     (engine_rst),
    .scan_en                 (scan_en),
    .step                    (state_step),
    .pair_valid              (pair_valid),
    .pair_index              (pair_index),
    .pair_exponent           (pair_exponent),
    .frame_first             (frame_first),
    .frame_dump              (frame_dump),
    .frame_qp_restart        (frame_qp_restart),
    .frame_interval          (frame_interval),
    .frame_load              (frame_load),
    .frame_set               (frame_set),
    .frame_window_start      (frame_window_start),
    .frame_drain             (frame_drain),
    .shadow_qp_scale         (shadow.qp_scale),
    .power0                  (power0),
    .power1                  (power1),
    .level0                  (level0),
    .level1                  (level1),
    .log_offset              (log_offset),
    .qp_scale                (qp_scale),
    .hist_pair_valid         (hist_pair_valid),
    .hist_pair_index         (hist_pair_index),
    .hist_frame_set          (hist_frame_set),
    .hist_frame_noread       (hist_frame_noread),
    .hist_frame_window_start (hist_frame_window_start),
    .hist_frame_clear_idle   (hist_frame_clear_idle),
    .hist_frame_drain        (hist_frame_drain),
    .detect_valid            (detect_valid),
    .detect_level0           (detect_level0),
    .detect_level1           (detect_level1),
    .detect_power0           (detect_power0),
    .detect_power1           (detect_power1),
    .detect_exponent         (detect_exponent),
    .detect_state            (detect_state),
    .detect_first_pair       (detect_first_pair),
    .detect_dump             (detect_dump),
    .detect_restart_peak_avg (detect_restart_peak_avg),
    .detect_restart_qp       (detect_restart_qp),
    .detect_interval         (detect_interval),
    .detect_load_config      (detect_load_config),
    .state_out0              (state_out0),
    .state_out1              (state_out1),
    .state_out_valid         (state_out_valid0),
    .bank0_ce                (bank0_ce),
    .bank0_we                (bank0_we),
    .bank0_addr              (bank0_addr),
    .bank0_wdata             (bank0_wdata),
    .bank0_rdata             (bank0_rdata),
    .bank1_ce                (bank1_ce),
    .bank1_we                (bank1_we),
    .bank1_addr              (bank1_addr),
    .bank1_wdata             (bank1_wdata),
    .bank1_rdata             (bank1_rdata)
  );

  spe_sram u_state_bank0 (
    .clk   (clk_core),
    .ce    (bank0_ce),
    .we    (bank0_we),
    .addr  (bank0_addr),
    .wdata (bank0_wdata),
    .rdata (bank0_rdata)
  );

  spe_sram u_state_bank1 (
    .clk   (clk_core),
    .ce    (bank1_ce),
    .we    (bank1_we),
    .addr  (bank1_addr),
    .wdata (bank1_wdata),
    .rdata (bank1_rdata)
  );

  // detectors
  spe_clock_gate u_detector_gate (
    .clk         (clk_core),
    .enable      (state_step | engine_rst),
    .test_enable (scan_en),
    .gated_clk   (detector_clk)
  );

  spe_detector u_detector0 (
    .clk              (detector_clk),
    .rst              (engine_rst),
    .in_valid         (detect_valid),
    .level            (detect_level0),
    .magnitude        (magnitude0),
    .power            (detect_power0),
    .exponent         (detect_exponent),
    .state_in         (detect_state[127:0]),
    .restart_peak_avg (detect_restart_peak_avg),
    .restart_qp       (detect_restart_qp),
    .interval         (detect_interval),
    .load_config      (detect_load_config),
    .avg_shift        (shadow.avg_shift),
    .qp_charge        (shadow.qp_charge),
    .qp_discharge     (shadow.qp_discharge),
    .qp_meter         (shadow.qp_meter),
    .out_valid        (state_out_valid0),
    .state_out        (state_out0)
  );

  spe_detector u_detector1 (
    .clk              (detector_clk),
    .rst              (engine_rst),
    .in_valid         (detect_valid),
    .level            (detect_level1),
    .magnitude        (magnitude1),
    .power            (detect_power1),
    .exponent         (detect_exponent),
    .state_in         (detect_state[255:128]),
    .restart_peak_avg (detect_restart_peak_avg),
    .restart_qp       (detect_restart_qp),
    .interval         (detect_interval),
    .load_config      (detect_load_config),
    .avg_shift        (shadow.avg_shift),
    .qp_charge        (shadow.qp_charge),
    .qp_discharge     (shadow.qp_discharge),
    .qp_meter         (shadow.qp_meter),
    .out_valid        (state_out_valid1),
    .state_out        (state_out1)
  );

  // trace
  spe_clock_gate u_trace_gate (
    .clk         (clk_core),
    .enable      (trace_step),
    .test_enable (scan_en),
    .gated_clk   (trace_clk)
  );

  spe_trace u_trace (
    .clk         (trace_clk),
    .clk_free    (clk_core),
    .step        (trace_step),
    .rst         (engine_rst),
    .in_valid    (detect_valid),
    .dump        (detect_dump),
    .first_pair  (detect_first_pair),
    .qp_restart  (detect_restart_qp),
    .load_config (detect_load_config),
    .qp_scale    (shadow.qp_scale),
    .state       (detect_state),
    .trace_valid (trace_valid),
    .trace_start (trace_start),
    .trace_data  (trace_data)
  );

  // histogram
  spe_hist_merge #(
    .HIST_ROWS (HIST_ROWS)
  ) u_hist_merge (
    .clk                (clk_core),
    .rst                (engine_rst),
    .scan_en            (scan_en),
    .hist_step          (hist_step),
    .pair_valid         (hist_pair_valid),
    .pair_index         (hist_pair_index),
    .level0             (level0),
    .level1             (level1),
    .frame_set          (hist_frame_set),
    .frame_noread       (hist_frame_noread),
    .frame_window_start (hist_frame_window_start),
    .cfg_ref_level      (shadow.ref_level),
    .cfg_row_shift      (shadow.row_shift),
    .column_phase       (column_phase),
    .column             (column),
    .column_set         (column_set),
    .column_noread      (column_noread),
    .column_counts      (column_counts)
  );

  spe_hist_update #(
    .HIST_ROWS (HIST_ROWS)
  ) u_hist_update (
    .clk           (clk_core),
    .rst           (engine_rst),
    .scan_en       (scan_en),
    .hist_step     (hist_step),
    .column_phase  (column_phase),
    .column        (column),
    .column_set    (column_set),
    .column_noread (column_noread),
    .column_counts (column_counts),
    .drain_ce      (drain_ce),
    .drain_we      (drain_we),
    .drain_addr    (drain_addr),
    .drain_set     (drain_set),
    .sram_ce       (sram_ce),
    .sram_we       (sram_we),
    .sram_addr     (sram_addr),
    .sram_wdata    (sram_wdata),
    .sram_rdata    (sram_rdata)
  );

  spe_hist_drain #(
    .HIST_ROWS (HIST_ROWS)
  ) u_hist_drain (
    .clk              (clk_core),
    .rst              (engine_rst),
    .scan_en          (scan_en),
    .drain_step       (drain_step),
    .pair_valid       (hist_pair_valid),
    .pair_index       (hist_pair_index),
    .frame_set        (hist_frame_set),
    .frame_clear_idle (hist_frame_clear_idle),
    .frame_drain      (hist_frame_drain),
    .sram_rdata       (sram_rdata),
    .drain_ce         (drain_ce),
    .drain_we         (drain_we),
    .drain_addr       (drain_addr),
    .drain_set        (drain_set),
    .hist_valid       (hist_valid),
    .hist_last        (hist_last),
    .hist_data        (hist_data),
    .hist_ready       (hist_ready),
    .drain_busy       (drain_busy),
    .drain_done_event (drain_done_event)
  );

  spe_sram u_hist_set0_lo (
    .clk   (clk_core),
    .ce    (sram_ce[0]),
    .we    (sram_we[0]),
    .addr  (sram_addr[0]),
    .wdata (sram_wdata[0]),
    .rdata (sram_rdata[0])
  );

  spe_sram u_hist_set1_lo (
    .clk   (clk_core),
    .ce    (sram_ce[2]),
    .we    (sram_we[2]),
    .addr  (sram_addr[2]),
    .wdata (sram_wdata[2]),
    .rdata (sram_rdata[2])
  );

  if (HIST_ROWS > 32) begin : g_hist_hi
    spe_sram u_hist_set0_hi (
      .clk   (clk_core),
      .ce    (sram_ce[1]),
      .we    (sram_we[1]),
      .addr  (sram_addr[1]),
      .wdata (sram_wdata[1]),
      .rdata (sram_rdata[1])
    );

    spe_sram u_hist_set1_hi (
      .clk   (clk_core),
      .ce    (sram_ce[3]),
      .we    (sram_we[3]),
      .addr  (sram_addr[3]),
      .wdata (sram_wdata[3]),
      .rdata (sram_rdata[3])
    );
  end else begin : g_hist_lo_only
    assign sram_rdata[1] = '0;
    assign sram_rdata[3] = '0;
  end

  // the units declare their latencies, mirrored above for the alignment
  initial begin
    assert (u_power0.LATENCY == POWER_LATENCY);
    assert (u_log0.LATENCY == LOG_LATENCY);
    assert (u_antilog0.LATENCY == ANTILOG_LATENCY);
    assert (u_detector0.LATENCY == DETECTOR_LATENCY);
    assert (u_trace.LATENCY == TRACE_LATENCY);
  end

  // assertions count only from the domain's first reset on, since simulation may start every register
  // at a random value
  bit reset_done = 1'b0;

  always @(posedge clk_core) begin
    if (rst_core) begin
      reset_done <= 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (reset_done && !engine_rst) begin
      assert (state_out_valid0 == state_out_valid1);
    end
  end

endmodule
