// Fingerprint unit: window fingerprints of the beat stream and the anchors chosen from them
module re_fingerprint
  import re_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        beat_valid,
  input  logic        beat_start,
  input  logic [3:0]  beat_bytes,
  input  logic [63:0] beat_data,
  input  logic [TAG_BITS-1:0] beat_tag,
  input  logic [OFFSET_BITS-1:0] beat_offset,
  input  logic        beat_beyond,
  input  logic [63:0] next_leaving,
  output logic [1:0]  anchor_valid,
  output logic [2*OFFSET_BITS-1:0] anchor_offset,
  output logic [2*TAG_BITS-1:0] anchor_tag,
  output logic [63:0] anchor_fp,
  output logic [3:0]  found_count,
  output logic [3:0]  rate_drop_count
);

  // The hash steps on every beat, because the bytes that leave its window come
  // from the staging ring, but beats past the matchable region are not winnowed.
  // Packets start at offset 0 in whole beats, so the beat index carries all that
  // beat_start and the low offset bits would tell.
  logic unused_inputs;
  logic hash_load;

  assign unused_inputs = &{1'b0, beat_start, beat_offset[2:0]};

  assign hash_load = beat_valid && !beat_beyond;

  logic [255:0] fingerprint;

  re_fp_hash u_hash (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .load         (beat_valid),
    .data         (beat_data),
    .next_leaving (next_leaving),
    .fingerprint  (fingerprint)
  );

  logic       hash_valid_q;
  logic [7:0] hash_beat_q;
  logic [3:0] hash_bytes_q;
  logic [TAG_BITS-1:0] hash_tag_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      hash_valid_q <= 1'b0;
      hash_beat_q <= '0;
      hash_bytes_q <= '0;
      hash_tag_q <= '0;
    end else begin
      hash_valid_q <= hash_load;
      if (hash_load) begin
        hash_beat_q <= beat_offset[OFFSET_BITS-1:3];
        hash_bytes_q <= beat_bytes;
        hash_tag_q <= beat_tag;
      end
    end
  end

  re_winnow u_winnow (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .in_valid        (hash_valid_q),
    .in_beat         (hash_beat_q),
    .in_bytes        (hash_bytes_q),
    .in_tag          (hash_tag_q),
    .fingerprint     (fingerprint),
    .anchor_valid    (anchor_valid),
    .anchor_offset   (anchor_offset),
    .anchor_tag      (anchor_tag),
    .anchor_fp       (anchor_fp),
    .found_count     (found_count),
    .rate_drop_count (rate_drop_count)
  );

endmodule
