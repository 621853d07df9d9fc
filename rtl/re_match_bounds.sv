// Span bounds: which of the 64 span bytes are valid on both sides, and whether a lookup hits.
// The packet side is a range of offsets (inside the packet's matchable region, broadcast before
// the op, and no older than 1984 positions), and the store side is the usable region [L, W_N)
// with L = 0 before the store has lapped and W_t - 32768 after. Both are turned into a byte
// range [low, high) of the span over four stages, in step with the span data.
module re_match_bounds
  import re_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,

  input  logic                          valid,
  input  logic                          valid3,
  input  logic                          valid4,
  input  logic                          valid5,

  input  logic [STREAM_BITS-1:3]        frontier,
  input  logic [STREAM_BITS-1:3]        packet_start,
  input  logic                          packet_ended,
  input  logic [OFFSET_BITS:0]          packet_limit,
  input  logic signed [OFFSET_BITS+1:0] span_offset,

  input  logic                          lookup,
  input  logic                          backward,
  input  logic                          addressed,
  input  logic                          matched,
  input  logic [STORE_ABS_BITS-1:0]     match_address,
  input  logic [STORE_ADDR_BITS-1:0]    pointer,
  input  logic [STORE_ABS_BITS-1:4]     packet_chunk,
  input  logic [STORE_ABS_BITS-1:0]     write_address,
  input  logic                          lapped,

  output logic                          hit,
  output logic                          stale,
  output logic [COUNT_BITS-1:0]         low,
  output logic [COUNT_BITS-1:0]         high
);

  localparam int HELD_BEATS = HORIZON_BYTES / 8;
  localparam int LIMIT_BITS = OFFSET_BITS + 1;
  localparam int DISTANCE_BITS = STORE_ABS_BITS + 2;
  localparam int REGION_BITS = STORE_ADDR_BITS + 1;
  localparam logic [REGION_BITS-1:4] STORE_CHUNKS = (REGION_BITS-4)'(STORE_BYTES / 16);
  localparam logic [COUNT_BITS-1:0] SPAN_SIZE = COUNT_BITS'(SPAN_BYTES);

  logic                             clock3;
  logic                             clock4;
  logic                             clock5;
  logic                             clock6;

  logic [STREAM_BITS-1:3]           visible;
  logic [LIMIT_BITS-1:3]            oldest_offset;
  logic [LIMIT_BITS-1:0]            end_offset;
  logic [LIMIT_BITS-1:3]            oldest_offset_q;
  logic [LIMIT_BITS-1:0]            end_offset_q;
  logic signed [LIMIT_BITS:0]       span_offset_q;

  logic [COUNT_BITS-1:0]            packet_low;
  logic [COUNT_BITS-1:0]            packet_high;
  logic [COUNT_BITS-1:0]            packet_low_q;
  logic [COUNT_BITS-1:0]            packet_high_q;
  logic [COUNT_BITS-1:0]            packet_low_5q;
  logic [COUNT_BITS-1:0]            packet_high_5q;
  logic [STORE_ABS_BITS-1:0]        anchor_distance_q;
  logic [STORE_ABS_BITS-1:4]        written_q;
  logic [STORE_ADDR_BITS-1:0]       behind_q;
  logic [REGION_BITS-1:4]           unlapped_size_q;
  logic                             lapped_q;
  logic                             lookup_q;
  logic                             backward_q;
  logic                             addressed_q;
  logic                             matched_q;

  logic [REGION_BITS-1:4]           region_size;
  logic [STORE_ABS_BITS-1:0]        written;
  logic [STORE_ABS_BITS-1:0]        first_distance;
  logic                             anchor_usable;
  logic [STORE_ABS_BITS-1:0]        first_distance_q;
  logic [REGION_BITS-1:4]           region_size_q;

  logic signed [DISTANCE_BITS-1:0]  outside;
  logic [COUNT_BITS-1:0]            store_low;
  logic [COUNT_BITS-1:0]            store_high;

  // Clamp a signed span position to 0..64
  function automatic logic [COUNT_BITS-1:0] clamp(input logic signed [DISTANCE_BITS-1:0] value);
    if (value <= 0) begin
      clamp = '0;
    end else if (value >= DISTANCE_BITS'(SPAN_BYTES)) begin
      clamp = SPAN_SIZE;
    end else begin
      clamp = COUNT_BITS'(value);
    end
  endfunction

  re_clock_gate u_gate3 (.clk(clk), .enable(valid), .test_enable(scan_en), .gclk(clock3));
  re_clock_gate u_gate4 (.clk(clk), .enable(valid3), .test_enable(scan_en), .gclk(clock4));
  re_clock_gate u_gate5 (.clk(clk), .enable(valid4), .test_enable(scan_en), .gclk(clock5));
  re_clock_gate u_gate6 (.clk(clk), .enable(valid5), .test_enable(scan_en), .gclk(clock6));

  // C2: packet offsets still comparable
  // The copies hold 2048 bytes, but the row being assembled when the last row is read may
  // already hide the oldest ones, so we stop 64 positions short, as the issue unit does.
  assign visible = frontier - packet_start;

  always_comb begin
    if (visible <= (STREAM_BITS-3)'(HELD_BEATS)) begin
      oldest_offset = '0;
    end else if ((visible - (STREAM_BITS-3)'(HELD_BEATS)) >= (STREAM_BITS-3)'(1 << (LIMIT_BITS - 3))) begin
      oldest_offset = '1;
    end else begin
      oldest_offset = (LIMIT_BITS-3)'(visible - (STREAM_BITS-3)'(HELD_BEATS));
    end
  end

  always_comb begin
    if (packet_ended) begin
      end_offset = packet_limit;
    end else if (visible >= (STREAM_BITS-3)'(MATCHABLE_BYTES / 8)) begin
      end_offset = LIMIT_BITS'(MATCHABLE_BYTES);
    end else begin
      end_offset = {visible[LIMIT_BITS-1:3], 3'b000};
    end
  end

  always_ff @(posedge clock3) begin
    oldest_offset_q <= oldest_offset;
    end_offset_q <= end_offset;
    span_offset_q <= span_offset;
  end

  // C3: packet range in the span, and store distances at read time
  assign packet_low = clamp(DISTANCE_BITS'({oldest_offset_q, 3'b000}) - DISTANCE_BITS'(span_offset_q));
  assign packet_high = clamp(DISTANCE_BITS'(end_offset_q) - DISTANCE_BITS'(span_offset_q));

  always_ff @(posedge clock4) begin
    packet_low_q <= packet_low;
    packet_high_q <= packet_high;
    anchor_distance_q <= {packet_chunk, 4'h0} - match_address;
    written_q <= write_address[STORE_ABS_BITS-1:4] - packet_chunk;
    behind_q <= write_address[STORE_ADDR_BITS-1:0] - 1'b1 - pointer;
    unlapped_size_q <= (packet_chunk[STORE_ABS_BITS-1:STORE_ADDR_BITS] != '0) ? STORE_CHUNKS : packet_chunk[REGION_BITS-1:4];
    lapped_q <= lapped;
    lookup_q <= lookup;
    backward_q <= backward;
    addressed_q <= addressed;
    matched_q <= matched;
  end

  // C4: usable region size and the distance of the span's first byte below W_N
  // A continuation's pointer is taken as the newest address below W_t, so its distance below
  // W_N follows from the distance below W_t and from what was written since the packet began.
  always_comb begin
    if (!lapped_q) begin
      region_size = unlapped_size_q;
    end else if (written_q <= (STORE_ABS_BITS-4)'(STORE_CHUNKS)) begin
      region_size = STORE_CHUNKS - (REGION_BITS-4)'(written_q);
    end else begin
      region_size = '0;
    end
  end

  assign written = {written_q, 4'h0};

  always_comb begin
    if (lookup_q) begin
      first_distance = anchor_distance_q + STORE_ABS_BITS'(EXT_BYTES - 1);
    end else if (backward_q) begin
      first_distance = STORE_ABS_BITS'(behind_q) + STORE_ABS_BITS'(SPAN_BYTES + 1) - written;
    end else begin
      first_distance = STORE_ABS_BITS'(behind_q) - written;
    end
  end

  assign anchor_usable = (anchor_distance_q != '0) & (anchor_distance_q <= STORE_ABS_BITS'({region_size, 4'h0}));

  always_ff @(posedge clk) begin
    if (rst) begin
      hit <= 1'b0;
      stale <= 1'b0;
    end else begin
      hit <= lookup_q ? (matched_q & anchor_usable) : addressed_q;
      stale <= lookup_q & matched_q & ~anchor_usable;
    end
  end

  always_ff @(posedge clock5) begin
    first_distance_q <= first_distance;
    region_size_q <= region_size;
    packet_low_5q <= packet_low_q;
    packet_high_5q <= packet_high_q;
  end

  // C5: store range in the span
  // Byte i lies first_distance - i below W_N, so it is usable for i below first_distance and
  // down to first_distance - region_size.
  assign outside = DISTANCE_BITS'(first_distance_q) - DISTANCE_BITS'({region_size_q, 4'h0});
  assign store_low = clamp(outside);
  assign store_high = clamp(DISTANCE_BITS'(first_distance_q));

  always_ff @(posedge clock6) begin
    low <= (store_low > packet_low_5q) ? store_low : packet_low_5q;
    high <= (store_high < packet_high_5q) ? store_high : packet_high_5q;
  end

endmodule
