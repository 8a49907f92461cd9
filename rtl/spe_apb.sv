module spe_apb
  import spe_pkg::*;
#(
  parameter int HIST_ROWS = 64
) (
  input  logic              pclk,
  input  logic              rst,
  /* verilator lint_off UNUSEDSIGNAL */
  // registers are 32-bit words, and no field reaches above bit 20
  input  logic [11:0]       paddr,
  input  logic              psel,
  input  logic              penable,
  input  logic              pwrite,
  input  logic [31:0]       pwdata,
  input  logic [3:0]        pstrb,
  // the register map ignores the protection type
  input  logic [2:0]        pprot,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]       prdata,
  output logic              pready,
  output logic              pslverr,
  output logic              irq,
  output spe_config_t       config_p,
  output logic              commit_req_p,
  output logic              commit_qp_restart_p,
  output logic              commit_resync_p,
  input  logic              commit_ack_p,
  input  logic              core_reset_p,
  input  logic              reload_wait_p,
  input  logic              locked_p,
  input  logic [2:0]        event_p
);

  localparam int SHORTEST_WINDOW = HIST_ROWS / 16 + 1;

  // word addresses
  localparam logic [9:0] ID = 10'd0;
  localparam logic [9:0] CTRL = 10'd1;
  localparam logic [9:0] STATUS = 10'd2;
  localparam logic [9:0] IRQ_ENABLE = 10'd3;
  localparam logic [9:0] TRACE_FRAMES = 10'd4;
  localparam logic [9:0] HIST_FRAMES = 10'd5;
  localparam logic [9:0] AVG_SHIFT = 10'd6;
  localparam logic [9:0] REF_LEVEL = 10'd7;
  localparam logic [9:0] ROW_SHIFT = 10'd8;
  localparam logic [9:0] QP_SCALE = 10'd9;
  localparam logic [9:0] QP_CHARGE = 10'd10;
  localparam logic [9:0] QP_DISCHARGE = 10'd11;
  localparam logic [9:0] QP_METER = 10'd12;
  localparam logic [9:0] START_ERRORS = 10'd13;
  localparam logic [9:0] PARAMS = 10'd14;

  logic [9:0]  word;
  logic [20:0] byte_mask;
  logic        config_write;
  logic        reset_tail;
  logic        access;
  logic        write;
  logic        config_word;
  logic        commit_bit;
  logic        address_error;
  logic        busy_error;
  logic        commit_error;
  logic        config_valid;
  logic        commit_busy;
  logic        commit_accept;
  logic        commit_refuse;
  logic        reload_wanted;
  logic        reload_start;
  logic        reload_blocked;
  logic        reload_blocked_seen;
  logic        commit_start;
  logic        config_reset;
  logic        handshake_busy;
  logic        ack_seen;
  logic [3:0]  status_flags;
  logic [3:0]  status_set;
  logic [3:0]  status_clear;
  logic [3:0]  irq_enable;
  logic [7:0]  start_errors;
  logic [7:0]  start_errors_base;

  // access decode
  assign word = paddr[11:2];
  assign byte_mask = {{5{pstrb[2]}}, {8{pstrb[1]}}, {8{pstrb[0]}}};
  assign pready = ~(rst | reset_tail);
  assign access = psel & penable & pready;
  assign write = access & pwrite;
  assign config_word = (word >= TRACE_FRAMES) & (word <= QP_METER);
  assign commit_bit = pwrite & (word == CTRL) & pstrb[0] & pwdata[0];

  // error responses
  assign address_error = word > PARAMS;
  assign busy_error = commit_busy & pwrite & config_word;
  assign commit_error = commit_bit & (commit_busy | ~config_valid);
  assign pslverr = access & (address_error | busy_error | commit_error);

  // commit control
  assign config_valid = (config_p.trace_frames != 16'd0) & (config_p.hist_frames >= 16'(SHORTEST_WINDOW));
  assign reload_wanted = reload_wait_p & ~core_reset_p;
  assign commit_busy = handshake_busy | (reload_wanted & config_valid);
  assign commit_accept = access & commit_bit & ~commit_busy & config_valid;
  assign commit_refuse = access & commit_bit & ~commit_busy & ~config_valid;
  assign reload_start = reload_wanted & ~handshake_busy & config_valid;
  assign reload_blocked = reload_wanted & ~handshake_busy & ~config_valid;
  assign commit_start = commit_accept | reload_start;
  assign config_write = write & ~commit_busy;

  // four-phase request: wait for the acknowledge to be low, raise the request, drop it on the
  // acknowledge, then wait for the acknowledge to fall
  always_ff @(posedge pclk) begin
    if (rst) begin
      handshake_busy <= 1'b0;
      commit_req_p <= 1'b0;
      ack_seen <= 1'b0;
    end else begin
      if (commit_start) begin
        handshake_busy <= 1'b1;
      end else if (ack_seen && !commit_ack_p) begin
        handshake_busy <= 1'b0;
      end

      if (handshake_busy && !commit_req_p && !ack_seen && !commit_ack_p) begin
        commit_req_p <= 1'b1;
      end else if (commit_req_p && commit_ack_p) begin
        commit_req_p <= 1'b0;
      end

      if (commit_req_p && commit_ack_p) begin
        ack_seen <= 1'b1;
      end else if (!commit_ack_p) begin
        ack_seen <= 1'b0;
      end
    end
  end

  // a core reset returns the shadow registers to their defaults, and the core then waits for a commit:
  // the register values are sent as a reload while it waits, unless a commit in flight has loaded since.
  // Values that a commit would refuse are not sent, and CONFIG_ERROR is raised once for them.
  always_ff @(posedge pclk) begin
    if (rst) begin
      reload_blocked_seen <= 1'b0;
    end else begin
      reload_blocked_seen <= reload_blocked;
    end
  end

  // reset ordering
  // an apb reset withdraws a waiting request one cycle before the configuration returns to its
  // defaults, so the core loads all of a commit or none of it. reset_tail gives the second cycle
  // when the synchronised reset lasts only one, and holds pready low with it.
  always_ff @(posedge pclk) begin
    reset_tail <= rst & commit_req_p;
  end

  assign config_reset = (rst & ~commit_req_p) | reset_tail;

  // configuration registers and commit flags
  always_ff @(posedge pclk) begin
    if (config_reset) begin
      config_p.trace_frames <= 16'd1;
      config_p.hist_frames <= 16'd8;
      config_p.avg_shift <= 5'd4;
      config_p.ref_level <= 16'h4000;
      config_p.row_shift <= 4'd8;
      config_p.qp_scale <= 16'h4000;
      config_p.qp_charge <= 21'h0BF2AB;
      config_p.qp_discharge <= 21'h0EE1F3;
      config_p.qp_meter <= 21'h0CC22E;
      commit_qp_restart_p <= 1'b0;
      commit_resync_p <= 1'b0;
    end else begin
      if (config_write && word == TRACE_FRAMES) begin
        config_p.trace_frames <= (config_p.trace_frames & ~byte_mask[15:0]) | (pwdata[15:0] & byte_mask[15:0]);
      end
      if (config_write && word == HIST_FRAMES) begin
        config_p.hist_frames <= (config_p.hist_frames & ~byte_mask[15:0]) | (pwdata[15:0] & byte_mask[15:0]);
      end
      if (config_write && word == AVG_SHIFT && pstrb[0]) begin
        config_p.avg_shift <= pwdata[4:0];
      end
      if (config_write && word == REF_LEVEL) begin
        config_p.ref_level <= (config_p.ref_level & ~byte_mask[15:0]) | (pwdata[15:0] & byte_mask[15:0]);
      end
      if (config_write && word == ROW_SHIFT && pstrb[0]) begin
        config_p.row_shift <= pwdata[3:0];
      end
      if (config_write && word == QP_SCALE) begin
        config_p.qp_scale <= (config_p.qp_scale & ~byte_mask[15:0]) | (pwdata[15:0] & byte_mask[15:0]);
      end
      if (config_write && word == QP_CHARGE) begin
        config_p.qp_charge <= (config_p.qp_charge & ~byte_mask[20:0]) | (pwdata[20:0] & byte_mask[20:0]);
      end
      if (config_write && word == QP_DISCHARGE) begin
        config_p.qp_discharge <= (config_p.qp_discharge & ~byte_mask[20:0]) | (pwdata[20:0] & byte_mask[20:0]);
      end
      if (config_write && word == QP_METER) begin
        config_p.qp_meter <= (config_p.qp_meter & ~byte_mask[20:0]) | (pwdata[20:0] & byte_mask[20:0]);
      end

      // a reload restarts quasi-peak, so that QP_SCALE is in use again after the core reset
      if (commit_start) begin
        commit_qp_restart_p <= pwdata[1] | ~commit_accept;
        commit_resync_p <= pwdata[2] & commit_accept;
      end
    end
  end

  // status and interrupt
  assign status_set = {event_p[2], commit_refuse | (reload_blocked & ~reload_blocked_seen), event_p[1], event_p[0]};
  assign status_clear = (write && word == STATUS && pstrb[1]) ? pwdata[11:8] : 4'd0;
  assign start_errors_base = status_clear[0] ? 8'd0 : start_errors;

  // a new event wins over a clear in the same cycle
  always_ff @(posedge pclk) begin
    if (rst) begin
      status_flags <= 4'd0;
      start_errors <= 8'd0;
      irq_enable <= 4'd0;
    end else begin
      status_flags <= (status_flags & ~status_clear) | status_set;
      if (event_p[0] && start_errors_base != 8'hFF) begin
        start_errors <= start_errors_base + 8'd1;
      end else begin
        start_errors <= start_errors_base;
      end
      if (write && word == IRQ_ENABLE && pstrb[1]) begin
        irq_enable <= pwdata[11:8];
      end
    end
  end

  assign irq = |(status_flags & irq_enable);

  // read data
  always_comb begin
    case (word)
      ID:           prdata = 32'h5350_4501;
      CTRL:         prdata = {29'd0, commit_resync_p & handshake_busy, commit_qp_restart_p & handshake_busy, commit_busy};
      STATUS:       prdata = {20'd0, status_flags, 5'd0, locked_p, core_reset_p, commit_busy};
      IRQ_ENABLE:   prdata = {20'd0, irq_enable, 8'd0};
      TRACE_FRAMES: prdata = {16'd0, config_p.trace_frames};
      HIST_FRAMES:  prdata = {16'd0, config_p.hist_frames};
      AVG_SHIFT:    prdata = {27'd0, config_p.avg_shift};
      REF_LEVEL:    prdata = {16'd0, config_p.ref_level};
      ROW_SHIFT:    prdata = {28'd0, config_p.row_shift};
      QP_SCALE:     prdata = {16'd0, config_p.qp_scale};
      QP_CHARGE:    prdata = {11'd0, config_p.qp_charge};
      QP_DISCHARGE: prdata = {11'd0, config_p.qp_discharge};
      QP_METER:     prdata = {11'd0, config_p.qp_meter};
      START_ERRORS: prdata = {24'd0, start_errors};
      PARAMS:       prdata = {24'd0, 8'(HIST_ROWS)};
      default:      prdata = 32'd0;
    endcase
  end

endmodule
