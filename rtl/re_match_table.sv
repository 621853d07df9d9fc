// Packet tracking on the broadcast and the per-tag packet table.
// Every broadcast beat takes 8 stream positions, and a start beat opens the next packet number,
// so the partition follows positions and tags without any help from the spine. The table keeps,
// for each of the 32 tags, the packet's start position, its store write chunk at that start,
// and its matchable length once the packet has ended (by an end beat or by the next start beat).
module re_match_table
  import re_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,
  input  logic [1:0]                part_id,

  input  logic                      beat_valid,
  input  logic                      beat_start,
  input  logic                      beat_end,
  input  logic [3:0]                beat_bytes,
  input  logic [STORE_ABS_BITS-1:4] start_chunk,
  output logic [STREAM_BITS-1:3]    position,
  output logic                      beat_store,
  output logic                      beat_upper,

  input  logic [TAG_BITS-1:0]       read_tag,
  output logic [STREAM_BITS-1:3]    read_start,
  output logic [STORE_ABS_BITS-1:4] read_chunk,
  output logic                      read_ended,
  output logic [OFFSET_BITS:0]      read_limit
);

  localparam int BEAT_BYTES = 8;
  localparam int LANE_BITS = $clog2(BEAT_BYTES);
  localparam int LIMIT_BITS = OFFSET_BITS + 1;
  localparam logic [LIMIT_BITS-1:0] REGION_END = LIMIT_BITS'(MATCHABLE_BYTES);

  logic [STREAM_BITS-1:LANE_BITS]   beat_index_q;
  logic [TAG_BITS-1:0]              next_tag_q;
  logic                             open_q;
  logic [TAG_BITS-1:0]              open_tag_q;
  logic                             open_owned_q;
  logic [LIMIT_BITS-1:0]            open_length_q;

  logic                             beat_in_packet;
  logic                             beat_owned;
  logic [LIMIT_BITS-1:0]            beat_offset;
  logic [LIMIT_BITS-1:0]            length_sum;
  logic [LIMIT_BITS-1:0]            length_after;
  logic                             close_valid;
  logic [LIMIT_BITS-1:0]            close_limit;

  logic [STREAM_BITS-1:3]           start_q [PACKET_SLOTS];
  logic [STORE_ABS_BITS-1:4]        chunk_q [PACKET_SLOTS];
  logic                             ended_q [PACKET_SLOTS];
  logic [LIMIT_BITS-1:0]            limit_q [PACKET_SLOTS];

  // Current beat
  assign position = beat_index_q;
  assign beat_in_packet = beat_valid & (beat_start | open_q);
  assign beat_owned = beat_start ? (next_tag_q[1:0] == part_id) : open_owned_q;
  assign beat_offset = beat_start ? '0 : open_length_q;
  assign beat_store = beat_in_packet & beat_owned & (beat_offset < REGION_END);
  assign beat_upper = beat_offset[LANE_BITS];

  // Matchable length so far
  assign length_sum = beat_offset + LIMIT_BITS'(beat_bytes);
  assign length_after = (length_sum > REGION_END) ? REGION_END : length_sum;

  // Closing the open packet
  // A start beat also closes an open packet whose end beat never came. That packet's last beat
  // had all 8 bytes.
  assign close_valid = beat_valid & open_q & (beat_start | beat_end);
  assign close_limit = beat_start ? open_length_q : length_after;

  // Stream state
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_index_q <= '0;
      next_tag_q <= '0;
      open_q <= 1'b0;
      open_tag_q <= '0;
      open_owned_q <= 1'b0;
      open_length_q <= '0;
    end else if (beat_valid) begin
      beat_index_q <= beat_index_q + 1'b1;
      if (beat_start) begin
        next_tag_q <= next_tag_q + 1'b1;
        open_q <= ~beat_end;
        open_tag_q <= next_tag_q;
        open_owned_q <= beat_owned;
        open_length_q <= length_after;
      end else if (open_q) begin
        open_q <= ~beat_end;
        open_length_q <= length_after;
      end
    end
  end

  // Table entries
  // The start fields and the end fields of an entry have their own clock gates, so a close
  // needs no hold path for the start fields.
  for (genvar entry = 0; entry < PACKET_SLOTS; entry++) begin : g_entry
    logic                      open_entry;
    logic                      close_entry;
    logic                      start_clock;
    logic                      end_clock;
    logic [STREAM_BITS-1:3]    start_value;
    logic [STORE_ABS_BITS-1:4] chunk_value;
    logic                      ended_value;
    logic [LIMIT_BITS-1:0]     limit_value;

    assign open_entry = beat_valid & beat_start & (next_tag_q == TAG_BITS'(entry));
    assign close_entry = close_valid & (open_tag_q == TAG_BITS'(entry));

    re_clock_gate u_start_gate (
      .clk         (clk),
      .enable      (open_entry),
      .test_enable (scan_en),
      .gclk        (start_clock)
    );

    re_clock_gate u_end_gate (
      .clk         (clk),
      .enable      (open_entry | close_entry),
      .test_enable (scan_en),
      .gclk        (end_clock)
    );

    always_ff @(posedge start_clock) begin
      start_value <= beat_index_q;
      chunk_value <= start_chunk;
    end

    always_ff @(posedge end_clock) begin
      if (open_entry) begin
        ended_value <= beat_end;
        limit_value <= length_after;
      end else begin
        ended_value <= 1'b1;
        limit_value <= close_limit;
      end
    end

    assign start_q[entry] = start_value;
    assign chunk_q[entry] = chunk_value;
    assign ended_q[entry] = ended_value;
    assign limit_q[entry] = limit_value;
  end

  // Read port
  assign read_start = start_q[read_tag];
  assign read_chunk = chunk_q[read_tag];
  assign read_ended = ended_q[read_tag];
  assign read_limit = limit_q[read_tag];

endmodule
