// The ingress register numbers the beats taken from the classifier into packets and puts
// them on the beat stream with their tag, packet offset and stream position. A beat without
// in_start is dropped while no packet is open, so after a core reset nothing enters before
// the next in_start. in_ready falls a cycle early whenever the staging ring or the packet
// descriptors could fill.
module re_ingress
  import re_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,

  input  logic                   in_valid,
  input  logic                   in_start,
  input  logic                   in_end,
  input  logic [3:0]             in_bytes,
  input  logic [63:0]            in_data,
  output logic                   in_ready,
  output logic                   ring_pressed,

  input  logic [STREAM_BITS-1:0] egress_row,
  input  logic                   packet_done,

  output logic                   beat_valid,
  output logic                   beat_start,
  output logic                   beat_end,
  output logic [3:0]             beat_bytes,
  output logic [63:0]            beat_data,
  output logic [TAG_BITS-1:0]    beat_tag,
  output logic [OFFSET_BITS-1:0] beat_offset,
  output logic                   beat_beyond,
  output logic [STREAM_BITS-1:0] beat_pos,

  output logic                   close_valid,
  output logic [TAG_BITS-1:0]    close_tag,
  output logic [15:0]            close_len,
  output logic [12:0]            close_end,

  output logic                   packets_in,
  output logic [3:0]             bytes_in,
  output logic [3:0]             long_bytes
);

  localparam int RING_BYTES = 4096;
  localparam logic [STREAM_BITS-1:0] RING_LIMIT_HOLD = STREAM_BITS'(RING_BYTES - 8);
  localparam logic [STREAM_BITS-1:0] RING_LIMIT_ADVANCE = STREAM_BITS'(RING_BYTES - 16);
  localparam logic [STREAM_BITS-1:0] RING_PRESS_ON = STREAM_BITS'(RING_BYTES - 768);
  localparam logic [STREAM_BITS-1:0] RING_PRESS_OFF = STREAM_BITS'(RING_BYTES - 1024);
  localparam logic [6:0] DESCRIPTORS = 7'(PACKET_SLOTS);

  logic                   ready_q;
  logic                   open_q;
  logic [TAG_BITS-1:0]    next_tag_q;
  logic [STREAM_BITS-1:0] pos_q;
  logic [OFFSET_BITS:0]   offset_q;
  logic [16:0]            length_q;
  logic [6:0]             in_flight_q;

  logic                   deferred_q;
  logic [TAG_BITS-1:0]    deferred_tag_q;
  logic [15:0]            deferred_len_q;
  logic [12:0]            deferred_end_q;

  // transfer classes
  logic take;
  logic opens;
  logic accept;
  logic cuts;
  logic ends;
  logic double_close;

  assign take = in_valid & ready_q;
  assign opens = take & in_start;
  assign accept = take & (in_start | open_q);
  assign cuts = opens & open_q;
  assign ends = accept & in_end;
  assign double_close = cuts & in_end;

  // Out-of-range counts on the last beat are taken as 8, so that a packet never has zero length.
  logic [3:0] bytes;
  logic       bytes_in_range;

  assign bytes_in_range = (in_bytes != 4'd0) & (in_bytes <= 4'd8);
  assign bytes = (in_end & bytes_in_range) ? in_bytes : 4'd8;

  // The open packet is always the last one numbered.
  logic [TAG_BITS-1:0]    tag_q;

  assign tag_q = next_tag_q - 1'b1;

  // packet fields of this beat
  logic [TAG_BITS-1:0]    tag;
  logic [OFFSET_BITS:0]   offset;
  logic [16:0]            length_sum;
  logic [16:0]            length;
  logic [15:0]            length_saturated;
  logic [15:0]            open_length_saturated;
  logic [STREAM_BITS-1:0] end_pos;

  assign tag = in_start ? next_tag_q : tag_q;
  assign offset = in_start ? '0 : offset_q;
  assign length_sum = length_q + 17'(bytes);
  assign length = in_start ? 17'(bytes) : length_sum;
  assign length_saturated = length[16] ? 16'hFFFF : length[15:0];
  assign open_length_saturated = length_q[16] ? 16'hFFFF : length_q[15:0];
  assign end_pos = pos_q + STREAM_BITS'(bytes);

  // packet state
  always_ff @(posedge clk) begin
    if (rst) begin
      open_q <= 1'b0;
      next_tag_q <= '0;
      pos_q <= '0;
      offset_q <= '0;
      length_q <= '0;
    end else if (accept) begin
      open_q <= ~in_end;
      pos_q <= pos_q + STREAM_BITS'(8);
      if (in_start) begin
        next_tag_q <= next_tag_q + 1'b1;
      end
      if (offset[OFFSET_BITS]) begin
        offset_q <= offset;
      end else begin
        offset_q <= offset + (OFFSET_BITS + 1)'(8);
      end
      if (length[16]) begin
        length_q <= 17'h1_0000;
      end else begin
        length_q <= length;
      end
    end
  end

  // beat stream
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
      beat_start <= 1'b0;
      beat_end <= 1'b0;
      beat_bytes <= '0;
      beat_data <= '0;
      beat_tag <= '0;
      beat_offset <= '0;
      beat_beyond <= 1'b0;
      beat_pos <= '0;
    end else begin
      beat_valid <= accept;
      beat_start <= in_start;
      beat_end <= in_end;
      beat_bytes <= bytes;
      beat_data <= in_data;
      beat_tag <= tag;
      beat_offset <= offset[OFFSET_BITS-1:0];
      beat_beyond <= offset[OFFSET_BITS];
      beat_pos <= pos_q;
    end
  end

  // A one-beat packet that also cuts an open packet closes two packets in one cycle.
  // The cut packet is reported at once and the new one a cycle later. A close that
  // meets a deferred one is deferred in turn, which keeps in_ready high. A deferred
  // close always follows a packet end, so the next transfer cannot cut and one
  // register is enough.
  always_ff @(posedge clk) begin
    if (rst) begin
      deferred_q <= 1'b0;
      deferred_tag_q <= '0;
      deferred_len_q <= '0;
      deferred_end_q <= '0;
    end else begin
      deferred_q <= double_close | (deferred_q & ends);
      deferred_tag_q <= tag;
      deferred_len_q <= length_saturated;
      deferred_end_q <= end_pos[12:0];
    end
  end

  // close events
  always_ff @(posedge clk) begin
    if (rst) begin
      close_valid <= 1'b0;
      close_tag <= '0;
      close_len <= '0;
      close_end <= '0;
    end else if (deferred_q) begin
      close_valid <= 1'b1;
      close_tag <= deferred_tag_q;
      close_len <= deferred_len_q;
      close_end <= deferred_end_q;
    end else if (cuts) begin
      close_valid <= 1'b1;
      close_tag <= tag_q;
      close_len <= open_length_saturated;
      close_end <= pos_q[12:0];
    end else begin
      close_valid <= ends;
      close_tag <= tag;
      close_len <= length_saturated;
      close_end <= end_pos[12:0];
    end
  end

  // packets between ingress and the end of egress
  always_ff @(posedge clk) begin
    if (rst) begin
      in_flight_q <= '0;
    end else begin
      in_flight_q <= in_flight_q + 7'(opens) - 7'(packet_done);
    end
  end

  // Both outcomes of this cycle's transfer are worked out from registers, and the
  // transfer itself only selects one, to keep the input pins off the compare.
  logic [STREAM_BITS-1:0] ring_used;
  logic                   ring_hold_ok;
  logic                   ring_advance_ok;
  logic [6:0]             flight_hold;
  logic                   flight_hold_ok;
  logic                   flight_open_ok;
  logic                   ready_next;

  assign ring_used = pos_q - egress_row;
  assign ring_hold_ok = ring_used <= RING_LIMIT_HOLD;
  assign ring_advance_ok = ring_used <= RING_LIMIT_ADVANCE;
  assign flight_hold = in_flight_q - 7'(packet_done);
  assign flight_hold_ok = flight_hold < DESCRIPTORS;
  assign flight_open_ok = flight_hold < DESCRIPTORS - 7'd1;
  assign ready_next = (accept ? ring_advance_ok : ring_hold_ok)
                    & (opens ? flight_open_ok : flight_hold_ok);

  // Cache clear
  // The partitions clear their caches for 256 cycles after their own reset, which ends up
  // to three cycles after ours, so ingress opens only after that.
  localparam int CLEAR_CYCLES = 264;

  logic [8:0] clear_wait_q;
  logic       clear_done;

  assign clear_done = (clear_wait_q == 9'(CLEAR_CYCLES));

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_wait_q <= '0;
    end else if (!clear_done) begin
      clear_wait_q <= clear_wait_q + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_next & clear_done;
    end
  end

  assign in_ready = ready_q;

  // Ring pressure, which makes the resolver hurry. The 768 bytes above the
  // level cover the 74 cycles in which it then finishes the head packet, and
  // the flag falls only 256 bytes lower, so that it does not flap.
  always_ff @(posedge clk) begin
    if (rst)
      ring_pressed <= 1'b0;
    else if (ring_used >= RING_PRESS_ON)
      ring_pressed <= 1'b1;
    else if (ring_used < RING_PRESS_OFF)
      ring_pressed <= 1'b0;
  end

  // counter increments
  assign packets_in = beat_valid & beat_start;
  assign bytes_in = beat_valid ? beat_bytes : 4'd0;
  assign long_bytes = (beat_valid & beat_beyond) ? beat_bytes : 4'd0;

endmodule
