// Minimum of every 32-fingerprint window ending in a beat, with its rightmost position.
// A window ending at lane i of beat k holds the suffix of beat k-4 after lane i, all of
// beats k-3 to k-1 and the prefix of beat k up to lane i. The first stage builds the
// prefix and suffix minima within the beat. The second joins the prefix with the older
// part and keeps the beat's suffix minima and block minimum for the four beats after it.
module re_fp_window (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         prefix_valid,
  input  logic         merge_valid,
  input  logic [255:0] fingerprint,
  output logic [255:0] minimum,
  output logic [23:0]  minimum_age,
  output logic [23:0]  minimum_lane
);

  // Ties go to the later position, so the minimum is the rightmost one.
  function automatic logic later_wins(logic [31:0] earlier, logic [31:0] later);
    return later <= earlier;
  endfunction

  logic [31:0] lane_fp [8];

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      lane_fp[lane] = fingerprint[32*lane +: 32];
    end
  end

  // pairs
  logic        take_1;
  logic        take_3;
  logic        take_5;
  logic        take_7;
  logic [31:0] min_01;
  logic [31:0] min_23;
  logic [31:0] min_45;
  logic [31:0] min_67;

  assign take_1 = later_wins(lane_fp[0], lane_fp[1]);
  assign take_3 = later_wins(lane_fp[2], lane_fp[3]);
  assign take_5 = later_wins(lane_fp[4], lane_fp[5]);
  assign take_7 = later_wins(lane_fp[6], lane_fp[7]);
  assign min_01 = take_1 ? lane_fp[1] : lane_fp[0];
  assign min_23 = take_3 ? lane_fp[3] : lane_fp[2];
  assign min_45 = take_5 ? lane_fp[5] : lane_fp[4];
  assign min_67 = take_7 ? lane_fp[7] : lane_fp[6];

  // runs of three and four
  logic take_012;
  logic take_0123;
  logic take_123;
  logic take_456;
  logic take_4567;
  logic take_567;

  assign take_012 = later_wins(min_01, lane_fp[2]);
  assign take_0123 = later_wins(min_01, min_23);
  assign take_123 = later_wins(lane_fp[1], min_23);
  assign take_456 = later_wins(min_45, lane_fp[6]);
  assign take_4567 = later_wins(min_45, min_67);
  assign take_567 = later_wins(lane_fp[5], min_67);

  // Lanes are kept relative to the start of each run and only as wide as the
  // run, so that no register bit is constant.
  logic        prefix_clk;
  logic [31:0] low_q [4];
  logic        low_1_lane_q;
  logic [1:0]  low_2_lane_q;
  logic [1:0]  low_3_lane_q;
  logic [31:0] high_q [4];
  logic        high_5_lane_q;
  logic [1:0]  high_6_lane_q;
  logic [1:0]  high_7_lane_q;
  logic [31:0] tail_q [6];
  logic [1:0]  tail_1_lane_q;
  logic        tail_2_lane_q;
  logic [1:0]  tail_5_lane_q;
  logic        tail_6_lane_q;

  re_clock_gate u_prefix_gate (
    .clk         (clk),
    .enable      (prefix_valid | rst),
    .test_enable (scan_en),
    .gclk        (prefix_clk)
  );

  always_ff @(posedge prefix_clk) begin
    if (rst) begin
      low_q <= '{default: '0};
      low_1_lane_q <= '0;
      low_2_lane_q <= '0;
      low_3_lane_q <= '0;
      high_q <= '{default: '0};
      high_5_lane_q <= '0;
      high_6_lane_q <= '0;
      high_7_lane_q <= '0;
      tail_q <= '{default: '0};
      tail_1_lane_q <= '0;
      tail_2_lane_q <= '0;
      tail_5_lane_q <= '0;
      tail_6_lane_q <= '0;
    end else begin
      // prefixes of lanes 0-3
      low_q[0] <= lane_fp[0];
      low_q[1] <= min_01;
      low_1_lane_q <= take_1;
      low_q[2] <= take_012 ? lane_fp[2] : min_01;
      low_2_lane_q <= take_012 ? 2'd2 : {1'b0, take_1};
      low_q[3] <= take_0123 ? min_23 : min_01;
      low_3_lane_q <= take_0123 ? {1'b1, take_3} : {1'b0, take_1};

      // prefixes of lanes 4-7, lanes counted from 4
      high_q[0] <= lane_fp[4];
      high_q[1] <= min_45;
      high_5_lane_q <= take_5;
      high_q[2] <= take_456 ? lane_fp[6] : min_45;
      high_6_lane_q <= take_456 ? 2'd2 : {1'b0, take_5};
      high_q[3] <= take_4567 ? min_67 : min_45;
      high_7_lane_q <= take_4567 ? {1'b1, take_7} : {1'b0, take_5};

      // suffixes from lanes 1-3 within the low half and 5-7, the latter counted from 4
      tail_q[0] <= take_123 ? min_23 : lane_fp[1];
      tail_1_lane_q <= take_123 ? {1'b1, take_3} : 2'd1;
      tail_q[1] <= min_23;
      tail_2_lane_q <= take_3;
      tail_q[2] <= lane_fp[3];
      tail_q[3] <= take_567 ? min_67 : lane_fp[5];
      tail_5_lane_q <= take_567 ? {1'b1, take_7} : 2'd1;
      tail_q[4] <= min_67;
      tail_6_lane_q <= take_7;
      tail_q[5] <= lane_fp[7];
    end
  end

  // full lanes of the first stage
  logic [2:0] low_lane [4];
  logic [2:0] high_lane [4];

  assign low_lane[0] = 3'd0;
  assign low_lane[1] = {2'b00, low_1_lane_q};
  assign low_lane[2] = {1'b0, low_2_lane_q};
  assign low_lane[3] = {1'b0, low_3_lane_q};
  assign high_lane[0] = 3'd4;
  assign high_lane[1] = {2'b10, high_5_lane_q};
  assign high_lane[2] = {1'b1, high_6_lane_q};
  assign high_lane[3] = {1'b1, high_7_lane_q};

  // prefix minima of the whole beat
  logic [31:0] prefix [8];
  logic [2:0]  prefix_lane [8];

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      prefix[lane] = low_q[lane];
      prefix_lane[lane] = low_lane[lane];
      if (later_wins(low_q[3], high_q[lane])) begin
        prefix[lane + 4] = high_q[lane];
        prefix_lane[lane + 4] = high_lane[lane];
      end else begin
        prefix[lane + 4] = low_q[3];
        prefix_lane[lane + 4] = low_lane[3];
      end
    end
  end

  // suffix minima of the whole beat, entry j-1 for the suffix from lane j
  logic [31:0] suffix [7];
  logic [2:0]  suffix_lane [7];
  logic [2:0]  tail_lane [3];

  assign tail_lane[0] = {1'b0, tail_1_lane_q};
  assign tail_lane[1] = {2'b01, tail_2_lane_q};
  assign tail_lane[2] = 3'd3;

  always_comb begin
    for (int entry = 0; entry < 3; entry++) begin
      if (later_wins(tail_q[entry], high_q[3])) begin
        suffix[entry] = high_q[3];
        suffix_lane[entry] = high_lane[3];
      end else begin
        suffix[entry] = tail_q[entry];
        suffix_lane[entry] = tail_lane[entry];
      end
    end
    suffix[3] = high_q[3];
    suffix_lane[3] = high_lane[3];
    suffix[4] = tail_q[3];
    suffix_lane[4] = {1'b1, tail_5_lane_q};
    suffix[5] = tail_q[4];
    suffix_lane[5] = {2'b11, tail_6_lane_q};
    suffix[6] = tail_q[5];
    suffix_lane[6] = 3'd7;
  end

  // Older beats, kept until beat k+4 has read them
  logic        merge_clk;
  logic [31:0] block_1_q;
  logic [2:0]  block_1_lane_q;
  logic [31:0] block_2_q;
  logic [2:0]  block_2_lane_q;
  logic [31:0] suffix_q [4][7];
  logic [2:0]  suffix_lane_q [4][3];
  logic [1:0]  suffix_4_lane_q [4];
  logic [1:0]  suffix_5_lane_q [4];
  logic        suffix_6_lane_q [4];
  logic [31:0] pair_q;
  logic [2:0]  pair_lane_q;
  logic        pair_newer_q;
  logic [6:0]  below_pair_q;

  re_clock_gate u_merge_gate (
    .clk         (clk),
    .enable      (merge_valid | rst),
    .test_enable (scan_en),
    .gclk        (merge_clk)
  );

  // For the next beat: the smaller of beats k-2 and k-1, and which suffix
  // minima of beat k-3 lie strictly below it. This is done a beat ahead
  // because the block minimum of the newest beat comes only one cycle early.
  logic       newer_pair;
  logic [6:0] below_pair;

  assign newer_pair = later_wins(block_2_q, block_1_q);

  always_comb begin
    for (int entry = 0; entry < 7; entry++) begin
      below_pair[entry] = !later_wins(suffix_q[2][entry], newer_pair ? block_1_q : block_2_q);
    end
  end

  always_ff @(posedge merge_clk) begin
    if (rst) begin
      block_1_q <= '0;
      block_1_lane_q <= '0;
      block_2_q <= '0;
      block_2_lane_q <= '0;
      for (int slot = 0; slot < 4; slot++) begin
        suffix_q[slot] <= '{default: '0};
        suffix_lane_q[slot] <= '{default: '0};
      end
      suffix_4_lane_q <= '{default: '0};
      suffix_5_lane_q <= '{default: '0};
      suffix_6_lane_q <= '{default: '0};
      pair_q <= '0;
      pair_lane_q <= '0;
      pair_newer_q <= '0;
      below_pair_q <= '0;
    end else begin
      block_1_q <= prefix[7];
      block_1_lane_q <= prefix_lane[7];
      block_2_q <= block_1_q;
      block_2_lane_q <= block_1_lane_q;
      suffix_q[0] <= suffix;
      for (int entry = 0; entry < 3; entry++) begin
        suffix_lane_q[0][entry] <= suffix_lane[entry];
      end
      suffix_4_lane_q[0] <= suffix_lane[3][1:0];
      suffix_5_lane_q[0] <= suffix_lane[4][1:0];
      suffix_6_lane_q[0] <= suffix_lane[5][0];
      for (int slot = 1; slot < 4; slot++) begin
        suffix_q[slot] <= suffix_q[slot - 1];
        suffix_lane_q[slot] <= suffix_lane_q[slot - 1];
        suffix_4_lane_q[slot] <= suffix_4_lane_q[slot - 1];
        suffix_5_lane_q[slot] <= suffix_5_lane_q[slot - 1];
        suffix_6_lane_q[slot] <= suffix_6_lane_q[slot - 1];
      end
      pair_q <= newer_pair ? block_1_q : block_2_q;
      pair_lane_q <= newer_pair ? block_1_lane_q : block_2_lane_q;
      pair_newer_q <= newer_pair;
      below_pair_q <= below_pair;
    end
  end

  // Older part of each window: beats k-3 to k-1 as one minimum, unless the
  // suffix of beat k-4 lies strictly below all three. Ages count beats back.
  logic        newer_block;
  logic [31:0] middle;
  logic [2:0]  middle_age;
  logic [2:0]  middle_lane;
  logic [2:0]  stored_lane [7];
  logic [31:0] left [8];
  logic [2:0]  left_age [8];
  logic [2:0]  left_lane [8];

  assign newer_block = later_wins(pair_q, block_1_q);
  assign middle = newer_block ? block_1_q : pair_q;
  assign middle_age = newer_block ? 3'd1 : (pair_newer_q ? 3'd2 : 3'd3);
  assign middle_lane = newer_block ? block_1_lane_q : pair_lane_q;

  always_comb begin
    for (int entry = 0; entry < 3; entry++) begin
      stored_lane[entry] = suffix_lane_q[3][entry];
    end
    stored_lane[3] = {1'b1, suffix_4_lane_q[3]};
    stored_lane[4] = {1'b1, suffix_5_lane_q[3]};
    stored_lane[5] = {2'b11, suffix_6_lane_q[3]};
    stored_lane[6] = 3'd7;
    for (int lane = 0; lane < 8; lane++) begin
      left[lane] = middle;
      left_age[lane] = middle_age;
      left_lane[lane] = middle_lane;
    end
    for (int lane = 0; lane < 7; lane++) begin
      if (below_pair_q[lane] && !later_wins(suffix_q[3][lane], block_1_q)) begin
        left[lane] = suffix_q[3][lane];
        left_age[lane] = 3'd4;
        left_lane[lane] = stored_lane[lane];
      end
    end
  end

  // window minima of this beat
  logic [31:0] window_min [8];
  logic [2:0]  window_age [8];
  logic [2:0]  window_lane [8];

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      if (later_wins(left[lane], prefix[lane])) begin
        window_min[lane] = prefix[lane];
        window_age[lane] = 3'd0;
        window_lane[lane] = prefix_lane[lane];
      end else begin
        window_min[lane] = left[lane];
        window_age[lane] = left_age[lane];
        window_lane[lane] = left_lane[lane];
      end
    end
  end

  // Lane 7 never sees beat k-4, so its age needs two bits.
  logic [20:0] minimum_age_q;
  logic [1:0]  minimum_7_age_q;

  always_ff @(posedge merge_clk) begin
    if (rst) begin
      minimum <= '0;
      minimum_age_q <= '0;
      minimum_7_age_q <= '0;
      minimum_lane <= '0;
    end else begin
      for (int lane = 0; lane < 8; lane++) begin
        minimum[32*lane +: 32] <= window_min[lane];
        minimum_lane[3*lane +: 3] <= window_lane[lane];
      end
      for (int lane = 0; lane < 7; lane++) begin
        minimum_age_q[3*lane +: 3] <= window_age[lane];
      end
      minimum_7_age_q <= window_age[7][1:0];
    end
  end

  assign minimum_age = {1'b0, minimum_7_age_q, minimum_age_q};

endmodule
