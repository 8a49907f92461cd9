module spe_sram (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  logic [255:0] macro_rdata;
  logic [255:0] hold_data;
  logic         read_flag;

  fakeram7_256x256 u_macro (
    .rd_out  (macro_rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (ce)
  );

  // the macro output is lost after a cycle without ce, so the last read word is kept on the free clock
  always_ff @(posedge clk) begin
    read_flag <= ce & ~we;
  end

  always_ff @(posedge clk) begin
    if (read_flag) begin
      hold_data <= macro_rdata;
    end
  end

  assign rdata = read_flag ? macro_rdata : hold_data;

endmodule
