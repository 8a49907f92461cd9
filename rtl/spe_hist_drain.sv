module spe_hist_drain #(
  parameter  int HIST_ROWS = 64,
  localparam int SRAMS     = HIST_ROWS > 32 ? 2 : 1
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   drain_step,
  input  logic                   pair_valid,
  input  logic [8:0]             pair_index,
  input  logic                   frame_set,
  input  logic                   frame_clear_idle,
  input  logic                   frame_drain,
  input  logic [3:0][255:0]      sram_rdata,
  output logic [SRAMS-1:0]       drain_ce,
  output logic                   drain_we,
  output logic [7:0]             drain_addr,
  output logic                   drain_set,
  output logic                   hist_valid,
  output logic                   hist_last,
  output logic [63:0]            hist_data,
  input  logic                   hist_ready,
  output logic                   drain_busy,
  output logic                   drain_done_event
);

  localparam int GROUPS = HIST_ROWS / 16;
  localparam int GROUP_BITS = $clog2(GROUPS);

  logic                   step_clk;
  logic                   control_clk;
  logic                   out_clk;
  logic                   skid_clk;
  logic                   request;
  logic                   start;
  logic                   waiting;
  logic                   running;
  logic                   clear_mode;
  logic                   loaded;
  logic                   zero_pending;
  logic                   draining;
  logic                   clearing;
  logic [6:0]             word_column;
  logic [GROUP_BITS-1:0]  word_group;
  logic [1:0]             slice;
  logic                   last_group;
  logic                   last_word;
  logic [6:0]             next_column;
  logic [GROUP_BITS-1:0]  next_group;
  logic                   word_hi;
  logic                   next_hi;
  logic                   access_hi;
  logic                   push;
  logic                   offer;
  logic                   beat_end;
  logic                   advance;
  logic                   finish;
  logic                   read_now;
  logic                   write_zero;
  logic [255:0]           beat_word;
  logic [63:0]            beat_data;
  logic                   beat_last;
  logic                   skid_valid;
  logic [63:0]            skid_data;
  logic                   skid_last;
  logic                   pop;
  logic                   out_load;
  logic                   skid_load;

  spe_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (drain_step | rst),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  // request at pair 0, start at pair 4 once the old window's last column is written
  assign request = pair_valid & (frame_drain | frame_clear_idle) & (pair_index == 9'd0);
  assign start = waiting & pair_valid & (pair_index[1:0] == 2'd0);

  // word order: column, then group of 16 rows, lo SRAM for groups 0 and 1
  assign last_group = word_group == GROUP_BITS'(GROUPS - 1);
  assign last_word = last_group & (word_column == 7'd127);
  assign next_group = last_group ? '0 : word_group + 1'b1;
  assign next_column = word_column + 7'(last_group);

  if (GROUPS > 2) begin : g_two_srams
    assign word_hi = word_group[1];
    assign next_hi = next_group[1];
  end
  else begin : g_one_sram
    assign word_hi = 1'b0;
    assign next_hi = 1'b0;
  end

  // drain and clear steps
  assign draining = running & ~clear_mode;
  assign clearing = running & clear_mode;
  assign push = draining & loaded & ~skid_valid;
  assign beat_end = push & (slice == 2'd3);
  assign advance = beat_end & ~last_word;
  assign finish = (beat_end | clearing) & last_word;
  assign read_now = draining & (~loaded | advance);
  assign write_zero = running & zero_pending | clearing;

  always_ff @(posedge step_clk) begin
    if (rst) begin
      waiting <= 1'b0;
      running <= 1'b0;
    end
    else begin
      waiting <= request | waiting & ~start;
      running <= start | running & ~finish;
    end
  end

  always_ff @(posedge step_clk) begin
    if (request) begin
      clear_mode <= ~frame_drain;
      drain_set <= ~frame_set;
    end
    loaded <= ~start & (loaded | read_now);
    zero_pending <= read_now;
    if (start) begin
      word_column <= '0;
      word_group <= '0;
      slice <= '0;
    end
    else begin
      if (advance | clearing) begin
        word_column <= next_column;
        word_group <= next_group;
      end
      if (push) begin
        slice <= slice + 2'd1;
      end
    end
  end

  // SRAM access: the first read and every zero write use the current word, later reads the next one
  assign access_hi = write_zero | ~loaded ? word_hi : next_hi;
  assign drain_addr = write_zero | ~loaded ? {word_column, word_group[0]} : {next_column, next_group[0]};
  assign drain_we = write_zero;

  for (genvar h = 0; h < SRAMS; h++) begin : g_ce
    assign drain_ce[h] = drain_step & (write_zero | read_now) & (access_hi == 1'(h));
  end

  // beat from the word held at the SRAM output
  assign beat_word = sram_rdata[{drain_set, word_hi}];
  assign beat_data = beat_word[64 * slice +: 64];
  assign beat_last = last_word & (slice == 2'd3);

  // readout: output register and one skid entry, clocked on push or pop so a beat leaves in a stall too
  assign offer = drain_step & push;
  assign pop = hist_valid & hist_ready;
  assign out_load = skid_valid ? pop : offer & (~hist_valid | pop);
  assign skid_load = offer & hist_valid & ~pop;

  spe_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (offer | pop | rst),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  spe_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  spe_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge control_clk) begin
    if (rst) begin
      hist_valid <= 1'b0;
      hist_last <= 1'b0;
      skid_valid <= 1'b0;
    end
    else begin
      hist_valid <= skid_valid | offer | hist_valid & ~pop;
      skid_valid <= ~pop & (skid_valid | offer & hist_valid);
      if (out_load) begin
        hist_last <= skid_valid ? skid_last : beat_last;
      end
    end
  end

  always_ff @(posedge out_clk) begin
    hist_data <= skid_valid ? skid_data : beat_data;
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= beat_data;
    skid_last <= beat_last;
  end

  assign drain_busy = waiting | running | hist_valid | skid_valid;
  assign drain_done_event = pop & hist_last;

endmodule
