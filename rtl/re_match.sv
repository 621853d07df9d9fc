// Match partition: copies of the recent stream, a slice of the packet store and its cache.
// Every op on anc_in gives one result on res_out exactly eight cycles later. The op is decoded
// in its slot's first cycle (C1) while the cache is read, the ways are compared in C2, the store
// span and two copy rows are read in C3, the data is registered in C4, realigned and compared in
// C5, masked in C6 and counted in C7, and C8 holds the result.
module re_match
  import re_pkg::*;
(
  // Near edge
  input  logic [BC_BITS-1:0]     bc_in,
  input  logic [OP_BITS-1:0]     anc_in,
  input  logic                   rst_n,
  output logic [RES_BITS-1:0]    res_out,
  output logic [RES_BITS-1:0]    relay_res_out,

  // Far edge
  output logic [BC_BITS-1:0]     bc_out,
  output logic [OP_BITS-1:0]     anc_out,
  output logic                   relay_rst_n,
  input  logic [RES_BITS-1:0]    relay_res_in,

  // South edge
  input  logic                   clk,
  input  logic [1:0]             part_id,
  input  logic                   scan_en,
  input  logic                   scan_mode,
  // Chains are stitched in layout, so scan_in reaches no logic here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [PART_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [PART_CHAINS-1:0] scan_out
);

  localparam int LIMIT_BITS = OFFSET_BITS + 1;
  localparam int SPAN_OFFSET_BITS = OFFSET_BITS + 2;
  localparam int ROW_INDEX_BITS = 6;
  localparam int ROW_LSB = 5;

  logic                        rst;
  logic [BC_BITS-1:0]          bc_q;
  logic                        test_enable;

  // Clock gates open while shifting and in every scan mode capture.
  assign test_enable = scan_en | scan_mode;

  logic [OP_BITS-1:0]          anc_q;

  // Broadcast beat
  logic                        beat_valid;
  logic                        beat_start;
  logic                        beat_end;
  logic [3:0]                  beat_bytes;
  logic [63:0]                 beat_data;
  logic                        second;
  logic [STREAM_BITS-1:3]      position;
  logic                        beat_store;
  logic                        beat_upper;
  logic [STORE_ABS_BITS-1:4]   start_chunk;

  // C1
  logic                        op_valid;
  logic                        op_continue;
  logic [TAG_BITS-1:0]         op_tag;
  logic [OFFSET_BITS-1:0]      op_offset;
  logic [7:0]                  op_set;
  logic [1:0]                  op_part;
  logic                        op_forward;
  logic [STORE_ADDR_BITS-1:0]  op_pointer;
  logic                        lookup1;
  logic                        addressed1;
  logic                        insert1;
  logic [ROW_LSB+ROW_INDEX_BITS-1:0] span_offset1;
  logic [ROW_LSB+ROW_INDEX_BITS-1:0] span_position1;
  logic [STREAM_BITS-1:3]      table_start;
  logic [STORE_ABS_BITS-1:4]   table_chunk;
  logic                        table_ended;
  logic [LIMIT_BITS-1:0]       table_limit;
  logic                        clock2;

  // C2
  logic                        valid2;
  logic                        lookup2;
  logic                        addressed2;
  logic                        insert2;
  logic                        forward2;
  logic [TAG_BITS-1:0]         tag2;
  logic [OFFSET_BITS-1:0]      offset2;
  logic [OP_SET_LSB+7:0]       payload2;
  logic [7:0]                  set2;
  logic [15:0]                 partial2;
  logic [STORE_ADDR_BITS-1:0]  pointer2;
  logic [STORE_ADDR_BITS-1:0]  pointer_start2;
  logic [STORE_ABS_BITS-1:4]   insert_chunk2;
  logic [STREAM_BITS-1:3]      frontier2;
  logic [STREAM_BITS-1:3]      start2;
  logic                        ended2;
  logic [LIMIT_BITS-1:0]       limit2;
  logic                        continue2;
  logic [STORE_ABS_BITS-1:4]   packet_chunk2;
  logic [ROW_INDEX_BITS-1:0]   first_row2;
  logic [4:0]                  copy_shift2;
  logic                        clock3;

  // C3
  logic                        valid3;
  logic                        lookup3;
  logic                        addressed3;
  logic                        forward3;
  logic [TAG_BITS-1:0]         tag3;
  logic [OFFSET_BITS-1:0]      offset3;
  logic [STORE_ADDR_BITS-1:0]  pointer3;
  logic [STORE_ADDR_BITS-1:0]  pointer_start3;
  logic [STORE_ABS_BITS-1:4]   packet_chunk3;
  logic [ROW_INDEX_BITS-1:0]   pair_row3;
  logic [4:0]                  copy_shift3;
  logic                        matched3;
  logic [STORE_ABS_BITS-1:0]   match_address3;
  logic                        span_read3;
  logic [STORE_ADDR_BITS-1:0]  span_address3;
  logic [STORE_ADDR_BITS-1:0]  result_pointer3;
  logic [STORE_ABS_BITS-1:0]   write_address;
  logic                        lapped;
  logic                        clock4;

  // C4 to C7
  logic                        valid4;
  logic                        read4;
  logic                        lookup4;
  logic                        forward4;
  logic [TAG_BITS-1:0]         tag4;
  logic [OFFSET_BITS-1:0]      offset4;
  logic [STORE_ADDR_BITS-1:0]  pointer4;
  logic [6:0]                  store_shift4;
  logic [4:0]                  copy_shift4;
  logic                        clock5;

  logic                        valid5;
  logic                        read5;
  logic                        lookup5;
  logic                        forward5;
  logic [TAG_BITS-1:0]         tag5;
  logic [OFFSET_BITS-1:0]      offset5;
  logic [STORE_ADDR_BITS-1:0]  pointer5;
  logic [6:0]                  store_shift5;
  logic [4:0]                  copy_shift5;
  logic                        hit5;
  logic                        stale5;
  logic                        clock6;

  logic                        valid6;
  logic                        lookup6;
  logic                        forward6;
  logic [TAG_BITS-1:0]         tag6;
  logic [OFFSET_BITS-1:0]      offset6;
  logic [STORE_ADDR_BITS-1:0]  pointer6;
  logic                        hit6;
  logic                        stale6;
  logic [COUNT_BITS-1:0]       low6;
  logic [COUNT_BITS-1:0]       high6;
  logic                        clock7;

  logic                        valid7;
  // the result echoes only the tag's low bits
  /* verilator lint_off UNUSEDSIGNAL */
  logic [TAG_BITS-1:0]         tag7;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [OFFSET_BITS-1:0]      offset7;
  logic [STORE_ADDR_BITS-1:0]  pointer7;
  logic                        hit7;
  logic                        stale7;
  logic [COUNT_BITS-1:0]       back7;
  logic [COUNT_BITS-1:0]       forward_count7;

  logic [7:0][127:0]           bank_data;
  logic [2:0][255:0]           rows;

  // Input registers and relays
  re_match_relay u_relay (
    .clk          (clk),
    .rst_n        (rst_n),
    .bc_in        (bc_in),
    .anc_in       (anc_in),
    .relay_res_in (relay_res_in),
    .rst          (rst),
    .bc_q         (bc_q),
    .anc_q        (anc_q),
    .relay_rst_n  (relay_rst_n),
    .relay_res_q  (relay_res_out)
  );

  assign bc_out = bc_q;
  assign anc_out = anc_q;

  assign scan_out = '0;

  // Broadcast fields
  assign beat_valid = bc_q[BC_VALID];
  assign beat_start = bc_q[BC_START];
  assign beat_end = bc_q[BC_END];
  assign beat_bytes = bc_q[BC_BYTES_LSB +: 4];
  assign beat_data = bc_q[BC_DATA_LSB +: 64];
  assign second = ~bc_q[BC_SLOT];

  // C1: decode
  assign op_valid = anc_q[OP_VALID];
  assign op_continue = (anc_q[OP_KIND] == OP_CONTINUE);
  assign op_tag = anc_q[OP_TAG_LSB +: TAG_BITS];
  assign op_offset = anc_q[OP_OFFSET_LSB +: OFFSET_BITS];
  assign op_set = anc_q[OP_SET_LSB +: 8];
  assign op_part = anc_q[OP_PART_LSB +: 2];
  assign op_forward = anc_q[OP_DIR];
  assign op_pointer = anc_q[OP_PTR_LSB +: STORE_ADDR_BITS];

  // Position strap
  // part_id is tied at the top. It is registered once here so that the tie-off
  // reaches a single flop per bit and never a path of its own.
  logic [1:0] part_id_q;

  always_ff @(posedge clk) begin
    part_id_q <= part_id;
  end

  assign lookup1 = op_valid & ~op_continue;
  assign addressed1 = op_valid & op_continue & (op_part == part_id_q);
  assign insert1 = lookup1 & (op_tag[1:0] == part_id_q);

  // Span start in the packet: p - 31 for a lookup, s - 64 backward, e + 1 forward
  function automatic logic signed [SPAN_OFFSET_BITS-1:0] span_first(
    input logic [OFFSET_BITS-1:0] offset,
    input logic                   continuation,
    input logic                   forward
  );
    if (!continuation) begin
      span_first = $signed({2'b00, offset}) - SPAN_OFFSET_BITS'(EXT_BYTES - 1);
    end else if (forward) begin
      span_first = $signed({2'b00, offset}) + SPAN_OFFSET_BITS'(1);
    end else begin
      span_first = $signed({2'b00, offset}) - SPAN_OFFSET_BITS'(SPAN_BYTES);
    end
  endfunction

  assign span_offset1 = (ROW_LSB+ROW_INDEX_BITS)'(span_first(op_offset, op_continue, op_forward));

  assign span_position1 = {table_start[ROW_LSB+ROW_INDEX_BITS-1:3], 3'b000} + span_offset1;

  // Packet table and tracking
  re_match_table u_table (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (test_enable),
    .part_id       (part_id_q),
    .beat_valid    (beat_valid),
    .beat_start    (beat_start),
    .beat_end      (beat_end),
    .beat_bytes    (beat_bytes),
    .start_chunk   (start_chunk),
    .position      (position),
    .beat_store    (beat_store),
    .beat_upper    (beat_upper),
    .read_tag      (op_tag),
    .read_start    (table_start),
    .read_chunk    (table_chunk),
    .read_ended    (table_ended),
    .read_limit    (table_limit)
  );

  // C2 registers
  always_ff @(posedge clk) begin
    if (rst) begin
      valid2 <= 1'b0;
      lookup2 <= 1'b0;
      addressed2 <= 1'b0;
      insert2 <= 1'b0;
    end else begin
      valid2 <= op_valid;
      lookup2 <= lookup1;
      addressed2 <= addressed1;
      insert2 <= insert1;
    end
  end

  re_clock_gate u_gate2 (.clk(clk), .enable(op_valid), .test_enable(test_enable), .gclk(clock2));

  always_ff @(posedge clock2) begin
    forward2 <= op_forward;
    tag2 <= op_tag;
    offset2 <= op_offset;
    payload2 <= anc_q[OP_SET_LSB+7:0];
    pointer_start2 <= op_forward ? (op_pointer + 1'b1) : (op_pointer - STORE_ADDR_BITS'(SPAN_BYTES));
    insert_chunk2 <= table_chunk + (STORE_ABS_BITS-4)'(op_offset[OFFSET_BITS-1:4]);
    frontier2 <= position;
    start2 <= table_start;
    ended2 <= table_ended;
    limit2 <= table_limit;
    continue2 <= op_continue;
    packet_chunk2 <= table_chunk;
    first_row2 <= span_position1[ROW_LSB +: ROW_INDEX_BITS];
    copy_shift2 <= span_position1[ROW_LSB-1:0];
  end

  assign set2 = payload2[OP_SET_LSB +: 8];
  assign partial2 = payload2[OP_PTAG_LSB +: 16];
  assign pointer2 = payload2[OP_PTR_LSB +: STORE_ADDR_BITS];

  // C1 and C2: cache
  re_match_cache u_cache (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (test_enable),
    .lookup         (lookup1),
    .lookup_set     (op_set),
    .compare        (lookup2),
    .compare_tag    (partial2),
    .insert         (insert2),
    .insert_set     (set2),
    .insert_address ({insert_chunk2, offset2[3:0]}),
    .matched        (matched3),
    .match_address  (match_address3)
  );

  // C3 registers
  always_ff @(posedge clk) begin
    if (rst) begin
      valid3 <= 1'b0;
      lookup3 <= 1'b0;
      addressed3 <= 1'b0;
    end else begin
      valid3 <= valid2;
      lookup3 <= lookup2;
      addressed3 <= addressed2;
    end
  end

  re_clock_gate u_gate3 (.clk(clk), .enable(valid2), .test_enable(test_enable), .gclk(clock3));

  always_ff @(posedge clock3) begin
    forward3 <= forward2;
    tag3 <= tag2;
    offset3 <= offset2;
    pointer3 <= pointer2;
    pointer_start3 <= pointer_start2;
    packet_chunk3 <= packet_chunk2;
    pair_row3 <= first_row2 + 1'b1;
    copy_shift3 <= copy_shift2;
  end

  // C3: span reads
  assign span_read3 = lookup3 ? matched3 : addressed3;
  assign span_address3 = lookup3 ? (match_address3[STORE_ADDR_BITS-1:0] - STORE_ADDR_BITS'(EXT_BYTES - 1)) : pointer_start3;

  always_comb begin
    if (!lookup3) begin
      result_pointer3 = pointer3;
    end else if (matched3) begin
      result_pointer3 = match_address3[STORE_ADDR_BITS-1:0];
    end else begin
      result_pointer3 = '0;
    end
  end

  re_match_store u_store (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (test_enable),
    .second        (second),
    .beat_valid    (beat_valid),
    .beat_start    (beat_start),
    .beat_end      (beat_end),
    .beat_bytes    (beat_bytes),
    .beat_data     (beat_data),
    .beat_store    (beat_store),
    .beat_upper    (beat_upper),
    .start_chunk   (start_chunk),
    .write_address (write_address),
    .lapped        (lapped),
    .read_enable   (span_read3),
    .read_address  (span_address3),
    .bank_data     (bank_data)
  );

  re_match_copy u_copy (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (test_enable),
    .second     (second),
    .beat_valid (beat_valid),
    .beat_data  (beat_data),
    .beat_row   (position[ROW_LSB +: ROW_INDEX_BITS]),
    .beat_lane  (position[ROW_LSB-1 -: 2]),
    .first_read (lookup2 | addressed2),
    .first_row  (first_row2),
    .pair_read  (span_read3),
    .pair_row   (pair_row3),
    .pair_load  (read4),
    .rows       (rows)
  );

  // C2 to C5: bounds
  re_match_bounds u_bounds (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (test_enable),
    .valid          (valid2),
    .valid3         (valid3),
    .valid4         (valid4),
    .valid5         (valid5),
    .frontier       (frontier2),
    .packet_start   (start2),
    .packet_ended   (ended2),
    .packet_limit   (limit2),
    .span_offset    (span_first(offset2, continue2, forward2)),
    .lookup         (lookup3),
    .backward       (~forward3),
    .addressed      (addressed3),
    .matched        (matched3),
    .match_address  (match_address3),
    .pointer        (pointer3),
    .packet_chunk   (packet_chunk3),
    .write_address  (write_address),
    .lapped         (lapped),
    .hit            (hit5),
    .stale          (stale5),
    .low            (low6),
    .high           (high6)
  );

  // C4 registers
  always_ff @(posedge clk) begin
    if (rst) begin
      valid4 <= 1'b0;
      read4 <= 1'b0;
    end else begin
      valid4 <= valid3;
      read4 <= span_read3;
    end
  end

  re_clock_gate u_gate4 (.clk(clk), .enable(valid3), .test_enable(test_enable), .gclk(clock4));

  always_ff @(posedge clock4) begin
    lookup4 <= lookup3;
    forward4 <= forward3;
    tag4 <= tag3;
    offset4 <= offset3;
    pointer4 <= result_pointer3;
    store_shift4 <= span_address3[6:0];
    copy_shift4 <= copy_shift3;
  end

  // C5 registers
  always_ff @(posedge clk) begin
    if (rst) begin
      valid5 <= 1'b0;
      read5 <= 1'b0;
    end else begin
      valid5 <= valid4;
      read5 <= read4;
    end
  end

  re_clock_gate u_gate5 (.clk(clk), .enable(valid4), .test_enable(test_enable), .gclk(clock5));

  always_ff @(posedge clock5) begin
    lookup5 <= lookup4;
    forward5 <= forward4;
    tag5 <= tag4;
    offset5 <= offset4;
    pointer5 <= pointer4;
    store_shift5 <= store_shift4;
    copy_shift5 <= copy_shift4;
  end

  // C6 registers
  always_ff @(posedge clk) begin
    if (rst) begin
      valid6 <= 1'b0;
    end else begin
      valid6 <= valid5;
    end
  end

  re_clock_gate u_gate6 (.clk(clk), .enable(valid5), .test_enable(test_enable), .gclk(clock6));

  always_ff @(posedge clock6) begin
    lookup6 <= lookup5;
    forward6 <= forward5;
    tag6 <= tag5;
    offset6 <= offset5;
    pointer6 <= pointer5;
    hit6 <= hit5;
    stale6 <= stale5;
  end

  // C5 to C7: compare
  re_match_compare u_compare (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (test_enable),
    .valid         (read5),
    .bank_data     (bank_data),
    .rows          (rows),
    .store_shift   (store_shift5),
    .copy_shift    (copy_shift5),
    .low           (low6),
    .high          (high6),
    .lookup        (lookup6),
    .backward      (~forward6),
    .back_count    (back7),
    .forward_count (forward_count7)
  );

  // C7 registers
  always_ff @(posedge clk) begin
    if (rst) begin
      valid7 <= 1'b0;
    end else begin
      valid7 <= valid6;
    end
  end

  re_clock_gate u_gate7 (.clk(clk), .enable(valid6), .test_enable(test_enable), .gclk(clock7));

  always_ff @(posedge clock7) begin
    tag7 <= tag6;
    offset7 <= offset6;
    pointer7 <= pointer6;
    hit7 <= hit6;
    stale7 <= stale6;
  end

  // C8: result register, all zero between results
  always_ff @(posedge clk) begin
    if (rst || !valid7) begin
      res_out <= '0;
    end else begin
      res_out[RES_VALID] <= 1'b1;
      res_out[RES_HIT] <= hit7;
      res_out[RES_STALE] <= stale7;
      res_out[RES_PTR_LSB +: STORE_ADDR_BITS] <= pointer7;
      res_out[RES_BACK_LSB +: COUNT_BITS] <= hit7 ? back7 : '0;
      res_out[RES_FWD_LSB +: COUNT_BITS] <= hit7 ? forward_count7 : '0;
      res_out[RES_TAG_LSB +: RES_TAG_BITS] <= tag7[RES_TAG_BITS-1:0];
      res_out[RES_OFFSET_LSB +: OFFSET_BITS] <= offset7;
    end
  end

endmodule
