// Store ring of the partition: eight banks of 16-byte chunks and the span read.
// The owner packs its packet's beats into chunks, zero-pads the last one and queues them. One
// chunk is written in the second cycle of each slot at the write address W, which then moves on
// by 16. A span read in a slot's first cycle fetches the four or five chunks that hold 64 bytes
// from a ring address, one chunk a bank, and the bank outputs are registered as they come.
module re_match_store
  import re_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              scan_en,
  input  logic                              second,

  input  logic                              beat_valid,
  input  logic                              beat_start,
  input  logic                              beat_end,
  input  logic [3:0]                        beat_bytes,
  input  logic [63:0]                       beat_data,
  input  logic                              beat_store,
  input  logic                              beat_upper,
  output logic [STORE_ABS_BITS-1:4]         start_chunk,
  output logic [STORE_ABS_BITS-1:0]         write_address,
  output logic                              lapped,

  input  logic                              read_enable,
  input  logic [STORE_ADDR_BITS-1:0]        read_address,
  output logic [7:0][127:0]                 bank_data
);

  localparam int BANKS = 8;
  localparam int BANK_BITS = $clog2(BANKS);
  localparam int CHUNK_BYTES = 16;
  localparam int CHUNK_BITS = 8 * CHUNK_BYTES;
  localparam int HALF_BITS = CHUNK_BITS / 2;
  localparam int LANE_BITS = $clog2(CHUNK_BYTES);
  localparam int ROW_BITS = STORE_ADDR_BITS - LANE_BITS - BANK_BITS;
  localparam int CHUNK_INDEX_BITS = STORE_ADDR_BITS - LANE_BITS;

  logic                      half_valid_q;
  logic [HALF_BITS-1:0]      half_q;
  logic [HALF_BITS-1:0]      beat_masked;
  logic                      cut_push;
  logic                      end_push;
  logic                      upper_push;
  logic                      push;
  logic [CHUNK_BITS-1:0]     push_data;

  logic [1:0]                count_q;
  logic [CHUNK_BITS-1:0]     head_q;
  logic [CHUNK_BITS-1:0]     tail_q;
  logic                      pop;
  logic                      head_load;
  logic                      tail_load;
  logic                      head_clock;
  logic                      tail_clock;
  logic                      half_clock;

  logic [STORE_ABS_BITS-1:LANE_BITS] alloc_q;
  logic [STORE_ABS_BITS-1:LANE_BITS] write_q;
  logic [STORE_ABS_BITS-1:LANE_BITS] write_next;
  logic                      lapped_q;

  logic [CHUNK_INDEX_BITS-1:0] first_chunk;
  logic [BANK_BITS-1:0]        first_bank;
  logic [ROW_BITS-1:0]         first_row;
  logic [ROW_BITS-1:0]         next_row;
  logic                        five_chunks;

  // Byte lanes of the last beat
  // Lanes past the packet's end are stored as zero, as the decoder does.
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      if (beat_end && (lane >= int'(beat_bytes))) begin
        beat_masked[8*lane +: 8] = 8'h00;
      end else begin
        beat_masked[8*lane +: 8] = beat_data[8*lane +: 8];
      end
    end
  end

  // Chunk assembly
  // A packet cut by the next start beat leaves its lower half waiting, and that start beat
  // flushes it. Packets in a row never share an owner, so at most one push happens a cycle.
  assign cut_push = beat_valid & beat_start & half_valid_q;
  assign end_push = beat_store & ~beat_upper & beat_end;
  assign upper_push = beat_store & beat_upper;
  assign push = cut_push | end_push | upper_push;

  always_comb begin
    if (upper_push) begin
      push_data = {beat_masked, half_q};
    end else if (cut_push) begin
      push_data = {{HALF_BITS{1'b0}}, half_q};
    end else begin
      push_data = {{HALF_BITS{1'b0}}, beat_masked};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      half_valid_q <= 1'b0;
    end else if (beat_store & ~beat_upper & ~beat_end) begin
      half_valid_q <= 1'b1;
    end else if (cut_push | upper_push) begin
      half_valid_q <= 1'b0;
    end
  end

  re_clock_gate u_half_gate (
    .clk         (clk),
    .enable      (beat_store & ~beat_upper),
    .test_enable (scan_en),
    .gclk        (half_clock)
  );

  always_ff @(posedge half_clock) begin
    half_q <= beat_data;
  end

  // Chunk queue
  // Two entries are enough: chunks arrive at most one a cycle and only twice in a row, at a
  // packet's end, and the next owned packet is at least three beats away.
  assign pop = second & (count_q != 2'd0);
  assign head_load = (push & (count_q == 2'd0)) | pop;
  assign tail_load = push & (((count_q == 2'd1) & ~pop) | ((count_q == 2'd2) & pop));

  always_ff @(posedge clk) begin
    if (rst) begin
      count_q <= '0;
    end else if (push & ~pop) begin
      count_q <= count_q + 1'b1;
    end else if (pop & ~push) begin
      count_q <= count_q - 1'b1;
    end
  end

  re_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gclk        (head_clock)
  );

  re_clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (tail_load),
    .test_enable (scan_en),
    .gclk        (tail_clock)
  );

  always_ff @(posedge head_clock) begin
    if (pop && (count_q == 2'd2)) begin
      head_q <= tail_q;
    end else begin
      head_q <= push_data;
    end
  end

  always_ff @(posedge tail_clock) begin
    tail_q <= push_data;
  end

  // Write addresses
  assign write_next = write_q + 1'b1;

  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_q <= '0;
      write_q <= '0;
      lapped_q <= 1'b0;
    end else begin
      if (push) begin
        alloc_q <= alloc_q + 1'b1;
      end
      if (pop) begin
        write_q <= write_next;
        if (write_next[STORE_ABS_BITS-1:STORE_ADDR_BITS] != '0) begin
          lapped_q <= 1'b1;
        end
      end
    end
  end

  // A start beat that cuts the previous packet also flushes that packet's last chunk, which
  // must lie below the new packet's start.
  assign start_chunk = cut_push ? (alloc_q + 1'b1) : alloc_q;
  assign write_address = {write_q, LANE_BITS'(0)};
  assign lapped = lapped_q;

  // Span read
  // A bank numbered below the first chunk's bank holds a chunk of the next row. An aligned
  // span needs four chunks, any other five.
  assign first_chunk = read_address[STORE_ADDR_BITS-1:LANE_BITS];
  assign first_bank = first_chunk[BANK_BITS-1:0];
  assign first_row = first_chunk[CHUNK_INDEX_BITS-1:BANK_BITS];
  assign next_row = first_row + 1'b1;
  assign five_chunks = (read_address[LANE_BITS-1:0] != '0);

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic [BANK_BITS-1:0] distance;
    logic                 wrapped;
    logic                 read;
    logic                 read_q;
    logic                 write;
    logic [ROW_BITS-1:0]  row;
    logic [CHUNK_BITS-1:0] rdata;
    logic                 data_clock;
    logic [CHUNK_BITS-1:0] data_q;

    assign distance = BANK_BITS'(bank) - first_bank;
    assign read = read_enable & ((distance < BANK_BITS'(4)) | ((distance == BANK_BITS'(4)) & five_chunks));
    assign write = pop & (write_q[LANE_BITS +: BANK_BITS] == BANK_BITS'(bank));
    assign wrapped = ({1'b0, first_bank} + {1'b0, distance}) >= (BANK_BITS+1)'(BANKS);
    assign row = wrapped ? next_row : first_row;

    re_sram_256x128 u_bank (
      .clk   (clk),
      .ce    (read | write),
      .we    (write),
      .addr  (write ? write_q[LANE_BITS+BANK_BITS +: ROW_BITS] : row),
      .wdata (head_q),
      .rdata (rdata)
    );

    always_ff @(posedge clk) begin
      if (rst) begin
        read_q <= 1'b0;
      end else begin
        read_q <= read;
      end
    end

    re_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (read_q),
      .test_enable (scan_en),
      .gclk        (data_clock)
    );

    always_ff @(posedge data_clock) begin
      data_q <= rdata;
    end

    assign bank_data[bank] = data_q;
  end

endmodule
