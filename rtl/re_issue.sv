// The issue unit sends one operation per two-cycle slot to all four partitions.
// We look at the candidates in the first cycle of a slot and decide in the
// second, loading op_q at the edge where slot_q is 0. A step of the resolver's
// continuation chain goes first, then the head of the anchor queue. Close
// markers leave in the same slots, so each reaches the hit FIFO behind the last
// lookup result of its packet.
module re_issue
  import re_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         scan_en,
  input  logic                         match_enable,
  input  logic                         slot_q,

  input  logic                         beat_valid,
  input  logic                         beat_start,
  input  logic                         beat_end,
  input  logic [3:0]                   beat_bytes,
  input  logic [TAG_BITS-1:0]          beat_tag,
  input  logic [OFFSET_BITS-1:0]       beat_offset,
  input  logic                         beat_beyond,
  input  logic [STREAM_BITS-1:0]       beat_pos,

  input  logic [1:0]                   anchor_valid,
  input  logic [2*OFFSET_BITS-1:0]     anchor_offset,
  input  logic [2*TAG_BITS-1:0]        anchor_tag,
  input  logic [63:0]                  anchor_fp,

  output logic [OP_BITS-1:0]           op_q,
  output logic [STREAM_BITS-1:0]       op_span_q,
  output logic                         marker_q,
  output logic                         marker_pair_q,
  output logic                         orphan_q,
  input  logic                         fifo_room,

  input  logic [TAG_BITS-1:0]          head_tag,
  input  logic [TAG_BITS-1:0]          start_tag,
  input  logic [OFFSET_BITS-1:0]       head_end,
  output logic [STREAM_BITS-1:0]       head_start,
  output logic [11:0]                  head_region,
  output logic                         head_final,

  input  logic                         step_valid,
  input  logic [TAG_BITS-1:0]          step_tag,
  input  logic                         step_dir,
  input  logic                         step_probe,
  input  logic [1:0]                   step_part,
  input  logic [OFFSET_BITS-1:0]       step_offset,
  input  logic [STORE_ADDR_BITS-1:0]   step_ptr,
  input  logic [11:0]                  step_ready_at,
  input  logic [STREAM_BITS-1:0]       step_span_pos,
  output logic                         step_grant,
  output logic                         step_skip,

  output logic [1:0]                   queue_drop,
  output logic                         lookups_issued,
  output logic                         continuations_issued,
  output logic                         ops_skipped
);

  logic [TAG_BITS-1:0]          cur_tag;
  logic                         cur_open;
  logic [11:0]                  seen_limit;
  logic [STREAM_BITS-1:0]       expire_pos;
  logic [1:0][TAG_BITS-1:0]     anchor_tag_read;
  logic [1:0][STREAM_BITS-1:0]  anchor_start;
  logic [1:0]                   packets_finished;

  logic                         queue_nearly_full;
  logic                         queue_valid;
  logic [TAG_BITS-1:0]          queue_tag;
  logic [OFFSET_BITS-1:0]       queue_offset;
  logic [23:0]                  queue_key;
  logic [STREAM_BITS-1:0]       queue_span_pos;
  logic                         queue_pop;

  logic [TAG_BITS-1:0]          marker_tag;
  logic [TAG_BITS:0]            markers_due;

  logic                         step_seen_valid;
  logic                         step_seen_ready;
  logic [STREAM_BITS-1:0]       step_age;
  logic                         anchor_seen_valid;
  logic                         anchor_seen_ready;
  logic [STREAM_BITS-1:0]       anchor_age;
  logic                         anchor_is_marked;
  logic                         anchor_is_next;
  logic                         anchor_pressed;
  logic                         marker_ready;
  logic                         marker_pair_ready;

  logic                         step_expired;
  logic                         anchor_expired;
  logic                         step_go;
  logic                         step_drop;
  logic                         anchor_go;
  logic                         anchor_orphan;
  logic                         anchor_drop;
  logic                         marker_go;
  logic                         marker_pair;
  logic [OP_BITS-1:0]           lookup_op;
  logic [OP_BITS-1:0]           step_op;

  re_op_packets u_packets (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .beat_valid     (beat_valid),
    .beat_start     (beat_start),
    .beat_end       (beat_end),
    .beat_bytes     (beat_bytes),
    .beat_tag       (beat_tag),
    .beat_offset    (beat_offset),
    .beat_beyond    (beat_beyond),
    .beat_pos       (beat_pos),
    .cur_tag        (cur_tag),
    .cur_open       (cur_open),
    .seen_limit     (seen_limit),
    .expire_pos     (expire_pos),
    .packets_finished (packets_finished),
    .anchor_tag     (anchor_tag_read),
    .anchor_start   (anchor_start),
    .head_tag       (head_tag),
    .start_tag      (start_tag),
    .head_end       (head_end),
    .head_start     (head_start),
    .head_region    (head_region),
    .head_final     (head_final)
  );

  re_op_anchor_queue u_anchor_queue (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .match_enable  (match_enable),
    .anchor_valid  (anchor_valid),
    .anchor_offset (anchor_offset),
    .anchor_tag    (anchor_tag),
    .anchor_fp     (anchor_fp),
    .start_tag     (anchor_tag_read),
    .start_pos     (anchor_start),
    .nearly_full   (queue_nearly_full),
    .head_valid    (queue_valid),
    .head_tag      (queue_tag),
    .head_offset   (queue_offset),
    .head_key      (queue_key),
    .head_span_pos (queue_span_pos),
    .pop           (queue_pop),
    .queue_drop    (queue_drop)
  );

  // candidates in the first cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      step_seen_valid <= 1'b0;
      step_seen_ready <= 1'b0;
      step_age <= '0;
      anchor_seen_valid <= 1'b0;
      anchor_seen_ready <= 1'b0;
      anchor_age <= '0;
      anchor_is_marked <= 1'b0;
      anchor_is_next <= 1'b0;
      anchor_pressed <= 1'b0;
      marker_ready <= 1'b0;
      marker_pair_ready <= 1'b0;
    end else begin
      // A launched forward step may belong to a packet behind the resolver's head,
      // whose region we do not read here. The partitions clip it at the packet end.
      step_seen_valid <= step_valid & (!step_dir | step_probe | (({1'b0, step_offset} + 12'd1) < head_region));
      step_seen_ready <= !step_dir | !(step_tag == cur_tag && cur_open) | (step_ready_at < seen_limit);
      step_age <= expire_pos - step_span_pos;
      anchor_seen_valid <= queue_valid;
      anchor_seen_ready <= !(queue_tag == cur_tag && cur_open) | ({1'b0, queue_offset} < seen_limit);
      anchor_age <= expire_pos - queue_span_pos;
      anchor_is_marked <= queue_tag == marker_tag;
      anchor_is_next <= queue_tag == marker_tag + 1'b1;
      anchor_pressed <= queue_nearly_full;
      marker_ready <= (markers_due != '0) & !(queue_valid && queue_tag == marker_tag);
      marker_pair_ready <= (markers_due > (TAG_BITS+1)'(1))
                           & !(queue_valid && (queue_tag == marker_tag || queue_tag == marker_tag + 1'b1));
    end
  end

  // decision in the second cycle
  // An age of 1 to 32767 means the span starts before the oldest byte we still
  // count as held in the copies.
  assign step_expired = !step_age[STREAM_BITS-1] & (step_age != '0);
  assign anchor_expired = !anchor_age[STREAM_BITS-1] & (anchor_age != '0);

  assign step_go = !slot_q & step_seen_valid & step_seen_ready & !step_expired;
  assign step_drop = !slot_q & step_seen_valid & step_expired;
  // Two markers can share a slot, so that one-beat packets can close one a cycle.
  // The second packet of such a pair never had a lookup whose hit is kept.
  assign marker_go = !slot_q & marker_ready & fifo_room;
  assign marker_pair = marker_go & marker_pair_ready;
  // A lookup of a later packet waits while an earlier packet's close marker is
  // held. Once the anchor queue is nearly full it goes out anyway, so that its
  // owner still inserts it, and its hit is dropped to keep the hit FIFO in order.
  assign anchor_orphan = !(anchor_is_marked | (anchor_is_next & marker_go));
  assign anchor_go = !slot_q & anchor_seen_valid & anchor_seen_ready & !anchor_expired & !step_go
                     & (!anchor_orphan | anchor_pressed);
  assign anchor_drop = !slot_q & anchor_seen_valid & anchor_expired & !step_drop;

  assign step_grant = step_go;
  assign step_skip = step_drop;
  assign queue_pop = anchor_go | anchor_drop;

  // operation formats
  always_comb begin
    lookup_op = '0;
    lookup_op[OP_VALID] = 1'b1;
    lookup_op[OP_KIND] = OP_LOOKUP;
    lookup_op[OP_TAG_LSB +: TAG_BITS] = queue_tag;
    lookup_op[OP_OFFSET_LSB +: OFFSET_BITS] = queue_offset;
    lookup_op[OP_SET_LSB +: 8] = queue_key[7:0];
    lookup_op[OP_PTAG_LSB +: 16] = queue_key[23:8];
  end

  always_comb begin
    step_op = '0;
    step_op[OP_VALID] = 1'b1;
    step_op[OP_KIND] = OP_CONTINUE;
    step_op[OP_TAG_LSB +: TAG_BITS] = step_tag;
    step_op[OP_OFFSET_LSB +: OFFSET_BITS] = step_offset;
    step_op[OP_PART_LSB +: 2] = step_part;
    step_op[OP_DIR] = step_dir;
    step_op[OP_PTR_LSB +: STORE_ADDR_BITS] = step_ptr;
  end

  // issue register, valid only while slot_q is 1
  always_ff @(posedge clk) begin
    if (rst) begin
      op_q <= '0;
      op_span_q <= '0;
      marker_q <= 1'b0;
      marker_pair_q <= 1'b0;
      orphan_q <= 1'b0;
    end else begin
      if (step_go)
        op_q <= step_op;
      else if (anchor_go)
        op_q <= lookup_op;
      else
        op_q <= '0;
      op_span_q <= queue_span_pos;
      marker_q <= marker_go;
      marker_pair_q <= marker_pair;
      orphan_q <= anchor_go & anchor_orphan;
    end
  end

  // Close markers go out in packet order, one for every packet that has
  // finished and can get no more anchors.
  always_ff @(posedge clk) begin
    if (rst) begin
      marker_tag <= '0;
      markers_due <= '0;
    end else begin
      marker_tag <= marker_tag + TAG_BITS'(marker_go) + TAG_BITS'(marker_pair);
      markers_due <= markers_due + (TAG_BITS+1)'(packets_finished) - (TAG_BITS+1)'(marker_go)
                     - (TAG_BITS+1)'(marker_pair);
    end
  end

  // counter increments
  always_ff @(posedge clk) begin
    if (rst) begin
      lookups_issued <= 1'b0;
      continuations_issued <= 1'b0;
      ops_skipped <= 1'b0;
    end else begin
      lookups_issued <= anchor_go;
      continuations_issued <= step_go;
      ops_skipped <= anchor_drop | step_drop;
    end
  end

endmodule
