module spe_control
  import spe_pkg::*;
#(
  parameter int ACK_STEPS = 16
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        step,
  output logic        engine_rst,
  input  logic        frame_start,
  input  logic        locked,
  input  logic        pair_valid,
  input  logic [8:0]  pair_index,
  input  spe_config_t config_p,
  input  logic        commit_req_c,
  input  logic        commit_qp_restart_p,
  input  logic        commit_resync_p,
  output logic        commit_ack_c,
  input  logic        drain_busy,
  input  logic        apb_reset_c,
  output logic        reload_wait,
  output spe_config_t shadow,
  output logic        frame_first,
  output logic        frame_dump,
  output logic        frame_qp_restart,
  output logic        frame_interval,
  output logic        frame_load,
  output logic        frame_set,
  output logic        frame_window_start,
  output logic        frame_drain,
  output logic        overrun_event
);

  localparam spe_config_t DEFAULTS = '{
    trace_frames: 16'd1,
    hist_frames: 16'd8,
    avg_shift: 5'd4,
    ref_level: 16'h4000,
    row_shift: 4'd8,
    qp_scale: 16'h4000,
    qp_charge: 21'h0BF2AB,
    qp_discharge: 21'h0EE1F3,
    qp_meter: 21'h0CC22E
  };

  typedef enum logic [1:0] {
    IDLE,
    PENDING,
    WAIT,
    DONE
  } commit_state_t;

  commit_state_t commit_state;
  logic          flags_clk;
  logic          shadow_clk;
  logic          control_clk;
  logic          commit_qp_restart;
  logic          commit_resync;
  logic          load_now;
  logic          load_at_frame;
  logic          shadow_load;
  logic          resync_pulse;
  logic [5:0]    ack_count;
  logic          commit_frame;
  logic          frame_begin;
  logic          first_pending;
  logic [5:0]    frame_number;
  logic [15:0]   trace_left;
  logic [15:0]   window_left;
  logic          active_set;
  logic          dump;
  logic          due;
  logic          swap;

  // commit handshake
  assign load_now = commit_resync | ~locked;
  assign load_at_frame = step & frame_start & ~load_now;
  assign shadow_load = (commit_state == PENDING) & commit_req_c & (load_now | load_at_frame);

  always_ff @(posedge clk) begin
    if (rst) begin
      commit_state <= IDLE;
      commit_ack_c <= 1'b0;
    end else begin
      case (commit_state)
        IDLE: begin
          if (commit_req_c) begin
            commit_state <= PENDING;
          end
        end
        PENDING: begin
          if (!commit_req_c) begin
            commit_state <= IDLE;
          end else if (load_now) begin
            commit_state <= DONE;
            commit_ack_c <= 1'b1;
          end else if (load_at_frame) begin
            commit_state <= WAIT;
          end
        end
        WAIT: begin
          if (!commit_req_c) begin
            commit_state <= IDLE;
          end else if (step && ack_count == 6'd0) begin
            commit_state <= DONE;
            commit_ack_c <= 1'b1;
          end
        end
        DONE: begin
          if (!commit_req_c) begin
            commit_state <= IDLE;
            commit_ack_c <= 1'b0;
          end
        end
      endcase
    end
  end

  // steps until the commit frame's first pair has left the last stage with a copy
  always_ff @(posedge clk) begin
    if (shadow_load && load_at_frame) begin
      ack_count <= 6'(ACK_STEPS - 1);
    end else if (step && ack_count != 6'd0) begin
      ack_count <= ack_count - 6'd1;
    end
  end

  // the flags are held with the request, so they are taken once it is seen
  spe_clock_gate u_flags_gate (
    .clk         (clk),
    .enable      ((commit_state == IDLE) & commit_req_c),
    .test_enable (scan_en),
    .gated_clk   (flags_clk)
  );

  always_ff @(posedge flags_clk) begin
    commit_qp_restart <= commit_qp_restart_p;
    commit_resync <= commit_resync_p;
  end

  // shadow registers
  spe_clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (shadow_load | rst),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    if (rst) begin
      shadow <= DEFAULTS;
    end else begin
      shadow <= config_p;
    end
  end

  // after a core reset the shadow registers hold their defaults, so fft_start is ignored until a commit
  // loads; the register block sends the current values as a reload while it sees this flag. During its
  // own reset its registers hold the same defaults, and no reload can come, so that ends the wait too.
  always_ff @(posedge clk) begin
    if (rst) begin
      reload_wait <= 1'b1;
    end else if (shadow_load || apb_reset_c) begin
      reload_wait <= 1'b0;
    end
  end

  // a resync acts as a core reset of the engine for one cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      resync_pulse <= 1'b0;
    end else begin
      resync_pulse <= shadow_load & commit_resync;
    end
  end

  assign engine_rst = rst | resync_pulse;

  // frame selects
  spe_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (step | engine_rst),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  assign frame_begin = step & pair_valid & (pair_index == 9'd0);
  assign dump = ~first_pending & (trace_left == 16'd0);
  assign due = ~first_pending & (window_left == 16'd0);
  assign swap = due & ~drain_busy;

  always_ff @(posedge control_clk) begin
    if (engine_rst) begin
      commit_frame <= 1'b0;
    end else begin
      commit_frame <= shadow_load & load_at_frame;
    end
  end

  always_ff @(posedge control_clk) begin
    if (engine_rst) begin
      first_pending <= 1'b1;
      frame_number <= 6'd0;
    end else if (frame_begin) begin
      first_pending <= 1'b0;
      frame_number <= frame_number + 6'd1;
    end
  end

  always_ff @(posedge control_clk) begin
    if (frame_begin) begin
      if (first_pending || dump) begin
        trace_left <= shadow.trace_frames - 16'd1;
      end else begin
        trace_left <= trace_left - 16'd1;
      end
      if (first_pending || swap) begin
        window_left <= shadow.hist_frames - 16'd1;
      end else if (!due) begin
        window_left <= window_left - 16'd1;
      end
      if (first_pending) begin
        active_set <= 1'b0;
      end else if (swap) begin
        active_set <= ~active_set;
      end
      frame_first <= first_pending;
      frame_dump <= dump;
      frame_qp_restart <= first_pending | (commit_frame & commit_qp_restart);
      frame_interval <= frame_number == 6'd63;
      frame_load <= first_pending | commit_frame;
      frame_set <= first_pending ? 1'b0 : active_set ^ swap;
      frame_window_start <= first_pending | swap;
      frame_drain <= swap;
    end
  end

  // one cycle per waiting frame
  always_ff @(posedge clk) begin
    if (rst) begin
      overrun_event <= 1'b0;
    end else begin
      overrun_event <= frame_begin & due & drain_busy;
    end
  end

endmodule
