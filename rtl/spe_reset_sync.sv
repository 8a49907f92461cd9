module spe_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst
);

  logic first_stage;

  // assertion also passes both flip-flops, because the kit's scan flip-flops have no asynchronous reset
  always_ff @(posedge clk) begin
    first_stage <= ~rst_n_async;
    rst <= first_stage;
  end

endmodule
