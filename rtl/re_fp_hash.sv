// Eight rolling window fingerprints per beat, one register stage
module re_fp_hash
  import re_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         load,
  input  logic [63:0]  data,
  input  logic [63:0]  next_leaving,
  output logic [255:0] fingerprint
);

  // Column j of the result is x^(power + j) mod P(x), found by running the
  // serial division on a single one followed by zeros.
  function automatic logic [31:0][31:0] power_columns(int power);
    logic [31:0][31:0] columns;
    logic [31:0] remainder;
    for (int column = 0; column < 32; column++) begin
      remainder = 32'd1;
      for (int step = 0; step < power + column; step++) begin
        remainder = {remainder[30:0], 1'b0} ^ (remainder[31] ? FP_POLY : 32'd0);
      end
      columns[column] = remainder;
    end
    return columns;
  endfunction

  function automatic logic [31:0] multiply(logic [31:0][31:0] columns, logic [31:0] value);
    logic [31:0] product;
    product = '0;
    for (int column = 0; column < 32; column++) begin
      if (value[column]) begin
        product = product ^ columns[column];
      end
    end
    return product;
  endfunction

  localparam logic [31:0][31:0] NEXT_BYTE = power_columns(8);
  localparam logic [31:0][31:0] LEAVING_BYTE = power_columns(8 * WINDOW_BYTES);

  logic         state_clk;
  logic [63:0]  leaving_q;
  logic [31:0]  residue;
  logic [31:0]  leaving [8];
  logic [31:0]  window [8];

  re_clock_gate u_state_gate (
    .clk         (clk),
    .enable      (load | rst),
    .test_enable (scan_en),
    .gclk        (state_clk)
  );

  // The last lane of the previous beat is the residue of the aligned
  // four-beat window, so it is not kept twice.
  assign residue = fingerprint[255:224];

  // Leaving bytes, four beats back. The staging ring hands over each word a beat
  // ahead, from its holding registers. Both start from zeros at reset and step on
  // every beat, so the word is always the one the window saw 32 bytes before.
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      leaving[lane] = multiply(LEAVING_BYTE, {24'd0, leaving_q[8*lane +: 8]});
    end
  end

  // byte-wise rolling step
  always_comb begin
    window[0] = multiply(NEXT_BYTE, residue) ^ leaving[0] ^ {24'd0, data[7:0]};
    for (int lane = 1; lane < 8; lane++) begin
      window[lane] = multiply(NEXT_BYTE, window[lane - 1]) ^ leaving[lane] ^ {24'd0, data[8*lane +: 8]};
    end
  end

  always_ff @(posedge state_clk) begin
    if (rst) begin
      leaving_q <= '0;
      fingerprint <= '0;
    end else begin
      leaving_q <= next_leaving;
      for (int lane = 0; lane < 8; lane++) begin
        fingerprint[32*lane +: 32] <= window[lane];
      end
    end
  end

endmodule
