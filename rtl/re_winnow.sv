// Robust winnowing over windows of 32 fingerprints, eight positions per beat.
// We carry the window minima from re_fp_window and compare each fingerprint with the
// minimum of the window before it. A position selected by such a strict new minimum
// stays for the rest of the beat. Everything else that can happen inside a beat is a
// chain of drops, where the selection leaves the window and its successor is the
// rightmost minimum, so the chains are found first and the loop only picks one of them.
module re_winnow
  import re_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [7:0]   in_beat,
  input  logic [3:0]   in_bytes,
  input  logic [TAG_BITS-1:0] in_tag,
  input  logic [255:0] fingerprint,
  output logic [1:0]   anchor_valid,
  output logic [2*OFFSET_BITS-1:0] anchor_offset,
  output logic [2*TAG_BITS-1:0] anchor_tag,
  output logic [63:0]  anchor_fp,
  output logic [3:0]   found_count,
  output logic [3:0]   rate_drop_count
);

  // The first complete window ends at q = 62, lane 6 of beat 7. The drop
  // logic below takes the window as exactly four beats.
  localparam int FIRST_WINDOW = WINDOW_BYTES + WINNOW_SPAN - 2;
  localparam int FIRST_BEAT = FIRST_WINDOW / 8;
  localparam int FIRST_LANE = FIRST_WINDOW % 8;

  if (WINNOW_SPAN != 32) begin : g_span_check
    $error("re_winnow is built for a winnowing span of 32");
  end

  // beat stages
  logic       merge_valid_q;
  logic [7:0] merge_beat_q;
  logic [3:0] merge_bytes_q;
  logic [TAG_BITS-1:0] merge_tag_q;
  logic       select_valid_q;
  logic [7:0] select_beat_q;
  logic [TAG_BITS-1:0] select_tag_q;
  logic       select_opening_q;
  logic       select_running_q;
  logic [7:0] select_enabled_q;

  logic       opening;
  logic       running;
  logic [7:0] enabled;

  assign opening = merge_beat_q == 8'(FIRST_BEAT);
  assign running = merge_beat_q > 8'(FIRST_BEAT);

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      enabled[lane] = (4'(lane) < merge_bytes_q) && (running || (opening && lane >= FIRST_LANE));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      merge_valid_q <= 1'b0;
      merge_beat_q <= '0;
      merge_bytes_q <= '0;
      merge_tag_q <= '0;
      select_valid_q <= 1'b0;
      select_beat_q <= '0;
      select_tag_q <= '0;
      select_opening_q <= 1'b0;
      select_running_q <= 1'b0;
      select_enabled_q <= '0;
    end else begin
      merge_valid_q <= in_valid;
      if (in_valid) begin
        merge_beat_q <= in_beat;
        merge_bytes_q <= in_bytes;
        merge_tag_q <= in_tag;
      end
      select_valid_q <= merge_valid_q;
      if (merge_valid_q) begin
        select_beat_q <= merge_beat_q;
        select_tag_q <= merge_tag_q;
        select_opening_q <= opening;
        select_running_q <= running;
        select_enabled_q <= enabled;
      end
    end
  end

  logic [255:0] minimum;
  logic [23:0]  minimum_age;
  logic [23:0]  minimum_lane;

  re_fp_window u_window (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .prefix_valid (in_valid),
    .merge_valid  (merge_valid_q),
    .fingerprint  (fingerprint),
    .minimum      (minimum),
    .minimum_age  (minimum_age),
    .minimum_lane (minimum_lane)
  );

  logic [31:0] lane_min [8];
  logic [2:0]  lane_age [8];
  logic [2:0]  lane_from [8];

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      lane_min[lane] = minimum[32*lane +: 32];
      lane_age[lane] = minimum_age[3*lane +: 3];
      lane_from[lane] = minimum_lane[3*lane +: 3];
    end
  end

  // A fingerprint below the minimum of the window before it is the only
  // minimum of its own window, so the test runs on the window minima.
  logic [31:0] last_min_q;
  logic [31:0] earlier_min [8];
  logic [7:0]  lower;

  always_comb begin
    earlier_min[0] = last_min_q;
    for (int lane = 1; lane < 8; lane++) begin
      earlier_min[lane] = lane_min[lane - 1];
    end
    for (int lane = 0; lane < 8; lane++) begin
      lower[lane] = select_enabled_q[lane] && lane_age[lane] == 3'd0 && lane_from[lane] == 3'(lane) && lane_min[lane] < earlier_min[lane];
    end
    // Window 61 is incomplete, so q = 62 is taken by the opening rule alone.
    lower[FIRST_LANE] = lower[FIRST_LANE] && !select_opening_q;
  end

  // drop chains
  logic [7:0] target [8];
  logic [7:0] chain [8];
  logic [2:0] chain_age [8];
  logic [2:0] chain_lane [8];

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      for (int next = 0; next < 8; next++) begin
        target[lane][next] = lane_age[lane] == 3'd4 && lane_from[lane] == 3'(next) && select_enabled_q[next];
      end
    end
    for (int lane = 7; lane >= 0; lane--) begin
      chain[lane] = 8'(1 << lane);
      chain_age[lane] = target[lane] == '0 ? lane_age[lane] : 3'd0;
      chain_lane[lane] = target[lane] == '0 ? lane_from[lane] : 3'd0;
      for (int next = lane + 1; next < 8; next++) begin
        if (target[lane][next]) begin
          chain[lane] = chain[lane] | chain[next];
          chain_age[lane] = chain_age[lane] | chain_age[next];
          chain_lane[lane] = chain_lane[lane] | chain_lane[next];
        end
      end
    end
  end

  // Selection loop. Only this part depends on the previous beat, through the
  // age and lane of the position selected last.
  logic [2:0] held_age_q;
  logic [2:0] held_lane_q;
  logic [7:0] leaving;
  logic [7:0] before_lower;
  logic [7:0] drops;
  logic [7:0] fresh;
  logic [2:0] drop_age;
  logic [2:0] drop_lane;
  logic [2:0] lower_lane;
  logic [2:0] next_age;
  logic [2:0] next_lane;

  always_comb begin
    leaving = '0;
    if (select_running_q && held_age_q == 3'd4) begin
      leaving[held_lane_q] = 1'b1;
    end
    if (select_opening_q) begin
      leaving[FIRST_LANE] = 1'b1;
    end
    leaving = leaving & select_enabled_q;

    for (int lane = 0; lane < 8; lane++) begin
      before_lower[lane] = (lower & 8'((1 << lane) - 1)) == '0;
    end

    drops = '0;
    drop_age = '0;
    drop_lane = '0;
    for (int lane = 0; lane < 8; lane++) begin
      if (leaving[lane]) begin
        drops = drops | chain[lane];
        drop_age = drop_age | chain_age[lane];
        drop_lane = drop_lane | chain_lane[lane];
      end
    end
    drops = drops & before_lower;
    fresh = lower | drops;

    lower_lane = '0;
    for (int lane = 0; lane < 8; lane++) begin
      if (lower[lane]) begin
        lower_lane = 3'(lane);
      end
    end

    if (lower != '0) begin
      next_age = 3'd1;
      next_lane = lower_lane;
    end else if (leaving != '0) begin
      next_age = drop_age + 3'd1;
      next_lane = drop_lane;
    end else begin
      next_age = held_age_q + 3'd1;
      next_lane = held_lane_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      held_age_q <= '0;
      held_lane_q <= '0;
      last_min_q <= '0;
    end else if (select_valid_q) begin
      held_age_q <= next_age;
      held_lane_q <= next_lane;
      last_min_q <= lane_min[7];
    end
  end

  // first two new anchors and the counts
  logic [7:0]  first;
  logic [7:0]  second;
  logic [3:0]  found;
  logic [2:0]  pick_age [2];
  logic [2:0]  pick_lane [2];
  logic [31:0] pick_min [2];
  logic [2*OFFSET_BITS-1:0] offset_next;

  always_comb begin
    first = fresh & ~(fresh - 8'd1);
    second = (fresh & ~first) & ~((fresh & ~first) - 8'd1);
    found = '0;
    for (int lane = 0; lane < 8; lane++) begin
      found = found + 4'(fresh[lane]);
    end
    pick_age = '{default: '0};
    pick_lane = '{default: '0};
    pick_min = '{default: '0};
    for (int lane = 0; lane < 8; lane++) begin
      if (first[lane]) begin
        pick_age[0] = pick_age[0] | lane_age[lane];
        pick_lane[0] = pick_lane[0] | lane_from[lane];
        pick_min[0] = pick_min[0] | lane_min[lane];
      end
      if (second[lane]) begin
        pick_age[1] = pick_age[1] | lane_age[lane];
        pick_lane[1] = pick_lane[1] | lane_from[lane];
        pick_min[1] = pick_min[1] | lane_min[lane];
      end
    end
    for (int slot = 0; slot < 2; slot++) begin
      offset_next[OFFSET_BITS*slot +: OFFSET_BITS] = {select_beat_q - 8'(pick_age[slot]), pick_lane[slot]};
    end
  end

  // Both anchors of a beat belong to the same packet.
  logic [TAG_BITS-1:0] tag_q;

  assign anchor_tag = {tag_q, tag_q};

  // At most eight found, so at most six dropped
  logic [2:0] rate_drop_q;

  assign rate_drop_count = {1'b0, rate_drop_q};

  always_ff @(posedge clk) begin
    if (rst || !select_valid_q) begin
      anchor_valid <= '0;
      anchor_offset <= '0;
      tag_q <= '0;
      anchor_fp <= '0;
      found_count <= '0;
      rate_drop_q <= '0;
    end else begin
      anchor_valid <= {second != '0, first != '0};
      anchor_offset <= offset_next & {{OFFSET_BITS{second != '0}}, {OFFSET_BITS{first != '0}}};
      tag_q <= select_tag_q;
      anchor_fp <= {pick_min[1], pick_min[0]};
      found_count <= found;
      rate_drop_q <= found > 4'd2 ? 3'(found - 4'd2) : 3'd0;
    end
  end

endmodule
