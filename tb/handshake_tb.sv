`timescale 1ns/1ps

module handshake_tb;

  localparam int PAIRS = 512;
  localparam int MAX_REPORTS = 12;

  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] IRQ_ENABLE = 12'h00C;
  localparam logic [11:0] TRACE_FRAMES = 12'h010;
  localparam logic [11:0] HIST_FRAMES = 12'h014;
  localparam logic [11:0] START_ERRORS = 12'h034;

  localparam int COMMIT_BUSY = 0;
  localparam int CORE_RESET = 1;
  localparam int LOCKED = 2;
  localparam int START_ERROR = 8;
  localparam int CONFIG_ERROR = 10;

  logic clk_core;
  logic rst_core_n;
  logic fft_valid;
  logic fft_start;
  logic [4:0] fft_exponent;
  logic [17:0] fft_i0;
  logic [17:0] fft_q0;
  logic [17:0] fft_i1;
  logic [17:0] fft_q1;
  logic trace_valid;
  logic trace_start;
  logic [95:0] trace_data;
  logic hist_valid;
  logic hist_ready;
  logic hist_last;
  logic [63:0] hist_data;
  logic pclk;
  logic presetn;
  logic [11:0] paddr;
  logic psel;
  logic penable;
  logic pwrite;
  logic [31:0] pwdata;
  logic [3:0] pstrb;
  logic [2:0] pprot;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic irq;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  tignish_spe dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .fft_valid(fft_valid),
    .fft_start(fft_start),
    .fft_exponent(fft_exponent),
    .fft_i0(fft_i0),
    .fft_q0(fft_q0),
    .fft_i1(fft_i1),
    .fft_q1(fft_q1),
    .trace_valid(trace_valid),
    .trace_start(trace_start),
    .trace_data(trace_data),
    .hist_valid(hist_valid),
    .hist_ready(hist_ready),
    .hist_last(hist_last),
    .hist_data(hist_data),
    .pclk(pclk),
    .presetn(presetn),
    .paddr(paddr),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .pwdata(pwdata),
    .pstrb(pstrb),
    .pprot(pprot),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .irq(irq),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  string test_name;
  string label;
  real period_ns;
  real pclk_period_ns;
  real pclk_offset_ns;
  int request_latency;
  int pclk_edges;
  int core_edges;
  int first_spacing;
  int last_spacing;
  int phases;
  bit expect_commit_served;
  int errors;

  // clocks
  initial begin
    clk_core = 1'b0;
    #(0.001);
    forever begin
      #(period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  initial begin
    pclk = 1'b0;
    #(0.001);
    #(pclk_offset_ns);
    forever begin
      #(pclk_period_ns / 2.0);
      pclk = ~pclk;
    end
  end

  // edge times in ps, indexed by edge number
  longint core_times [$];
  longint pclk_times [$];

  // $realtime is taken into a variable first, because Verilator rounds it to the time unit inside a product
  function automatic longint now_ps();
    real now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  function automatic int first_core_after(input longint time_ps);
    int low;
    int high;
    low = 0;
    high = core_times.size();
    while (low < high) begin
      int middle;
      middle = (low + high) / 2;
      if (core_times[middle] > time_ps) begin
        high = middle;
      end
      else begin
        low = middle + 1;
      end
    end
    return low;
  endfunction

  function automatic int first_pclk_after(input longint time_ps);
    int low;
    int high;
    low = 0;
    high = pclk_times.size();
    while (low < high) begin
      int middle;
      middle = (low + high) / 2;
      if (pclk_times[middle] > time_ps) begin
        high = middle;
      end
      else begin
        low = middle + 1;
      end
    end
    return low;
  endfunction

  // the n-th edge strictly after a time; both clocks are periodic to the ps from their first edge, so edges
  // ahead can be planned
  longint core_ps;
  longint pclk_ps;

  function automatic longint core_edge_after(input longint time_ps, input int n);
    longint index;
    index = time_ps < core_times[0] ? 0 : (time_ps - core_times[0]) / core_ps + 1;
    return core_times[0] + (index + n - 1) * core_ps;
  endfunction

  function automatic longint pclk_edge_after(input longint time_ps, input int n);
    longint index;
    index = time_ps < pclk_times[0] ? 0 : (time_ps - pclk_times[0]) / pclk_ps + 1;
    return pclk_times[0] + (index + n - 1) * pclk_ps;
  endfunction

  // time from the last pclk edge, and from the last clk_core edge
  function automatic longint pclk_phase(input longint time_ps);
    return (time_ps - pclk_times[0]) % pclk_ps;
  endfunction

  function automatic longint core_phase(input longint time_ps);
    return (time_ps - core_times[0]) % core_ps;
  endfunction

  function automatic bit in_window(input longint phase_ps, input longint low_ps, input longint width_ps,
                                   input longint period_ps);
    return (phase_ps - low_ps + 2 * period_ps) % period_ps < width_ps;
  endfunction

  task automatic wait_until(input longint time_ps);
    longint now;
    now = now_ps();
    if (time_ps > now) begin
      #(real'(time_ps - now) / 1000.0);
    end
  endtask

  // a pclk edge whose phase after the last clk_core edge lies in a window
  task automatic wait_pclk_phase(input longint low_ps, input longint width_ps);
    int polls;
    polls = 0;
    do begin
      @(posedge pclk);
      polls++;
    end while (!in_window(core_phase(now_ps()), low_ps, width_ps, core_ps) && polls < 400);
  endtask

  task automatic report_error(input string message);
    errors++;
    if (errors <= MAX_REPORTS) begin
      $display("%s: ERROR at %0.3f ns: %s", label, $realtime, message);
    end
  endtask

  // a run's closing checks are printed whatever came before
  task automatic report_summary_error(input string message);
    errors++;
    $display("%s: ERROR: %s", label, message);
  endtask

  // stream driver
  // inputs change on the falling edge of clk_core, so the edge that samples a pair is the next rising one.
  // The stream stops before pair hold_at unless that is negative, and start_at adds fft_start to pairs.
  bit stream_on;
  bit start_every_frame;
  int hold_at;
  bit start_at [int];
  int sent;
  int driven_pair;
  int last_pair;
  int last_pair_edge;
  int wrong_starts [$];
  int pair_starts [$];
  int trace_starts [$];
  int hist_first;
  int hist_beats;
  int drain_ends [$];

  // signals read inside the design: the shadow loads and accepted commits by the edge that takes them, the
  // rest by the edge that changed them (see below)
  bit request_after [$];
  bit acknowledge_after [$];
  int held_changes [$];
  int commit_request_rises [$];
  int commit_ack_rises [$];
  int shadow_loads [$];
  int flag_rises [$];
  int core_reset_changes [$];
  int locked_changes [$];
  int busy_rises [$];
  int busy_falls [$];
  int commit_accepts [$];
  bit held_before;
  bit commit_request_before;
  bit commit_ack_before;
  bit flag_before;
  bit core_reset_before;
  bit locked_before;
  bit busy_now_before;

  // held synchroniser stages (see below)
  localparam int NO_SYNC = -1;
  localparam int CORE_RESET_SYNC = 0;
  localparam int RELOAD_WAIT_SYNC = 1;
  localparam int LOCKED_SYNC = 2;
  localparam int CORE_RESET_SEEN_SYNC = 3;
  localparam int COMMIT_REQ_SYNC = 4;
  int hold_sync;
  bit hold_armed;
  bit hold_active;
  bit hold_core_active;
  longint hold_forced_ps;
  int hold_edges [$];

  initial begin
    fft_valid = 1'b0;
    fft_start = 1'b0;
    fft_exponent = '0;
    fft_i0 = '0;
    fft_q0 = '0;
    fft_i1 = '0;
    fft_q1 = '0;
    stream_on = 0;
    hold_at = -1;
    sent = 0;
    forever begin
      @(negedge clk_core);
      if (stream_on && (hold_at < 0 || sent < hold_at)) begin
        fft_valid <= 1'b1;
        fft_start <= sent == 0 || (start_every_frame && sent % PAIRS == 0) || start_at.exists(sent);
        fft_i0 <= 18'(sent * 37);
        fft_q0 <= 18'(sent * 11);
        fft_i1 <= 18'(sent * 5);
        fft_q1 <= 18'(sent * 23);
        driven_pair <= sent;
        sent++;
      end
      else begin
        fft_valid <= 1'b0;
        fft_start <= 1'b0;
      end
    end
  end

  // a pair taken at the clk_core edge at the given time, while the stream is held before it
  task automatic take_pair_at(input longint edge_ps, input bit start);
    wait_until(edge_ps - core_ps / 2 - 100);
    if (start) begin
      start_at[hold_at] = 1;
    end
    hold_at++;
  endtask

  // edge monitors
  always @(posedge clk_core) begin
    core_times.push_back(now_ps());
    if (fft_valid === 1'b1) begin
      last_pair = driven_pair;
      last_pair_edge = core_times.size() - 1;
    end
    if (fft_valid === 1'b1 && fft_start === 1'b1) begin
      if (driven_pair % PAIRS == 0) begin
        pair_starts.push_back(core_times.size() - 1);
      end
      else begin
        wrong_starts.push_back(core_times.size() - 1);
      end
    end
    if (trace_valid === 1'b1 && trace_start === 1'b1) begin
      trace_starts.push_back(core_times.size() - 1);
    end
    if (dut.u_control.shadow_load === 1'b1) begin
      shadow_loads.push_back(core_times.size() - 1);
    end
    if (hist_valid === 1'b1 && hist_ready === 1'b1) begin
      if (hist_first < 0) begin
        hist_first = core_times.size() - 1;
      end
      hist_beats++;
      if (hist_last === 1'b1) begin
        drain_ends.push_back(hist_beats);
        hist_beats = 0;
      end
    end

    // a hold on a synchroniser into clk_core is released just after the edge, as in pclk below
    if (hold_core_active && now_ps() > hold_forced_ps) begin
      hold_core_active = 0;
      hold_edges.push_back(core_times.size() - 1);
      #0.1;
      release dut.u_cdc.u_core_reset_seen_sync.first_stage;
      release dut.u_cdc.u_commit_req_sync.first_stage;
    end
  end

  // The start error request, COMMIT_BUSY, the reload's start and the set term of CONFIG_ERROR are read inside
  // the design. The request edges check the latency that the merge rule starts from, COMMIT_BUSY is only
  // printed, and the reload's start and the set term are checked in the core reset order runs. A change is
  // seen at the edge after the one that made it. The set term is counted rather than the flag's rises,
  // because a second set while the flag is still 1 shows no rise.
  int request_rises [$];
  bit request_before;
  int busy_changes [$];
  bit busy_before;
  int reload_starts [$];
  int config_error_sets [$];

  always @(negedge clk_core) begin
    if (dut.u_cdc.event_req_c[0] === 1'b1 && !request_before) begin
      request_rises.push_back(core_times.size() - 1);
    end
    request_before = dut.u_cdc.event_req_c[0] === 1'b1;
  end

  always @(posedge pclk) begin
    pclk_times.push_back(now_ps());
    if ((dut.u_apb.commit_busy === 1'b1) != busy_before) begin
      busy_changes.push_back(pclk_times.size() - 1);
    end
    busy_before = dut.u_apb.commit_busy === 1'b1;
    if (dut.u_apb.reload_start === 1'b1) begin
      reload_starts.push_back(pclk_times.size() - 1);
    end
    if (dut.u_apb.status_set[2] === 1'b1 && dut.u_apb.rst !== 1'b1) begin
      config_error_sets.push_back(pclk_times.size() - 1);
    end
    if (dut.u_apb.commit_accept === 1'b1) begin
      commit_accepts.push_back(pclk_times.size() - 1);
    end

    // a hold is released just after the edge, and only after an edge later than the change
    if (hold_active && now_ps() > hold_forced_ps) begin
      hold_active = 0;
      hold_edges.push_back(pclk_times.size() - 1);
      #0.1;
      release dut.u_cdc.u_core_reset_sync.first_stage;
      release dut.u_cdc.u_reload_wait_sync.first_stage;
      release dut.u_cdc.u_locked_sync.first_stage;
    end
  end

  // More signals read inside the design, for the later runs. Each list holds the edges that changed the
  // signal, found at the next falling edge: the start error handshake after every clk_core edge, the core
  // reset held for the register block, the commit handshake in clk_core, and in pclk the START_ERROR flag,
  // the synchronised core reset and lock, and COMMIT_BUSY. The names exist in both versions.
  always @(negedge clk_core) begin
    request_after.push_back(dut.u_cdc.event_req_c[0] === 1'b1);
    acknowledge_after.push_back(dut.u_cdc.event_ack_c[0] === 1'b1);
    if ((dut.u_cdc.core_reset_held === 1'b1) != held_before) begin
      held_changes.push_back(core_times.size() - 1);
    end
    held_before = dut.u_cdc.core_reset_held === 1'b1;
    if (dut.u_cdc.commit_req_c === 1'b1 && !commit_request_before) begin
      commit_request_rises.push_back(core_times.size() - 1);
    end
    commit_request_before = dut.u_cdc.commit_req_c === 1'b1;
    if (dut.u_cdc.commit_ack_c === 1'b1 && !commit_ack_before) begin
      commit_ack_rises.push_back(core_times.size() - 1);
    end
    commit_ack_before = dut.u_cdc.commit_ack_c === 1'b1;
  end

  always @(negedge pclk) begin
    if (dut.u_apb.status_flags[0] === 1'b1 && !flag_before) begin
      flag_rises.push_back(pclk_times.size() - 1);
    end
    flag_before = dut.u_apb.status_flags[0] === 1'b1;
    if ((dut.u_cdc.u_core_reset_sync.q === 1'b1) != core_reset_before) begin
      core_reset_changes.push_back(pclk_times.size() - 1);
    end
    core_reset_before = dut.u_cdc.u_core_reset_sync.q === 1'b1;
    if ((dut.u_cdc.u_locked_sync.q === 1'b1) != locked_before) begin
      locked_changes.push_back(pclk_times.size() - 1);
    end
    locked_before = dut.u_cdc.u_locked_sync.q === 1'b1;
    if ((dut.u_apb.commit_busy === 1'b1) != busy_now_before) begin
      if (dut.u_apb.commit_busy === 1'b1) begin
        busy_rises.push_back(pclk_times.size() - 1);
      end
      else begin
        busy_falls.push_back(pclk_times.size() - 1);
      end
    end
    busy_now_before = dut.u_apb.commit_busy === 1'b1;
  end

  // the first entry of a list at or after an edge, or -1
  function automatic int first_from(input int edges [$], input int from);
    foreach (edges[n]) begin
      if (edges[n] >= from) begin
        return edges[n];
      end
    end
    return -1;
  endfunction

  // A late arrival on one crossing: the first stage of the chosen synchroniser keeps its old value across
  // the first pclk edge after its input changes. The hold is armed for one change, and the edge monitor
  // releases it.
  always @(dut.u_cdc.u_core_reset_sync.d) begin
    if (hold_armed && hold_sync == CORE_RESET_SYNC) begin
      if (dut.u_cdc.u_core_reset_sync.d === 1'b1) begin
        force dut.u_cdc.u_core_reset_sync.first_stage = 1'b0;
      end
      else begin
        force dut.u_cdc.u_core_reset_sync.first_stage = 1'b1;
      end
      hold_armed = 0;
      hold_active = 1;
      hold_forced_ps = now_ps();
    end
  end

  always @(dut.u_cdc.u_reload_wait_sync.d) begin
    if (hold_armed && hold_sync == RELOAD_WAIT_SYNC) begin
      if (dut.u_cdc.u_reload_wait_sync.d === 1'b1) begin
        force dut.u_cdc.u_reload_wait_sync.first_stage = 1'b0;
      end
      else begin
        force dut.u_cdc.u_reload_wait_sync.first_stage = 1'b1;
      end
      hold_armed = 0;
      hold_active = 1;
      hold_forced_ps = now_ps();
    end
  end

  always @(dut.u_cdc.u_locked_sync.d) begin
    if (hold_armed && hold_sync == LOCKED_SYNC) begin
      if (dut.u_cdc.u_locked_sync.d === 1'b1) begin
        force dut.u_cdc.u_locked_sync.first_stage = 1'b0;
      end
      else begin
        force dut.u_cdc.u_locked_sync.first_stage = 1'b1;
      end
      hold_armed = 0;
      hold_active = 1;
      hold_forced_ps = now_ps();
    end
  end

  // the two synchronisers into clk_core on the reload's way, held across the first clk_core edge after the change
  always @(dut.u_cdc.u_core_reset_seen_sync.d) begin
    if (hold_armed && hold_sync == CORE_RESET_SEEN_SYNC) begin
      if (dut.u_cdc.u_core_reset_seen_sync.d === 1'b1) begin
        force dut.u_cdc.u_core_reset_seen_sync.first_stage = 1'b0;
      end
      else begin
        force dut.u_cdc.u_core_reset_seen_sync.first_stage = 1'b1;
      end
      hold_armed = 0;
      hold_core_active = 1;
      hold_forced_ps = now_ps();
    end
  end

  always @(dut.u_cdc.u_commit_req_sync.d) begin
    if (hold_armed && hold_sync == COMMIT_REQ_SYNC) begin
      if (dut.u_cdc.u_commit_req_sync.d === 1'b1) begin
        force dut.u_cdc.u_commit_req_sync.first_stage = 1'b0;
      end
      else begin
        force dut.u_cdc.u_commit_req_sync.first_stage = 1'b1;
      end
      hold_armed = 0;
      hold_core_active = 1;
      hold_forced_ps = now_ps();
    end
  end

  function automatic string sync_name(input int sync);
    case (sync)
      CORE_RESET_SYNC: return "u_core_reset_sync";
      RELOAD_WAIT_SYNC: return "u_reload_wait_sync";
      LOCKED_SYNC: return "u_locked_sync";
      CORE_RESET_SEEN_SYNC: return "u_core_reset_seen_sync";
      COMMIT_REQ_SYNC: return "u_commit_req_sync";
      default: return "no synchroniser";
    endcase
  endfunction

  // apb
  int access_edge;
  logic access_error;

  // the register block's view in the access cycle, read inside the design with prdata
  logic access_core_reset;
  logic access_busy;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            input logic [3:0] strobe, output logic [31:0] read_data, output logic error);
    int waited;
    @(negedge pclk);
    psel <= 1'b1;
    penable <= 1'b0;
    pwrite <= write;
    paddr <= address;
    pwdata <= write ? data : 32'h0;
    pstrb <= write ? strobe : 4'b0000;
    @(negedge pclk);
    penable <= 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (pready !== 1'b1 && waited < 64);
    if (pready !== 1'b1) begin
      report_error($sformatf("access to %h got no pready", address));
    end
    read_data = prdata;
    error = pslverr;
    access_core_reset = dut.u_apb.core_reset_p;
    access_busy = dut.u_apb.commit_busy;
    access_error = pslverr;
    // the edge's number from its time, since the edge monitor may not have counted it yet
    access_edge = int'((now_ps() - pclk_times[0]) / pclk_ps);
    psel <= 1'b0;
    penable <= 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] value);
    logic error;
    apb_access(0, address, '0, 4'b0000, value, error);
    if (error !== 1'b0) begin
      report_error($sformatf("read of %h got pslverr %b", address, error));
    end
  endtask

  task automatic apb_write_strobe(input logic [11:0] address, input logic [31:0] value, input logic [3:0] strobe,
                                  input bit expected_error);
    logic [31:0] unused;
    logic error;
    apb_access(1, address, value, strobe, unused, error);
    if (error !== expected_error) begin
      report_error($sformatf("write of %h to %h got pslverr %b, expected %b", value, address, error,
                             expected_error));
    end
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] value, input bit expected_error);
    apb_write_strobe(address, value, 4'b1111, expected_error);
  endtask

  task automatic core_ticks(input int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic wait_pair(input int pair);
    while (sent < pair) begin
      @(negedge clk_core);
    end
  endtask

  // power-up: the register block leaves reset first, so that the core's reset end is followed by a reload
  task automatic power_up();
    logic [31:0] status;
    int polls;
    rst_core_n = 1'b0;
    presetn = 1'b0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
    pstrb = '0;
    pprot = '0;
    hist_ready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
    repeat (4) @(negedge pclk);
    presetn <= 1'b1;
    repeat (4) @(negedge pclk);
    @(negedge clk_core);
    rst_core_n <= 1'b1;
    core_ticks(100);
    polls = 0;
    do begin
      apb_read(STATUS, status);
      polls++;
    end while ((status[COMMIT_BUSY] !== 1'b0 || status[CORE_RESET] !== 1'b0) && polls < 40);
    if (status[COMMIT_BUSY] !== 1'b0 || status[CORE_RESET] !== 1'b0) begin
      report_error($sformatf("STATUS %h after power-up, the reload did not end", status));
    end
  endtask

  // run 1: two start errors at a known spacing, counted once or twice
  int trials;
  int mismatches;
  int request_mismatches;
  int merged_count [int];
  int counted_count [int];
  int merged_max;
  int counted_min;
  int bound_min;
  int bound_max;
  int edge_counted;
  int edge_merged;
  int bound_trials [int];
  int spacings [$];
  localparam int FAR_SPACINGS [5] = '{52, 60, 70, 100, 200};

  task automatic lock_engine();
    logic [31:0] status;
    int polls;
    start_every_frame = 1;
    hold_at = -1;
    start_at.delete();
    sent = 0;
    stream_on = 1;
    polls = 0;
    do begin
      apb_read(STATUS, status);
      polls++;
    end while (status[LOCKED] !== 1'b1 && polls < 40);
    if (status[LOCKED] !== 1'b1) begin
      report_error($sformatf("the engine did not lock, STATUS %h", status));
    end
    if (pair_starts.size() == 0) begin
      report_error("no fft_start at pair 0 was sampled");
    end
  endtask

  task automatic clear_start_errors();
    logic [31:0] status;
    logic [31:0] count;
    apb_write(STATUS, 32'h100, 0);
    apb_read(STATUS, status);
    apb_read(START_ERRORS, count);
    if (status[START_ERROR] !== 1'b0 || count !== 32'h0) begin
      report_error($sformatf("after the clear STATUS %h, START_ERRORS %h", status, count));
    end
  endtask

  // the pair of the next frame whose start error raises its request closest after the given pclk phase;
  // both clocks are periodic to the ps, so edges ahead are extrapolated from the last ones seen
  function automatic int pair_at_phase(input int frame, input longint phase_ps);
    longint request_ps;
    longint best_distance;
    longint distance;
    int best;
    best = 8;
    best_distance = pclk_ps;
    for (int pair = 8; pair < 8 + 11 * 12; pair++) begin
      request_ps = core_times[last_pair_edge] + (frame * PAIRS + pair - last_pair + 2) * core_ps;
      distance = ((request_ps - pclk_times[pclk_times.size() - 1]) % pclk_ps - phase_ps + 2 * pclk_ps) % pclk_ps;
      if (distance < best_distance) begin
        best_distance = distance;
        best = pair;
      end
    end
    return best;
  endfunction

  // An event that meets the raised acknowledge is held, and raises its request at the first clk_core edge that
  // no longer sees the acknowledge: the third clk_core edge after the sixth pclk edge after the first request.
  localparam int ACK_DOWN_PCLK_EDGES = 6;
  localparam int ACK_DOWN_CORE_EDGES = 3;

  task automatic merge_trial(input int spacing, input longint target_phase);
    int first_pair;
    int frame;
    int first_request;
    int second_request;
    int edge_after;
    int merge_end;
    int acknowledge_end;
    int bound;
    int predicted;
    int request_phase;
    int expected_rises [$];
    logic [31:0] count;
    logic [31:0] count_again;
    logic [31:0] status;

    frame = (sent + PAIRS - 1) / PAIRS;
    first_pair = pair_at_phase(frame, target_phase);
    wrong_starts.delete();
    request_rises.delete();
    start_at.delete();
    start_at[frame * PAIRS + first_pair] = 1;
    start_at[frame * PAIRS + first_pair + spacing] = 1;
    wait_pair(frame * PAIRS + first_pair + spacing + 120);
    if (wrong_starts.size() != 2) begin
      report_error($sformatf("spacing %0d: %0d start errors were sampled, 2 driven", spacing, wrong_starts.size()));
      return;
    end

    // prediction from the edges driven
    first_request = wrong_starts[0] + request_latency;
    second_request = wrong_starts[1] + request_latency;
    edge_after = first_pclk_after(core_times[first_request]) + pclk_edges - 1;
    merge_end = first_core_after(pclk_times[edge_after]) + core_edges - 1;
    bound = merge_end - first_request;
    predicted = second_request >= merge_end ? 2 : 1;
    edge_after = first_pclk_after(core_times[first_request]) + ACK_DOWN_PCLK_EDGES - 1;
    acknowledge_end = first_core_after(pclk_times[edge_after]) + ACK_DOWN_CORE_EDGES - 1;
    request_phase = int'(core_times[first_request] - pclk_times[first_pclk_after(core_times[first_request]) - 1]);

    apb_read(START_ERRORS, count);
    apb_read(STATUS, status);
    apb_read(START_ERRORS, count_again);
    trials++;
    if (count !== 32'(predicted) || count_again !== count || status[START_ERROR] !== 1'b1) begin
      mismatches++;
      report_error($sformatf("spacing %0d, request phase %0d ps after pclk: START_ERRORS %0d then %0d, STATUS %h; rule predicts %0d (bound %0d cycles)",
                             spacing, request_phase, count, count_again, status, predicted, bound));
    end
    expected_rises.push_back(first_request);
    if (count == 2) begin
      expected_rises.push_back(second_request > acknowledge_end ? second_request : acknowledge_end);
    end
    if (request_rises != expected_rises) begin
      request_mismatches++;
      if (request_mismatches <= 4) begin
        $display("%s: spacing %0d: request rose at edges %p, expected %p for START_ERRORS %0d (start errors sampled at %p)",
                 label, spacing, request_rises, expected_rises, count, wrong_starts);
      end
    end

    if (count == 1) begin
      merged_count[spacing]++;
      merged_max = spacing > merged_max ? spacing : merged_max;
    end
    else if (count == 2) begin
      counted_count[spacing]++;
      counted_min = spacing < counted_min ? spacing : counted_min;
    end
    bound_trials[bound]++;
    edge_counted += spacing == bound;
    edge_merged += spacing == bound - 1;
    bound_min = bound < bound_min ? bound : bound_min;
    bound_max = bound > bound_max ? bound : bound_max;
    clear_start_errors();
  endtask

  // three or more start errors in one handshake: B is merged into A's raised request, and C and D meet the raised
  // acknowledge and are held, so they raise one request of their own once it has fallen
  localparam int MANY_PHASES = 8;
  localparam int MANY_OFFSETS [4] = '{0, 5, 40, 46};

  task automatic merge_many();
    int frame;
    int first_pair;
    int request_edge;
    int failures;
    logic [31:0] count;
    logic [31:0] status;
    failures = 0;
    for (int trial = 0; trial < MANY_PHASES; trial++) begin
      frame = (sent + PAIRS - 1) / PAIRS;
      first_pair = pair_at_phase(frame, trial * pclk_ps / MANY_PHASES);
      start_at.delete();
      foreach (MANY_OFFSETS[n]) begin
        start_at[frame * PAIRS + first_pair + MANY_OFFSETS[n]] = 1;
      end
      wrong_starts.delete();
      request_rises.delete();
      wait_pair(frame * PAIRS + first_pair + MANY_OFFSETS[3] + 120);
      if (wrong_starts.size() != 4) begin
        report_error($sformatf("four start errors: %0d were sampled", wrong_starts.size()));
        return;
      end

      // each event met the state planned for it, before the edge that would raise its request
      request_edge = wrong_starts[1] + request_latency;
      if (!request_after[request_edge - 1]) begin
        report_error($sformatf("four start errors: B did not meet A's raised request (start errors at %p)", wrong_starts));
      end
      for (int n = 2; n < 4; n++) begin
        request_edge = wrong_starts[n] + request_latency;
        if (!acknowledge_after[request_edge - 1] || request_after[request_edge - 1]) begin
          report_error($sformatf("four start errors: event %0d did not meet the raised acknowledge alone (start errors at %p)",
                                 n, wrong_starts));
        end
      end

      apb_read(START_ERRORS, count);
      apb_read(STATUS, status);
      $display("%s: four start errors at edges %p, requests at %p, START_ERRORS %0d", label, wrong_starts,
               request_rises, count);
      if (count !== 32'h2 || status[START_ERROR] !== 1'b1 || request_rises.size() != 2) begin
        failures++;
        report_error($sformatf("four start errors in one handshake: START_ERRORS %0d, STATUS %h, %0d requests; 2 and 2 expected",
                               count, status, request_rises.size()));
      end
      clear_start_errors();
    end
    $display("%s: four start errors in one handshake: %0d of %0d trials not counted as 2", label, failures, MANY_PHASES);
  endtask

  task automatic event_merge();
    merged_max = -1;
    counted_min = 1 << 30;
    bound_min = 1 << 30;
    bound_max = -1;
    trials = 0;
    edge_counted = 0;
    edge_merged = 0;
    mismatches = 0;
    request_mismatches = 0;
    spacings.delete();
    for (int spacing = first_spacing; spacing <= last_spacing; spacing++) begin
      spacings.push_back(spacing);
    end
    foreach (FAR_SPACINGS[n]) begin
      if (FAR_SPACINGS[n] > last_spacing) begin
        spacings.push_back(FAR_SPACINGS[n]);
      end
    end
    lock_engine();
    clear_start_errors();
    foreach (spacings[n]) begin
      for (int phase = 0; phase < phases; phase++) begin
        merge_trial(spacings[n], longint'((phase + spacings[n] * 0.618 - $floor(spacings[n] * 0.618)) * pclk_period_ns * 1000.0 / phases));
      end
    end
    merge_many();
    stream_on = 0;

    foreach (spacings[n]) begin
      $display("%s: spacing %0d: %0d merged, %0d counted twice", label, spacings[n],
               merged_count.exists(spacings[n]) ? merged_count[spacings[n]] : 0,
               counted_count.exists(spacings[n]) ? counted_count[spacings[n]] : 0);
    end
    $display("%s: window: merged up to %0d cycles, counted twice from %0d cycles; rule bound %0d to %0d cycles (%0d pclk, %0d clk_core edges)",
             label, merged_max, counted_min, bound_min, bound_max, pclk_edges, core_edges);
    $display("%s: %0d trials, %0d disagree with the rule, in %0d the request edges are not the start edges plus %0d",
             label, trials, mismatches, request_mismatches, request_latency);
    if (trials != spacings.size() * phases) begin
      report_summary_error($sformatf("%0d trials ran, %0d planned", trials, spacings.size() * phases));
    end
    foreach (bound_trials[bound]) begin
      $display("%s: bound %0d cycles in %0d trials", label, bound, bound_trials[bound]);
    end
    $display("%s: %0d trials one cycle below the bound, %0d at it", label, edge_merged, edge_counted);
    if (edge_merged == 0 || edge_counted == 0 || first_spacing > bound_min - 4 || last_spacing < bound_max + 4) begin
      report_summary_error($sformatf("spacings %0d to %0d do not reach 4 cycles past the bounds on both sides", first_spacing,
                             last_spacing));
    end
    if (request_mismatches != 0) begin
      report_summary_error("the start error request did not rise at the edges that the rule gives");
    end
  endtask

  // run 2: a commit written while the reload held back by refused values runs
  task automatic reload_commit();
    logic [31:0] status;
    logic [31:0] value;
    int polls;
    int reset_edge;
    int write_edge;
    int commit_edge;
    int fall_edge;
    int lock_edge;
    int frames;

    stream_on = 0;
    apb_write(HIST_FRAMES, 5, 0);
    apb_write(TRACE_FRAMES, 0, 0);
    apb_write(STATUS, 32'h400, 0);

    @(negedge clk_core);
    rst_core_n <= 1'b0;
    core_ticks(8);
    rst_core_n <= 1'b1;
    reset_edge = pclk_times.size();

    polls = 0;
    do begin
      apb_read(STATUS, status);
      polls++;
    end while (status[CONFIG_ERROR] !== 1'b1 && polls < 40);
    $display("%s: core reset released before pclk edge %0d, CONFIG_ERROR read at edge %0d, STATUS %h", label,
             reset_edge, access_edge, status);
    if (status[CONFIG_ERROR] !== 1'b1) begin
      report_error($sformatf("CONFIG_ERROR was not set after the core reset, STATUS %h", status));
    end
    if (status[COMMIT_BUSY] !== 1'b0) begin
      report_error($sformatf("COMMIT_BUSY reads 1 while the reload is held back, STATUS %h", status));
    end

    // set once: cleared, it must stay clear while the refused values stay
    apb_write(STATUS, 32'h400, 0);
    repeat (60) @(negedge pclk);
    apb_read(STATUS, status);
    if (status[CONFIG_ERROR] !== 1'b0 || status[COMMIT_BUSY] !== 1'b0) begin
      report_error($sformatf("the held reload set CONFIG_ERROR again or went busy, STATUS %h", status));
    end

    busy_changes.delete();
    reload_starts.delete();
    apb_write(TRACE_FRAMES, 1, 0);
    write_edge = access_edge;
    apb_read(STATUS, status);
    $display("%s: TRACE_FRAMES = 1 at pclk edge %0d, STATUS at edge %0d reads %h", label, write_edge, access_edge,
             status);
    if (status[COMMIT_BUSY] !== 1'b1) begin
      report_error($sformatf("COMMIT_BUSY is not 1 after the write that makes the values valid, STATUS %h", status));
    end
    apb_write(CTRL, 32'h5, expect_commit_served ? 1'b0 : 1'b1);
    commit_edge = access_edge;
    $display("%s: CTRL = 0x5 at pclk edge %0d, pslverr %b", label, commit_edge, access_error);
    apb_read(CTRL, value);
    $display("%s: CTRL at edge %0d reads %h", label, access_edge, value);
    if (value[0] === 1'b1 && value[2:1] !== (expect_commit_served ? 2'b10 : 2'b01)) begin
      report_error($sformatf("CTRL reads %h in flight, %s expected", value,
                             expect_commit_served ? "the commit's RESYNC" : "the reload's quasi-peak restart without RESYNC"));
    end

    polls = 0;
    do begin
      apb_read(STATUS, status);
      polls++;
    end while (status[COMMIT_BUSY] !== 1'b0 && polls < 32);
    fall_edge = access_edge;
    if (status[COMMIT_BUSY] !== 1'b0) begin
      report_error($sformatf("COMMIT_BUSY did not fall, STATUS %h", status));
    end
    if (status[CONFIG_ERROR] !== 1'b0) begin
      report_error($sformatf("CONFIG_ERROR was set by the commit, STATUS %h", status));
    end
    $display("%s: STATUS at edge %0d reads %h", label, fall_edge, status);
    foreach (busy_changes[n]) begin
      $display("%s: COMMIT_BUSY %s at pclk edge %0d, %0d cycles after the TRACE_FRAMES write", label,
               n % 2 == 0 ? "rose" : "fell", busy_changes[n] - 1, busy_changes[n] - 1 - write_edge);
    end
    foreach (reload_starts[n]) begin
      $display("%s: the reload started at pclk edge %0d, %0d cycles after the TRACE_FRAMES write", label,
               reload_starts[n] - 1, reload_starts[n] - 1 - write_edge);
    end
    apb_read(TRACE_FRAMES, value);
    if (value !== 32'h1) begin
      report_error($sformatf("TRACE_FRAMES reads %h", value));
    end
    apb_read(HIST_FRAMES, value);
    if (value !== 32'h5) begin
      report_error($sformatf("HIST_FRAMES reads %h", value));
    end

    // the engine on the register values: one fft_start, a dump every frame, the first drain after five frames
    trace_starts.delete();
    pair_starts.delete();
    drain_ends.delete();
    hist_first = -1;
    hist_beats = 0;
    start_every_frame = 0;
    sent = 0;
    stream_on = 1;
    frames = 10;
    wait_pair(frames * PAIRS);
    stream_on = 0;
    core_ticks(200);
    apb_read(STATUS, status);
    if (status[LOCKED] !== 1'b1 || status[COMMIT_BUSY] !== 1'b0 || status[CONFIG_ERROR] !== 1'b0) begin
      report_error($sformatf("STATUS %h after the stream, locked and idle expected", status));
    end
    if (pair_starts.size() != 1) begin
      report_error($sformatf("%0d fft_start sampled, 1 driven", pair_starts.size()));
      return;
    end
    lock_edge = pair_starts[0];
    $display("%s: trace dumps start at edges %p after the fft_start at edge %0d", label, trace_starts, lock_edge);
    if (trace_starts.size() < frames - 2) begin
      report_error($sformatf("%0d dumps in %0d frames, a trace interval of 1 gives one a frame", trace_starts.size(),
                             frames));
    end
    for (int n = 1; n < trace_starts.size(); n++) begin
      if (trace_starts[n] - trace_starts[n - 1] != PAIRS) begin
        report_error($sformatf("dumps %0d and %0d are %0d cycles apart", n - 1, n, trace_starts[n] - trace_starts[n - 1]));
      end
    end
    $display("%s: first readout beat at edge %0d, pair %0d of the stream; drains of %p beats", label, hist_first,
             hist_first - lock_edge, drain_ends);
    if (hist_first < lock_edge + 5 * PAIRS || hist_first >= lock_edge + 6 * PAIRS) begin
      report_error($sformatf("the first drain starts %0d pairs after frame 0, within frame 5 expected", hist_first - lock_edge));
    end
  endtask

  // run 3: a STATUS write-1-to-clear of START_ERROR, and a start error just after it. The first start error is
  // taken at pair 41 of a frame held after pair 40, and sets the flag at the third pclk edge after its request
  // (edge S). The clear, with pstrb 0x2, completes at edge S+1 or S+2, and the second start error is taken at
  // pair 42 at the first clk_core edge after that. It must set the flag again and be counted.
  localparam int CLEAR_PHASES = 8;

  task automatic clear_then_event();
    logic [31:0] status;
    logic [31:0] count;
    logic irq_seen;
    int frame;
    int later;
    int lost;
    longint phase;
    longint first_edge;
    longint request_ps;
    longint flag_ps;
    longint write_ps;
    longint second_edge;
    logic flag_after_clear;
    logic [7:0] count_after_clear;

    lock_engine();
    apb_write(IRQ_ENABLE, 32'h100, 0);
    clear_start_errors();
    lost = 0;
    for (int trial = 0; trial < 2 * CLEAR_PHASES; trial++) begin
      later = 1 + trial % 2;
      phase = (trial / 2) * pclk_ps / CLEAR_PHASES;
      frame = (sent + PAIRS - 1) / PAIRS;
      hold_at = frame * PAIRS + 41;
      wait_pair(hold_at);
      core_ticks(20);

      // the first start error's request rises at the chosen phase after a pclk edge
      first_edge = core_edge_after(now_ps(), 2);
      while (!in_window(pclk_phase(first_edge + request_latency * core_ps), phase, core_ps, pclk_ps)) begin
        first_edge += core_ps;
      end
      request_ps = first_edge + request_latency * core_ps;
      flag_ps = pclk_edge_after(request_ps, 3);
      write_ps = flag_ps + later * pclk_ps;
      second_edge = core_edge_after(write_ps, 1);
      wrong_starts.delete();
      request_rises.delete();
      flag_rises.delete();
      start_at.delete();
      fork
        begin
          take_pair_at(first_edge, 1);
          take_pair_at(second_edge, 1);
        end
        begin
          wait_until(write_ps - 2 * pclk_ps + 1);
          apb_write_strobe(STATUS, 32'h100, 4'b0010, 0);
        end
        begin
          wait_until(write_ps + 100);
          flag_after_clear = dut.u_apb.status_flags[0];
          count_after_clear = dut.u_apb.start_errors;
        end
      join
      core_ticks(4);

      // the case as planned: edges taken, flag set at S, clear completed at S+1 or S+2 and left 0
      if (wrong_starts.size() != 2 || core_times[wrong_starts[0]] != first_edge || core_times[wrong_starts[1]] != second_edge) begin
        report_error($sformatf("clear: start errors sampled at %p, planned at %0d and %0d ps", wrong_starts, first_edge,
                               second_edge));
      end
      if (flag_rises.size() == 0 || pclk_times[flag_rises[0]] != flag_ps) begin
        report_error($sformatf("clear: START_ERROR was set at pclk edges %p, the third pclk edge after the request is at %0d ps",
                               flag_rises, flag_ps));
      end
      if (pclk_times[access_edge] != write_ps || flag_after_clear !== 1'b0 || count_after_clear !== 8'h0) begin
        report_error($sformatf("clear: the write completed at %0d ps, planned at %0d; START_ERROR %b, START_ERRORS %0d after it",
                               pclk_times[access_edge], write_ps, flag_after_clear, count_after_clear));
      end

      core_ticks(150);
      apb_read(STATUS, status);
      apb_read(START_ERRORS, count);
      irq_seen = irq;
      $display("%s: request %0d ps after a pclk edge, clear at S+%0d, second start error %0d ps after it; requests at edges %p; START_ERROR %b, START_ERRORS %0d, irq %b",
               label, pclk_phase(request_ps), later, second_edge - write_ps, request_rises, status[START_ERROR], count,
               irq_seen);
      if (status[START_ERROR] !== 1'b1 || count !== 32'h1 || irq_seen !== 1'b1) begin
        lost += status[START_ERROR] !== 1'b1;
        report_error($sformatf("clear at S+%0d: STATUS %h, START_ERRORS %0d, irq %b; %s", later, status, count, irq_seen,
                               status[START_ERROR] !== 1'b1 && count === 32'h0 ? "the start error after the clear was lost"
                               : "START_ERROR 1, START_ERRORS 1 and irq 1 expected"));
      end
      clear_start_errors();
      start_at.delete();
    end
    stream_on = 0;
    $display("%s: clear then start error: %0d of %0d trials lost the start error after the clear", label, lost,
             2 * CLEAR_PHASES);
  endtask

  // run 4: a core reset of about 1 us with no commit in flight and the reset values in the registers. STATUS is
  // read and TRACE_FRAMES is written with 2 200 ns into the reset, TRACE_FRAMES is read 1 us after it, and the
  // trace interval is measured on a stream. The core reset and the reload wait cross to pclk on two
  // synchronisers. Each pass holds one first stage across one pclk edge at its input's change inside the
  // reset or after the reset's end, so that its synchroniser resolves one edge late, or holds none.
  // The refused run writes TRACE_FRAMES with 0 before the reset instead. The held reload must set CONFIG_ERROR
  // once, after the reset, and TRACE_FRAMES = 2 written 60 pclk cycles after its clear must start the reload.
  localparam int ORDER_PASSES = 5;
  localparam int ORDER_SYNC [ORDER_PASSES] = '{NO_SYNC, CORE_RESET_SYNC, RELOAD_WAIT_SYNC, CORE_RESET_SYNC, RELOAD_WAIT_SYNC};
  localparam bit ORDER_AT_END [ORDER_PASSES] = '{0, 0, 0, 1, 1};

  task automatic apb_reset();
    @(negedge pclk);
    presetn <= 1'b0;
    repeat (4) @(negedge pclk);
    presetn <= 1'b1;
    repeat (4) @(negedge pclk);
  endtask

  task automatic reset_order(input bit refused);
    logic [31:0] status;
    logic [31:0] status_inside;
    logic [31:0] status_after;
    logic [31:0] value;
    longint reset_ps;
    longint release_ps;
    int reloads_inside;
    int reloads_after;
    int sets_inside;
    int sets_after;
    int write_edge;
    int polls;
    string failed;
    int failures;
    int errors_before;
    string pass_name;
    string held;
    string set_edges;
    string reload_edges;

    failures = 0;
    for (int pass = 0; pass < ORDER_PASSES; pass++) begin
      errors_before = errors;
      pass_name = ORDER_SYNC[pass] == NO_SYNC ? "no hold"
                  : $sformatf("%s held %s", sync_name(ORDER_SYNC[pass]), ORDER_AT_END[pass] ? "after the reset's end" : "inside the reset");
      stream_on = 0;
      core_ticks(20);
      apb_reset();
      if (refused) begin
        apb_write(TRACE_FRAMES, 0, 0);
        apb_write(STATUS, 32'h400, 0);
      end
      hold_edges.delete();
      reload_starts.delete();
      config_error_sets.delete();
      hold_sync = ORDER_SYNC[pass];
      hold_armed = ORDER_SYNC[pass] != NO_SYNC && !ORDER_AT_END[pass];

      @(negedge clk_core);
      rst_core_n <= 1'b0;
      reset_ps = now_ps();
      wait_until(reset_ps + 200000);
      apb_read(STATUS, status_inside);
      if (status_inside[COMMIT_BUSY] !== 1'b0 || status_inside[CORE_RESET] !== 1'b1 || status_inside[CONFIG_ERROR] !== 1'b0) begin
        report_error($sformatf("%s: STATUS %h 200 ns into the core reset, COMMIT_BUSY 0, CORE_RESET 1 and CONFIG_ERROR 0 expected",
                               pass_name, status_inside));
      end
      if (!refused) begin
        apb_write(TRACE_FRAMES, 2, 0);
      end
      wait_until(reset_ps + 1000000);
      @(negedge clk_core);
      rst_core_n <= 1'b1;
      release_ps = now_ps();
      held = hold_armed ? "its input did not change inside the reset" : "";
      hold_armed = ORDER_SYNC[pass] != NO_SYNC && ORDER_AT_END[pass];
      wait_until(release_ps + 1000000);
      if (hold_armed) begin
        held = "its input did not change within 1 us after the reset";
      end
      hold_armed = 0;
      if (hold_edges.size() != 0) begin
        held = $sformatf("held across pclk edge %0d, %0d ns after the reset's %s", hold_edges[0],
                         (pclk_times[hold_edges[0]] - (ORDER_AT_END[pass] ? release_ps : reset_ps)) / 1000,
                         ORDER_AT_END[pass] ? "end" : "start");
      end

      // refused values: CONFIG_ERROR set once, the reload held back until TRACE_FRAMES is valid
      status_after = '0;
      write_edge = -1;
      if (refused) begin
        apb_read(STATUS, status_after);
        if (status_after[CONFIG_ERROR] !== 1'b1 || status_after[COMMIT_BUSY] !== 1'b0 || status_after[CORE_RESET] !== 1'b0) begin
          report_error($sformatf("%s: STATUS %h 1 us after the reset with TRACE_FRAMES 0, CONFIG_ERROR 1 and COMMIT_BUSY 0 expected",
                                 pass_name, status_after));
        end
        apb_write(STATUS, 32'h400, 0);
        repeat (60) @(negedge pclk);
        apb_read(STATUS, status);
        if (status[CONFIG_ERROR] !== 1'b0 || status[COMMIT_BUSY] !== 1'b0) begin
          report_error($sformatf("%s: STATUS %h 60 pclk cycles after the clear, the held reload set CONFIG_ERROR again or went busy",
                                 pass_name, status));
        end
        apb_write(TRACE_FRAMES, 2, 0);
        write_edge = access_edge;
        apb_read(STATUS, status);
        if (status[COMMIT_BUSY] !== 1'b1) begin
          report_error($sformatf("%s: STATUS %h after TRACE_FRAMES = 2, COMMIT_BUSY 1 expected", pass_name, status));
        end
        polls = 0;
        do begin
          apb_read(STATUS, status);
          polls++;
        end while (status[COMMIT_BUSY] !== 1'b0 && polls < 32);
      end

      apb_read(TRACE_FRAMES, value);
      if (value !== 32'h2) begin
        report_error($sformatf("%s: TRACE_FRAMES reads %0d after the reset, 2 was written", pass_name, value));
      end
      apb_read(STATUS, status);
      if (status[COMMIT_BUSY] !== 1'b0 || status[CORE_RESET] !== 1'b0 || status[CONFIG_ERROR] !== 1'b0) begin
        report_error($sformatf("%s: STATUS %h after the reset and the reload", pass_name, status));
      end

      // the reload: sent once, after the reset, and with refused values only after the write
      reloads_inside = 0;
      reloads_after = 0;
      reload_edges = "";
      foreach (reload_starts[n]) begin
        reload_edges = {reload_edges, $sformatf(" %0d", reload_starts[n])};
        if (pclk_times[reload_starts[n]] < release_ps) begin
          reloads_inside++;
          report_error($sformatf("%s: a reload started inside the core reset, at pclk edge %0d, %0d ns after its start",
                                 pass_name, reload_starts[n], (pclk_times[reload_starts[n]] - reset_ps) / 1000));
        end
        else begin
          reloads_after++;
          if (reload_starts[n] <= write_edge) begin
            report_error($sformatf("%s: a reload started at pclk edge %0d, before the write of TRACE_FRAMES = 2 at edge %0d",
                                   pass_name, reload_starts[n], write_edge));
          end
        end
      end
      if (reloads_inside + reloads_after != 1) begin
        report_error($sformatf("%s: %0d reloads inside the reset and %0d after it, one expected", pass_name, reloads_inside,
                               reloads_after));
      end

      // CONFIG_ERROR: set once after the reset with refused values, never with valid ones
      sets_inside = 0;
      sets_after = 0;
      set_edges = "";
      foreach (config_error_sets[n]) begin
        set_edges = {set_edges, $sformatf(" %0d", config_error_sets[n])};
        if (pclk_times[config_error_sets[n]] < release_ps) begin
          sets_inside++;
          report_error($sformatf("%s: CONFIG_ERROR was set inside the core reset, at pclk edge %0d, %0d ns after its start",
                                 pass_name, config_error_sets[n], (pclk_times[config_error_sets[n]] - reset_ps) / 1000));
        end
        else begin
          sets_after++;
        end
      end
      if (sets_inside + sets_after != (refused ? 1 : 0)) begin
        report_error($sformatf("%s: %0d CONFIG_ERROR sets inside the reset and %0d after it, at pclk edges%s; %s expected",
                               pass_name, sets_inside, sets_after, set_edges, refused ? "one" : "none"));
      end

      // the trace interval on the engine after the reset
      trace_starts.delete();
      start_at.delete();
      hold_at = -1;
      start_every_frame = 1;
      sent = 0;
      stream_on = 1;
      wait_pair(7 * PAIRS);
      stream_on = 0;
      core_ticks(100);
      if (trace_starts.size() < 3) begin
        report_error($sformatf("%s: %0d trace dumps in 7 frames", pass_name, trace_starts.size()));
      end
      for (int n = 1; n < trace_starts.size(); n++) begin
        if (trace_starts[n] - trace_starts[n - 1] != 2 * PAIRS) begin
          report_error($sformatf("%s: dumps %0d and %0d are %0d frames apart, TRACE_FRAMES 2 was written", pass_name, n - 1,
                                 n, (trace_starts[n] - trace_starts[n - 1]) / PAIRS));
          break;
        end
      end
      if (refused) begin
        $display("%s: %s: %s; STATUS in the reset %h and after it %h, CONFIG_ERROR sets %0d inside and %0d after (pclk edges%s), TRACE_FRAMES = 2 at pclk edge %0d, reloads %0d inside and %0d after (pclk edges%s), dumps every %0d frames",
                 label, pass_name, held == "" ? "no hold" : held, status_inside, status_after, sets_inside, sets_after,
                 set_edges, write_edge, reloads_inside, reloads_after, reload_edges,
                 trace_starts.size() > 1 ? (trace_starts[1] - trace_starts[0]) / PAIRS : 0);
      end
      else begin
        $display("%s: %s: %s; STATUS in the reset %h, TRACE_FRAMES %0d, reloads %0d inside and %0d after, CONFIG_ERROR sets %0d, dumps every %0d frames",
                 label, pass_name, held == "" ? "no hold" : held, status_inside, value, reloads_inside, reloads_after,
                 sets_inside + sets_after, trace_starts.size() > 1 ? (trace_starts[1] - trace_starts[0]) / PAIRS : 0);
      end
      if (errors != errors_before) begin
        failed = failures == 0 ? pass_name : {failed, "; ", pass_name};
        failures++;
      end
    end
    $display("%s: core reset order%s: %0d of %0d passes failed: %s", label, refused ? " with TRACE_FRAMES 0" : "", failures,
             ORDER_PASSES, failures == 0 ? "none" : failed);
  endtask

  // run 5: a core reset of the locked engine clears LOCKED and sets CORE_RESET at one clk_core edge, and the two
  // cross on two synchronisers. One of them is held one pclk edge, so that the other arrives first, and STATUS is
  // read back to back across the reset's start, in two passes one pclk cycle apart, so that a read ends in every
  // cycle. No read may show LOCKED with CORE_RESET.
  localparam int LOCKED_PASSES = 6;
  localparam int LOCKED_SYNCS [3] = '{NO_SYNC, CORE_RESET_SYNC, LOCKED_SYNC};

  task automatic locked_reset();
    logic [31:0] status;
    logic [31:0] reads [$];
    int read_edges [$];
    int polls;
    int both;
    int locked_seen;
    int reset_seen;
    string failed;
    int failures;
    int errors_before;
    int reset_edge;
    int locked_edge;
    string pass_name;

    failures = 0;
    for (int pass = 0; pass < LOCKED_PASSES; pass++) begin
      errors_before = errors;
      hold_sync = LOCKED_SYNCS[pass / 2];
      pass_name = $sformatf("%s, reads from cycle %0d", hold_sync == NO_SYNC ? "no hold" : {sync_name(hold_sync), " held"},
                            pass % 2);
      lock_engine();
      core_ticks(PAIRS);
      hold_edges.delete();
      core_reset_changes.delete();
      locked_changes.delete();
      reads.delete();
      read_edges.delete();
      hold_armed = hold_sync != NO_SYNC;
      @(posedge pclk);
      fork
        begin
          repeat (pass % 2) @(posedge pclk);
          repeat (16) begin
            apb_read(STATUS, status);
            reads.push_back(status);
            read_edges.push_back(access_edge);
          end
        end
        begin
          wait_until(now_ps() + 6 * pclk_ps + 317);
          @(negedge clk_core);
          rst_core_n <= 1'b0;
        end
      join
      hold_armed = 0;

      both = 0;
      locked_seen = 0;
      reset_seen = 0;
      foreach (reads[n]) begin
        locked_seen += reads[n][LOCKED] === 1'b1 && reads[n][CORE_RESET] === 1'b0;
        reset_seen += reads[n][CORE_RESET] === 1'b1;
        if (reads[n][LOCKED] === 1'b1 && reads[n][CORE_RESET] === 1'b1) begin
          both++;
          report_error($sformatf("%s: STATUS %h at pclk edge %0d reads LOCKED 1 with CORE_RESET 1", pass_name, reads[n],
                                 read_edges[n]));
        end
      end
      if (locked_seen == 0 || reset_seen == 0) begin
        report_error($sformatf("%s: the reads did not span the reset's start: %0d locked, %0d in reset", pass_name,
                               locked_seen, reset_seen));
      end
      reset_edge = first_from(core_reset_changes, 0);
      locked_edge = first_from(locked_changes, 0);
      $display("%s: %s: %s; CORE_RESET set at pclk edge %0d, LOCKED cleared at %0d; reads ending at edges %0d to %0d, %0d with both",
               label, pass_name, hold_edges.size() != 0 ? $sformatf("held across edge %0d", hold_edges[0]) : "no hold",
               reset_edge, locked_edge, read_edges[0], read_edges[read_edges.size() - 1], both);
      if (hold_sync != NO_SYNC && hold_edges.size() == 0) begin
        report_error($sformatf("%s: the hold was not applied", pass_name));
      end

      // out of reset, and the reload done, before the next pass
      core_ticks(60);
      @(negedge clk_core);
      rst_core_n <= 1'b1;
      stream_on = 0;
      polls = 0;
      do begin
        apb_read(STATUS, status);
        polls++;
      end while ((status[COMMIT_BUSY] !== 1'b0 || status[CORE_RESET] !== 1'b0) && polls < 40);
      if (errors != errors_before) begin
        failed = failures == 0 ? pass_name : {failed, "; ", pass_name};
        failures++;
      end
    end
    $display("%s: LOCKED across a core reset: %0d of %0d passes failed: %s", label, failures, LOCKED_PASSES,
             failures == 0 ? "none" : failed);
  endtask

  // run 6: figures of the crossings, printed as "measure:" lines, with the checks that the fixed design meets
  localparam int RESET_END_PHASES = 40;
  localparam int AT_ONCE_PHASES = 16;
  localparam int LOCKED_COMMIT_PHASES = 16;
  localparam int APB_EVENT_PHASES = 4;
  localparam int APB_EVENT_FIRST = -1;
  localparam int APB_EVENT_LAST = 5;

  // (a) pready after presetn rises, with presetn rising at four phases of pclk
  task automatic measure_pready();
    logic levels [5];
    longint rise_ps;
    for (int trial = 0; trial < 4; trial++) begin
      @(negedge pclk);
      presetn <= 1'b0;
      repeat (3) @(posedge pclk);
      wait_until(now_ps() + (trial == 0 ? pclk_ps / 20 : trial == 1 ? pclk_ps / 4 : trial == 2 ? pclk_ps / 2 : pclk_ps * 19 / 20));
      presetn <= 1'b1;
      rise_ps = now_ps();
      for (int n = 0; n < 5; n++) begin
        @(posedge pclk);
        levels[n] = pready;
      end
      $display("%s: measure: pready at the 1st to 5th pclk edges after presetn rises %0d ps after an edge: %b %b %b %b %b",
               label, pclk_phase(rise_ps), levels[0], levels[1], levels[2], levels[3], levels[4]);
      if (levels[0] !== 1'b0 || levels[1] !== 1'b0 || levels[2] !== 1'b1 || levels[3] !== 1'b1 || levels[4] !== 1'b1) begin
        report_error("pready after presetn rises: low at the 1st and 2nd pclk edges and high from the 3rd expected");
      end
    end
    repeat (4) @(negedge pclk);
  endtask

  // (e) a start error whose request would rise at clk_core edge k after the pclk edge that releases the register
  // block (after which pready is high), k from APB_EVENT_FIRST to APB_EVENT_LAST, at four phases
  task automatic measure_event_after_apb_reset();
    logic [31:0] count;
    longint rise_ps;
    longint release_ps;
    longint request_ps;
    int lost [int];
    int counted [int];
    int last_lost;
    int first_counted;
    int frame;
    lock_engine();
    frame = (sent + PAIRS - 1) / PAIRS;
    hold_at = frame * PAIRS + 41;
    wait_pair(hold_at);
    start_at.delete();
    for (int k = APB_EVENT_FIRST; k <= APB_EVENT_LAST; k++) begin
      for (int trial = 0; trial < APB_EVENT_PHASES; trial++) begin
        @(posedge pclk);
        rise_ps = now_ps() + 4 * pclk_ps + trial * pclk_ps / APB_EVENT_PHASES + 137;
        release_ps = pclk_edge_after(rise_ps, 2);
        request_ps = core_edge_after(release_ps, 1) + (k - 1) * core_ps;
        request_rises.delete();
        fork
          begin
            presetn <= 1'b0;
            wait_until(rise_ps);
            presetn <= 1'b1;
          end
          take_pair_at(request_ps - request_latency * core_ps, 1);
        join
        core_ticks(80);
        apb_read(START_ERRORS, count);
        if (count == 0) begin
          lost[k]++;
        end
        else begin
          counted[k]++;
          clear_start_errors();
        end
      end
    end
    stream_on = 0;
    last_lost = -100;
    first_counted = 100;
    for (int k = APB_EVENT_FIRST; k <= APB_EVENT_LAST; k++) begin
      $display("%s: measure: start error with its request at clk_core edge %0d after the register block's release: %0d lost, %0d counted",
               label, k, lost.exists(k) ? lost[k] : 0, counted.exists(k) ? counted[k] : 0);
      if (lost.exists(k)) begin
        last_lost = k;
      end
      if (counted.exists(k) && k < first_counted) begin
        first_counted = k;
      end
    end
    $display("%s: measure: start errors lost up to clk_core edge %0d after the release, counted from edge %0d", label,
             last_lost, first_counted);
    if (last_lost != 2 || first_counted != 3) begin
      report_error("start errors after an APB reset: lost up to the 2nd clk_core edge after the release and counted from the 3rd expected");
    end
  endtask

  // (b) the end of a core reset with no commit in flight. The reload wait is sent at the third clk_core edge
  // after rst_core_n rises and the held core reset clears at the next one (edge h). Each trial picks h's phase
  // after a pclk edge, and may write CTRL.COMMIT with its access phase in the cycle after pclk edge kc + slot,
  // where kc is the second pclk edge after h, from which CORE_RESET reads 0; a write 200 ns into the reset is
  // slot MID_RESET.
  localparam int NO_WRITE = 100;
  localparam int MID_RESET = 101;
  int reset_end_gap [int];
  int reset_end_trials;
  int gap_commits_accepted;
  int gap_commits_refused;

  task automatic reset_end_trial(input longint phase, input longint width, input int slot);
    logic error;
    logic [31:0] unused;
    logic write_core_reset;
    logic write_busy;
    longint reset_ps;
    longint release_ps;
    longint held_ps;
    longint core_reset_ps;
    longint wait_ps;
    int reset_fall;
    int busy_rise;
    int loads;
    int accepted;
    int reloads;
    int polls;
    string write_note;

    @(negedge clk_core);
    rst_core_n <= 1'b0;
    reset_ps = now_ps();
    core_ticks(slot == MID_RESET ? 400 : 100);
    release_ps = core_edge_after(now_ps() + 3 * pclk_ps, 1) - core_ps / 2;
    while (!in_window(pclk_phase(core_edge_after(release_ps, 4)), phase, width, pclk_ps)) begin
      release_ps += core_ps;
    end
    held_ps = core_edge_after(release_ps, 4);
    core_reset_ps = pclk_edge_after(held_ps, 2);
    wait_ps = pclk_edge_after(held_ps - core_ps, 2);
    held_changes.delete();
    core_reset_changes.delete();
    busy_rises.delete();
    reload_starts.delete();
    commit_accepts.delete();
    shadow_loads.delete();
    error = 0;
    fork
      begin
        wait_until(release_ps);
        rst_core_n <= 1'b1;
      end
      begin
        if (slot == MID_RESET) begin
          wait_until(reset_ps + 200000);
          apb_access(1, CTRL, 32'h1, 4'b1111, unused, error);
        end
        else if (slot != NO_WRITE) begin
          wait_until(core_reset_ps + (slot - 1) * pclk_ps + 1);
          apb_access(1, CTRL, 32'h1, 4'b1111, unused, error);
        end
        write_core_reset = access_core_reset;
        write_busy = access_busy;
      end
    join
    polls = 0;
    do begin
      @(negedge pclk);
      polls++;
    end while ((dut.u_apb.commit_busy !== 1'b0 || dut.u_apb.core_reset_p !== 1'b0 || dut.u_cdc.commit_ack_c !== 1'b0)
               && polls < 60);
    repeat (4) @(negedge pclk);

    if (held_changes.size() == 0 || core_times[held_changes[held_changes.size() - 1]] != held_ps) begin
      report_error($sformatf("reset end: the held core reset cleared at clk_core edges %p, planned at %0d ps", held_changes,
                             held_ps));
    end
    reset_fall = first_from(core_reset_changes, 0);
    busy_rise = first_from(busy_rises, first_pclk_after(release_ps));
    loads = shadow_loads.size();
    accepted = commit_accepts.size();
    reloads = reload_starts.size();
    reset_end_trials++;
    if (slot == NO_WRITE && reset_fall >= 0 && busy_rise >= 0) begin
      reset_end_gap[busy_rise - reset_fall]++;
    end
    write_note = slot == NO_WRITE ? "no commit"
                 : $sformatf("commit %s: CORE_RESET %b, COMMIT_BUSY %b in its access cycle, pslverr %b",
                             slot == MID_RESET ? "200 ns into the reset" : $sformatf("in the cycle after edge kc%s%0d", slot < 0 ? "" : "+", slot),
                             write_core_reset, write_busy, error);
    $display("%s: measure: reset end, h %0d ps after a pclk edge: CORE_RESET 0 from edge %0d, COMMIT_BUSY 1 from %0d (planned %0d and %0d); %s; %0d commits accepted, %0d reloads, %0d loads, shadow TRACE_FRAMES %0d",
             label, pclk_phase(held_ps), reset_fall, busy_rise, first_pclk_after(core_reset_ps - 1),
             first_pclk_after(wait_ps - 1), write_note, accepted, reloads, loads, dut.u_control.shadow.trace_frames);

    // one whole configuration, the register values, loaded once: by the commit if it was taken, else by a reload
    if (loads != 1 || accepted + reloads != 1 || dut.u_control.shadow.trace_frames !== 16'd3) begin
      report_error($sformatf("reset end: %0d commits accepted, %0d reloads, %0d loads, shadow TRACE_FRAMES %0d; one load of the register values expected",
                             accepted, reloads, loads, dut.u_control.shadow.trace_frames));
    end
    if (busy_rise >= 0 && reset_fall >= 0 && busy_rise < reset_fall) begin
      report_error($sformatf("reset end: COMMIT_BUSY rose at pclk edge %0d, before CORE_RESET fell at %0d", busy_rise, reset_fall));
    end
    if (slot == NO_WRITE && (reset_fall < 0 || busy_rise != reset_fall)) begin
      report_error($sformatf("reset end: CORE_RESET fell at pclk edge %0d and COMMIT_BUSY rose at %0d; the reload is owed from the cycle in which CORE_RESET falls",
                             reset_fall, busy_rise));
    end
    if (slot != NO_WRITE && slot != MID_RESET && write_core_reset === 1'b0 && write_busy === 1'b0) begin
      report_error($sformatf("reset end: a commit was written in a cycle where CORE_RESET and COMMIT_BUSY both read 0, pslverr %b",
                             error));
      if (error === 1'b0) begin
        gap_commits_accepted++;
      end
      else begin
        gap_commits_refused++;
      end
    end
  endtask

  task automatic measure_reset_end();
    stream_on = 0;
    apb_write(TRACE_FRAMES, 3, 0);
    reset_end_trials = 0;
    gap_commits_accepted = 0;
    gap_commits_refused = 0;
    for (int trial = 0; trial < RESET_END_PHASES; trial++) begin
      reset_end_trial(trial * pclk_ps / RESET_END_PHASES, core_ps, NO_WRITE);
    end

    // a pclk edge between the wait's edge and h parts the two changes by a cycle, and one between h and the
    // next clk_core edge did so before the wait was sent first; there and at one phase without, commits are
    // written around kc
    for (int trial = 0; trial < 4; trial++) begin
      for (int slot = -1; slot <= 1; slot++) begin
        reset_end_trial(core_ps * trial / 4 + 20, core_ps / 4 - 40, slot);
        reset_end_trial(pclk_ps - core_ps + core_ps * trial / 4 + 20, core_ps / 4 - 40, slot);
      end
    end
    for (int slot = -1; slot <= 1; slot++) begin
      reset_end_trial(pclk_ps / 2, core_ps, slot);
    end
    reset_end_trial(pclk_ps / 2, core_ps, MID_RESET);
    reset_end_trial(pclk_ps - core_ps / 2, core_ps / 4, MID_RESET);

    foreach (reset_end_gap[gap]) begin
      $display("%s: measure: reset end: COMMIT_BUSY first reads 1 %0d pclk cycles after CORE_RESET first reads 0 in %0d of %0d phases",
               label, gap, reset_end_gap[gap], RESET_END_PHASES);
    end
    $display("%s: measure: reset end: commits written where CORE_RESET and COMMIT_BUSY read 0: %0d accepted, %0d refused",
             label, gap_commits_accepted, gap_commits_refused);
    apb_write(TRACE_FRAMES, 1, 0);
  endtask

  // (c) a commit that loads at once: with the engine waiting for its first fft_start, and with RESYNC while
  // locked. Printed as the pclk edge after the write's completing edge at which COMMIT_BUSY falls, so that
  // a read in the cycle after that edge is the first to show 0; back-to-back reads after the write confirm it.
  task automatic measure_commit_at_once(input bit resync);
    logic [31:0] status;
    int write_edge;
    int fall;
    int read_zero;
    int polls;
    int most;
    int least;
    int counts [int];
    most = -1;
    least = 1000;
    if (resync) begin
      lock_engine();
    end
    else begin
      stream_on = 0;
    end
    for (int trial = 0; trial < AT_ONCE_PHASES; trial++) begin
      wait_pclk_phase(trial * core_ps / AT_ONCE_PHASES, core_ps / AT_ONCE_PHASES + 1);
      busy_falls.delete();
      apb_write(CTRL, resync ? 32'h5 : 32'h1, 0);
      write_edge = access_edge;
      polls = 0;
      do begin
        apb_read(STATUS, status);
        polls++;
      end while (status[COMMIT_BUSY] !== 1'b0 && polls < 40);
      read_zero = access_edge - write_edge;
      fall = first_from(busy_falls, write_edge) - write_edge;
      counts[fall]++;
      most = fall > most ? fall : most;
      least = fall < least ? fall : least;
      $display("%s: measure: commit%s written %0d ps after a clk_core edge: COMMIT_BUSY falls at pclk edge %0d after the write, first read of 0 ends at edge %0d",
               label, resync ? " with RESYNC" : " at once", core_phase(pclk_times[write_edge]), fall, read_zero);
      if (read_zero < fall + 1 || read_zero > fall + 2) begin
        report_error($sformatf("commit at once: the first read of COMMIT_BUSY 0 ended at edge %0d, it fell at %0d", read_zero,
                               fall));
      end
      if (resync) begin
        polls = 0;
        do begin
          apb_read(STATUS, status);
          polls++;
        end while (status[LOCKED] !== 1'b1 && polls < 200);
      end
    end
    foreach (counts[n]) begin
      $display("%s: measure: commit%s: COMMIT_BUSY falls at pclk edge %0d after the write in %0d of %0d phases", label,
               resync ? " with RESYNC" : " at once", n, counts[n], AT_ONCE_PHASES);
    end
    stream_on = 0;
  endtask

  // (d) a commit to the locked engine: the request's way to the core, and COMMIT_BUSY's fall after the commit
  // frame's first pair (the stream has no gaps, so steps are clk_core cycles)
  task automatic measure_locked_commit();
    int write_edge;
    int request_edge;
    int load_edge;
    int ack_edge;
    int fall;
    int steps;
    int fall_pclk;
    longint delay;
    longint delay_most;
    int steps_least;
    int steps_most;
    int fall_least;
    int fall_most;
    delay_most = 0;
    steps_least = 1000;
    steps_most = 0;
    fall_least = 1000;
    fall_most = 0;

    // the engine unlocked by a resync, so that it locks to the stream's own frames
    stream_on = 0;
    apb_write(CTRL, 32'h5, 0);
    repeat (20) @(negedge pclk);
    lock_engine();
    for (int trial = 0; trial < LOCKED_COMMIT_PHASES; trial++) begin
      wait_pclk_phase(trial * core_ps / LOCKED_COMMIT_PHASES, core_ps / LOCKED_COMMIT_PHASES + 1);
      commit_request_rises.delete();
      commit_ack_rises.delete();
      shadow_loads.delete();
      busy_falls.delete();
      pair_starts.delete();
      apb_write(CTRL, 32'h1, 0);
      write_edge = access_edge;
      repeat (200) begin
        @(negedge pclk);
        if (busy_falls.size() != 0) begin
          break;
        end
      end
      if (commit_request_rises.size() == 0 || shadow_loads.size() != 1 || commit_ack_rises.size() == 0 || busy_falls.size() == 0) begin
        report_error("locked commit: the handshake did not complete");
        continue;
      end
      request_edge = commit_request_rises[0];
      load_edge = shadow_loads[0];
      ack_edge = commit_ack_rises[0];
      fall = busy_falls[0];
      delay = core_times[request_edge] - pclk_times[write_edge];
      steps = ack_edge - (load_edge - 1);
      fall_pclk = fall - first_pclk_after(core_times[ack_edge]) + 1;
      if (pair_starts.size() == 0 || pair_starts[pair_starts.size() - 1] != load_edge - 1) begin
        report_error($sformatf("locked commit: the shadow loaded at edge %0d, pair 0 taken at %p", load_edge, pair_starts));
      end
      $display("%s: measure: locked commit written %0d ps after a clk_core edge: request in the core %0d ps after the write, at clk_core edge %0d after the next pclk edge; acknowledge %0d steps after pair 0 of the commit frame, COMMIT_BUSY falls at pclk edge %0d after it",
               label, core_phase(pclk_times[write_edge]), delay, request_edge - first_core_after(pclk_times[write_edge + 1]) + 1,
               steps, fall_pclk);
      delay_most = delay > delay_most ? delay : delay_most;
      steps_least = steps < steps_least ? steps : steps_least;
      steps_most = steps > steps_most ? steps : steps_most;
      fall_least = fall_pclk < fall_least ? fall_pclk : fall_least;
      fall_most = fall_pclk > fall_most ? fall_pclk : fall_most;
    end
    $display("%s: measure: locked commit: request in the core at most %0d ps after the write; acknowledge %0d to %0d steps after pair 0, COMMIT_BUSY falls at the %0d to %0d pclk edge after it",
             label, delay_most, steps_least, steps_most, fall_least, fall_most);
    stream_on = 0;
  endtask

  task automatic measure();
    measure_pready();
    measure_event_after_apb_reset();
    measure_reset_end();
    measure_commit_at_once(0);
    measure_commit_at_once(1);
    measure_locked_commit();
  endtask

  // run 7: the reload's load time after a core reset of each length, with the engine stopped and no commit in
  // flight. rst_core_n falls at a phase of pclk and stays low for a length within 0.9 ns above each of
  // RELOAD_LENGTHS_PS; the clk_core edges are counted from the first after rst_core_n rises (edge 1) to the edge
  // that loads the shadow registers. Each pass holds no synchroniser or one on the reload's way across one edge
  // of its clock: u_core_reset_sync at the rise of the held core reset, u_core_reset_seen_sync at the rise of
  // the register block's sighting, u_reload_wait_sync at the wait's rise or u_commit_req_sync at the reload
  // request's rise. Every load must carry the
  // register values, and come before clk_core edge reload_bound (the interface's bound, 100 by default).
  localparam int RELOAD_PHASES = 40;
  localparam int RELOAD_LENGTHS = 9;
  localparam longint RELOAD_LENGTHS_PS [RELOAD_LENGTHS] = '{1000, 2000, 5000, 10000, 18000, 20000, 30000, 100000, 1000000};
  localparam int RELOAD_PASSES = 5;
  localparam int RELOAD_SYNC [RELOAD_PASSES] = '{NO_SYNC, CORE_RESET_SYNC, CORE_RESET_SEEN_SYNC, RELOAD_WAIT_SYNC,
                                                 COMMIT_REQ_SYNC};
  int reload_bound;

  // a time moved off the clk_core edges by at least 50 ps, so that rst_core_n never changes at an edge
  function automatic longint off_core_edge(input longint time_ps);
    longint phase;
    phase = core_phase(time_ps);
    if (phase < 50) begin
      return time_ps + 50 - phase;
    end
    if (phase > core_ps - 50) begin
      return time_ps + core_ps + 50 - phase;
    end
    return time_ps;
  endfunction

  task automatic reload_time();
    longint reset_ps;
    longint release_ps;
    longint start_ps;
    int load_edge;
    int least [RELOAD_PASSES][RELOAD_LENGTHS];
    int most [RELOAD_PASSES][RELOAD_LENGTHS];
    int pass_least;
    int pass_most;
    int polls;
    int failures;
    int errors_before;
    string failed;
    string pass_name;

    stream_on = 0;
    apb_write(TRACE_FRAMES, 3, 0);
    failures = 0;
    for (int pass = 0; pass < RELOAD_PASSES; pass++) begin
      errors_before = errors;
      pass_name = RELOAD_SYNC[pass] == NO_SYNC ? "no hold" : {sync_name(RELOAD_SYNC[pass]), " held"};
      hold_sync = RELOAD_SYNC[pass];
      for (int length = 0; length < RELOAD_LENGTHS; length++) begin
        least[pass][length] = 1000;
        most[pass][length] = -1;
        for (int trial = 0; trial < RELOAD_PHASES; trial++) begin
          @(posedge pclk);
          start_ps = off_core_edge(now_ps() + pclk_ps + trial * pclk_ps / RELOAD_PHASES + 137);
          wait_until(start_ps);
          hold_edges.delete();
          shadow_loads.delete();
          hold_armed = RELOAD_SYNC[pass] == CORE_RESET_SYNC || RELOAD_SYNC[pass] == CORE_RESET_SEEN_SYNC;
          rst_core_n <= 1'b0;
          reset_ps = now_ps();
          wait_until(off_core_edge(reset_ps + RELOAD_LENGTHS_PS[length] + trial * 900 / RELOAD_PHASES));
          rst_core_n <= 1'b1;
          release_ps = now_ps();
          // the held core reset may rise after a short reset has ended, so a hold at the start stays armed
          if (RELOAD_SYNC[pass] == RELOAD_WAIT_SYNC || RELOAD_SYNC[pass] == COMMIT_REQ_SYNC) begin
            hold_armed = 1;
          end
          polls = 0;
          while (shadow_loads.size() == 0 && polls < 400) begin
            @(negedge clk_core);
            polls++;
          end
          hold_armed = 0;
          if (shadow_loads.size() == 0) begin
            report_error($sformatf("%s: reset of %0d ps: no load within 400 clk_core cycles of rst_core_n rising", pass_name,
                                   release_ps - reset_ps));
            continue;
          end
          load_edge = shadow_loads[0] - first_core_after(release_ps) + 1;
          least[pass][length] = load_edge < least[pass][length] ? load_edge : least[pass][length];
          most[pass][length] = load_edge > most[pass][length] ? load_edge : most[pass][length];
          if (RELOAD_SYNC[pass] != NO_SYNC && hold_edges.size() == 0) begin
            report_error($sformatf("%s: reset of %0d ps: the hold was not applied", pass_name, release_ps - reset_ps));
          end
          if (load_edge >= reload_bound) begin
            report_error($sformatf("%s: reset of %0d ps starting %0d ps after a pclk edge: the reload loaded at clk_core edge %0d after rst_core_n rose, before edge %0d expected",
                                   pass_name, release_ps - reset_ps, pclk_phase(reset_ps), load_edge, reload_bound));
          end

          // the reload's handshake ends, and the load carried the register values
          polls = 0;
          do begin
            @(negedge pclk);
            polls++;
          end while ((dut.u_apb.commit_busy !== 1'b0 || dut.u_apb.core_reset_p !== 1'b0 || dut.u_cdc.commit_ack_c !== 1'b0)
                     && polls < 60);
          repeat (4) @(negedge pclk);
          if (shadow_loads.size() != 1 || dut.u_control.shadow.trace_frames !== 16'd3 || dut.u_apb.commit_busy !== 1'b0) begin
            report_error($sformatf("%s: reset of %0d ps: %0d loads, shadow TRACE_FRAMES %0d, COMMIT_BUSY %b; one load of the register values expected",
                                   pass_name, release_ps - reset_ps, shadow_loads.size(), dut.u_control.shadow.trace_frames,
                                   dut.u_apb.commit_busy));
          end
        end
        $display("%s: reload time: %s: rst_core_n low for %0.1f to %0.1f ns: load at clk_core edge %0d to %0d after rst_core_n rises, %0d phases",
                 label, pass_name, RELOAD_LENGTHS_PS[length] / 1000.0, (RELOAD_LENGTHS_PS[length] + 900) / 1000.0,
                 least[pass][length], most[pass][length], RELOAD_PHASES);
      end
      pass_least = 1000;
      pass_most = -1;
      for (int length = 0; length < RELOAD_LENGTHS; length++) begin
        pass_least = least[pass][length] < pass_least ? least[pass][length] : pass_least;
        pass_most = most[pass][length] > pass_most ? most[pass][length] : pass_most;
      end
      $display("%s: reload time: %s: load at clk_core edge %0d to %0d after rst_core_n rises, for resets of 1 ns and longer",
               label, pass_name, pass_least, pass_most);
      if (errors != errors_before) begin
        failed = failures == 0 ? pass_name : {failed, "; ", pass_name};
        failures++;
      end
    end
    hold_sync = NO_SYNC;
    apb_write(TRACE_FRAMES, 1, 0);
    $display("%s: reload time: %0d of %0d passes failed: %s", label, failures, RELOAD_PASSES,
             failures == 0 ? "none" : failed);
  endtask

  initial begin
    errors = 0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "all";
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.904;
    end
    if (!$value$plusargs("pclk_period_ns=%f", pclk_period_ns)) begin
      pclk_period_ns = 10.0;
    end
    if (!$value$plusargs("pclk_offset_ns=%f", pclk_offset_ns)) begin
      pclk_offset_ns = 3.217;
    end
    if (!$value$plusargs("request_latency=%d", request_latency)) begin
      request_latency = 2;
    end
    if (!$value$plusargs("pclk_edges=%d", pclk_edges)) begin
      pclk_edges = 3;
    end
    if (!$value$plusargs("core_edges=%d", core_edges)) begin
      core_edges = 3;
    end
    if (!$value$plusargs("first_spacing=%d", first_spacing)) begin
      first_spacing = 15;
    end
    if (!$value$plusargs("last_spacing=%d", last_spacing)) begin
      last_spacing = 45;
    end
    if (!$value$plusargs("reload_bound=%d", reload_bound)) begin
      reload_bound = 100;
    end
    if (!$value$plusargs("phases=%d", phases)) begin
      phases = 40;
    end
    expect_commit_served = $test$plusargs("expect_commit_served");
    core_ps = longint'(period_ns * 1000.0);
    pclk_ps = longint'(pclk_period_ns * 1000.0);
    hold_sync = NO_SYNC;
    hold_armed = 0;
    hold_active = 0;
    hold_core_active = 0;
    label = $sformatf("handshake_sim %s pclk %0.1f:%0.3f", test_name, pclk_period_ns, pclk_offset_ns);
    hist_first = -1;
    hist_beats = 0;
    request_before = 0;
    busy_before = 0;

    power_up();
    if (test_name == "merge" || test_name == "all") begin
      event_merge();
    end
    if (test_name == "reload" || test_name == "all") begin
      reload_commit();
    end
    if (test_name == "clear" || test_name == "all") begin
      clear_then_event();
    end
    if (test_name == "reset_order" || test_name == "all") begin
      reset_order(0);
    end
    if (test_name == "reset_order_refused" || test_name == "all") begin
      reset_order(1);
    end
    if (test_name == "locked_reset" || test_name == "all") begin
      locked_reset();
    end
    if (test_name == "measure" || test_name == "all") begin
      measure();
    end
    if (test_name == "reload_time" || test_name == "all") begin
      reload_time();
    end
    if (test_name != "merge" && test_name != "reload" && test_name != "clear" && test_name != "reset_order"
        && test_name != "reset_order_refused" && test_name != "locked_reset" && test_name != "measure"
        && test_name != "reload_time" && test_name != "all") begin
      report_error($sformatf("no run named %s", test_name));
    end

    if (errors != 0) begin
      $error("%s: %0d errors", label, errors);
      $display("HANDSHAKE SIM FAIL");
    end
    else begin
      $display("HANDSHAKE SIM PASS");
    end
    $finish;
  end

endmodule
