`timescale 1ns/1ps

module handshake_tb;

  localparam int PAIRS = 512;
  localparam int MAX_REPORTS = 12;

  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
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
  // inputs change on the falling edge of clk_core, so the edge that samples a pair is the next rising one
  bit stream_on;
  bit start_every_frame;
  int sent;
  int wrong_first;
  int wrong_second;
  int driven_pair;
  int last_pair;
  int last_pair_edge;
  int wrong_starts [$];
  int pair_starts [$];
  int trace_starts [$];
  int hist_first;
  int hist_beats;
  int drain_ends [$];

  initial begin
    fft_valid = 1'b0;
    fft_start = 1'b0;
    fft_exponent = '0;
    fft_i0 = '0;
    fft_q0 = '0;
    fft_i1 = '0;
    fft_q1 = '0;
    stream_on = 0;
    sent = 0;
    wrong_first = -1;
    wrong_second = -1;
    forever begin
      @(negedge clk_core);
      if (stream_on) begin
        fft_valid <= 1'b1;
        fft_start <= sent == 0 || (start_every_frame && sent % PAIRS == 0) || sent == wrong_first
                     || sent == wrong_second;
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
  end

  // The start error request, COMMIT_BUSY and the reload's start are read inside the design. The request
  // edges check the latency that the merge rule starts from, and the other two are only printed. A change
  // is seen at the edge after the one that made it.
  int request_rises [$];
  bit request_before;
  int busy_changes [$];
  bit busy_before;
  int reload_starts [$];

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
  end

  // apb
  int access_edge;
  logic access_error;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    int waited;
    @(negedge pclk);
    psel <= 1'b1;
    penable <= 1'b0;
    pwrite <= write;
    paddr <= address;
    pwdata <= write ? data : 32'h0;
    pstrb <= write ? 4'b1111 : 4'b0000;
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
    access_error = pslverr;
    access_edge = pclk_times.size() - 1;
    psel <= 1'b0;
    penable <= 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] value);
    logic error;
    apb_access(0, address, '0, value, error);
    if (error !== 1'b0) begin
      report_error($sformatf("read of %h got pslverr %b", address, error));
    end
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] value, input bit expected_error);
    logic [31:0] unused;
    logic error;
    apb_access(1, address, value, unused, error);
    if (error !== expected_error) begin
      report_error($sformatf("write of %h to %h got pslverr %b, expected %b", value, address, error,
                             expected_error));
    end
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

  task automatic lock_engine();
    logic [31:0] status;
    int polls;
    start_every_frame = 1;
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
    longint core_ps;
    longint pclk_ps;
    longint request_ps;
    longint best_distance;
    longint distance;
    int best;
    core_ps = longint'(period_ns * 1000.0);
    pclk_ps = longint'(pclk_period_ns * 1000.0);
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

  task automatic merge_trial(input int spacing, input longint target_phase);
    int first_pair;
    int frame;
    int first_request;
    int second_request;
    int edge_after;
    int handshake_end;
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
    wrong_first = frame * PAIRS + first_pair;
    wrong_second = wrong_first + spacing;
    wait_pair(wrong_second + 120);
    if (wrong_starts.size() != 2) begin
      report_error($sformatf("spacing %0d: %0d start errors were sampled, 2 driven", spacing, wrong_starts.size()));
      return;
    end

    // prediction from the edges driven
    first_request = wrong_starts[0] + request_latency;
    second_request = wrong_starts[1] + request_latency;
    edge_after = first_pclk_after(core_times[first_request]) + pclk_edges - 1;
    handshake_end = first_core_after(pclk_times[edge_after]) + core_edges - 1;
    bound = handshake_end - first_request;
    predicted = second_request >= handshake_end ? 2 : 1;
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
      expected_rises.push_back(second_request);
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
    lock_engine();
    clear_start_errors();
    for (int spacing = first_spacing; spacing <= last_spacing; spacing++) begin
      for (int phase = 0; phase < phases; phase++) begin
        merge_trial(spacing, longint'((phase + spacing * 0.618 - $floor(spacing * 0.618)) * pclk_period_ns * 1000.0 / phases));
      end
    end
    stream_on = 0;

    for (int spacing = first_spacing; spacing <= last_spacing; spacing++) begin
      $display("%s: spacing %0d: %0d merged, %0d counted twice", label, spacing,
               merged_count.exists(spacing) ? merged_count[spacing] : 0,
               counted_count.exists(spacing) ? counted_count[spacing] : 0);
    end
    $display("%s: window: merged up to %0d cycles, counted twice from %0d cycles; rule bound %0d to %0d cycles (%0d pclk, %0d clk_core edges)",
             label, merged_max, counted_min, bound_min, bound_max, pclk_edges, core_edges);
    $display("%s: %0d trials, %0d disagree with the rule, in %0d the request edges are not the start edges plus %0d",
             label, trials, mismatches, request_mismatches, request_latency);
    if (trials != (last_spacing - first_spacing + 1) * phases) begin
      report_summary_error($sformatf("%0d trials ran, %0d planned", trials, (last_spacing - first_spacing + 1) * phases));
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
      pclk_edges = 6;
    end
    if (!$value$plusargs("core_edges=%d", core_edges)) begin
      core_edges = 3;
    end
    if (!$value$plusargs("first_spacing=%d", first_spacing)) begin
      first_spacing = 50;
    end
    if (!$value$plusargs("last_spacing=%d", last_spacing)) begin
      last_spacing = 76;
    end
    if (!$value$plusargs("phases=%d", phases)) begin
      phases = 40;
    end
    expect_commit_served = $test$plusargs("expect_commit_served");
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
    if (test_name != "merge" && test_name != "reload" && test_name != "all") begin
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
