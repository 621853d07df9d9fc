// The staging ring keeps packet bytes by stream position until egress knows their matches.
// Beats are assembled into 32-byte rows in one holding register per memory, and a row is
// written once it is complete or a packet ends in it, in a cycle in which egress does not
// read that memory. The packet descriptors hold the end position of every closed packet.
module re_staging
  import re_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  input  logic                   beat_valid,
  input  logic                   beat_start,
  input  logic                   beat_end,
  input  logic [3:0]             beat_bytes,
  input  logic [63:0]            beat_data,
  input  logic [TAG_BITS-1:0]    beat_tag,
  input  logic [STREAM_BITS-1:0] beat_pos,
  input  logic                   close_valid,
  input  logic [TAG_BITS-1:0]    close_tag,
  input  logic [12:0]            close_end,

  output logic [63:0]            next_leaving,

  input  logic                   read_valid,
  input  logic [6:0]             read_row,
  output logic [255:0]           read_data,
  output logic [1:0]             write_busy,
  output logic [12:0]            stored_word,

  input  logic [TAG_BITS-1:0]    region_tag,
  output logic [OFFSET_BITS-1:0] region_end,

  input  logic [TAG_BITS-1:0]    egress_tag,
  output logic                   head_closed,
  output logic [STREAM_BITS-1:0] head_end,
  output logic                   next_closed,
  output logic [STREAM_BITS-1:0] next_end,
  output logic [STREAM_BITS-1:0] received_end
);

  // beat placement
  logic       beat_memory;
  logic [1:0] beat_word;
  logic       row_request;

  assign beat_memory = beat_pos[5];
  assign beat_word = beat_pos[4:3];
  assign row_request = beat_valid & ((beat_word == 2'd3) | beat_end | close_valid);

  // holding registers, one per memory
  logic [10:0]  hold_row [2];
  logic [1:0]   hold_pending;
  logic [1:0]   egress_reads;
  logic [255:0] memory_rdata [2];
  logic [255:0] hold_data [2];
  logic         read_memory_q;

  for (genvar m = 0; m < 2; m++) begin : g_memory
    logic         gclk;
    logic         load;
    logic         request;
    logic         write;
    logic [255:0] data_q;
    logic [10:0]  row_q;
    logic         pending_q;
    logic         aged_q;

    assign load = beat_valid & (beat_memory == 1'(m));
    assign request = row_request & (beat_memory == 1'(m));
    assign egress_reads[m] = read_valid & (read_row[0] == 1'(m));
    assign write = pending_q & ~egress_reads[m];

    re_clock_gate u_hold_gate (
      .clk         (clk),
      .enable      (load | rst),
      .test_enable (scan_en),
      .gclk        (gclk)
    );

    // Each word is written through a decoder with constant slices. A variable slice turns
    // into a 256-bit select of the 64-bit beat at a negative offset in the flattened netlist,
    // which Verilator evaluates wrongly, so words 1 to 3 would be stored as zeros.
    always_ff @(posedge gclk) begin
      if (rst) begin
        data_q <= '0;
        row_q <= '0;
      end else begin
        for (int w = 0; w < 4; w++) begin
          if (beat_word == 2'(w)) begin
            data_q[64 * w +: 64] <= beat_data;
          end
        end
        row_q <= beat_pos[STREAM_BITS-1:5];
      end
    end

    // A row that has waited since the cycle before blocks new egress reads of this
    // memory, so it is written within two cycles, before the memory's next row arrives.
    always_ff @(posedge clk) begin
      if (rst) begin
        pending_q <= 1'b0;
        aged_q <= 1'b0;
      end else begin
        pending_q <= request | (pending_q & ~write);
        aged_q <= ~request & pending_q & ~write;
      end
    end

    assign write_busy[m] = pending_q & aged_q;
    assign hold_pending[m] = pending_q;
    assign hold_row[m] = row_q;
    assign hold_data[m] = data_q;

    re_sram_64x256 u_ring (
      .clk   (clk),
      .ce    (egress_reads[m] | pending_q),
      .we    (write),
      .addr  (egress_reads[m] ? read_row[6:1] : row_q[6:1]),
      .wdata (data_q),
      .rdata (memory_rdata[m])
    );
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_memory_q <= 1'b0;
    end else if (read_valid) begin
      read_memory_q <= read_row[0];
    end
  end

  assign read_data = memory_rdata[read_memory_q];

  // The hash takes the word that leaves its window from the holding registers.
  // Each beat selects the word that leaves with the next one, 24 positions behind
  // this beat, which is the next word of the other memory's row or, after the last
  // word of a row, the first word of this row. The hash registers it.
  logic [1:0] leaving_word;
  logic       leaving_memory;

  assign leaving_word = beat_word + 2'd1;
  assign leaving_memory = (beat_word == 2'd3) ? beat_memory : ~beat_memory;
  always_comb begin
    next_leaving = '0;
    for (int w = 0; w < 4; w++) begin
      if (leaving_word == 2'(w)) begin
        next_leaving = hold_data[leaving_memory][64 * w +: 64];
      end
    end
  end

  // Words below stored_word are in the memories. A pending row holds the mark at its
  // first word, even where an earlier part of the row was written before.
  logic [12:0] front_q;
  logic [12:0] pending_word [2];
  logic        even_older;
  logic [12:0] stored_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      front_q <= '0;
    end else if (row_request) begin
      front_q <= beat_pos[STREAM_BITS-1:3] + 13'd1;
    end
  end

  assign pending_word[0] = {hold_row[0], 2'b00};
  assign pending_word[1] = {hold_row[1], 2'b00};

  // The two holding registers always hold neighbouring rows, so the even row is the
  // older one exactly when the odd row follows it.
  assign even_older = hold_row[1][10:1] == hold_row[0][10:1];

  always_comb begin
    case (hold_pending)
      2'b01:   stored_next = pending_word[0];
      2'b10:   stored_next = pending_word[1];
      2'b11:   stored_next = even_older ? pending_word[0] : pending_word[1];
      default: stored_next = front_q;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stored_word <= '0;
    end else begin
      stored_word <= stored_next;
    end
  end

  // Packet descriptors. An end is kept in 13 bits, because egress reads only the
  // ends of packets still in the ring, and the full end is rebuilt from the newest
  // beat's end as it is read.
  logic [12:0]             end_q [PACKET_SLOTS];
  logic [PACKET_SLOTS-1:0] closed_q;
  logic                    end_gclk;

  re_clock_gate u_end_gate (
    .clk         (clk),
    .enable      (close_valid | rst),
    .test_enable (scan_en),
    .gclk        (end_gclk)
  );

  always_ff @(posedge end_gclk) begin
    if (rst) begin
      for (int t = 0; t < PACKET_SLOTS; t++) begin
        end_q[t] <= '0;
      end
    end else begin
      end_q[close_tag] <= close_end;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      closed_q <= '0;
    end else begin
      for (int t = 0; t < PACKET_SLOTS; t++) begin
        if (close_valid & (close_tag == TAG_BITS'(t))) begin
          closed_q[t] <= 1'b1;
        end else if (beat_valid & beat_start & (beat_tag == TAG_BITS'(t))) begin
          closed_q[t] <= 1'b0;
        end
      end
    end
  end

  // The resolver's head packet takes its region from the low end bits.
  assign region_end = end_q[region_tag][OFFSET_BITS-1:0];

  // The end of the newest beat is delayed once more, so that egress sees it from the
  // same cycle as the descriptors and a packet never looks open after it has closed.
  logic [STREAM_BITS-1:0] last_end_q;
  logic [TAG_BITS-1:0]    following_tag;

  assign following_tag = egress_tag + 1'b1;

  // An end that egress reads lies at most 4,096 positions behind the newest end,
  // so the top two of its 13 bits tell whether it is from the previous 8 KB. The
  // test is exact up to 6,143 positions behind. It is made for every descriptor
  // ahead of the read, to keep it off the 64-way selection.
  logic [PACKET_SLOTS-1:0] wrapped;
  logic [2:0]              newest_upper;
  logic [2:0]              previous_upper;

  always_comb begin
    for (int t = 0; t < PACKET_SLOTS; t++) begin
      wrapped[t] = end_q[t][12:11] > last_end_q[12:11];
    end
  end

  assign newest_upper = last_end_q[STREAM_BITS-1:13];
  assign previous_upper = newest_upper - 3'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_end_q <= '0;
      received_end <= '0;
      head_closed <= 1'b0;
      head_end <= '0;
      next_closed <= 1'b0;
      next_end <= '0;
    end else begin
      if (beat_valid) begin
        last_end_q <= beat_pos + STREAM_BITS'(beat_bytes);
      end
      received_end <= last_end_q;
      head_closed <= closed_q[egress_tag];
      head_end <= {wrapped[egress_tag] ? previous_upper : newest_upper, end_q[egress_tag]};
      next_closed <= closed_q[following_tag];
      next_end <= {wrapped[following_tag] ? previous_upper : newest_upper, end_q[following_tag]};
    end
  end

endmodule
