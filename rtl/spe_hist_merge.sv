module spe_hist_merge #(
  parameter  int HIST_ROWS = 64,
  localparam int SRAMS     = HIST_ROWS > 32 ? 2 : 1
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   hist_step,
  input  logic                   pair_valid,
  input  logic [8:0]             pair_index,
  input  logic [15:0]            level0,
  input  logic [15:0]            level1,
  input  logic                   frame_set,
  input  logic                   frame_noread,
  input  logic                   frame_window_start,
  input  logic [15:0]            cfg_ref_level,
  input  logic [3:0]             cfg_row_shift,
  output logic [3:0]             column_phase,
  output logic [6:0]             column,
  output logic                   column_set,
  output logic                   column_noread,
  output logic [SRAMS*64-1:0]    column_counts
);

  localparam int ROW_BITS = $clog2(HIST_ROWS);
  localparam logic [ROW_BITS-1:0] TOP_ROW = ROW_BITS'(HIST_ROWS - 1);

  logic                           step_clk;
  logic                           input_clk;
  logic                           window_clk;
  logic                           hold_clk;
  logic                           count_clk;
  logic                           window_load;
  logic                           input_valid;
  logic                           input_end;
  logic [6:0]                     input_column;
  logic                           input_set;
  logic                           input_noread;
  logic [1:0][15:0]               input_level;
  logic [15:0]                    window_ref_level;
  logic [3:0]                     window_row_shift;
  logic [1:0][ROW_BITS-1:0]       row;
  logic [2:0][1:0][ROW_BITS-1:0]  gathered_row;
  logic [3:0][1:0][ROW_BITS-1:0]  held_row;
  logic                           odd_words;
  logic [SRAMS*64-1:0]            counts;

  assign window_load = pair_valid & frame_window_start & (pair_index == 9'd0);

  // clock gates
  spe_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (hist_step | rst),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  spe_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (hist_step),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  spe_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (hist_step & window_load),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  spe_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hist_step & input_end),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  spe_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (hist_step & (column_phase[1] | column_phase[2])),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  // input register, so that pair 0 of a window finds its mapping already loaded
  always_ff @(posedge step_clk) begin
    if (rst) begin
      input_valid <= 1'b0;
    end
    else begin
      input_valid <= pair_valid;
    end
  end

  always_ff @(posedge input_clk) begin
    input_end <= pair_index[1:0] == 2'd3;
    input_column <= pair_index[8:2];
    input_set <= frame_set;
    input_noread <= frame_noread;
    input_level <= {level1, level0};
  end

  // window mapping
  always_ff @(posedge window_clk) begin
    window_ref_level <= cfg_ref_level;
    window_row_shift <= cfg_row_shift;
  end

  // row mapping
  for (genvar b = 0; b < 2; b++) begin : g_bin
    logic [16:0] depth;
    logic [15:0] below;
    logic [15:0] rows_down;

    assign depth = {1'b0, window_ref_level} - {1'b0, input_level[b]};
    assign below = depth[16] ? 16'd0 : depth[15:0];
    assign rows_down = below >> window_row_shift;
    assign row[b] = rows_down >= 16'(HIST_ROWS - 1) ? '0 : TOP_ROW - rows_down[ROW_BITS-1:0];
  end

  // column gather
  always_ff @(posedge input_clk) begin
    gathered_row <= {gathered_row[1:0], row};
  end

  always_ff @(posedge hold_clk) begin
    held_row <= {gathered_row, row};
    column <= input_column;
    column_set <= input_set;
    column_noread <= input_noread;
  end

  // update phase: read 2c, read 2c+1, write 2c, write 2c+1
  always_ff @(posedge step_clk) begin
    if (rst) begin
      column_phase <= '0;
    end
    else begin
      column_phase <= {column_phase[2:0], input_valid & input_end};
    end
  end

  // hit merge, rows of the even words in the first count step and of the odd words in the second
  assign odd_words = column_phase[2];

  for (genvar s = 0; s < SRAMS; s++) begin : g_sram
    logic [7:0] in_group;

    for (genvar i = 0; i < 8; i++) begin : g_group
      if (SRAMS == 2) begin : g_two
        assign in_group[i] = held_row[i / 2][i % 2][5:4] == {1'(s), odd_words};
      end
      else begin : g_one
        assign in_group[i] = held_row[i / 2][i % 2][4] == odd_words;
      end
    end

    for (genvar r = 0; r < 16; r++) begin : g_row
      logic [7:0]      hit;
      logic [3:0][1:0] pair_hits;
      logic [1:0][2:0] quad_hits;

      for (genvar i = 0; i < 8; i++) begin : g_hit
        assign hit[i] = in_group[i] & (held_row[i / 2][i % 2][3:0] == 4'(r));
      end

      for (genvar k = 0; k < 4; k++) begin : g_pair
        assign pair_hits[k] = {1'b0, hit[2 * k]} + {1'b0, hit[2 * k + 1]};
      end

      for (genvar k = 0; k < 2; k++) begin : g_quad
        assign quad_hits[k] = {1'b0, pair_hits[2 * k]} + {1'b0, pair_hits[2 * k + 1]};
      end

      assign counts[64 * s + 4 * r +: 4] = {1'b0, quad_hits[0]} + {1'b0, quad_hits[1]};
    end
  end

  always_ff @(posedge count_clk) begin
    column_counts <= counts;
  end

endmodule
