`timescale 1ns / 1ps

// Self-checking testbench of one match partition
module re_match_tb;

  import re_pkg::*;

  localparam int LATENCY = 8;
  localparam int RESET_CYCLES = 30;
  localparam int CLEAR_CYCLES = 264;
  localparam int FILL_CYCLES = 2 * 64;
  localparam int ACTIVE_CYCLES = 600;
  localparam int DRAIN_CYCLES = 16;
  localparam int CYCLE_LIMIT = 20000;
  localparam int SETS = 256;
  localparam int WAYS = 4;

  logic                     clk = 1'b0;
  logic                     rst_n = 1'b0;
  logic [BC_BITS-1:0]       bc_in = '0;
  logic [OP_BITS-1:0]       anc_in = '0;
  logic [RES_BITS-1:0]      relay_res_in = '0;
  logic [1:0]               part_id = 2'd0;
  logic                     scan_en = 1'b0;
  logic                     scan_mode = 1'b0;
  logic [PART_CHAINS-1:0]   scan_in = '0;
  logic [RES_BITS-1:0]      res_out;
  logic [RES_BITS-1:0]      relay_res_out;
  logic [BC_BITS-1:0]       bc_out;
  logic [OP_BITS-1:0]       anc_out;
  logic                     relay_rst_n;
  logic [PART_CHAINS-1:0]   scan_out;

  re_match dut (
    .bc_in         (bc_in),
    .anc_in        (anc_in),
    .rst_n         (rst_n),
    .res_out       (res_out),
    .relay_res_out (relay_res_out),
    .bc_out        (bc_out),
    .anc_out       (anc_out),
    .relay_rst_n   (relay_rst_n),
    .relay_res_in  (relay_res_in),
    .clk           (clk),
    .part_id       (part_id),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // clock
  real period_ns = 1.0;
  int unsigned seed = 1;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    repeat (CYCLE_LIMIT) @(posedge clk);
    $display("BENCH FAIL watchdog");
    $fatal(1, "watchdog: no end after %0d cycles", CYCLE_LIMIT);
  end

  typedef struct {
    logic        due;
    logic        lookup;
    logic [5:0]  tag;
    logic [10:0] offset;
    logic        matched;
    logic        cleared;
    logic [5:0]  writer_tag;
    logic [10:0] writer_offset;
    logic        addressed;
    logic        forward;
    logic [14:0] pointer;
  } expected_t;

  // expected results by due cycle
  expected_t expected [16];

  // reset pin two cycles back
  logic rst_last = 1'b0;

  // cache model: tag of each way and the lookup that wrote it
  logic [15:0] way_tag [SETS][WAYS];
  logic        way_written [SETS][WAYS];
  logic [5:0]  way_writer_tag [SETS][WAYS];
  logic [10:0] way_writer_offset [SETS][WAYS];
  int          round_robin;

  // W_N[14:0] of each tag, learned from its first entry seen in a result
  logic [14:0] tag_base [64];
  logic        tag_base_known [64];

  int cycle = 0;
  int errors = 0;
  int lookups = 0;
  int continuations = 0;
  int matched_lookups = 0;
  int predicted_pointers = 0;
  int addressed = 0;
  int results = 0;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    $error("%s", message);
  endfunction

  function automatic void clear_model();
    for (int set = 0; set < SETS; set++)
      for (int way = 0; way < WAYS; way++) begin
        way_tag[set][way] = '0;
        way_written[set][way] = 1'b0;
        way_writer_tag[set][way] = '0;
        way_writer_offset[set][way] = '0;
      end
    round_robin = 0;
    for (int tag = 0; tag < 64; tag++) begin
      tag_base[tag] = '0;
      tag_base_known[tag] = 1'b0;
    end
  endfunction

  function automatic void check_result(expected_t item);
    logic        hit;
    logic        stale;
    logic [14:0] pointer;
    logic [6:0]  back;
    logic [6:0]  forward;
    logic [14:0] base;

    results++;
    hit = res_out[RES_HIT];
    stale = res_out[RES_STALE];
    pointer = res_out[RES_PTR_LSB +: STORE_ADDR_BITS];
    back = res_out[RES_BACK_LSB +: COUNT_BITS];
    forward = res_out[RES_FWD_LSB +: COUNT_BITS];

    if ($isunknown(res_out)) begin
      fail($sformatf("res_out %012h has unknown bits", res_out));
      return;
    end
    if (res_out[RES_VALID] !== 1'b1)
      fail($sformatf("res_out %012h not valid", res_out));
    if (res_out[RES_TAG_LSB +: RES_TAG_BITS] !== item.tag[RES_TAG_BITS-1:0])
      fail($sformatf("tag echo %0d, expected %0d", res_out[RES_TAG_LSB +: RES_TAG_BITS],
                     item.tag[RES_TAG_BITS-1:0]));
    if (res_out[RES_OFFSET_LSB +: OFFSET_BITS] !== item.offset)
      fail($sformatf("offset echo %0d, expected %0d", res_out[RES_OFFSET_LSB +: OFFSET_BITS],
                     item.offset));
    if (!hit && (back != 0 || forward != 0))
      fail($sformatf("counts %0d and %0d without hit", back, forward));

    if (item.lookup) begin
      if (back > EXT_BYTES || forward > EXT_BYTES)
        fail($sformatf("lookup counts %0d and %0d", back, forward));
      if (!item.matched) begin
        if (hit || stale || pointer != 0)
          fail($sformatf("lookup with no equal tag gave hit %b stale %b pointer %h",
                         hit, stale, pointer));
      end else begin
        matched_lookups++;
        if (hit == stale)
          fail($sformatf("lookup with an equal tag gave hit %b stale %b", hit, stale));
        if (item.cleared) begin
          if (pointer != 0)
            fail($sformatf("cleared way gave pointer %h", pointer));
        end else if (tag_base_known[item.writer_tag]) begin
          predicted_pointers++;
          base = tag_base[item.writer_tag];
          if (pointer != 15'(base + 15'(item.writer_offset)))
            fail($sformatf("pointer %h, expected %h from tag %0d at offset %0d", pointer,
                           15'(base + 15'(item.writer_offset)), item.writer_tag,
                           item.writer_offset));
        end else begin
          tag_base[item.writer_tag] = 15'(pointer - 15'(item.writer_offset));
          tag_base_known[item.writer_tag] = 1'b1;
        end
      end
    end else begin
      if (hit !== item.addressed)
        fail($sformatf("continuation hit %b, expected %b", hit, item.addressed));
      if (pointer != item.pointer)
        fail($sformatf("continuation pointer %h, expected %h", pointer, item.pointer));
      if (item.forward && (back != 0 || forward > SPAN_BYTES))
        fail($sformatf("forward step counts %0d and %0d", back, forward));
      if (!item.forward && (forward != 0 || back > SPAN_BYTES))
        fail($sformatf("backward step counts %0d and %0d", back, forward));
    end
  endfunction

  // One negative edge a cycle: outputs of this cycle are checked, then inputs are driven.
  task automatic next_cycle();
    int slot;

    @(negedge clk);
    cycle++;
    slot = cycle % 16;

    if (cycle > 4) begin
      if (expected[slot].due)
        check_result(expected[slot]);
      else if (res_out !== '0)
        fail($sformatf("res_out %012h with no result due", res_out));
    end
    expected[slot].due = 1'b0;

    // relays, against the inputs of the previous cycle that are still applied
    if (cycle > 1 && relay_rst_n !== rst_n)
      fail($sformatf("relay_rst_n %b, expected %b", relay_rst_n, rst_n));
    if (cycle > 2 && rst_last) begin
      if (bc_out !== bc_in)
        fail($sformatf("bc_out %018h, expected %018h", bc_out, bc_in));
      if (anc_out !== anc_in)
        fail($sformatf("anc_out %012h, expected %012h", anc_out, anc_in));
      if (relay_res_out !== relay_res_in)
        fail($sformatf("relay_res_out %012h, expected %012h", relay_res_out, relay_res_in));
    end
    rst_last = rst_n;
  endtask

  // idle broadcast beat with the slot bit, valid, start and end low
  function automatic logic [BC_BITS-1:0] idle_beat(logic slot);
    logic [BC_BITS-1:0] beat;

    beat = BC_BITS'({$urandom, $urandom, $urandom});
    beat[BC_VALID] = 1'b0;
    beat[BC_START] = 1'b0;
    beat[BC_END] = 1'b0;
    beat[BC_SLOT] = slot;
    return beat;
  endfunction

  // Builds a random operation and books its result.
  task automatic issue();
    logic [OP_BITS-1:0] op;
    expected_t          item;
    logic               owner;

    item = '{default: '0};
    item.due = 1'b1;
    item.tag = 6'($urandom);
    item.offset = 11'($urandom);
    owner = item.tag[1:0] == part_id;
    op = '0;
    op[OP_VALID] = 1'b1;
    op[OP_TAG_LSB +: TAG_BITS] = item.tag;
    op[OP_OFFSET_LSB +: OFFSET_BITS] = item.offset;

    if ($urandom_range(1, 0) == 0) begin
      logic [7:0]  set;
      logic [15:0] partial;
      int          match;

      lookups++;
      item.lookup = 1'b1;
      op[OP_KIND] = OP_LOOKUP;

      // A few sets take most lookups, so ways are refreshed, evicted and found again.
      set = $urandom_range(2, 0) == 0 ? 8'($urandom) : 8'($urandom_range(3, 0) * 61);
      case ($urandom_range(9, 0))
        0, 1, 2, 3: partial = way_tag[set][$urandom_range(WAYS - 1, 0)];
        4: partial = '0;
        default: partial = 16'($urandom);
      endcase

      // Owner lookups take a nonzero tag, because tag 0 equals every cleared way and the way
      // that such an insert refreshes is not defined.
      if (owner && partial == '0)
        partial = 16'($urandom_range(16'hFFFF, 1));

      op[OP_SET_LSB +: 8] = set;
      op[OP_PTAG_LSB +: 16] = partial;

      match = -1;
      for (int way = WAYS - 1; way >= 0; way--)
        if (way_tag[set][way] == partial)
          match = way;
      if (match >= 0) begin
        item.matched = 1'b1;
        item.cleared = !way_written[set][match];
        item.writer_tag = way_writer_tag[set][match];
        item.writer_offset = way_writer_offset[set][match];
      end

      // owner insert, a refresh or the round-robin way
      if (owner) begin
        if (match < 0) begin
          match = round_robin;
          round_robin = (round_robin + 1) % WAYS;
        end
        way_tag[set][match] = partial;
        way_written[set][match] = 1'b1;
        way_writer_tag[set][match] = item.tag;
        way_writer_offset[set][match] = item.offset;
      end
    end else begin
      logic [1:0] target;

      continuations++;
      target = 2'($urandom);
      item.pointer = 15'($urandom);
      item.forward = 1'($urandom);
      item.addressed = target == part_id;
      if (item.addressed)
        addressed++;
      op[OP_KIND] = OP_CONTINUE;
      op[OP_PART_LSB +: 2] = target;
      op[OP_DIR] = item.forward;
      op[OP_PTR_LSB +: STORE_ADDR_BITS] = item.pointer;
    end

    anc_in = op;
    expected[(cycle + LATENCY) % 16] = item;
  endtask

  // One-beat packet of 8 random bytes
  function automatic logic [BC_BITS-1:0] packet_beat(logic slot);
    logic [BC_BITS-1:0] beat;

    beat = idle_beat(slot);
    beat[BC_DATA_LSB +: 64] = {$urandom, $urandom};
    beat[BC_BYTES_LSB +: 4] = 4'd8;
    beat[BC_VALID] = 1'b1;
    beat[BC_START] = 1'b1;
    beat[BC_END] = 1'b1;
    return beat;
  endfunction

  // One reset, the cache clear, then random operations in random slots. Every tag first gets
  // a one-beat packet, so that each operation finds its packet's table entry written, as it
  // does behind the spine. An operation of a packet that was never broadcast is outside the
  // specification, and in a four-state run its bounds and pointers are unknown.
  task automatic run_phase(logic [1:0] partition);
    logic slot;
    int   active;

    rst_n = 1'b0;
    anc_in = '0;
    for (int i = 0; i < RESET_CYCLES; i++) begin
      next_cycle();
      if (i == 2)
        part_id = partition;
      bc_in = idle_beat(1'b0);
      relay_res_in = RES_BITS'({$urandom, $urandom});
    end
    clear_model();

    slot = 1'($urandom);
    rst_n = 1'b1;
    active = CLEAR_CYCLES + FILL_CYCLES;
    for (int i = 0; i < active + ACTIVE_CYCLES + DRAIN_CYCLES; i++) begin
      next_cycle();
      slot = ~slot;
      if (i >= CLEAR_CYCLES && i < active && i % 2 == 0)
        bc_in = packet_beat(slot);
      else
        bc_in = idle_beat(slot);
      relay_res_in = RES_BITS'({$urandom, $urandom});
      anc_in = '0;
      if (slot && i > active && i < active + ACTIVE_CYCLES
          && $urandom_range(4, 0) < 3)
        issue();
    end
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int i = 0; i < 16; i++)
      expected[i].due = 1'b0;
    clear_model();

    for (int partition = 0; partition < 4; partition++)
      run_phase(2'(partition ^ seed));

    if (results != lookups + continuations)
      fail($sformatf("%0d results checked for %0d operations", results, lookups + continuations));
    if (errors != 0)
      $fatal(1, "%0d mismatches", errors);

    $display("re_match_tb seed %0d: %0d lookups (%0d with an equal tag, %0d pointers predicted), %0d continuations (%0d addressed), %0d cycles, no mismatch",
             seed, lookups, matched_lookups, predicted_pointers, continuations, addressed, cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
