module spe_cdc (
  input  logic       clk_core,
  input  logic       rst_core,
  input  logic       pclk,
  input  logic       rst_apb,
  input  logic       commit_req_p,
  output logic       commit_ack_p,
  output logic       commit_req_c,
  input  logic       commit_ack_c,
  input  logic [2:0] event_c,
  output logic [2:0] event_p,
  input  logic       locked_c,
  output logic       locked_p,
  output logic       core_reset_p,
  input  logic       reload_wait_c,
  output logic       reload_wait_p,
  output logic       apb_reset_c
);

  logic       core_reset_held;
  logic       core_reset_seen;
  logic [2:0] event_req_c;
  logic [2:0] event_req_synced;
  logic [2:0] event_ack_p;
  logic [2:0] event_ack_c;

  // apb to core
  spe_sync u_apb_reset_sync (
    .clk (clk_core),
    .rst (1'b0),
    .d   (rst_apb),
    .q   (apb_reset_c)
  );

  spe_sync u_commit_req_sync (
    .clk (clk_core),
    .rst (1'b0),
    .d   (commit_req_p),
    .q   (commit_req_c)
  );

  spe_sync #(
    .WIDTH (3)
  ) u_event_ack_sync (
    .clk (clk_core),
    .rst (1'b0),
    .d   (event_ack_p),
    .q   (event_ack_c)
  );

  // core to apb
  // a core reset can be shorter than a pclk cycle, so its state is held until the apb side has
  // seen it. A missed core reset would leave the core on default settings with no reload.
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      core_reset_held <= 1'b1;
    end else if (core_reset_seen) begin
      core_reset_held <= 1'b0;
    end
  end

  spe_sync u_core_reset_sync (
    .clk (pclk),
    .rst (1'b0),
    .d   (core_reset_held),
    .q   (core_reset_p)
  );

  spe_sync u_core_reset_seen_sync (
    .clk (clk_core),
    .rst (1'b0),
    .d   (core_reset_p),
    .q   (core_reset_seen)
  );

  spe_sync u_reload_wait_sync (
    .clk (pclk),
    .rst (1'b0),
    .d   (reload_wait_c),
    .q   (reload_wait_p)
  );

  spe_sync u_locked_sync (
    .clk (pclk),
    .rst (1'b0),
    .d   (locked_c),
    .q   (locked_p)
  );

  spe_sync u_commit_ack_sync (
    .clk (pclk),
    .rst (1'b0),
    .d   (commit_ack_c),
    .q   (commit_ack_p)
  );

  // event handshakes, request side
  // an event that meets a handshake in progress is merged into it, and none is raised while the
  // apb side is in reset, so that its registers come out of reset with no event pending
  always_ff @(posedge clk_core) begin
    if (rst_core || apb_reset_c) begin
      event_req_c <= '0;
    end else begin
      event_req_c <= (event_req_c | event_c) & ~event_ack_c;
    end
  end

  // event handshakes, acknowledge side
  // this synchroniser is reset with the apb side, so that a request withdrawn during an apb reset
  // cannot reach the status bits after it
  spe_sync #(
    .WIDTH (3)
  ) u_event_req_sync (
    .clk (pclk),
    .rst (rst_apb),
    .d   (event_req_c),
    .q   (event_req_synced)
  );

  always_ff @(posedge pclk) begin
    if (rst_apb) begin
      event_ack_p <= '0;
    end else begin
      event_ack_p <= event_req_synced;
    end
  end

  assign event_p = event_req_synced & ~event_ack_p;

endmodule
