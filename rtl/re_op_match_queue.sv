// Match queue to egress, eight entries
// The oldest entry is held in a head register and the other seven in a ring behind
// it, so that egress reads the head from registers and its pop only makes the last
// 2-to-1 select of the head and the pointers. An entry pushed while the ring is
// empty and the head leaves goes straight to the head.
module re_op_match_queue
  import re_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,

  input  logic                        push_valid,
  input  logic                        push_end,
  input  logic [TAG_BITS-1:0]         push_tag,
  input  logic [OFFSET_BITS-1:0]      push_start,
  input  logic [11:0]                 push_len,
  input  logic [1:0]                  push_part,
  input  logic [STORE_ADDR_BITS-1:0]  push_addr,
  output logic                        full,

  output logic                        mq_valid,
  input  logic                        mq_ready,
  output logic                        mq_end,
  output logic [TAG_BITS-1:0]         mq_tag,
  output logic [OFFSET_BITS-1:0]      mq_start,
  output logic [11:0]                 mq_len,
  output logic [1:0]                  mq_part,
  output logic [STORE_ADDR_BITS-1:0]  mq_addr
);

  localparam int DEPTH = 8;
  localparam int RING = DEPTH - 1;
  localparam int INDEX_BITS = 3;
  localparam int FIELD_BITS = 1 + TAG_BITS + OFFSET_BITS + 12 + 2 + STORE_ADDR_BITS;

  logic [FIELD_BITS-1:0]   push_entry;
  logic [FIELD_BITS-1:0]   ring [RING];
  logic [FIELD_BITS-1:0]   head_q;
  logic [INDEX_BITS-1:0]   write_index;
  logic [INDEX_BITS-1:0]   read_index;
  logic [INDEX_BITS-1:0]   ring_count;
  logic                    ring_empty;
  logic                    pop;
  logic                    ring_write;

  function automatic logic [INDEX_BITS-1:0] next_index(logic [INDEX_BITS-1:0] index);
    return (index == INDEX_BITS'(RING - 1)) ? '0 : index + 1'b1;
  endfunction

  assign push_entry = {push_end, push_tag, push_start, push_len, push_part, push_addr};
  assign pop = mq_valid & mq_ready;
  assign ring_empty = ring_count == '0;

  // A push behind a valid head is written to the ring even if the head leaves in the
  // same cycle, so that the write does not wait for the pop. If the ring was empty, the
  // head takes the entry instead and the written slot is left unused.
  assign ring_write = push_valid & mq_valid;

  for (genvar index = 0; index < RING; index++) begin : g_entry
    logic write;
    logic entry_clk;

    assign write = ring_write & (write_index == INDEX_BITS'(index));

    re_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (write),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    logic [FIELD_BITS-1:0] stored;

    always_ff @(posedge entry_clk)
      stored <= push_entry;

    assign ring[index] = stored;
  end

  // Ring state for both outcomes of the pop, worked out ahead of it, so that the
  // pop only selects
  logic [INDEX_BITS-1:0]   write_stay;
  logic [INDEX_BITS-1:0]   write_pop;
  logic [INDEX_BITS-1:0]   read_pop;
  logic [INDEX_BITS-1:0]   count_stay;
  logic [INDEX_BITS-1:0]   count_pop;
  logic [FIELD_BITS-1:0]   ring_head;
  logic                    valid_refill;

  assign write_stay = ring_write ? next_index(write_index) : write_index;
  assign write_pop = ring_empty ? write_index : write_stay;
  assign read_pop = ring_empty ? read_index : next_index(read_index);
  assign count_stay = ring_count + INDEX_BITS'(ring_write);
  assign count_pop = ring_empty ? '0 : ring_count - 1'b1 + INDEX_BITS'(push_valid);
  assign valid_refill = ~ring_empty | push_valid;

  always_comb begin
    ring_head = ring[0];
    for (int index = 1; index < RING; index++)
      if (read_index == INDEX_BITS'(index))
        ring_head = ring[index];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_index <= '0;
      read_index <= '0;
      ring_count <= '0;
      full <= 1'b0;
    end else begin
      write_index <= pop ? write_pop : write_stay;
      read_index <= pop ? read_pop : read_index;
      ring_count <= pop ? count_pop : count_stay;
      full <= pop ? (count_pop == INDEX_BITS'(RING)) : (count_stay == INDEX_BITS'(RING));
    end
  end

  // The head register takes the pop as its last select. An empty head takes the push,
  // and a pop is never made with an empty head.
  logic [FIELD_BITS-1:0]   head_stay;
  logic [FIELD_BITS-1:0]   head_refill;

  assign head_stay = mq_valid ? head_q : push_entry;
  assign head_refill = ring_empty ? push_entry : ring_head;

  always_ff @(posedge clk) begin
    if (rst) begin
      mq_valid <= 1'b0;
      head_q <= '0;
    end else begin
      mq_valid <= pop ? valid_refill : (mq_valid | push_valid);
      head_q <= pop ? head_refill : head_stay;
    end
  end

  assign {mq_end, mq_tag, mq_start, mq_len, mq_part, mq_addr} = head_q;

endmodule
