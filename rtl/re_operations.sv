// Operation side of the spine, from the issue register to the match queue
module re_operations
  import re_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,
  input  logic                        match_enable,
  input  logic                        slot_q,
  input  logic                        ring_pressed,

  input  logic                        beat_valid,
  input  logic                        beat_start,
  input  logic                        beat_end,
  input  logic [3:0]                  beat_bytes,
  input  logic [TAG_BITS-1:0]         beat_tag,
  input  logic [OFFSET_BITS-1:0]      beat_offset,
  input  logic                        beat_beyond,
  input  logic [STREAM_BITS-1:0]      beat_pos,
  // Packet ends are taken from the beats themselves, because a cut packet and a
  // one-beat packet can both close in the same cycle.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                        close_valid,
  input  logic [TAG_BITS-1:0]         close_tag,
  input  logic [15:0]                 close_len,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic [1:0]                  anchor_valid,
  input  logic [2*OFFSET_BITS-1:0]    anchor_offset,
  input  logic [2*TAG_BITS-1:0]       anchor_tag,
  input  logic [63:0]                 anchor_fp,

  output logic [OP_BITS-1:0]          op_out,

  output logic [TAG_BITS-1:0]         region_tag,
  input  logic [OFFSET_BITS-1:0]      region_end,

  input  logic [RES_BITS-1:0]         res_west_outer,
  input  logic [RES_BITS-1:0]         res_west_inner,
  input  logic [RES_BITS-1:0]         res_east_inner,
  input  logic [RES_BITS-1:0]         res_east_outer,

  output logic                        mq_valid,
  input  logic                        mq_ready,
  output logic                        mq_end,
  output logic [TAG_BITS-1:0]         mq_tag,
  output logic [OFFSET_BITS-1:0]      mq_start,
  output logic [11:0]                 mq_len,
  output logic [1:0]                  mq_part,
  output logic [STORE_ADDR_BITS-1:0]  mq_addr,

  output logic [1:0]                  queue_drop,
  output logic                        lookups_issued,
  output logic [2:0]                  results_received,
  output logic                        hits,
  output logic [2:0]                  stale,
  output logic                        continuations_issued,
  output logic                        ops_skipped,
  output logic                        hits_lost,

  input  logic                        lat_clear,
  output logic [31:0]                 lat_min,
  output logic [31:0]                 lat_max
);

  logic [OP_BITS-1:0]          op_q;
  logic [STREAM_BITS-1:0]      op_span_q;
  logic                        marker_q;
  logic                        marker_pair_q;
  logic                        orphan_q;

  logic [TAG_BITS-1:0]         head_tag;
  logic [TAG_BITS-1:0]         start_tag;
  logic [STREAM_BITS-1:0]      head_start;
  logic [11:0]                 head_region;
  logic                        head_final;

  logic                        step_valid;
  logic [TAG_BITS-1:0]         step_tag;
  logic                        step_dir;
  logic                        step_probe;
  logic [1:0]                  step_part;
  logic [OFFSET_BITS-1:0]      step_offset;
  logic [STORE_ADDR_BITS-1:0]  step_ptr;
  logic [11:0]                 step_ready_at;
  logic [STREAM_BITS-1:0]      step_span_pos;
  logic                        step_grant;
  logic                        step_skip;

  logic [3:0]                  result_valid;
  logic                        cont_valid;
  logic [COUNT_BITS-1:0]       cont_count;
  logic [OFFSET_BITS-1:0]      cont_offset;

  logic                        fifo_room;
  logic                        fifo_empty;
  logic                        fifo_marker;
  logic                        fifo_pair;
  logic [1:0]                  fifo_part;
  logic [STORE_ADDR_BITS-1:0]  fifo_delta;
  logic [OFFSET_BITS-1:0]      fifo_start;
  logic [OFFSET_BITS-1:0]      fifo_end;
  logic                        fifo_back_full;
  logic                        fifo_fwd_full;
  logic                        fifo_pop;
  logic                        ahead_valid;
  logic                        ahead_marker;
  logic [1:0]                  ahead_part;
  logic [STORE_ADDR_BITS-1:0]  ahead_delta;
  logic [OFFSET_BITS-1:0]      ahead_start;
  logic                        ahead_back_full;
  logic                        single_hit;
  logic                        no_hit;
  logic                        hit_written;
  logic                        launch_valid;
  logic [TAG_BITS-1:0]         launch_tag;
  logic [1:0]                  launch_part;
  logic [STORE_ADDR_BITS-1:0]  launch_delta;
  logic [OFFSET_BITS-1:0]      launch_start;
  logic [OFFSET_BITS-1:0]      launch_end;
  logic                        launch_fwd_full;
  logic [STREAM_BITS-1:0]      launch_position;

  logic                        mq_full;
  logic                        push_valid;
  logic                        push_end;
  logic [TAG_BITS-1:0]         push_tag;
  logic [OFFSET_BITS-1:0]      push_start;
  logic [11:0]                 push_len;
  logic [1:0]                  push_part;
  logic [STORE_ADDR_BITS-1:0]  push_addr;

  assign op_out = op_q;
  assign region_tag = head_tag;

  re_issue u_issue (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .match_enable         (match_enable),
    .slot_q               (slot_q),
    .beat_valid           (beat_valid),
    .beat_start           (beat_start),
    .beat_end             (beat_end),
    .beat_bytes           (beat_bytes),
    .beat_tag             (beat_tag),
    .beat_offset          (beat_offset),
    .beat_beyond          (beat_beyond),
    .beat_pos             (beat_pos),
    .anchor_valid         (anchor_valid),
    .anchor_offset        (anchor_offset),
    .anchor_tag           (anchor_tag),
    .anchor_fp            (anchor_fp),
    .op_q                 (op_q),
    .op_span_q            (op_span_q),
    .marker_q             (marker_q),
    .marker_pair_q        (marker_pair_q),
    .orphan_q             (orphan_q),
    .fifo_room            (fifo_room),
    .head_tag             (head_tag),
    .start_tag            (start_tag),
    .head_end             (region_end),
    .head_start           (head_start),
    .head_region          (head_region),
    .head_final           (head_final),
    .step_valid           (step_valid),
    .step_tag             (step_tag),
    .step_dir             (step_dir),
    .step_probe           (step_probe),
    .step_part            (step_part),
    .step_offset          (step_offset),
    .step_ptr             (step_ptr),
    .step_ready_at        (step_ready_at),
    .step_span_pos        (step_span_pos),
    .step_grant           (step_grant),
    .step_skip            (step_skip),
    .queue_drop           (queue_drop),
    .lookups_issued       (lookups_issued),
    .continuations_issued (continuations_issued),
    .ops_skipped          (ops_skipped)
  );

  re_collect u_collect (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .slot_q           (slot_q),
    .op_q             (op_q),
    .op_span_q        (op_span_q),
    .marker_q         (marker_q),
    .marker_pair_q    (marker_pair_q),
    .orphan_q         (orphan_q),
    .res_west_outer   (res_west_outer),
    .res_west_inner   (res_west_inner),
    .res_east_inner   (res_east_inner),
    .res_east_outer   (res_east_outer),
    .result_valid     (result_valid),
    .cont_valid       (cont_valid),
    .cont_count       (cont_count),
    .cont_offset      (cont_offset),
    .fifo_room        (fifo_room),
    .fifo_empty       (fifo_empty),
    .fifo_marker      (fifo_marker),
    .fifo_pair        (fifo_pair),
    .fifo_part        (fifo_part),
    .fifo_delta       (fifo_delta),
    .fifo_start       (fifo_start),
    .fifo_end         (fifo_end),
    .fifo_back_full   (fifo_back_full),
    .fifo_fwd_full    (fifo_fwd_full),
    .fifo_pop         (fifo_pop),
    .ahead_valid      (ahead_valid),
    .ahead_marker     (ahead_marker),
    .ahead_part       (ahead_part),
    .ahead_delta      (ahead_delta),
    .ahead_start      (ahead_start),
    .ahead_back_full  (ahead_back_full),
    .single_hit       (single_hit),
    .no_hit           (no_hit),
    .hit_written      (hit_written),
    .launch_valid     (launch_valid),
    .launch_tag       (launch_tag),
    .launch_part      (launch_part),
    .launch_delta     (launch_delta),
    .launch_start     (launch_start),
    .launch_end       (launch_end),
    .launch_fwd_full  (launch_fwd_full),
    .launch_position  (launch_position),
    .results_received (results_received),
    .hits             (hits),
    .stale            (stale),
    .hits_lost        (hits_lost)
  );

  re_resolve u_resolve (
    .clk            (clk),
    .rst            (rst),
    .slot_q         (slot_q),
    .hurry          (ring_pressed),
    .fifo_empty     (fifo_empty),
    .fifo_marker    (fifo_marker),
    .fifo_pair      (fifo_pair),
    .fifo_part      (fifo_part),
    .fifo_delta     (fifo_delta),
    .fifo_start     (fifo_start),
    .fifo_end       (fifo_end),
    .fifo_back_full (fifo_back_full),
    .fifo_fwd_full  (fifo_fwd_full),
    .fifo_pop       (fifo_pop),
    .ahead_valid    (ahead_valid),
    .ahead_marker   (ahead_marker),
    .ahead_part     (ahead_part),
    .ahead_delta    (ahead_delta),
    .ahead_start    (ahead_start),
    .ahead_back_full (ahead_back_full),
    .single_hit     (single_hit),
    .no_hit         (no_hit),
    .hit_written    (hit_written),
    .launch_valid   (launch_valid),
    .launch_tag     (launch_tag),
    .launch_part    (launch_part),
    .launch_delta   (launch_delta),
    .launch_start   (launch_start),
    .launch_end     (launch_end),
    .launch_fwd_full (launch_fwd_full),
    .launch_position (launch_position),
    .cont_valid     (cont_valid),
    .cont_count     (cont_count),
    .cont_offset    (cont_offset),
    .head_tag       (head_tag),
    .start_tag      (start_tag),
    .head_start     (head_start),
    .head_region    (head_region),
    .head_final     (head_final),
    .step_valid     (step_valid),
    .step_tag       (step_tag),
    .step_dir       (step_dir),
    .step_probe     (step_probe),
    .step_part      (step_part),
    .step_offset    (step_offset),
    .step_ptr       (step_ptr),
    .step_ready_at  (step_ready_at),
    .step_span_pos  (step_span_pos),
    .step_grant     (step_grant),
    .step_skip      (step_skip),
    .mq_full        (mq_full),
    .push_valid     (push_valid),
    .push_end       (push_end),
    .push_tag       (push_tag),
    .push_start     (push_start),
    .push_len       (push_len),
    .push_part      (push_part),
    .push_addr      (push_addr)
  );

  re_op_match_queue u_match_queue (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .push_valid (push_valid),
    .push_end   (push_end),
    .push_tag   (push_tag),
    .push_start (push_start),
    .push_len   (push_len),
    .push_part  (push_part),
    .push_addr  (push_addr),
    .full       (mq_full),
    .mq_valid   (mq_valid),
    .mq_ready   (mq_ready),
    .mq_end     (mq_end),
    .mq_tag     (mq_tag),
    .mq_start   (mq_start),
    .mq_len     (mq_len),
    .mq_part    (mq_part),
    .mq_addr    (mq_addr)
  );

  re_latency_mon u_latency_mon (
    .clk          (clk),
    .rst          (rst),
    .op_valid     (op_q[OP_VALID]),
    .result_valid (result_valid),
    .lat_clear    (lat_clear),
    .lat_min      (lat_min),
    .lat_max      (lat_max)
  );

endmodule
