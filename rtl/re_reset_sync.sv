// Reset synchronizer: asserts at once, releases after two clock edges.
// The output comes straight from the second stage, so that the raw reset reaches
// nothing but the two flops. In scan mode the tester pulses rst_n and waits two edges.
module re_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  assign rst_n_out = stage2;

endmodule
