// Span compare: realignment of the store and copy data, per-byte equality and the two counts.
// The registered bank outputs form a 128-byte frame in ring order, and the three copy rows a
// 96-byte frame in stream order. Each is shifted so that byte 0 is the span's first byte, with
// the widest shift first so that every later stage is narrower. The equal bytes are masked to
// the valid range and counted outward from the span's centre, or from one end for a continuation.
module re_match_compare
  import re_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  input  logic                   valid,
  input  logic [7:0][127:0]      bank_data,
  input  logic [2:0][255:0]      rows,
  input  logic [6:0]             store_shift,
  input  logic [4:0]             copy_shift,

  input  logic [COUNT_BITS-1:0]  low,
  input  logic [COUNT_BITS-1:0]  high,
  input  logic                   lookup,
  input  logic                   backward,

  output logic [COUNT_BITS-1:0]  back_count,
  output logic [COUNT_BITS-1:0]  forward_count
);

  localparam int STORE_FRAME = 128;
  localparam int COPY_FRAME = 96;
  localparam int STORE_STAGES = $clog2(STORE_FRAME);
  localparam int COPY_STAGES = 5;

  logic [7:0]            store_span [SPAN_BYTES];
  logic [7:0]            copy_span [SPAN_BYTES];
  logic [SPAN_BYTES-1:0] equal;
  logic [SPAN_BYTES-1:0] equal_q;
  logic [SPAN_BYTES-1:0] mask;
  logic [SPAN_BYTES-1:0] counted_q;
  logic                  valid6_q;
  logic                  lookup_q;
  logic                  backward_q;
  logic                  equal_clock;
  logic                  counted_clock;
  logic [SPAN_BYTES-1:0] back_vector;
  logic [SPAN_BYTES-1:0] forward_vector;
  logic [SPAN_BYTES-1:0] forward_reversed;

  // Leading ones of a span vector, as a tree of halves
  // A span that is not a power of two (widths other than 16 and 32) sits at the top of the
  // tree with zeros below it, so that every level halves evenly and an all-ones span counts
  // its own length.
  localparam int TREE_BYTES = 1 << $clog2(SPAN_BYTES);

  function automatic logic [COUNT_BITS-1:0] leading_ones(input logic [SPAN_BYTES-1:0] value);
    logic [TREE_BYTES-1:0] full;
    logic [COUNT_BITS-2:0] count [TREE_BYTES];
    full = TREE_BYTES'(value) << (TREE_BYTES - SPAN_BYTES);
    for (int index = 0; index < TREE_BYTES; index++) begin
      count[index] = '0;
    end
    for (int level = 1; level < COUNT_BITS; level++) begin
      for (int index = 0; index < (TREE_BYTES >> level); index++) begin
        if (full[2*index+1]) begin
          count[index] = count[2*index] | (COUNT_BITS-1)'(1 << (level - 1));
        end else begin
          count[index] = count[2*index+1];
        end
        full[index] = full[2*index+1] & full[2*index];
      end
    end
    leading_ones = full[0] ? COUNT_BITS'(SPAN_BYTES) : {1'b0, count[0]};
  endfunction

  // Store realignment
  // The first stage rotates, since the span may wrap from bank 7 to bank 0.
  always_comb begin
    logic [7:0] rotated [STORE_FRAME];
    logic [7:0] level [STORE_FRAME];
    for (int index = 0; index < STORE_FRAME; index++) begin
      rotated[index] = bank_data[index / 16][8*(index % 16) +: 8];
    end
    for (int index = 0; index < STORE_FRAME; index++) begin
      level[index] = store_shift[STORE_STAGES-1] ? rotated[(index + STORE_FRAME / 2) % STORE_FRAME] : rotated[index];
    end
    for (int stage = STORE_STAGES - 2; stage >= 0; stage--) begin
      for (int index = 0; index < SPAN_BYTES + (1 << stage) - 1; index++) begin
        if (store_shift[stage]) begin
          level[index] = level[index + (1 << stage)];
        end
      end
    end
    for (int index = 0; index < SPAN_BYTES; index++) begin
      store_span[index] = level[index];
    end
  end

  // Copy realignment
  always_comb begin
    logic [7:0] level [COPY_FRAME];
    for (int index = 0; index < COPY_FRAME; index++) begin
      level[index] = rows[index / 32][8*(index % 32) +: 8];
    end
    for (int stage = COPY_STAGES - 1; stage >= 0; stage--) begin
      for (int index = 0; index < SPAN_BYTES + (1 << stage) - 1; index++) begin
        if (copy_shift[stage]) begin
          level[index] = level[index + (1 << stage)];
        end
      end
    end
    for (int index = 0; index < SPAN_BYTES; index++) begin
      copy_span[index] = level[index];
    end
  end

  // Byte compare
  always_comb begin
    for (int index = 0; index < SPAN_BYTES; index++) begin
      equal[index] = (store_span[index] == copy_span[index]);
    end
  end

  re_clock_gate u_equal_gate (
    .clk         (clk),
    .enable      (valid),
    .test_enable (scan_en),
    .gclk        (equal_clock)
  );

  always_ff @(posedge equal_clock) begin
    equal_q <= equal;
  end

  // Valid range
  always_ff @(posedge clk) begin
    if (rst) begin
      valid6_q <= 1'b0;
    end else begin
      valid6_q <= valid;
    end
  end

  always_comb begin
    for (int index = 0; index < SPAN_BYTES; index++) begin
      mask[index] = (COUNT_BITS'(index) >= low) & (COUNT_BITS'(index) < high);
    end
  end

  re_clock_gate u_counted_gate (
    .clk         (clk),
    .enable      (valid6_q),
    .test_enable (scan_en),
    .gclk        (counted_clock)
  );

  always_ff @(posedge counted_clock) begin
    counted_q <= equal_q & mask;
    lookup_q <= lookup;
    backward_q <= backward;
  end

  // Counts from the centre or from one end
  always_comb begin
    if (lookup_q) begin
      back_vector = {counted_q[EXT_BYTES-1:0], {EXT_BYTES{1'b0}}};
      forward_vector = {{EXT_BYTES{1'b0}}, counted_q[SPAN_BYTES-1:EXT_BYTES]};
    end else if (backward_q) begin
      back_vector = counted_q;
      forward_vector = '0;
    end else begin
      back_vector = '0;
      forward_vector = counted_q;
    end
  end

  always_comb begin
    for (int index = 0; index < SPAN_BYTES; index++) begin
      forward_reversed[index] = forward_vector[SPAN_BYTES-1-index];
    end
  end

  assign back_count = leading_ones(back_vector);
  assign forward_count = leading_ones(forward_reversed);

endmodule
