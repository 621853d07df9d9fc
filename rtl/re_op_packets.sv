// Packet starts, bounds and progress as seen on the beat stream
module re_op_packets
  import re_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst,
  input  logic                            scan_en,

  input  logic                            beat_valid,
  input  logic                            beat_start,
  input  logic                            beat_end,
  input  logic [3:0]                      beat_bytes,
  input  logic [TAG_BITS-1:0]             beat_tag,
  input  logic [OFFSET_BITS-1:0]          beat_offset,
  input  logic                            beat_beyond,
  input  logic [STREAM_BITS-1:0]          beat_pos,

  output logic [TAG_BITS-1:0]             cur_tag,
  output logic                            cur_open,
  output logic [11:0]                     seen_limit,
  output logic [STREAM_BITS-1:0]          expire_pos,
  output logic [1:0]                      packets_finished,

  input  logic [1:0][TAG_BITS-1:0]        anchor_tag,
  output logic [1:0][STREAM_BITS-1:0]     anchor_start,

  input  logic [TAG_BITS-1:0]             head_tag,
  input  logic [TAG_BITS-1:0]             start_tag,
  input  logic [OFFSET_BITS-1:0]          head_end,
  output logic [STREAM_BITS-1:0]          head_start,
  output logic [11:0]                     head_region,
  output logic                            head_final
);

  localparam int SEEN_BITS = 12;
  localparam int ROW_BITS = STREAM_BITS - 3;
  localparam int RECENT = 8;
  localparam logic [SEEN_BITS-1:0] REGION_MAX = SEEN_BITS'(MATCHABLE_BYTES);
  localparam logic [SEEN_BITS-1:0] ANCHOR_LIMIT = SEEN_BITS'(MATCHABLE_BYTES + EXT_BYTES);
  localparam logic [STREAM_BITS-1:0] EXPIRE_MARGIN = STREAM_BITS'(HORIZON_BYTES);
  // The fingerprint unit may still deliver an anchor 6 cycles after its beat, and
  // the anchor queue takes one more cycle to store it.
  localparam int DONE_DELAY = 7;

  logic [SEEN_BITS-1:0]   cur_seen;
  logic                   cur_finished;
  logic [SEEN_BITS:0]     seen_sum;
  logic [SEEN_BITS-1:0]   seen_next;
  logic [SEEN_BITS-1:0]   region_next;
  logic                   finished_before;
  logic                   cut_finish;
  logic                   beat_finish;
  logic [1:0]             finish_delay [DONE_DELAY];
  logic                   packet_started;

  // bytes seen of the current packet
  assign seen_sum = {1'b0, cur_seen} + {9'd0, beat_bytes};

  always_comb begin
    if (!beat_beyond)
      seen_next = {1'b0, beat_offset} + {8'd0, beat_bytes};
    else if (seen_sum[SEEN_BITS])
      seen_next = '1;
    else
      seen_next = seen_sum[SEEN_BITS-1:0];
  end

  assign region_next = (seen_next > REGION_MAX) ? REGION_MAX : seen_next;
  assign packet_started = beat_valid & beat_start;

  // A packet is finished for anchors when it ends, is cut by a new start or has
  // passed the last byte a lookup can wait for. Packets finish in packet order.
  assign finished_before = cur_finished & !beat_start;
  assign cut_finish = packet_started & cur_open & !cur_finished;
  assign beat_finish = beat_valid & !finished_before & (beat_end | (seen_next >= ANCHOR_LIMIT));

  always_ff @(posedge clk) begin
    if (rst) begin
      cur_tag <= '0;
      cur_open <= 1'b0;
      cur_seen <= '0;
      cur_finished <= 1'b0;
    end else if (beat_valid) begin
      if (beat_start)
        cur_tag <= beat_tag;
      cur_open <= !beat_end;
      cur_seen <= seen_next;
      cur_finished <= finished_before | beat_finish;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int stage = 0; stage < DONE_DELAY; stage++)
        finish_delay[stage] <= '0;
    end else begin
      finish_delay[0] <= {1'b0, cut_finish} + {1'b0, beat_finish};
      for (int stage = 1; stage < DONE_DELAY; stage++)
        finish_delay[stage] <= finish_delay[stage-1];
    end
  end

  assign packets_finished = finish_delay[DONE_DELAY-1];

  // readiness limit and copy expiry
  always_ff @(posedge clk) begin
    if (rst) begin
      seen_limit <= '0;
      expire_pos <= '0 - EXPIRE_MARGIN;
    end else if (beat_valid) begin
      seen_limit <= (seen_next > SEEN_BITS'(EXT_BYTES)) ? seen_next - SEEN_BITS'(EXT_BYTES) : '0;
      expire_pos <= beat_pos + {12'd0, beat_bytes} - EXPIRE_MARGIN;
    end
  end

  // Per-tag table. Packets start on 8-byte positions, so we keep position / 8.
  // A flag per tag says that the packet reached the whole region. It is rewritten
  // on every beat, which leaves the right value behind when a packet is cut.
  logic [ROW_BITS-1:0]    start_row [PACKET_SLOTS];
  logic [PACKET_SLOTS-1:0] region_full;

  for (genvar tag = 0; tag < PACKET_SLOTS; tag++) begin : g_table
    logic start_clk;

    re_clock_gate u_start_gate (
      .clk         (clk),
      .enable      (packet_started & (beat_tag == TAG_BITS'(tag))),
      .test_enable (scan_en),
      .gclk        (start_clk)
    );

    logic [ROW_BITS-1:0]  start_stored;

    always_ff @(posedge start_clk)
      start_stored <= beat_pos[STREAM_BITS-1:3];

    assign start_row[tag] = start_stored;
  end

  always_ff @(posedge clk) begin
    for (int tag = 0; tag < PACKET_SLOTS; tag++)
      if (beat_valid && beat_tag == TAG_BITS'(tag))
        region_full[tag] <= region_next == REGION_MAX;
  end

  // Region of the resolver's head packet. While it is open the region is taken as
  // 2048, and forward steps wait for their bytes instead, so that the outcome does
  // not depend on how far the packet has arrived. The newest packet's region is
  // its bytes seen, because a one-beat packet that cut another reaches the
  // descriptors a cycle late. Any other packet has closed, and its region is its
  // descriptor end less its start, below 2048 unless the flag is set.
  logic [ROW_BITS-1:0]    head_row;
  logic [OFFSET_BITS-1:0] head_length;
  logic [SEEN_BITS-1:0]   cur_region;

  assign head_start = {head_row, 3'b000};
  assign head_length = head_end - {start_row[head_tag][OFFSET_BITS-4:0], 3'b000};
  assign cur_region = (cur_seen > REGION_MAX) ? REGION_MAX : cur_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_row <= '0;
      head_region <= '0;
      head_final <= 1'b0;
    end else begin
      head_row <= start_row[start_tag];
      if (head_tag == cur_tag)
        head_region <= cur_open ? REGION_MAX : cur_region;
      else if (region_full[head_tag])
        head_region <= REGION_MAX;
      else
        head_region <= {1'b0, head_length};
      head_final <= (head_tag != cur_tag) | !cur_open | region_full[head_tag];
    end
  end

  // Starts of the most recent packets for anchors. An anchor comes at most 6
  // cycles after its beat, so its packet is always among the last 8 started.
  // Tags are given out in order, so entry k holds the start of tag cur_tag - k.
  logic [ROW_BITS-1:0]    recent_row [RECENT];
  logic                   recent_clk;

  re_clock_gate u_recent_gate (
    .clk         (clk),
    .enable      (rst | packet_started),
    .test_enable (scan_en),
    .gclk        (recent_clk)
  );

  always_ff @(posedge recent_clk) begin
    recent_row[0] <= beat_pos[STREAM_BITS-1:3];
    for (int index = 1; index < RECENT; index++)
      recent_row[index] <= recent_row[index-1];
  end

  always_comb begin
    for (int anchor = 0; anchor < 2; anchor++) begin
      logic [TAG_BITS-1:0] age;

      age = cur_tag - anchor_tag[anchor];
      anchor_start[anchor] = {recent_row[age[2:0]], 3'b000};
    end
  end

endmodule
