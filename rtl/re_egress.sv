// The egress formatter reads packets back from the staging ring in order and sends the
// bytes before each match as literal beats, one aligned 8-byte word each, and then the
// match's token. After the end marker the rest of the packet follows as it arrives. A beat
// waits until it is known whether it ends the packet, and an output buffer behind the port
// register lets the formatter run one beat a cycle without seeing out_ready.
module re_egress
  import re_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  input  logic                   mq_valid,
  output logic                   mq_ready,
  input  logic                   mq_end,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TAG_BITS-1:0]    mq_tag,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [OFFSET_BITS-1:0] mq_start,
  input  logic [11:0]            mq_len,
  input  logic [1:0]             mq_part,
  input  logic [14:0]            mq_addr,

  output logic                   read_valid,
  output logic [6:0]             read_row,
  input  logic [255:0]           read_data,
  input  logic [1:0]             write_busy,
  input  logic [12:0]            stored_word,

  output logic [TAG_BITS-1:0]    egress_tag,
  input  logic                   head_closed,
  input  logic [STREAM_BITS-1:0] head_end,
  input  logic                   next_closed,
  input  logic [STREAM_BITS-1:0] next_end,
  input  logic [STREAM_BITS-1:0] received_end,
  output logic [STREAM_BITS-1:0] egress_row,
  output logic                   packet_done,

  output logic                   out_valid,
  output logic                   out_start,
  output logic                   out_end,
  output logic                   out_token,
  output logic [3:0]             out_bytes,
  output logic [63:0]            out_data,
  input  logic                   out_ready,

  output logic                   packets_out,
  output logic [11:0]            bytes_out,
  output logic                   tokens_out,
  output logic [11:0]            bytes_replaced
);

  typedef struct packed {
    logic                   marker;
    logic [OFFSET_BITS-1:0] start;
    logic [11:0]            len;
    logic [1:0]             part;
    logic [14:0]            addr;
  } entry_t;

  typedef struct packed {
    logic        token;
    logic        reset_token;
    logic        start;
    logic        last;
    logic [3:0]  count;
    logic [2:0]  lane;
    logic [1:0]  word;
    logic [1:0]  part;
    logic [14:0] addr;
    logic [11:0] len;
  } beat_t;

  typedef struct packed {
    logic        start;
    logic        last;
    logic        token;
    logic [3:0]  bytes;
    logic [63:0] data;
  } record_t;

  // The match queue's head is popped directly.
  entry_t     head;
  logic       head_valid;
  logic       queue_pop;

  assign head = '{marker: mq_end, start: mq_start, len: mq_len, part: mq_part, addr: mq_addr};
  assign head_valid = mq_valid;
  assign mq_ready = queue_pop;

  // formatter state
  logic [STREAM_BITS-1:0] pos_q;
  logic [OFFSET_BITS:0]   offset_q;
  logic [TAG_BITS-1:0]    tag_q;
  logic                   switched_q;
  logic                   first_q;
  logic                   reset_due_q;
  logic [10:0]            cached_row_q;
  logic [12:0]            cached_limit_q;
  logic                   cached_valid_q;
  logic                   credit;

  // bounds of the packet, from the next-packet copy right after a switch
  logic                   closed;
  logic [STREAM_BITS-1:0] packet_end;

  assign closed = switched_q ? next_closed : head_closed;
  assign packet_end = closed ? (switched_q ? next_end : head_end) : received_end;

  // position in the ring
  logic [12:0] word;
  logic [10:0] row;
  logic [3:0]  room;
  logic [12:0] word_after;

  assign word = pos_q[STREAM_BITS-1:3];
  assign row = pos_q[STREAM_BITS-1:5];
  assign room = 4'd8 - {1'b0, pos_q[2:0]};
  assign word_after = word + 13'd1;

  // The word is in the row buffer if that row was read after the word was written,
  // and otherwise must be read from a memory that no holding register needs.
  logic [12:0] cached_ahead;
  logic [12:0] stored_ahead;
  logic        cache_hit;
  logic        stored;
  logic        data_ready;

  assign cached_ahead = cached_limit_q - word;
  assign stored_ahead = stored_word - word;
  assign cache_hit = cached_valid_q & (cached_row_q == row) & (cached_ahead != 13'd0) & ~cached_ahead[12];
  assign stored = (stored_ahead != 13'd0) & ~stored_ahead[12];
  assign data_ready = cache_hit | (stored & ~write_busy[row[0]]);

  // literals before a match
  logic [OFFSET_BITS:0] match_start;
  logic                 before_match;
  logic                 match_same_word;
  logic [3:0]           match_count;

  assign match_start = {1'b0, head.start};
  assign before_match = offset_q < match_start;
  assign match_same_word = offset_q[OFFSET_BITS:3] == match_start[OFFSET_BITS:3];
  assign match_count = match_same_word ? {1'b0, head.start[2:0] - offset_q[2:0]} : room;

  // token
  logic [STREAM_BITS-1:0] token_end;
  logic                   token_last;

  assign token_end = pos_q + STREAM_BITS'(head.len);
  assign token_last = token_end == packet_end;

  // tail after the end marker
  logic [STREAM_BITS-1:0] remaining;
  logic                   tail_behind;
  logic                   tail_empty;
  logic                   tail_short;

  assign remaining = packet_end - pos_q;
  assign tail_behind = remaining[STREAM_BITS-1];
  assign tail_empty = remaining == '0;
  assign tail_short = ~tail_behind & (remaining[STREAM_BITS-1:4] == '0) & (remaining[3:0] <= room);

  // beat decision
  logic                   emit;
  logic                   switch_packet;
  logic                   literal;
  beat_t                  beat;
  logic [STREAM_BITS-1:0] pos_next;
  logic [OFFSET_BITS:0]   offset_next;

  always_comb begin
    emit = 1'b0;
    queue_pop = 1'b0;
    switch_packet = 1'b0;
    literal = 1'b0;
    pos_next = pos_q;
    offset_next = offset_q;
    beat = '0;
    beat.start = first_q;
    beat.lane = pos_q[2:0];
    beat.word = pos_q[4:3];
    beat.part = head.part;
    beat.addr = head.addr;
    beat.len = head.len;

    if (head_valid) begin
      if (reset_due_q) begin
        if (credit) begin
          emit = 1'b1;
          beat.token = 1'b1;
          beat.reset_token = 1'b1;
        end
      end else if (!head.marker) begin
        if (before_match) begin
          if (credit & data_ready) begin
            emit = 1'b1;
            literal = 1'b1;
            beat.count = match_count;
            if (match_same_word) begin
              pos_next = {word, head.start[2:0]};
              offset_next = match_start;
            end else begin
              pos_next = {word_after, 3'b000};
              offset_next = {offset_q[OFFSET_BITS:3] + 1'b1, 3'b000};
            end
          end
        end else if (credit & (~token_last | closed)) begin
          emit = 1'b1;
          queue_pop = 1'b1;
          beat.token = 1'b1;
          beat.last = token_last;
          pos_next = token_end;
          offset_next = offset_q + (OFFSET_BITS + 1)'(head.len);
        end
      end else if (tail_empty) begin
        if (closed) begin
          queue_pop = 1'b1;
          switch_packet = 1'b1;
          pos_next = (pos_q[2:0] == 3'd0) ? pos_q : {word_after, 3'b000};
        end
      end else if (tail_short) begin
        if (closed & credit & data_ready) begin
          emit = 1'b1;
          literal = 1'b1;
          queue_pop = 1'b1;
          switch_packet = 1'b1;
          beat.count = remaining[3:0];
          beat.last = 1'b1;
          pos_next = {word_after, 3'b000};
        end
      end else if (~tail_behind & credit & data_ready) begin
        emit = 1'b1;
        literal = 1'b1;
        beat.count = room;
        pos_next = {word_after, 3'b000};
      end
    end

    if (switch_packet) begin
      offset_next = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pos_q <= '0;
      offset_q <= '0;
      tag_q <= '0;
      switched_q <= 1'b0;
      first_q <= 1'b1;
      reset_due_q <= 1'b1;
      cached_row_q <= '0;
      cached_limit_q <= '0;
      cached_valid_q <= 1'b0;
      packet_done <= 1'b0;
    end else begin
      pos_q <= pos_next;
      offset_q <= offset_next;
      switched_q <= switch_packet;
      packet_done <= switch_packet;
      if (switch_packet) begin
        tag_q <= tag_q + 1'b1;
        first_q <= 1'b1;
      end else if (emit) begin
        first_q <= 1'b0;
      end
      if (emit & beat.reset_token) begin
        reset_due_q <= 1'b0;
      end
      if (literal & ~cache_hit) begin
        cached_row_q <= row;
        cached_limit_q <= stored_word;
        cached_valid_q <= 1'b1;
      end
    end
  end

  assign egress_tag = tag_q;
  assign egress_row = {pos_q[STREAM_BITS-1:5], 5'b00000};

  // read, then register the row, then format
  logic        s1_valid_q;
  logic        s1_load_q;
  logic [6:0]  s1_row_q;
  beat_t       s1_beat_q;
  logic        s2_valid_q;
  logic        s2_load_q;
  beat_t       s2_beat_q;
  logic        s3_valid_q;
  beat_t       s3_beat_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid_q <= 1'b0;
      s1_load_q <= 1'b0;
      s1_row_q <= '0;
      s1_beat_q <= '0;
      s2_valid_q <= 1'b0;
      s2_load_q <= 1'b0;
      s2_beat_q <= '0;
      s3_valid_q <= 1'b0;
      s3_beat_q <= '0;
    end else begin
      s1_valid_q <= emit;
      s1_load_q <= literal & ~cache_hit;
      s1_row_q <= row[6:0];
      s1_beat_q <= beat;
      s2_valid_q <= s1_valid_q;
      s2_load_q <= s1_valid_q & s1_load_q;
      s2_beat_q <= s1_beat_q;
      s3_valid_q <= s2_valid_q;
      s3_beat_q <= s2_beat_q;
    end
  end

  assign read_valid = s1_valid_q & s1_load_q;
  assign read_row = s1_row_q[6:0];

  // row buffer
  logic [255:0] row_q;
  logic         row_gclk;
  logic         row_load;

  assign row_load = s2_valid_q & s2_load_q;

  re_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (row_load | rst),
    .test_enable (scan_en),
    .gclk        (row_gclk)
  );

  always_ff @(posedge row_gclk) begin
    if (rst) begin
      row_q <= '0;
    end else begin
      row_q <= read_data;
    end
  end

  // beat formatting
  logic [63:0] word_data;
  logic [63:0] shifted;
  logic [63:0] lane_mask;
  record_t     record;

  assign word_data = row_q[64 * s3_beat_q.word +: 64];
  assign shifted = word_data >> {s3_beat_q.lane, 3'b000};

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      lane_mask[8 * lane +: 8] = (4'(lane) < s3_beat_q.count) ? 8'hFF : 8'h00;
    end
  end

  always_comb begin
    record.start = s3_beat_q.start;
    record.last = s3_beat_q.last;
    record.token = s3_beat_q.token;
    record.bytes = s3_beat_q.token ? 4'd0 : s3_beat_q.count;
    if (s3_beat_q.reset_token) begin
      record.data = '0;
      record.data[TOKEN_KIND_LSB +: 2] = TOKEN_RESET;
    end else if (s3_beat_q.token) begin
      record.data = '0;
      record.data[TOKEN_ADDR_LSB +: STORE_ADDR_BITS] = s3_beat_q.addr;
      record.data[TOKEN_PART_LSB +: 2] = s3_beat_q.part;
      record.data[TOKEN_LEN_LSB +: TOKEN_LEN_BITS] = s3_beat_q.len;
      record.data[TOKEN_KIND_LSB +: 2] = TOKEN_COPY;
    end else begin
      record.data = shifted & lane_mask;
    end
  end

  // output buffer behind the port register
  localparam int BUFFER_DEPTH = 4;
  localparam int OUTPUT_SLOTS = BUFFER_DEPTH + 1;

  record_t    buffer_q [BUFFER_DEPTH];
  logic [1:0] buffer_read_q;
  logic [1:0] buffer_write_q;
  logic [2:0] buffer_count_q;
  logic       out_valid_q;
  record_t    out_q;
  logic       taken;
  logic       port_free;
  logic       from_buffer;
  logic       bypass;
  logic       buffer_push;
  logic [3:0] outstanding;

  assign taken = out_valid_q & out_ready;
  assign port_free = ~out_valid_q | taken;
  assign from_buffer = port_free & (buffer_count_q != 3'd0);
  assign bypass = s3_valid_q & port_free & (buffer_count_q == 3'd0);
  assign buffer_push = s3_valid_q & ~bypass;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < BUFFER_DEPTH; i++) begin
        buffer_q[i] <= '0;
      end
      buffer_read_q <= '0;
      buffer_write_q <= '0;
      buffer_count_q <= '0;
      out_valid_q <= 1'b0;
      out_q <= '0;
    end else begin
      if (port_free) begin
        out_valid_q <= from_buffer | s3_valid_q;
        out_q <= from_buffer ? buffer_q[buffer_read_q] : record;
      end
      if (buffer_push) begin
        buffer_q[buffer_write_q] <= record;
        buffer_write_q <= buffer_write_q + 1'b1;
      end
      if (from_buffer) begin
        buffer_read_q <= buffer_read_q + 1'b1;
      end
      buffer_count_q <= buffer_count_q + 3'(buffer_push) - 3'(from_buffer);
    end
  end

  // Credits count every beat between the decision and the port, so the pipeline
  // never has to stop once a beat is decided.
  assign outstanding = 4'(s1_valid_q) + 4'(s2_valid_q) + 4'(s3_valid_q) + 4'(out_valid_q) + 4'(buffer_count_q);
  assign credit = outstanding < 4'(OUTPUT_SLOTS);

  assign out_valid = out_valid_q;
  assign out_start = out_q.start;
  assign out_end = out_q.last;
  assign out_token = out_q.token;
  assign out_bytes = out_q.bytes;
  assign out_data = out_q.data;

  // counter increments
  logic copy_token;

  assign copy_token = out_q.token & (out_q.data[TOKEN_KIND_LSB +: 2] == TOKEN_COPY);
  assign packets_out = taken & out_q.last;
  assign tokens_out = taken & copy_token;
  assign bytes_replaced = (taken & copy_token) ? out_q.data[TOKEN_LEN_LSB +: TOKEN_LEN_BITS] : 12'd0;
  assign bytes_out = ~taken ? 12'd0 : out_q.token ? bytes_replaced : 12'(out_q.bytes);

endmodule
