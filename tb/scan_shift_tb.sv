`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_LENGTH = 4096;
  localparam int PATTERN_BITS = 256;
  localparam int MAX_REPORTS = 8;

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

  // both clocks at the shift period and in phase, so every chain shifts at the same edge
  initial begin
    clk_core = 1'b0;
    pclk = 1'b0;
    forever begin
      #5.0;
      clk_core = ~clk_core;
      pclk = ~pclk;
    end
  end

  // chain table from the netlist: {inverted, length}
  logic [16:0] chain_table [CHAINS];
  int length [CHAINS];
  bit inverted [CHAINS];
  int longest;
  int errors;
  int mismatches [CHAINS];
  int checks [CHAINS][2];
  bit stream [CHAINS][];

  task automatic report_error(input string message);
    errors++;
    if (errors <= MAX_REPORTS) begin
      $display("scan_sim: %s", message);
    end
  endtask

  // scan_out after m shifts holds the bit shifted in length shifts earlier, inverted once per flip-flop
  task automatic check(input int shifts, input int first_random);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int index;
      logic expected;
      index = shifts - length[chain];
      if (index < 0) begin
        continue;
      end
      expected = stream[chain][index] ^ inverted[chain];
      checks[chain][index >= first_random]++;
      if (scan_out[chain] !== expected) begin
        mismatches[chain]++;
        report_error($sformatf("chain %0d after %0d shifts: scan_out is %b, expected %b (bit %0d of the %s pattern)",
                               chain, shifts, scan_out[chain], expected, index,
                               index >= first_random ? "random" : "0-1"));
      end
    end
  endtask

  initial begin
    string table_file;
    int seed;
    int first_random;
    int total;
    errors = 0;
    longest = 0;
    if (!$value$plusargs("chains=%s", table_file)) begin
      $fatal(1, "scan_sim: no +chains= table");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      chain_table[chain] = 'x;
    end
    $readmemh(table_file, chain_table);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(chain_table[chain]) || chain_table[chain][15:0] == 0 || chain_table[chain][15:0] > MAX_LENGTH) begin
        $fatal(1, "scan_sim: %s gives no usable length for chain %0d", table_file, chain);
      end
      length[chain] = int'(chain_table[chain][15:0]);
      inverted[chain] = chain_table[chain][16];
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end

    // a 0011 pattern, then random bits, each long enough to pass through the longest chain
    first_random = longest + PATTERN_BITS;
    total = 2 * first_random;
    for (int chain = 0; chain < CHAINS; chain++) begin
      stream[chain] = new[total];
      for (int n = 0; n < total; n++) begin
        stream[chain][n] = n < first_random ? n[1] : 1'($urandom);
      end
    end

    // shift mode: scan_en high, resets inactive, functional inputs unknown
    scan_en = 1'b1;
    rst_core_n = 1'b1;
    presetn = 1'b1;
    scan_in = 'x;
    fft_valid = 1'bx;
    fft_start = 1'bx;
    fft_exponent = 'x;
    fft_i0 = 'x;
    fft_q0 = 'x;
    fft_i1 = 'x;
    fft_q1 = 'x;
    hist_ready = 1'bx;
    paddr = 'x;
    psel = 1'bx;
    penable = 1'bx;
    pwrite = 1'bx;
    pwdata = 'x;
    pstrb = 'x;
    pprot = 'x;

    for (int shifts = 0; shifts <= total; shifts++) begin
      @(negedge clk_core);
      check(shifts, first_random);
      if (shifts < total) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          scan_in[chain] <= stream[chain][shifts];
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_sim: chain %0d, %0d flip-flops, %s: %0d bits of the 0-1 pattern and %0d random bits checked, %0d mismatches",
               chain, length[chain], inverted[chain] ? "inverting" : "not inverting", checks[chain][0], checks[chain][1],
               mismatches[chain]);
      if (checks[chain][0] < PATTERN_BITS || checks[chain][1] < PATTERN_BITS) begin
        report_error($sformatf("chain %0d was checked on too few bits", chain));
      end
    end
    if (errors != 0) begin
      $error("scan_sim: %0d errors", errors);
      $display("SCAN SIM FAIL");
    end
    else begin
      $display("SCAN SIM PASS");
    end
    $finish;
  end

endmodule
