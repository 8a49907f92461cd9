`timescale 1ns/1ps

module reset_sim_tb;

  localparam real CORE_PERIOD = 0.904;
  localparam int PAIRS = 512;
  localparam int FRAMES = 11;
  localparam int MAX_REPORTS = 8;

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] IRQ_ENABLE = 12'h00C;
  localparam logic [11:0] HIST_FRAMES = 12'h014;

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

  int errors;
  int seed;
  bit core_checks;
  bit apb_checks;
  bit done;

  // clocks run from time 0, so the design sees edges while every register is still unknown
  initial begin
    clk_core = 1'b0;
    forever #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
  end

  initial begin
    pclk = 1'b0;
    #3.217;
    forever #5.0 pclk = ~pclk;
  end

  // unknown values on every input that the protocols leave open
  task automatic drive_idle();
    fft_valid <= 1'b0;
    fft_start <= 1'bx;
    fft_exponent <= 'x;
    fft_i0 <= 'x;
    fft_q0 <= 'x;
    fft_i1 <= 'x;
    fft_q1 <= 'x;
  endtask

  task automatic drive_pair(input int pair);
    fft_valid <= 1'b1;
    fft_start <= pair == 0;
    fft_exponent <= pair == 0 ? 5'($urandom_range(3, 12)) : 'x;
    fft_i0 <= 18'($urandom);
    fft_q0 <= 18'($urandom);
    fft_i1 <= 18'($urandom);
    fft_q1 <= 18'($urandom);
  endtask

  task automatic apb_idle();
    psel <= 1'b0;
    penable <= 1'b0;
    pwrite <= 1'bx;
    paddr <= 'x;
    pwdata <= 'x;
    pstrb <= 'x;
    pprot <= 'x;
  endtask

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    @(negedge pclk);
    psel <= 1'b1;
    penable <= 1'b0;
    pwrite <= write;
    paddr <= address;
    pwdata <= write ? data : 'x;
    pstrb <= write ? 4'hF : 4'h0;
    pprot <= 3'b000;
    @(negedge pclk);
    penable <= 1'b1;
    do begin
      @(posedge pclk);
    end while (pready !== 1'b1);
    read_data = prdata;
    @(negedge pclk);
    apb_idle();
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    apb_access(1, address, data, ignored);
  endtask

  // power-up: both resets from an all-unknown start, the stream idle, then a short window and traffic
  initial begin : stimulus
    logic [31:0] value;
    int reads;
    errors = 0;
    done = 0;
    core_checks = 0;
    apb_checks = 0;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    rst_core_n = 1'b0;
    presetn = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    hist_ready = 1'bx;
    drive_idle();
    apb_idle();

    // the resets act after their synchronisers and one more edge
    fork
      begin
        repeat (8) @(posedge clk_core);
        core_checks = 1;
      end
      begin
        repeat (4) @(posedge pclk);
        apb_checks = 1;
      end
    join
    repeat (30) @(negedge pclk);
    presetn <= 1'b1;
    repeat (40) @(negedge clk_core);
    rst_core_n <= 1'b1;
    hist_ready <= 1'b1;
    repeat (100) @(negedge clk_core);

    apb_access(0, ID, '0, value);
    if (value !== 32'h5350_4501) begin
      report_error($sformatf("ID reads %h", value));
    end
    apb_write(HIST_FRAMES, 5);
    apb_write(IRQ_ENABLE, 32'h0000_0F00);
    apb_write(CTRL, 1);
    reads = 0;
    do begin
      apb_access(0, STATUS, '0, value);
      reads++;
    end while (value[0] !== 1'b0 && reads < 100);
    if (value[0] !== 1'b0) begin
      report_error($sformatf("the commit is still busy, STATUS %h", value));
    end

    for (int frame = 0; frame < FRAMES; frame++) begin
      for (int pair = 0; pair < PAIRS; pair++) begin
        if ($urandom_range(0, 7) == 0) begin
          repeat ($urandom_range(1, 3)) begin
            @(negedge clk_core);
            drive_idle();
          end
        end
        @(negedge clk_core);
        drive_pair(pair);
      end
    end
    @(negedge clk_core);
    drive_idle();
    repeat (200) @(negedge clk_core);
    done = 1;
  end

  // readout with backpressure once the engine runs
  always @(negedge clk_core) begin
    if (rst_core_n === 1'b1) begin
      hist_ready <= $urandom_range(0, 3) != 0;
    end
  end

  // status reads and clears beside the traffic
  initial begin : status_traffic
    logic [31:0] value;
    wait (fft_valid === 1'b1);
    while (!done) begin
      repeat (40) @(negedge pclk);
      apb_access(0, STATUS, '0, value);
      if (value[11:8] != 0) begin
        apb_write(STATUS, value & 32'h0000_0F00);
      end
    end
  end

  // monitors
  int unknown_core [4];
  int unknown_apb [3];
  int unknown_trace [6];
  int unknown_hist;
  int unknown_prdata;
  int trace_beats;
  int hist_beats;
  int drains;
  int irq_cycles;

  task automatic report_error(input string message);
    errors++;
    if (errors <= MAX_REPORTS) begin
      $display("reset_sim: %s at %0t", message, $time);
    end
  endtask

  always @(negedge clk_core) begin
    if (core_checks) begin
      logic [3:0] control;
      control = {trace_valid, trace_start, hist_valid, hist_last};
      for (int n = 0; n < 4; n++) begin
        if ($isunknown(control[n])) begin
          unknown_core[n]++;
          report_error($sformatf("%s is unknown", n == 3 ? "trace_valid" : n == 2 ? "trace_start" :
                                 n == 1 ? "hist_valid" : "hist_last"));
        end
      end
      if (trace_valid === 1'b1) begin
        trace_beats++;
        for (int field = 0; field < 6; field++) begin
          if ($isunknown(trace_data[16 * field +: 16])) begin
            unknown_trace[field]++;
          end
        end
      end
    end
  end

  // transfers are counted with the values that the edge samples
  always @(posedge clk_core) begin
    if (core_checks && hist_valid === 1'b1 && hist_ready === 1'b1) begin
      hist_beats++;
      if ($isunknown(hist_data)) begin
        unknown_hist++;
      end
      if (hist_last === 1'b1) begin
        drains++;
      end
    end
  end

  // the check means nothing unless the design starts unknown
  bit unknown_start;

  initial begin
    @(negedge clk_core);
    unknown_start = $isunknown({trace_valid, hist_valid}) && $isunknown({pready, irq});
  end

  always @(negedge pclk) begin
    if (apb_checks) begin
      logic [2:0] control;
      control = {pready, pslverr, irq};
      for (int n = 0; n < 3; n++) begin
        if ($isunknown(control[n])) begin
          unknown_apb[n]++;
          report_error($sformatf("%s is unknown", n == 2 ? "pready" : n == 1 ? "pslverr" : "irq"));
        end
      end
      if (irq === 1'b1) begin
        irq_cycles++;
      end
      if (psel === 1'b1 && penable === 1'b1 && pready === 1'b1 && $isunknown(prdata)) begin
        unknown_prdata++;
      end
    end
  end

  initial begin : verdict
    wait (done);
    if (!unknown_start) begin
      report_error("the outputs were known before any reset, so the simulation did not start from unknown values");
    end
    if (trace_beats < PAIRS || hist_beats == 0 || drains == 0 || irq_cycles == 0) begin
      report_error($sformatf("too little traffic: %0d trace beats, %0d readout beats, %0d drains, irq high %0d cycles",
                             trace_beats, hist_beats, drains, irq_cycles));
    end
    $display("reset_sim: unknown cycles: trace_valid %0d, trace_start %0d, hist_valid %0d, hist_last %0d",
             unknown_core[3], unknown_core[2], unknown_core[1], unknown_core[0]);
    $display("reset_sim: unknown cycles: pready %0d, pslverr %0d, irq %0d", unknown_apb[2], unknown_apb[1],
             unknown_apb[0]);
    $display("reset_sim: %0d trace beats, %0d readout beats, %0d drains, irq high %0d pclk cycles", trace_beats,
             hist_beats, drains, irq_cycles);
    $display("reset_sim: trace beats with unknown fields: peak %0d %0d, average %0d %0d, quasi-peak %0d %0d",
             unknown_trace[0], unknown_trace[3], unknown_trace[1], unknown_trace[4], unknown_trace[2],
             unknown_trace[5]);
    $display("reset_sim: readout beats with unknown data %0d, APB reads with unknown prdata %0d", unknown_hist,
             unknown_prdata);
    if (errors != 0) begin
      $error("reset_sim: %0d errors", errors);
      $display("RESET SIM FAIL");
    end
    else begin
      $display("RESET SIM PASS");
    end
    $finish;
  end

endmodule
