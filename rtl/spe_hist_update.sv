module spe_hist_update #(
  parameter  int HIST_ROWS = 64,
  localparam int SRAMS     = HIST_ROWS > 32 ? 2 : 1
) (
  input  logic                   clk,
  // only the assertion below reads the reset
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   hist_step,
  input  logic [3:0]             column_phase,
  input  logic [6:0]             column,
  input  logic                   column_set,
  input  logic                   column_noread,
  input  logic [SRAMS*64-1:0]    column_counts,
  input  logic [SRAMS-1:0]       drain_ce,
  input  logic                   drain_we,
  input  logic [7:0]             drain_addr,
  input  logic                   drain_set,
  output logic [3:0]             sram_ce,
  output logic [3:0]             sram_we,
  output logic [3:0][7:0]        sram_addr,
  output logic [3:0][255:0]      sram_wdata,
  input  logic [3:0][255:0]      sram_rdata
);

  logic                     read_clk;
  logic                     reading;
  logic                     writing;
  logic                     odd_word;
  logic [7:0]               update_addr;
  logic [1:0]               owner;
  logic [SRAMS-1:0]         update_ce;
  logic [SRAMS-1:0][255:0]  read_word;
  logic [SRAMS-1:0][255:0]  sum_word;

  assign reading = column_phase[0] | column_phase[1];
  assign writing = column_phase[2] | column_phase[3];
  assign odd_word = column_phase[1] | column_phase[3];
  assign update_addr = {column, odd_word};

  // the column's set tag, not the active set, owns the ports of its set
  assign owner[0] = (reading | writing) & ~column_set;
  assign owner[1] = (reading | writing) & column_set;

  // read data register, loaded one step after each read
  spe_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (hist_step & (column_phase[1] | column_phase[2])),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  for (genvar h = 0; h < SRAMS; h++) begin : g_half
    // at 48 rows the odd words of the hi SRAM hold no rows
    if (h == 1 && HIST_ROWS == 48) begin : g_even_only
      assign update_ce[h] = hist_step & ~odd_word & (writing | reading & ~column_noread);
    end
    else begin : g_both
      assign update_ce[h] = hist_step & (writing | reading & ~column_noread);
    end

    // the first frame after a restart adds its counts to zero instead of unknown words
    always_ff @(posedge read_clk) begin
      read_word[h] <= column_noread ? '0 : sram_rdata[{column_set, 1'(h)}];
    end

    // saturating add
    for (genvar r = 0; r < 16; r++) begin : g_counter
      logic [16:0] total;

      assign total = {1'b0, read_word[h][16 * r +: 16]} + 17'(column_counts[64 * h + 4 * r +: 4]);
      assign sum_word[h][16 * r +: 16] = total[16] ? 16'hffff : total[15:0];
    end
  end

  // port mux: the update on the column's set, the drain or clear on the other
  for (genvar s = 0; s < 2; s++) begin : g_set
    for (genvar h = 0; h < 2; h++) begin : g_sram
      if (h < SRAMS) begin : g_built
        assign sram_ce[2 * s + h] = owner[s] ? update_ce[h] : drain_ce[h] & (drain_set == 1'(s));
        assign sram_we[2 * s + h] = owner[s] ? writing : drain_we;
        assign sram_addr[2 * s + h] = owner[s] ? update_addr : drain_addr;
        assign sram_wdata[2 * s + h] = owner[s] ? sum_word[h] : '0;
      end
      else begin : g_absent
        assign sram_ce[2 * s + h] = 1'b0;
        assign sram_we[2 * s + h] = 1'b0;
        assign sram_addr[2 * s + h] = '0;
        assign sram_wdata[2 * s + h] = '0;
      end
    end
  end

  // assertions count only from the domain's first reset on, since simulation may start every register
  // at a random value
  bit reset_done = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      reset_done <= 1'b1;
    end
  end

  // a drain or clear never shares a set with a column update
  always_ff @(posedge clk) begin
    if (reset_done && !rst && hist_step) begin
      assert (!((reading | writing) & (drain_set == column_set) & (|drain_ce)));
    end
  end

endmodule
