// Fingerprint cache: four ways of 256 sets, read for every lookup and written by the owner.
// A lookup reads all ways at its set in the slot's first cycle. In the second cycle the ways'
// partial tags are compared straight off the memories. The owner writes its entry into the way
// with an equal tag, or else into the round-robin way, and the lowest way with an equal tag is
// registered as the lookup's candidate.
module re_match_cache
  import re_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,

  input  logic                      lookup,
  input  logic [7:0]                lookup_set,

  input  logic                      compare,
  input  logic [15:0]               compare_tag,
  input  logic                      insert,
  input  logic [7:0]                insert_set,
  input  logic [STORE_ABS_BITS-1:0] insert_address,

  output logic                      matched,
  output logic [STORE_ABS_BITS-1:0] match_address
);

  localparam int WAYS = 4;
  localparam int ENTRY_BITS = 34;
  localparam int EPOCH_BITS = STORE_ABS_BITS - STORE_ADDR_BITS;
  localparam int TAG_LSB = STORE_ADDR_BITS + EPOCH_BITS;

  logic [ENTRY_BITS-1:0]     rdata [WAYS];
  logic [WAYS-1:0]           tag_equal;
  logic [WAYS-1:0]           first_equal;
  logic [WAYS-1:0]           write_way;
  logic [1:0]                round_robin_q;
  logic [ENTRY_BITS-1:0]     insert_entry;
  logic [STORE_ABS_BITS-1:0] candidate;
  logic                      candidate_clock;
  logic                      clearing_q;
  logic [7:0]                clear_set_q;
  logic                      clear_read_q;

  // Clear after reset
  // A core reset empties the cache: every set is written with zero, one set a cycle, for
  // the 256 cycles after reset. Ingress holds in_ready low for longer than that, so no
  // lookup or insert meets the clear.
  always_ff @(posedge clk) begin
    if (rst) begin
      clearing_q <= 1'b1;
      clear_set_q <= '0;
    end else if (clearing_q) begin
      clearing_q <= (clear_set_q != 8'hff);
      clear_set_q <= clear_set_q + 1'b1;
    end
  end

  // A read taken while clearing returns the cleared set, so its compare is masked.
  always_ff @(posedge clk) begin
    if (rst) begin
      clear_read_q <= 1'b1;
    end else begin
      clear_read_q <= clearing_q;
    end
  end

  // Tag compare
  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      tag_equal[way] = compare & ~clear_read_q & (rdata[way][ENTRY_BITS-1:TAG_LSB] == compare_tag);
    end
  end

  assign first_equal = tag_equal & (~tag_equal + 1'b1);

  // Insert way
  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      if (tag_equal != '0) begin
        write_way[way] = insert & ~clearing_q & first_equal[way];
      end else begin
        write_way[way] = insert & ~clearing_q & (round_robin_q == 2'(way));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      round_robin_q <= '0;
    end else if (insert & ~clearing_q & (tag_equal == '0)) begin
      round_robin_q <= round_robin_q + 1'b1;
    end
  end

  assign insert_entry = {compare_tag, insert_address[STORE_ADDR_BITS-1:0], insert_address[STORE_ABS_BITS-1:STORE_ADDR_BITS]};

  // Ways
  for (genvar way = 0; way < WAYS; way++) begin : g_way
    re_sram_256x34 u_way (
      .clk   (clk),
      .ce    (lookup | write_way[way] | clearing_q),
      .we    (write_way[way] | clearing_q),
      .addr  (clearing_q ? clear_set_q : (insert ? insert_set : lookup_set)),
      .wdata (clearing_q ? '0 : insert_entry),
      .rdata (rdata[way])
    );
  end

  // Candidate way
  // The candidate's pointer is judged a cycle later. Because an insert refreshes the way with an
  // equal tag, a written set never holds two equal tags, so the candidate is the lowest hitting way.
  always_comb begin
    candidate = '0;
    for (int way = 0; way < WAYS; way++) begin
      candidate = candidate | ({STORE_ABS_BITS{first_equal[way]}} & {rdata[way][EPOCH_BITS-1:0], rdata[way][EPOCH_BITS +: STORE_ADDR_BITS]});
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      matched <= 1'b0;
    end else begin
      matched <= (tag_equal != '0);
    end
  end

  re_clock_gate u_candidate_gate (
    .clk         (clk),
    .enable      (compare),
    .test_enable (scan_en),
    .gclk        (candidate_clock)
  );

  always_ff @(posedge candidate_clock) begin
    match_address <= candidate;
  end

endmodule
