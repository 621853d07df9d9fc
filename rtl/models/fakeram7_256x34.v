// Behavioural model of the fakeram7_256x34 macro for simulation.
// A write replaces the word, and the read port returns the old word in the same cycle.
// The read data holds while ce_in is low.
module fakeram7_256x34 (
  output reg [33:0] rd_out,
  input      [7:0] addr_in,
  input              we_in,
  input      [33:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [33:0] mem [0:255];

  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in)
        mem[addr_in] <= wd_in;
    end
  end

endmodule
