// Two copies of the last 2048 broadcast bytes, and the three-row read of a span.
// Beats are assembled into 32-byte rows by stream position, and a completed row waits in a holding
// register until the second cycles of the next two slots have written it into copy A, then B.
// A span reads one row in the second cycle of its op's slot from the copy that is not being
// written, then two rows in the next first cycle, one from each copy. Rows still in the assembly
// or holding register are taken from there as the memory outputs are registered.
module re_match_copy
  import re_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   second,

  input  logic                   beat_valid,
  input  logic [63:0]            beat_data,
  input  logic [5:0]             beat_row,
  input  logic [1:0]             beat_lane,

  input  logic                   first_read,
  input  logic [5:0]             first_row,
  input  logic                   pair_read,
  input  logic [5:0]             pair_row,
  input  logic                   pair_load,
  output logic [2:0][255:0]      rows
);

  localparam int LANES = 4;
  localparam int LANE_BITS = 64;
  localparam int ROW_BITS = LANES * LANE_BITS;
  localparam int ROW_INDEX_BITS = 6;

  logic                      complete;

  logic [LANE_BITS-1:0]      assembly_q [LANES-1];
  logic [ROW_BITS-1:0]       hold_q;
  logic [ROW_INDEX_BITS-1:0] hold_row_q;
  logic                      hold_valid_q;
  logic                      pending_a_q;
  logic                      pending_b_q;
  logic                      hold_clock;

  logic                      write_a;
  logic                      write_b;
  logic                      first_on_b;
  logic [ROW_BITS-1:0]       rdata_a;
  logic [ROW_BITS-1:0]       rdata_b;

  logic                      first_read_q;
  logic                      first_on_b_q;
  logic [ROW_INDEX_BITS-1:0] first_row_q;
  logic [ROW_INDEX_BITS-1:0] pair_row_q;
  logic                      first_clock;
  logic                      pair_clock;
  logic [ROW_BITS-1:0]       first_data_q;
  logic [2*ROW_BITS-9:0]     pair_data_q;

  assign complete = beat_valid & (beat_lane == 2'd3);

  // Row assembly
  for (genvar index = 0; index < LANES - 1; index++) begin : g_lane
    logic                 lane_clock;
    logic [LANE_BITS-1:0] data_q;

    re_clock_gate u_lane_gate (
      .clk         (clk),
      .enable      (beat_valid & (beat_lane == 2'(index))),
      .test_enable (scan_en),
      .gclk        (lane_clock)
    );

    always_ff @(posedge lane_clock) begin
      data_q <= beat_data;
    end

    assign assembly_q[index] = data_q;
  end

  // Holding register
  re_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (complete),
    .test_enable (scan_en),
    .gclk        (hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    hold_q <= {beat_data, assembly_q[2], assembly_q[1], assembly_q[0]};
    hold_row_q <= beat_row;
  end

  // Row writes, copy A first
  // A row completes at most every four cycles, which holds exactly two second cycles, so the
  // holding register is free again when the next row completes.
  assign write_a = second & pending_a_q;
  assign write_b = second & ~pending_a_q & pending_b_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_valid_q <= 1'b0;
      pending_a_q <= 1'b0;
      pending_b_q <= 1'b0;
    end else if (complete) begin
      hold_valid_q <= 1'b1;
      pending_a_q <= 1'b1;
      pending_b_q <= 1'b1;
    end else begin
      if (write_a) begin
        pending_a_q <= 1'b0;
      end
      if (write_b) begin
        pending_b_q <= 1'b0;
      end
    end
  end

  // Copies
  // The second-cycle read goes to the copy that is not being written.
  assign first_on_b = pending_a_q;

  re_sram_64x256 u_copy_a (
    .clk   (clk),
    .ce    (write_a | (first_read & ~first_on_b) | pair_read),
    .we    (write_a),
    .addr  (write_a ? hold_row_q : (pair_read ? pair_row : first_row)),
    .wdata (hold_q),
    .rdata (rdata_a)
  );

  re_sram_64x256 u_copy_b (
    .clk   (clk),
    .ce    (write_b | (first_read & first_on_b) | pair_read),
    .we    (write_b),
    .addr  (write_b ? hold_row_q : (pair_read ? pair_row + 1'b1 : first_row)),
    .wdata (hold_q),
    .rdata (rdata_b)
  );

  // Read bookkeeping
  always_ff @(posedge clk) begin
    if (rst) begin
      first_read_q <= 1'b0;
    end else begin
      first_read_q <= first_read;
    end
  end

  always_ff @(posedge clk) begin
    first_on_b_q <= first_on_b;
    first_row_q <= first_row;
    pair_row_q <= pair_row;
  end

  // Bypass as the outputs are registered
  // A lane comes from the assembly register while its row is being filled, from the holding
  // register while that row waits there, else from the memory.
  function automatic logic [ROW_BITS-1:0] merge(
    input logic [ROW_BITS-1:0]       memory,
    input logic [ROW_INDEX_BITS-1:0] row
  );
    if (hold_valid_q && (row == hold_row_q)) begin
      merge = hold_q;
    end else begin
      merge = memory;
    end
    for (int index = 0; index < LANES - 1; index++) begin
      if ((row == beat_row) && (index < int'(beat_lane))) begin
        merge[LANE_BITS*index +: LANE_BITS] = assembly_q[index];
      end
    end
  endfunction

  re_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (first_read_q),
    .test_enable (scan_en),
    .gclk        (first_clock)
  );

  re_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (pair_load),
    .test_enable (scan_en),
    .gclk        (pair_clock)
  );

  always_ff @(posedge first_clock) begin
    first_data_q <= merge(first_on_b_q ? rdata_b : rdata_a, first_row_q);
  end

  always_ff @(posedge pair_clock) begin
    pair_data_q <= (2*ROW_BITS-8)'({merge(rdata_b, pair_row_q + 1'b1), merge(rdata_a, pair_row_q)});
  end

  // The last byte of the third row can never fall inside a span, so it is not kept.
  assign rows = {8'h00, pair_data_q, first_data_q};

endmodule
