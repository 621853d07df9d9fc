// The spine's result stations and result registers feed the collection
// pipeline. A sidecar delay line, shifted once a slot, says which operation the
// results in the result registers belong to. Lookups go through best of four
// into the hit FIFO, and continuation counts go to the resolver a cycle later.
module re_collect
  import re_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,
  input  logic                        slot_q,

  input  logic [OP_BITS-1:0]          op_q,
  input  logic [STREAM_BITS-1:0]      op_span_q,
  input  logic                        marker_q,
  input  logic                        marker_pair_q,
  input  logic                        orphan_q,

  // The sidecar holds the operation. Only the west outer partition's offset echo is used.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [RES_BITS-1:0]         res_west_outer,
  input  logic [RES_BITS-1:0]         res_west_inner,
  input  logic [RES_BITS-1:0]         res_east_inner,
  input  logic [RES_BITS-1:0]         res_east_outer,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic [3:0]                  result_valid,

  output logic                        cont_valid,
  output logic [COUNT_BITS-1:0]       cont_count,
  output logic [OFFSET_BITS-1:0]      cont_offset,

  output logic                        fifo_room,
  output logic                        fifo_empty,
  output logic                        fifo_marker,
  output logic                        fifo_pair,
  output logic [1:0]                  fifo_part,
  output logic [STORE_ADDR_BITS-1:0]  fifo_delta,
  output logic [OFFSET_BITS-1:0]      fifo_start,
  output logic [OFFSET_BITS-1:0]      fifo_end,
  output logic                        fifo_back_full,
  output logic                        fifo_fwd_full,
  input  logic                        fifo_pop,

  output logic                        ahead_valid,
  output logic                        ahead_marker,
  output logic [1:0]                  ahead_part,
  output logic [STORE_ADDR_BITS-1:0]  ahead_delta,
  output logic [OFFSET_BITS-1:0]      ahead_start,
  output logic                        ahead_back_full,
  output logic                        single_hit,
  output logic                        no_hit,

  output logic                        hit_written,
  output logic                        launch_valid,
  output logic [TAG_BITS-1:0]         launch_tag,
  output logic [1:0]                  launch_part,
  output logic [STORE_ADDR_BITS-1:0]  launch_delta,
  output logic [OFFSET_BITS-1:0]      launch_start,
  output logic [OFFSET_BITS-1:0]      launch_end,
  output logic                        launch_fwd_full,
  output logic [STREAM_BITS-1:0]      launch_position,

  output logic [2:0]                  results_received,
  output logic                        hits,
  output logic [2:0]                  stale,
  output logic                        hits_lost
);

  localparam int KEEP_LSB = RES_FWD_LSB;
  localparam int KEEP_BITS = RES_BITS - KEEP_LSB;
  localparam int SIDE_STAGES = (OP_LATENCY + 1) / 2;
  localparam int SIDE_BITS = 4;
  localparam int PACKET_BITS = TAG_BITS + STREAM_BITS;
  localparam int HALF_COUNT = COUNT_BITS - 1;
  localparam logic [HALF_COUNT-1:0] LOOKUP_FULL = HALF_COUNT'(EXT_BYTES);
  localparam logic [COUNT_BITS-1:0] MATCH_MIN = COUNT_BITS'(MIN_MATCH);

  // Stations and result registers, partition k in [k]. Only the valid bits are
  // reset, because they qualify the rest.
  logic [KEEP_BITS-2:0]         west_station [2];
  logic [KEEP_BITS-2:0]         east_station [2];
  logic [KEEP_BITS-2:0]         result [4];
  logic [1:0]                   west_station_valid;
  logic [1:0]                   east_station_valid;
  logic [3:0]                   res_valid;
  logic [OFFSET_BITS-1:0]       west_offset;

  always_ff @(posedge clk) begin
    if (rst) begin
      west_station_valid <= '0;
      east_station_valid <= '0;
      res_valid <= '0;
    end else begin
      west_station_valid <= {west_station_valid[0], res_west_inner[RES_VALID]};
      east_station_valid <= {east_station_valid[0], res_east_inner[RES_VALID]};
      res_valid <= {res_east_outer[RES_VALID], east_station_valid[1], west_station_valid[1], res_west_outer[RES_VALID]};
    end
  end

  always_ff @(posedge clk) begin
    west_station[0] <= res_west_inner[RES_VALID-1:KEEP_LSB];
    west_station[1] <= west_station[0];
    east_station[0] <= res_east_inner[RES_VALID-1:KEEP_LSB];
    east_station[1] <= east_station[0];
    result[0] <= res_west_outer[RES_VALID-1:KEEP_LSB];
    west_offset <= res_west_outer[RES_OFFSET_LSB +: OFFSET_BITS];
    result[1] <= west_station[1];
    result[2] <= east_station[1];
    result[3] <= res_east_outer[RES_VALID-1:KEEP_LSB];
  end

  // result register fields
  logic [3:0]                   res_hit;
  logic [3:0]                   res_stale;
  logic [STORE_ADDR_BITS-1:0]   res_ptr [4];
  logic [COUNT_BITS-1:0]        res_back [4];
  logic [COUNT_BITS-1:0]        res_fwd [4];

  always_comb begin
    for (int part = 0; part < 4; part++) begin
      res_hit[part] = res_valid[part] & result[part][RES_HIT - KEEP_LSB];
      res_stale[part] = res_valid[part] & result[part][RES_STALE - KEEP_LSB];
      res_ptr[part] = result[part][RES_PTR_LSB - KEEP_LSB +: STORE_ADDR_BITS];
      res_back[part] = result[part][RES_BACK_LSB - KEEP_LSB +: COUNT_BITS];
      res_fwd[part] = result[part][RES_FWD_LSB - KEEP_LSB +: COUNT_BITS];
    end
  end

  assign result_valid = res_valid;

  // Lookups between the issue register and the hit FIFO. With none of them and no
  // marker in flight, a marker can skip the sidecar and enter the FIFO at once,
  // which keeps short packets moving.
  logic [3:0]                   lookups_in_flight;
  logic                         none_reserved;
  logic                         marker_direct;

  assign marker_direct = marker_q & none_reserved & (lookups_in_flight == '0);

  // The sidecar shifts once a slot, so its last stage lines up with the result registers.
  // The offset is not carried, because every result echoes it.
  logic [SIDE_STAGES-1:0]       side_valid_q;
  logic [SIDE_STAGES-1:0]       side_marker_q;
  logic [SIDE_STAGES-1:0]       side_pair_q;
  logic [SIDE_STAGES-1:0]       side_orphan_q;
  logic [SIDE_BITS-1:0]         side [SIDE_STAGES];
  logic [PACKET_BITS-1:0]       side_packet [SIDE_STAGES];
  logic                         side_clk;
  logic                         side_valid;
  logic                         side_kind;
  logic                         side_dir;
  logic [1:0]                   side_part;
  logic                         side_marker;
  logic                         side_pair;
  logic                         side_orphan;
  logic [OFFSET_BITS-1:0]       side_offset;

  re_clock_gate u_side_gate (
    .clk         (clk),
    .enable      (rst | slot_q),
    .test_enable (scan_en),
    .gclk        (side_clk)
  );

  always_ff @(posedge side_clk) begin
    if (rst) begin
      side_valid_q <= '0;
      side_marker_q <= '0;
      side_pair_q <= '0;
      side_orphan_q <= '0;
    end else begin
      side_valid_q <= {side_valid_q[SIDE_STAGES-2:0], op_q[OP_VALID]};
      side_marker_q <= {side_marker_q[SIDE_STAGES-2:0], marker_q & !marker_direct};
      side_pair_q <= {side_pair_q[SIDE_STAGES-2:0], marker_pair_q};
      side_orphan_q <= {side_orphan_q[SIDE_STAGES-2:0], orphan_q};
    end
  end

  always_ff @(posedge side_clk) begin
    side[0] <= {op_q[OP_KIND], op_q[OP_DIR], op_q[OP_PART_LSB +: 2]};
    side_packet[0] <= {op_q[OP_TAG_LSB +: TAG_BITS], op_span_q};
    for (int stage = 1; stage < SIDE_STAGES; stage++) begin
      side[stage] <= side[stage-1];
      side_packet[stage] <= side_packet[stage-1];
    end
  end

  assign side_valid = side_valid_q[SIDE_STAGES-1] & !slot_q;
  assign side_marker = side_marker_q[SIDE_STAGES-1] & !slot_q;
  assign side_pair = side_pair_q[SIDE_STAGES-1];
  assign side_orphan = side_orphan_q[SIDE_STAGES-1];
  assign side_kind = side[SIDE_STAGES-1][SIDE_BITS-1];
  assign side_dir = side[SIDE_STAGES-1][SIDE_BITS-2];
  assign side_part = side[SIDE_STAGES-1][SIDE_BITS-3 -: 2];
  assign side_offset = west_offset;

  // better of each pair
  logic [COUNT_BITS-1:0]        sum [4];
  logic [1:0]                   pair_low;
  logic                         marker_1;
  logic                         pair_1;
  logic                         lookup_1;
  logic                         orphan_1;
  logic [1:0]                   pair_hit_1;
  logic [OFFSET_BITS-1:0]       offset_1;
  logic [PACKET_BITS-1:0]       packet_1;
  logic [1:0]                   pair_part_1;
  logic [COUNT_BITS-1:0]        pair_sum_1 [2];
  logic [HALF_COUNT-1:0]        pair_back_1 [2];
  logic [HALF_COUNT-1:0]        pair_fwd_1 [2];
  logic [STORE_ADDR_BITS-1:0]   pair_ptr_1 [2];

  always_comb begin
    for (int part = 0; part < 4; part++)
      sum[part] = res_back[part] + res_fwd[part];
    for (int pair = 0; pair < 2; pair++)
      pair_low[pair] = res_hit[2*pair] & (!res_hit[2*pair+1] | (sum[2*pair] >= sum[2*pair+1]));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      marker_1 <= 1'b0;
      pair_1 <= 1'b0;
      lookup_1 <= 1'b0;
      orphan_1 <= 1'b0;
      pair_hit_1 <= '0;
      cont_valid <= 1'b0;
      results_received <= '0;
      stale <= '0;
    end else begin
      marker_1 <= side_marker;
      pair_1 <= side_pair;
      lookup_1 <= side_valid & (side_kind == OP_LOOKUP);
      orphan_1 <= side_orphan;
      pair_hit_1[0] <= side_valid & (side_kind == OP_LOOKUP) & (res_hit[0] | res_hit[1]);
      pair_hit_1[1] <= side_valid & (side_kind == OP_LOOKUP) & (res_hit[2] | res_hit[3]);
      cont_valid <= side_valid & (side_kind == OP_CONTINUE);
      if (side_valid && side_kind == OP_LOOKUP)
        results_received <= 3'(res_valid[0]) + 3'(res_valid[1]) + 3'(res_valid[2]) + 3'(res_valid[3]);
      else
        results_received <= '0;
      stale <= 3'(res_stale[0]) + 3'(res_stale[1]) + 3'(res_stale[2]) + 3'(res_stale[3]);
    end
  end

  always_ff @(posedge clk) begin
    offset_1 <= side_offset;
    packet_1 <= side_packet[SIDE_STAGES-1];
    cont_count <= side_dir ? res_fwd[side_part] : res_back[side_part];
    cont_offset <= side_offset;
    for (int pair = 0; pair < 2; pair++) begin
      pair_part_1[pair] <= !pair_low[pair];
      pair_sum_1[pair] <= pair_low[pair] ? sum[2*pair] : sum[2*pair+1];
      pair_back_1[pair] <= pair_low[pair] ? res_back[2*pair][HALF_COUNT-1:0] : res_back[2*pair+1][HALF_COUNT-1:0];
      pair_fwd_1[pair] <= pair_low[pair] ? res_fwd[2*pair][HALF_COUNT-1:0] : res_fwd[2*pair+1][HALF_COUNT-1:0];
      pair_ptr_1[pair] <= pair_low[pair] ? res_ptr[2*pair] : res_ptr[2*pair+1];
    end
  end

  // best of four
  logic                         west_wins;
  logic [COUNT_BITS-1:0]        best_sum;
  logic                         keep_2;
  logic                         orphan_2;
  logic                         marker_2;
  logic                         pair_2;
  logic                         lookup_2;
  logic [OFFSET_BITS-1:0]       offset_2;
  logic [TAG_BITS-1:0]          tag_2;
  logic [STREAM_BITS-1:0]       span_2;
  logic [1:0]                   part_2;
  logic [HALF_COUNT-1:0]        back_2;
  logic [HALF_COUNT-1:0]        fwd_2;
  logic [STORE_ADDR_BITS-1:0]   ptr_2;

  assign west_wins = pair_hit_1[0] & (!pair_hit_1[1] | (pair_sum_1[0] >= pair_sum_1[1]));
  assign best_sum = west_wins ? pair_sum_1[0] : pair_sum_1[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      keep_2 <= 1'b0;
      orphan_2 <= 1'b0;
      marker_2 <= 1'b0;
      pair_2 <= 1'b0;
      lookup_2 <= 1'b0;
      hits <= 1'b0;
    end else begin
      keep_2 <= (pair_hit_1[0] | pair_hit_1[1]) & (best_sum >= MATCH_MIN);
      orphan_2 <= orphan_1;
      marker_2 <= marker_1;
      pair_2 <= pair_1;
      lookup_2 <= lookup_1;
      hits <= pair_hit_1[0] | pair_hit_1[1];
    end
  end

  always_ff @(posedge clk) begin
    offset_2 <= offset_1;
    {tag_2, span_2} <= packet_1;
    part_2 <= west_wins ? {1'b0, pair_part_1[0]} : {1'b1, pair_part_1[1]};
    back_2 <= west_wins ? pair_back_1[0] : pair_back_1[1];
    fwd_2 <= west_wins ? pair_fwd_1[0] : pair_fwd_1[1];
    ptr_2 <= west_wins ? pair_ptr_1[0] : pair_ptr_1[1];
  end

  // lookups in flight
  always_ff @(posedge clk) begin
    if (rst)
      lookups_in_flight <= '0;
    else
      lookups_in_flight <= lookups_in_flight + 4'(op_q[OP_VALID] & (op_q[OP_KIND] == OP_LOOKUP)) - 4'(lookup_2);
  end

  // candidate bounds
  logic [OFFSET_BITS-1:0]       cand_start;
  logic [OFFSET_BITS-1:0]       cand_end;
  logic [STORE_ADDR_BITS-1:0]   cand_delta;
  logic                         cand_lost;

  assign cand_start = offset_2 - OFFSET_BITS'(back_2) + 1'b1;
  assign cand_end = offset_2 + OFFSET_BITS'(fwd_2);
  assign cand_delta = ptr_2 - STORE_ADDR_BITS'(offset_2);

  re_op_hit_fifo u_hit_fifo (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .reserve        (marker_q & !marker_direct),
    .marker_in      (marker_2),
    .marker_pair    (pair_2),
    .direct_in      (marker_direct),
    .direct_pair    (marker_pair_q),
    .none_reserved  (none_reserved),
    .hit_in         (keep_2 & !orphan_2),
    .hit_part       (part_2),
    .hit_delta      (cand_delta),
    .hit_start      (cand_start),
    .hit_end        (cand_end),
    .hit_back_full  (back_2 == LOOKUP_FULL),
    .hit_fwd_full   (fwd_2 == LOOKUP_FULL),
    .hit_lost       (cand_lost),
    .room           (fifo_room),
    .empty          (fifo_empty),
    .head_marker    (fifo_marker),
    .head_pair      (fifo_pair),
    .head_part      (fifo_part),
    .head_delta     (fifo_delta),
    .head_start     (fifo_start),
    .head_end       (fifo_end),
    .head_back_full (fifo_back_full),
    .head_fwd_full  (fifo_fwd_full),
    .pop            (fifo_pop),
    .ahead_valid     (ahead_valid),
    .ahead_marker    (ahead_marker),
    .ahead_part      (ahead_part),
    .ahead_delta     (ahead_delta),
    .ahead_start     (ahead_start),
    .ahead_back_full (ahead_back_full),
    .single_hit      (single_hit),
    .no_hit          (no_hit)
  );

  // A hit whose lookup reached its span start offers its backward chain to the
  // resolver at once. Such a hit starts at p - 31, and its stream position is
  // taken from the start of the anchor window (span_2).
  assign hit_written = keep_2 & !orphan_2 & !cand_lost;
  assign launch_valid = hit_written & (back_2 == LOOKUP_FULL) & (offset_2 != OFFSET_BITS'(EXT_BYTES - 1));
  assign launch_tag = tag_2;
  assign launch_part = part_2;
  assign launch_delta = cand_delta;
  assign launch_start = cand_start;
  assign launch_end = cand_end;
  assign launch_fwd_full = fwd_2 == LOOKUP_FULL;
  assign launch_position = span_2 + STREAM_BITS'(WINDOW_BYTES - EXT_BYTES);

  always_ff @(posedge clk) begin
    if (rst)
      hits_lost <= 1'b0;
    else
      hits_lost <= cand_lost | (keep_2 & orphan_2);
  end

endmodule
