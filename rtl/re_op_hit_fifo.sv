// Hit FIFO with packet-close markers, read by the resolver
module re_op_hit_fifo
  import re_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,

  input  logic                        reserve,
  input  logic                        marker_in,
  input  logic                        marker_pair,
  input  logic                        direct_in,
  input  logic                        direct_pair,
  output logic                        none_reserved,
  input  logic                        hit_in,
  input  logic [1:0]                  hit_part,
  input  logic [STORE_ADDR_BITS-1:0]  hit_delta,
  input  logic [OFFSET_BITS-1:0]      hit_start,
  input  logic [OFFSET_BITS-1:0]      hit_end,
  input  logic                        hit_back_full,
  input  logic                        hit_fwd_full,
  output logic                        hit_lost,
  output logic                        room,

  output logic                        empty,
  output logic                        head_marker,
  output logic                        head_pair,
  output logic [1:0]                  head_part,
  output logic [STORE_ADDR_BITS-1:0]  head_delta,
  output logic [OFFSET_BITS-1:0]      head_start,
  output logic [OFFSET_BITS-1:0]      head_end,
  output logic                        head_back_full,
  output logic                        head_fwd_full,
  input  logic                        pop,

  output logic                        ahead_valid,
  output logic                        ahead_marker,
  output logic [1:0]                  ahead_part,
  output logic [STORE_ADDR_BITS-1:0]  ahead_delta,
  output logic [OFFSET_BITS-1:0]      ahead_start,
  output logic                        ahead_back_full,
  output logic                        single_hit,
  output logic                        no_hit
);

  localparam int DEPTH = 16;
  localparam int INDEX_BITS = 4;
  localparam int LEVEL_BITS = INDEX_BITS + 1;
  localparam int ENTRY_BITS = 3 + 2 + STORE_ADDR_BITS + 2 * OFFSET_BITS;

  logic [ENTRY_BITS-1:0]   entry [DEPTH];
  logic [INDEX_BITS-1:0]   write_index;
  logic [INDEX_BITS-1:0]   second_index;
  logic [INDEX_BITS-1:0]   read_index;
  logic [LEVEL_BITS-1:0]   count;
  logic [LEVEL_BITS-1:0]   reserved;
  logic [LEVEL_BITS-1:0]   hits_held;
  logic [LEVEL_BITS:0]     booked;
  logic                    hit_push;
  logic                    marker_write;
  logic                    pair_write;
  logic [ENTRY_BITS-2:0]   hit_fields;

  // Space for every marker in flight is booked when the issue unit sends it, so
  // a marker always finds room and hits are lost instead.
  assign booked = {1'b0, count} + {1'b0, reserved};
  assign hit_push = hit_in & (booked < (LEVEL_BITS+1)'(DEPTH));
  assign hit_lost = hit_in & !hit_push;
  assign room = booked <= (LEVEL_BITS+1)'(DEPTH - 2);
  assign none_reserved = reserved == '0;

  // A marker comes from the sidecar, or straight from the issue unit when no
  // lookup or marker is in flight. The two never meet in one cycle.
  assign marker_write = marker_in | direct_in;
  assign pair_write = direct_in ? direct_pair : marker_pair;

  // A marker entry has its top bit set and says in bit 0 whether it closes two
  // packets. Its other bits are not used.
  assign hit_fields = {hit_part, hit_delta, hit_start, hit_end, hit_back_full, hit_fwd_full};
  assign second_index = write_index + 1'b1;

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic write_first;
    logic write_second;
    logic entry_clk;

    assign write_first = (marker_write | hit_push) & (write_index == INDEX_BITS'(index));
    assign write_second = marker_write & hit_push & (second_index == INDEX_BITS'(index));

    re_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (write_first | write_second),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    logic [ENTRY_BITS-1:0] stored;

    always_ff @(posedge entry_clk)
      stored <= {write_first & marker_write, hit_fields[ENTRY_BITS-2:1], (write_first & marker_write) ? pair_write : hit_fields[0]};

    assign entry[index] = stored;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
      reserved <= '0;
      hits_held <= '0;
    end else begin
      write_index <= write_index + INDEX_BITS'(marker_write) + INDEX_BITS'(hit_push);
      read_index <= read_index + INDEX_BITS'(pop);
      count <= count + LEVEL_BITS'(marker_write) + LEVEL_BITS'(hit_push) - LEVEL_BITS'(pop);
      reserved <= reserved + LEVEL_BITS'(reserve) - LEVEL_BITS'(marker_in);
      hits_held <= hits_held + LEVEL_BITS'(hit_push) - LEVEL_BITS'(pop & !head_marker);
    end
  end

  // The head is a registered copy of the entry the resolver reads next. It is
  // taken from the write data when that entry is written in the same cycle.
  logic [INDEX_BITS-1:0]   next_index;
  logic [ENTRY_BITS-1:0]   stay_entry;
  logic [ENTRY_BITS-1:0]   next_entry;
  logic [ENTRY_BITS-1:0]   head_entry;

  assign next_index = read_index + 1'b1;
  assign stay_entry = entry[read_index];
  assign next_entry = entry[next_index];

  always_ff @(posedge clk) begin
    if ((marker_write | hit_push) && write_index == (pop ? next_index : read_index))
      head_entry <= {marker_write, hit_fields[ENTRY_BITS-2:1], marker_write ? pair_write : hit_fields[0]};
    else if (marker_write && hit_push && second_index == (pop ? next_index : read_index))
      head_entry <= {1'b0, hit_fields};
    else if (pop)
      head_entry <= next_entry;
    else
      head_entry <= stay_entry;
  end

  assign empty = count == '0;
  assign head_marker = head_entry[ENTRY_BITS-1];
  assign head_part = head_entry[ENTRY_BITS-2 -: 2];
  assign head_delta = head_entry[2*OFFSET_BITS+2 +: STORE_ADDR_BITS];
  assign head_start = head_entry[OFFSET_BITS+2 +: OFFSET_BITS];
  assign head_end = head_entry[2 +: OFFSET_BITS];
  assign head_back_full = head_entry[1];
  assign head_fwd_full = head_entry[0];
  assign head_pair = head_entry[0];

  // the entry behind the head
  assign ahead_valid = count > (LEVEL_BITS)'(1);
  assign ahead_marker = next_entry[ENTRY_BITS-1];
  assign ahead_part = next_entry[ENTRY_BITS-2 -: 2];
  assign ahead_delta = next_entry[2*OFFSET_BITS+2 +: STORE_ADDR_BITS];
  assign ahead_start = next_entry[OFFSET_BITS+2 +: OFFSET_BITS];
  assign ahead_back_full = next_entry[1];
  assign single_hit = hits_held == LEVEL_BITS'(1);
  assign no_hit = hits_held == '0;

endmodule
