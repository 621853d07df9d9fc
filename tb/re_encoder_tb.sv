`timescale 1ns / 1ps

// Self-checking top-level testbench of the redundancy-elimination encoder
module re_encoder_tb;

  import re_tb_pkg::*;

  // reset lengths at the specified minimum
  localparam real CORE_RESET_MIN_NS = 30.0;
  localparam real APB_RESET_MIN_NS = 30.0;
  localparam real PCLK_PERIOD_NS = 10.0;
  localparam int CASE_WORDS = 1 << 18;
  localparam int HISTORY_DEPTH = 128;
  localparam int FORCED_TAIL = 31;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        pclk = 1'b0;
  logic        presetn = 1'b0;
  logic        in_valid = 1'b0;
  logic        in_start = 1'b0;
  logic        in_end = 1'b0;
  logic [3:0]  in_bytes = 4'd0;
  logic [63:0] in_data = '0;
  logic        in_ready;
  logic        out_valid;
  logic        out_start;
  logic        out_end;
  logic        out_token;
  logic [3:0]  out_bytes;
  logic [63:0] out_data;
  logic        out_ready = 1'b1;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [40:0] scan_in = '0;
  logic [40:0] scan_out;

  re_encoder dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .in_valid    (in_valid),
    .in_start    (in_start),
    .in_end      (in_end),
    .in_bytes    (in_bytes),
    .in_data     (in_data),
    .in_ready    (in_ready),
    .out_valid   (out_valid),
    .out_start   (out_start),
    .out_end     (out_end),
    .out_token   (out_token),
    .out_bytes   (out_bytes),
    .out_data    (out_data),
    .out_ready   (out_ready),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // run control
  string test_name = "";
  int unsigned seed = 1;
  real period_ns = 1.0;
  longint unsigned cycle = 0;
  longint unsigned cycle_limit = 400000;
  int errors = 0;
  bit finished = 1'b0;

  // reset observation
  int reset_edges = 0;
  bit armed = 1'b0;

  // scoreboard state
  tb_packet inflight[$];
  tb_packet ingress_packet;
  bit ingress_open = 1'b0;
  bit egress_open = 1'b0;
  int egress_offset = 0;
  int ring_held_max = 0;
  bit ring_failed = 1'b0;
  int egress_beats = 0;
  int egress_tokens = 0;
  int egress_token_bytes = 0;
  bit egress_mismatch = 1'b0;
  bit egress_overrun = 1'b0;
  bit expect_reset_token = 1'b1;
  int packets_since_reset = 0;
  int unsigned bench_count[COUNTERS];
  bit match_off_since_clear = 1'b0;
  logic [31:0] ctrl_value = CTRL_RESET;
  longint unsigned progress_cycle = 0;
  int discarded_beats = 0;

  // packet number and stream position of the next packet, counted from the last core reset
  int ingress_number = 0;
  int stream_position = 0;

  // last completed egress packet
  int last_length = 0;
  int last_tokens = 0;
  int last_token_bytes = 0;
  int last_token_part = -1;
  int last_token_address = -1;
  int egress_first_part = -1;
  int egress_first_address = -1;

  // ingress rate
  bit rate_started = 1'b0;
  longint unsigned rate_first = 0;
  longint unsigned rate_last = 0;
  longint unsigned rate_bytes = 0;
  longint unsigned rate_beats = 0;
  longint unsigned rate_stalls = 0;

  // decoder
  byte unsigned decoder_store[4][STORE_BYTES];
  bit decoder_valid[4][STORE_BYTES];
  int decoder_write[4];
  int decoder_count = 0;

  // ingress driver and monitor
  bit ready_seen = 1'b0;
  bit egress_held_back = 1'b0;
  int ingress_stall_edges = 0;

  // Between beats the ingress inputs carry noise, which the encoder must ignore while in_valid is
  // low, and so do the lanes of a last beat above in_bytes. It has a generator of its own, so that
  // the tests still draw the same packets.
  logic [63:0] idle_noise = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [63:0] next_noise(logic [63:0] value);
    value ^= value << 13;
    value ^= value >> 7;
    value ^= value << 17;
    return value;
  endfunction

  typedef struct {
    bit idle;
    bit start;
    bit last;
    logic [3:0] bytes;
    logic [63:0] data;
  } beat_t;
  beat_t send_beats[$];
  tb_packet sent_packets[$];

  // egress ready pattern and beat checks
  int ready_percent = 100;
  bit ready_hold = 1'b0;
  bit held = 1'b0;
  logic [70:0] held_beat;

  // APB master
  int apb_reset_edges = 0;

  typedef enum logic [1:0] {APB_IDLE, APB_SETUP, APB_ACCESS} apb_state_t;
  apb_state_t apb_state = APB_IDLE;
  bit apb_request = 1'b0;
  bit apb_done = 1'b0;
  bit apb_aborted = 1'b0;
  bit apb_req_write = 1'b0;
  logic [11:0] apb_req_addr = '0;
  logic [31:0] apb_req_wdata = '0;
  logic [31:0] apb_rsp_data = '0;
  bit apb_rsp_error = 1'b0;
  int apb_waits = 0;
  int apb_rsp_waits = 0;

  // counters against the bench's own counts
  logic [31:0] counter_value[COUNTERS];

  // partial tags of planted anchors, used once each and by nothing else
  int planted_tag = 'h600;

  // packet content
  tb_packet history[$];
  tb_packet delivered;

  // test case files: ANCHORS_FOUND, MATCHES, BYTES_REPLACED and the width they were made for
  string case_folder = "tests/cases";
  logic [15:0] case_words[CASE_WORDS];
  logic [31:0] case_expect[4];
  tb_packet case_packets[$];

  // Every step of the bench is a static method of one class, so the simulator compiles each step
  // once instead of inlining it at every call, which took the build from minutes to seconds.
  // Loops that wait on a clock use no break or continue, because the simulator mishandles them there.
  class bench;

    static function void fail(string message);
      errors++;
      if (errors <= 40)
        $display("BENCH FAIL cycle %0d: %s", cycle, message);
    endfunction

    static function void note(string message);
      $display("note cycle %0d: %s", cycle, message);
    endfunction

    static function void finish_run();
      finished = 1'b1;
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL %0d errors", errors);
      $finish;
    endfunction

    static function void clear_counts();
      for (int index = 0; index < COUNTERS; index++)
        bench_count[index] = 0;
    endfunction

    static function void rate_restart();
      rate_started = 1'b0;
      rate_bytes = 0;
      rate_beats = 0;
      rate_stalls = 0;
    endfunction

    // A core reset drops every packet not yet delivered, and the next packet opens with a reset token.
    static function void flush_on_reset();
      inflight.delete();
      ingress_packet = null;
      ingress_open = 1'b0;
      egress_open = 1'b0;
      expect_reset_token = 1'b1;
      packets_since_reset = 0;
      ingress_number = 0;
      stream_position = 0;
      match_off_since_clear = (ctrl_value[0] == 1'b0);
      ready_seen = 1'b0;
      egress_held_back = 1'b0;
      clear_counts();
    endfunction

    static function void close_ingress();
      int length;
      length = ingress_packet.length();
      ingress_packet.closed = 1'b1;
      ingress_packet.in_last_cycle = rate_last;
      if (ingress_packet.sent != null)
        ingress_packet.sent.in_last_cycle = rate_last;
      bench_count[PACKETS_IN]++;
      bench_count[ANCHORS_FOUND] += ingress_packet.count_anchors();
      if (length > MATCHABLE_BYTES)
        bench_count[LONG_BYTES] += length - MATCHABLE_BYTES;
      ingress_open = 1'b0;
      ingress_packet = null;
    endfunction

    static function void ingress_accept(logic start, logic last, logic [3:0] bytes, logic [63:0] data);
      if (start) begin
        if (ingress_open)
          close_ingress();
        ingress_packet = new();
        ingress_packet.number = ingress_number;
        ingress_packet.position = stream_position;
        ingress_number++;
        if (sent_packets.size() > 0) begin
          ingress_packet.sent = sent_packets.pop_front();
          ingress_packet.sent.number = ingress_packet.number;
          ingress_packet.sent.position = ingress_packet.position;
        end
        inflight.push_back(ingress_packet);
        ingress_open = 1'b1;
      end else if (!ingress_open) begin
        discarded_beats++;
        return;
      end
      for (int lane = 0; lane < bytes; lane++)
        ingress_packet.data.push_back(data[8 * lane +: 8]);
      ingress_packet.beats++;
      stream_position = (stream_position + 8) % 65536;
      bench_count[BYTES_IN] += bytes;
      if (!rate_started) begin
        rate_started = 1'b1;
        rate_first = cycle;
      end
      rate_last = cycle;
      rate_bytes += bytes;
      rate_beats++;
      if (last)
        close_ingress();
    endfunction

    // decoder
    static function void decoder_reset();
      for (int part = 0; part < 4; part++) begin
        decoder_write[part] = 0;
        for (int address = 0; address < STORE_BYTES; address++) begin
          decoder_store[part][address] = 8'h00;
          decoder_valid[part][address] = 1'b0;
        end
      end
      decoder_count = 0;
    endfunction

    // A delivered packet's matchable region goes into the next partition's store, padded to 16 bytes.
    static function void decoder_keep(tb_packet packet);
      int part;
      int region;
      int padded;
      int address;
      part = decoder_count % 4;
      region = (packet.length() < MATCHABLE_BYTES) ? packet.length() : MATCHABLE_BYTES;
      padded = (region + 15) / 16 * 16;
      packet.store_part = part;
      packet.store_address = decoder_write[part];
      for (int index = 0; index < padded; index++) begin
        address = (decoder_write[part] + index) % STORE_BYTES;
        decoder_store[part][address] = (index < region) ? packet.data[index] : 8'h00;
        decoder_valid[part][address] = 1'b1;
      end
      decoder_write[part] = (decoder_write[part] + padded) % STORE_BYTES;
      decoder_count++;
    endfunction

    // egress monitor
    static function void egress_byte(byte unsigned value, bit from_token);
      tb_packet packet;
      string source;
      packet = inflight[0];
      source = "literal beat";
      if (from_token)
        source = "copy token";
      if (egress_offset < packet.length()) begin
        if (value != packet.data[egress_offset] && !egress_mismatch) begin
          fail($sformatf("packet %0d after reset, byte %0d of %0d: expected 0x%02x, decoded 0x%02x from a %s",
                         packets_since_reset, egress_offset, packet.length(), packet.data[egress_offset], value,
                         source));
          egress_mismatch = 1'b1;
        end
      end else if (!egress_overrun) begin
        if (packet.closed)
          fail($sformatf("packet %0d after reset decodes to more than its %0d bytes", packets_since_reset,
                         packet.length()));
        else
          fail($sformatf("packet %0d after reset: byte %0d left before it arrived", packets_since_reset,
                         egress_offset));
        egress_overrun = 1'b1;
      end
      egress_offset++;
    endfunction

    static function void egress_copy(logic [63:0] data);
      int length;
      int part;
      int address;
      int position;
      bit missing;
      length = data[28:17];
      part = data[16:15];
      address = data[14:0];
      if (length < MIN_MATCH || length > MATCHABLE_BYTES)
        fail($sformatf("copy token length %0d outside %0d..%0d (packet %0d after reset, offset %0d)", length,
                       MIN_MATCH, MATCHABLE_BYTES, packets_since_reset, egress_offset));
      if (egress_offset + length > MATCHABLE_BYTES)
        fail($sformatf("copy token at offset %0d, length %0d reaches past the matchable region", egress_offset,
                       length));
      missing = 1'b0;
      for (int index = 0; index < length; index++) begin
        position = (address + index) % STORE_BYTES;
        if (!decoder_valid[part][position] && !missing) begin
          fail($sformatf("copy token (partition %0d, address %0d, length %0d) reads store byte %0d, which the decoder never received",
                         part, address, length, position));
          missing = 1'b1;
        end
        egress_byte(decoder_store[part][position], 1'b1);
      end
      if (egress_tokens == 0) begin
        egress_first_part = part;
        egress_first_address = address;
      end
      egress_tokens++;
      egress_token_bytes += length;
      bench_count[MATCHES]++;
      bench_count[BYTES_REPLACED] += length;
      bench_count[BYTES_OUT] += length;
    endfunction

    // Stream positions between the egress point and the end of ingress, which the
    // staging ring holds. The monitors of one edge may run in either order, so a
    // beat of slack is allowed.
    static function void ring_check();
      int held;
      if (inflight.size() == 0)
        return;
      held = (stream_position - inflight[0].position - (egress_open ? egress_offset : 0) + 65536) % 65536;
      if (held > ring_held_max)
        ring_held_max = held;
      if (held > RING_BOUND_BYTES + 8 && !ring_failed) begin
        fail($sformatf("the staging ring holds %0d bytes, more than %0d", held, RING_BOUND_BYTES));
        ring_failed = 1'b1;
      end
    endfunction

    static function void egress_accept(logic start, logic last, logic token, logic [3:0] bytes, logic [63:0] data);
      tb_packet packet;
      bit reset_beat;
      reset_beat = 1'b0;
      if (start) begin
        if (egress_open)
          fail($sformatf("out_start while packet %0d after reset has no out_end yet", packets_since_reset));
        if (inflight.size() == 0) begin
          fail("egress opens a packet that never arrived at ingress");
          egress_open = 1'b0;
          return;
        end
        egress_open = 1'b1;
        egress_offset = 0;
        egress_beats = 0;
        egress_tokens = 0;
        egress_token_bytes = 0;
        egress_mismatch = 1'b0;
        egress_overrun = 1'b0;
        if (expect_reset_token && !(token && data[63:62] == TOKEN_RESET)) begin
          fail("first packet after a core reset does not open with a reset token");
          expect_reset_token = 1'b0;
          decoder_reset();
        end
      end else if (!egress_open) begin
        fail("egress beat without out_start outside a packet");
        return;
      end
      packet = inflight[0];

      if (token) begin
        if (bytes != 4'd0)
          fail($sformatf("token beat with out_bytes %0d", bytes));
        if (data[61:29] != '0)
          fail($sformatf("token beat with nonzero bits 61:29 (0x%016x)", data));
        if (data[63:62] == TOKEN_RESET) begin
          if (!(start && expect_reset_token))
            fail("reset token that is not the first beat of the first packet after a core reset");
          if (last)
            fail("reset token carries out_end");
          expect_reset_token = 1'b0;
          reset_beat = 1'b1;
          decoder_reset();
        end else if (data[63:62] == TOKEN_COPY) begin
          egress_copy(data);
        end else begin
          fail($sformatf("token kind %0d", data[63:62]));
        end
      end else begin
        if (bytes < 4'd1 || bytes > 4'd8) begin
          fail($sformatf("literal beat with out_bytes %0d", bytes));
        end else begin
          if ((egress_offset % 8) + bytes > 8)
            fail($sformatf("literal beat of %0d bytes at packet offset %0d spans two 8-byte words", bytes,
                           egress_offset));
          for (int lane = 0; lane < bytes; lane++)
            egress_byte(data[8 * lane +: 8], 1'b0);
          if (bytes < 4'd8 && (data >> (8 * bytes)) != '0)
            fail($sformatf("literal beat of %0d bytes with nonzero lanes above them (0x%016x)", bytes, data));
          bench_count[BYTES_OUT] += bytes;
        end
      end
      if (!reset_beat)
        egress_beats++;

      if (last) begin
        if (!packet.closed)
          fail($sformatf("out_end on packet %0d after reset before its last byte arrived", packets_since_reset));
        else if (egress_offset != packet.length())
          fail($sformatf("packet %0d after reset decodes to %0d bytes, %0d arrived", packets_since_reset,
                         egress_offset, packet.length()));
        if (egress_beats > packet.beats)
          fail($sformatf("packet %0d after reset left in %0d beats, arrived in %0d", packets_since_reset,
                         egress_beats, packet.beats));
        packet.tokens = egress_tokens;
        packet.token_bytes = egress_token_bytes;
        packet.token_part = (egress_tokens > 0) ? egress_first_part : -1;
        packet.token_address = (egress_tokens > 0) ? egress_first_address : -1;
        packet.out_beats = egress_beats;
        packet.out_last_cycle = cycle;
        decoder_keep(packet);
        if (packet.sent != null) begin
          packet.sent.out_beats = packet.out_beats;
          packet.sent.out_last_cycle = cycle;
          packet.sent.tokens = packet.tokens;
          packet.sent.token_bytes = packet.token_bytes;
          packet.sent.token_part = packet.token_part;
          packet.sent.token_address = packet.token_address;
          packet.sent.store_part = packet.store_part;
          packet.sent.store_address = packet.store_address;
        end
        delivered = packet;
        bench_count[PACKETS_OUT]++;
        last_length = packet.length();
        last_tokens = egress_tokens;
        last_token_bytes = egress_token_bytes;
        last_token_part = (egress_tokens > 0) ? egress_first_part : -1;
        last_token_address = (egress_tokens > 0) ? egress_first_address : -1;
        packets_since_reset++;
        void'(inflight.pop_front());
        egress_open = 1'b0;
      end
    endfunction

    static task apb_start(bit write, logic [11:0] addr, logic [31:0] wdata);
      apb_req_write = write;
      apb_req_addr = addr;
      apb_req_wdata = wdata;
      apb_aborted = 1'b0;
      apb_done = 1'b0;
      apb_request = 1'b1;
    endtask

    static task apb_finish(output logic [31:0] rdata, output bit error, output bit completed, output int waits);
      while (!apb_done)
        @(posedge pclk);
      rdata = apb_rsp_data;
      error = apb_rsp_error;
      completed = !apb_aborted;
      waits = apb_rsp_waits;
      apb_request = 1'b0;
      apb_done = 1'b0;
    endtask

    static task apb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                                output logic [31:0] rdata, output bit error, output bit completed, output int waits);
      apb_start(write, addr, wdata);
      apb_finish(rdata, error, completed, waits);
    endtask

    static task reg_read(input logic [11:0] addr, output logic [31:0] value);
      bit error;
      bit completed;
      int waits;
      apb_transfer(1'b0, addr, '0, value, error, completed, waits);
      if (!completed)
        fail($sformatf("APB read of 0x%03x did not complete", addr));
      else if (error)
        fail($sformatf("APB read of 0x%03x answered apb_pslverr", addr));
      else if ($isunknown(value))
        fail($sformatf("APB read of 0x%03x returned unknown bits (0x%08x)", addr, value));
    endtask

    static task reg_write(logic [11:0] addr, logic [31:0] value);
      logic [31:0] unused;
      bit error;
      bit completed;
      int waits;
      apb_transfer(1'b1, addr, value, unused, error, completed, waits);
      if (!completed)
        fail($sformatf("APB write of 0x%03x did not complete", addr));
      else if (error)
        fail($sformatf("APB write of 0x%03x answered apb_pslverr", addr));
    endtask

    static task expect_reg(string name, logic [11:0] addr, logic [31:0] expected);
      logic [31:0] value;
      reg_read(addr, value);
      if (value !== expected)
        fail($sformatf("%s (0x%03x) reads 0x%08x, expected 0x%08x", name, addr, value, expected));
    endtask

    static task expect_pclk_reg(string name, logic [11:0] addr, logic [31:0] expected);
      logic [31:0] value;
      bit error;
      bit completed;
      int waits;
      apb_transfer(1'b0, addr, '0, value, error, completed, waits);
      if (!completed || error || waits != 0 || value !== expected)
        fail($sformatf("%s (0x%03x): completed %0d, apb_pslverr %0d, %0d wait states, data 0x%08x, expected 0x%08x at once",
                       name, addr, completed, error, waits, value, expected));
    endtask

    static task write_ctrl(logic [31:0] value);
      reg_write(REG_CTRL, value);
      ctrl_value = value;
      if (!value[0])
        match_off_since_clear = 1'b1;
      expect_reg("CTRL", REG_CTRL, value);
      wait_clk(16);
    endtask

    static task wait_clk(int count);
      repeat (count) @(posedge clk);
    endtask

    static task wait_pclk(int count);
      repeat (count) @(posedge pclk);
    endtask

    static task check_counters(string label);
      longint unsigned issued;
      longint unsigned handled;
      string line;
      for (int index = 0; index < COUNTERS; index++)
        reg_read(REG_COUNTER_BASE + 12'(4 * index), counter_value[index]);
      line = label;
      for (int index = 0; index < COUNTERS; index++)
        line = {line, $sformatf(" %s=%0d", counter_name(index), counter_value[index])};
      note(line);
      foreach (bench_count[index]) begin
        if (index == PACKETS_IN || index == BYTES_IN || index == PACKETS_OUT || index == BYTES_OUT ||
            index == ANCHORS_FOUND || index == MATCHES || index == BYTES_REPLACED || index == LONG_BYTES) begin
          if (counter_value[index] !== bench_count[index])
            fail($sformatf("%s: %s reads %0d, the bench counted %0d", label, counter_name(index),
                           counter_value[index], bench_count[index]));
        end
      end
      issued = counter_value[ANCHORS_ISSUED];
      if (counter_value[LOOKUPS] !== 32'(4 * issued))
        fail($sformatf("%s: LOOKUPS %0d is not four times ANCHORS_ISSUED %0d", label, counter_value[LOOKUPS],
                       issued));
      handled = issued + counter_value[ANCHORS_DROPPED];
      if (handled > counter_value[ANCHORS_FOUND])
        fail($sformatf("%s: ANCHORS_ISSUED + ANCHORS_DROPPED = %0d exceeds ANCHORS_FOUND %0d", label, handled,
                       counter_value[ANCHORS_FOUND]));
      if (!match_off_since_clear && handled + counter_value[OPS_SKIPPED] < counter_value[ANCHORS_FOUND])
        fail($sformatf("%s: %0d anchors found but only %0d issued, dropped or skipped", label,
                       counter_value[ANCHORS_FOUND], handled + counter_value[OPS_SKIPPED]));
      if (counter_value[MATCHES] > counter_value[HITS])
        fail($sformatf("%s: MATCHES %0d exceeds HITS %0d", label, counter_value[MATCHES], counter_value[HITS]));
      if (longint'(counter_value[HITS]) > longint'(counter_value[LOOKUPS]) + counter_value[CONTINUATIONS])
        fail($sformatf("%s: HITS %0d exceeds the results received", label, counter_value[HITS]));
      if (counter_value[STALE_HITS] > counter_value[LOOKUPS])
        fail($sformatf("%s: STALE_HITS %0d exceeds LOOKUPS %0d", label, counter_value[STALE_HITS],
                       counter_value[LOOKUPS]));
    endtask

    // everything sent has left
    static task wait_idle(int quiet_cycles = 64);
      int quiet;
      quiet = 0;
      progress_cycle <= cycle;
      while (quiet < quiet_cycles) begin
        @(posedge clk);
        if (send_beats.size() == 0 && !ingress_open && inflight.size() == 0 && rst_n === 1'b1)
          quiet++;
        else
          quiet = 0;
        if (cycle > progress_cycle + 20000) begin
          fail($sformatf("no progress for 20000 cycles: %0d beats to send, %0d packets waiting at egress, ingress open %0d",
                         send_beats.size(), inflight.size(), ingress_open));
          if (inflight.size() > 0)
            note($sformatf("oldest waiting packet: %0d bytes, %0d decoded", inflight[0].length(),
                           egress_open ? egress_offset : 0));
          finish_run();
        end
      end
    endtask

    static task wait_core_ready();
      int count;
      count = 0;
      while (in_ready !== 1'b1) begin
        @(posedge clk);
        count++;
        if (count > 4000) begin
          fail("in_ready stays low 4000 cycles after core reset");
          finish_run();
        end
      end
    endtask

    // resets
    static task at_clk_phase(real fraction);
      @(posedge clk);
      #(period_ns * fraction);
    endtask

    static task core_reset(real length_ns);
      rst_n = 1'b0;
      #(0.01);
      if (armed && in_ready !== 1'b0)
        fail("in_ready does not fall with rst_n");
      #(length_ns - 0.01);
      rst_n = 1'b1;
    endtask

    static task power_on(real core_ns, real apb_ns);
      rst_n = 1'b0;
      presetn = 1'b0;
      fork
        begin
          #(core_ns);
          rst_n = 1'b1;
        end
        begin
          #(apb_ns);
          presetn = 1'b1;
        end
      join
      ctrl_value = CTRL_RESET;
      match_off_since_clear = 1'b0;
      wait_core_ready();
      wait_pclk(4);
    endtask

    static function tb_packet random_packet(int length);
      tb_packet packet;
      packet = new();
      for (int index = 0; index < length; index++)
        packet.data.push_back(8'($urandom));
      return packet;
    endfunction

    static function tb_packet filled_packet(int length, byte unsigned value);
      tb_packet packet;
      packet = new();
      for (int index = 0; index < length; index++)
        packet.data.push_back(value);
      return packet;
    endfunction

    static function tb_packet slice(tb_packet source, int first, int length);
      tb_packet packet;
      packet = new();
      for (int index = first; index < first + length && index < source.length(); index++)
        packet.data.push_back(source.data[index]);
      return packet;
    endfunction

    static function void append(tb_packet packet, tb_packet tail);
      for (int index = 0; index < tail.length(); index++)
        packet.data.push_back(tail.data[index]);
    endfunction

    static function tb_packet joined(tb_packet head, tb_packet tail);
      tb_packet packet;
      packet = slice(head, 0, head.length());
      append(packet, tail);
      return packet;
    endfunction

    static function void change_byte(tb_packet packet, int position);
      packet.data[position] = packet.data[position] ^ 8'(1 + $urandom_range(254, 0));
    endfunction

    static function tb_packet recent(int depth);
      int count;
      count = history.size();
      if (count == 0)
        return random_packet(256);
      if (depth > count)
        depth = count;
      return history[count - 1 - $urandom_range(depth - 1, 0)];
    endfunction

    // Orphan beats go ahead of the packet without in_start, and the encoder must discard them.
    // A stutter puts stutter_cycles idle cycles ahead of a beat, with in_start held high in them
    // when stutter_start is set.
    static function void send(tb_packet packet, int gap = 0, bit no_end = 1'b0, int orphans = 0,
                                 int stutter_percent = 0, int stutter_cycles = 1, bit stutter_start = 1'b0);
      beat_t beat;
      int length;
      int count;
      length = packet.length();
      if (length < 1 || (no_end && length % 8 != 0)) begin
        fail($sformatf("bench misuse: packet of %0d bytes, no_end %0d", length, no_end));
        return;
      end
      beat.idle = 1'b1;
      beat.start = 1'b0;
      beat.last = 1'b0;
      beat.bytes = 4'd0;
      beat.data = '0;
      repeat (gap) send_beats.push_back(beat);
      for (int index = 0; index < orphans; index++) begin
        beat.idle = 1'b0;
        beat.start = 1'b0;
        beat.last = 1'b0;
        beat.bytes = 4'd8;
        beat.data = {$urandom, $urandom};
        send_beats.push_back(beat);
      end
      for (int offset = 0; offset < length; offset += 8) begin
        if (stutter_percent > 0 && offset > 0 && $urandom_range(99, 0) < stutter_percent) begin
          beat.idle = 1'b1;
          beat.start = stutter_start;
          beat.last = 1'b0;
          beat.bytes = 4'd0;
          beat.data = '0;
          repeat (stutter_cycles) send_beats.push_back(beat);
        end
        count = (length - offset < 8) ? length - offset : 8;
        beat.idle = 1'b0;
        beat.start = (offset == 0);
        beat.last = (offset + 8 >= length) && !no_end;
        beat.bytes = 4'(count);
        beat.data = '0;
        for (int lane = 0; lane < count; lane++)
          beat.data[8 * lane +: 8] = packet.data[offset + lane];
        send_beats.push_back(beat);
      end
      sent_packets.push_back(packet);
      history.push_back(packet);
      if (history.size() > HISTORY_DEPTH)
        void'(history.pop_front());
    endfunction

    // A case file that cannot be read ends the run, because its counters would go unchecked.
    static function void missing_case(string path);
      fail({"case file ", path, " not found"});
      $fatal(1, "case file %s not found", path);
    endfunction

    static task load_case(string name);
      int handle;
      int index;
      int length;
      string path;
      tb_packet packet;
      case_packets.delete();
      for (int word = 0; word < 4; word++)
        case_expect[word] = 32'hFFFF_FFFF;
      path = {case_folder, "/", name, ".pkts"};
      handle = $fopen(path, "r");
      if (handle == 0)
        missing_case(path);
      $fclose(handle);
      for (int word = 0; word < CASE_WORDS; word++)
        case_words[word] = 16'h0000;
      $readmemh(path, case_words);
      index = 0;
      length = case_words[0];
      while (length != 0 && index + 1 + length < CASE_WORDS) begin
        index++;
        packet = new();
        for (int count = 0; count < length; count++)
          packet.data.push_back(case_words[index + count][7:0]);
        index += length;
        case_packets.push_back(packet);
        length = case_words[index];
      end
      path = {case_folder, "/", name, ".expect"};
      handle = $fopen(path, "r");
      if (handle == 0)
        missing_case(path);
      $fclose(handle);
      $readmemh(path, case_expect);
      if (case_expect[3] !== 32'(EXT_BYTES))
        fail($sformatf("%s was made for an extension width of %0d bytes, the bench runs at %0d", path,
                       case_expect[3], EXT_BYTES));
    endtask

    static function void generate_case(string name);
      tb_packet base;
      tb_packet other;
      tb_packet packet;
      case_packets.delete();
      case (name)
        "repeat_1500": begin
          base = random_packet(1500);
          case_packets.push_back(base);
          repeat (3) case_packets.push_back(random_packet(1500));
          case_packets.push_back(base);
          case_packets.push_back(random_packet(1500));
          case_packets.push_back(base);
        end
        "shifted_repeat": begin
          base = random_packet(1500);
          case_packets.push_back(base);
          case_packets.push_back(random_packet(1000));
          for (int shift = 1; shift < 40; shift += 9) begin
            packet = joined(random_packet(shift), slice(base, 0, 1500));
            case_packets.push_back(slice(packet, 0, 1500));
          end
          case_packets.push_back(slice(base, 7, 1493));
          case_packets.push_back(slice(base, 40, 1000));
        end
        "short_alias": begin
          for (int round = 0; round < 6; round++) begin
            base = random_packet(64);
            case_packets.push_back(base);
            repeat (5) case_packets.push_back(random_packet(64));
            packet = slice(base, 0, 64);
            change_byte(packet, (round == 0) ? 20 : $urandom_range(63, 0));
            case_packets.push_back(packet);
            case_packets.push_back(base);
          end
        end
        "long_9000": begin
          base = random_packet(9000);
          case_packets.push_back(base);
          case_packets.push_back(slice(base, 0, 1500));
          case_packets.push_back(random_packet(700));
          case_packets.push_back(slice(base, 1000, 1500));
        end
        "split_flows": begin
          // packets 0 and 4 share partition 0, and packet 3 runs from the end of 0 into 4
          base = random_packet(1024);
          other = random_packet(1024);
          case_packets.push_back(base);
          case_packets.push_back(random_packet(512));
          case_packets.push_back(random_packet(512));
          case_packets.push_back(joined(slice(base, 512, 512), slice(other, 0, 512)));
          case_packets.push_back(other);
          base = random_packet(6000);
          for (int first = 0; first < 6000; first += 1000)
            case_packets.push_back(slice(base, first, 1000));
          for (int first = 300; first < 6000; first += 1100)
            case_packets.push_back(slice(base, first, 1100));
        end
        "odd_lengths": begin
          base = random_packet(1007);
          case_packets.push_back(base);
          case_packets.push_back(random_packet(333));
          case_packets.push_back(random_packet(1));
          case_packets.push_back(random_packet(77));
          packet = joined(base, filled_packet(9, 8'h00));
          append(packet, slice(base, 0, 101));
          case_packets.push_back(packet);
          case_packets.push_back(joined(slice(base, 500, 507), filled_packet(40, 8'h00)));
          for (int count = 0; count < 6; count++)
            case_packets.push_back(random_packet($urandom_range(200, 17) | 1));
          case_packets.push_back(slice(base, 3, 1001));
        end
        "equal_run": begin
          base = filled_packet(1500, 8'h00);
          case_packets.push_back(base);
          packet = joined(random_packet(200), filled_packet(600, 8'h5A));
          append(packet, random_packet(200));
          case_packets.push_back(packet);
          case_packets.push_back(base);
          case_packets.push_back(filled_packet(2048, 8'hFF));
          case_packets.push_back(filled_packet(3000, 8'h11));
          case_packets.push_back(packet);
        end
        default: fail({"bench misuse: no generator for case ", name});
      endcase
    endfunction

    // One case after a core reset, back to back, then its counters against the expect file
    static task run_case(string name);
      load_case(name);
      foreach (case_packets[index])
        send(case_packets[index]);
      wait_idle();
      check_counters(name);
      if (case_expect[0] != 32'hFFFF_FFFF && counter_value[ANCHORS_FOUND] !== case_expect[0])
        fail($sformatf("%s: ANCHORS_FOUND %0d, the case expects %0d", name, counter_value[ANCHORS_FOUND],
                       case_expect[0]));
      if (case_expect[0] != 32'hFFFF_FFFF && bench_count[ANCHORS_FOUND] != case_expect[0])
        fail($sformatf("%s: the bench's own anchor count %0d differs from the case's %0d", name,
                       bench_count[ANCHORS_FOUND], case_expect[0]));
      if (case_expect[1] != 32'hFFFF_FFFF && counter_value[MATCHES] !== case_expect[1])
        fail($sformatf("%s: %0d copy tokens, the case expects %0d", name, counter_value[MATCHES], case_expect[1]));
      if (case_expect[2] != 32'hFFFF_FFFF && counter_value[BYTES_REPLACED] !== case_expect[2])
        fail($sformatf("%s: BYTES_REPLACED %0d, the case expects %0d", name, counter_value[BYTES_REPLACED],
                       case_expect[2]));
    endtask

    static task next_case(string name);
      at_clk_phase(0.3);
      core_reset(CORE_RESET_MIN_NS + 5.0);
      wait_core_ready();
      wait_pclk(4);
      run_case(name);
    endtask

    // An exact repeat of a packet stored while the encoder was quiet must leave as tokens only.
    static task expect_full_repeat(string label, tb_packet packet, int stutter_percent = 0,
                                   int stutter_cycles = 1);
      send(slice(packet, 0, packet.length()), 0, 1'b0, 0, stutter_percent, stutter_cycles);
      wait_idle();
      if (last_token_bytes != last_length)
        fail($sformatf("%s: repeat of a stored %0d-byte packet replaced only %0d bytes (%0d tokens)", label,
                       last_length, last_token_bytes, last_tokens));
    endtask

    // The copy's own egress record, so that packets sent behind it do not hide a partial match
    static function void check_single_token(string label, tb_packet original, tb_packet copy, int expected_bytes);
      if (copy.tokens != 1 || copy.token_bytes != expected_bytes || copy.token_part != original.store_part ||
          copy.token_address != original.store_address)
        fail($sformatf("%s: repeat of %0d bytes (packet %0d, stream position %0d) stored in partition %0d at %0d left as %0d tokens for %0d bytes, the first naming partition %0d at %0d (expected one token for %0d bytes)",
                       label, copy.length(), copy.number, copy.position, original.store_part,
                       original.store_address, copy.tokens, copy.token_bytes, copy.token_part, copy.token_address,
                       expected_bytes));
    endfunction

    // Packet number tag repeats a packet of partition 3 and two short packets follow it at once, so
    // their closes come while the repeat's last operations are still in flight. A one-beat packet
    // is opened and closed by the same beat, so the second one takes two beats and closes the way
    // a longer packet does. The repeat starts in the given half of an 8 KB stretch of the stream
    // (bit 12 of its start position).
    // The original is a multiple of 16 bytes long and the first packet behind the repeat equals the
    // next one stored in partition 3, so a bound that reaches past the repeat's end shows as a longer token.
    static task tag_repeat(int tag, int half);
      tb_packet original;
      tb_packet neighbour;
      tb_packet filler;
      tb_packet copy;
      int number;
      int position;
      int fillers;
      int length;
      wait_idle(16);
      number = ingress_number;
      while (number % 4 != 3 || ((tag - number) % 64 + 64) % 64 < 6) begin
        send(random_packet(8));
        number++;
      end
      original = random_packet(16 * $urandom_range(87, 38));
      send(original);
      wait_idle(16);

      // fillers up to the tag, the last one long enough to move the start into the chosen half
      fillers = ((tag - ingress_number) % 64 + 64) % 64;
      position = stream_position;
      for (int count = 0; count < fillers; count++) begin
        length = 8;
        if (count == fillers - 1 && ((position + 8) / 4096) % 2 != half)
          length = 8 + 4096 - (position + 8) % 4096;
        filler = random_packet(length);
        if (count == 3)
          neighbour = filler;
        send(filler);
        position = (position + (length + 7) / 8 * 8) % 65536;
      end
      copy = slice(original, 0, original.length());
      send(copy);
      send(slice(neighbour, 0, 8));
      send(random_packet(16));
      wait_idle(16);
      if (copy.number % 64 != tag || (copy.position / 4096) % 2 != half)
        fail($sformatf("bench misuse: tag repeat landed on packet %0d at stream position %0d", copy.number,
                       copy.position));
      check_single_token($sformatf("tag %0d", tag), original, copy, copy.length());
    endtask

    // latency registers and the end of every run
    static task report_latency();
      logic [31:0] value;
      int least;
      int greatest;
      int top;
      int low;
      int high;
      int used;
      top = 0;
      low = 255;
      high = 0;
      used = 0;
      for (int part = 0; part < 4; part++) begin
        reg_read(REG_LAT_BASE + 12'(4 * part), value);
        least = value[7:0];
        greatest = value[15:8];
        if (value[31:16] != 16'h0)
          fail($sformatf("LAT_%0d reads 0x%08x, bits 31:16 set", part, value));
        if (least != 255 || greatest != 0) begin
          used++;
          if (value !== LAT_FIXED)
            fail($sformatf("LAT_%0d reads 0x%08x, the fixed latency gives 0x%08x", part, value, LAT_FIXED));
          if (greatest > top)
            top = greatest;
          if (least < low)
            low = least;
          if (greatest > high)
            high = greatest;
        end
      end
      if (used == 0) begin
        fail("no partition reports an anchor-to-result latency");
        low = 0;
      end else if (used != 4) begin
        fail($sformatf("only %0d of 4 partitions report a latency, though every operation goes to all four", used));
      end
      $display("FIGURE anchor_latency_cycles %0d", top);
      $display("FIGURE anchor_latency_spread_cycles %0d", high - low);
    endtask

    static task end_of_run();
      tb_packet probe;
      probe = random_packet(256);
      send(probe);
      send(slice(probe, 0, 256));
      wait_idle();
      expect_pclk_reg("ID", REG_ID, ID_VALUE);
      expect_pclk_reg("CTRL", REG_CTRL, ctrl_value);
      expect_pclk_reg("STATUS", REG_STATUS, 32'h0);
      check_counters("end");
      if (ingress_stall_edges != 0)
        note($sformatf("in_ready was low at %0d edges while out_ready stayed high", ingress_stall_edges));
      note($sformatf("the staging ring held at most %0d bytes", ring_held_max));
      report_latency();
      note($sformatf("%0d cycles, %0d packets delivered since the last reset", cycle, packets_since_reset));
      finish_run();
    endtask

    // tests
    static function tb_packet workload_packet();
      int length;
      int choice;
      int shift;
      tb_packet source;
      tb_packet packet;
      length = 8 * $urandom_range(187, 8);
      choice = $urandom_range(99, 0);
      source = recent(48);
      if (choice < 50 || source.length() < 64 || source.length() % 8 != 0) begin
        packet = random_packet(length);
      end else if (choice < 70) begin
        packet = slice(source, 0, source.length());
      end else if (choice < 85) begin
        shift = $urandom_range(40, 1);
        packet = slice(joined(random_packet(shift), source), 0, source.length());
      end else begin
        packet = slice(source, 0, source.length());
        repeat ($urandom_range(3, 1)) change_byte(packet, $urandom_range(source.length() - 1, 0));
      end
      return packet;
    endfunction

    static task test_workload();
      longint unsigned total;
      real rate;
      power_on(40.0, 45.0);
      rate_restart();
      total = 0;
      while (total < 166000) begin
        tb_packet packet;
        packet = workload_packet();
        send(packet);
        total += packet.length();
      end
      wait_idle();
      rate = real'(rate_bytes) / real'(rate_last - rate_first + 1);
      note($sformatf("%0d bytes in %0d beats over %0d cycles, %0d stall cycles", rate_bytes, rate_beats,
                     rate_last - rate_first + 1, rate_stalls));
      $display("FIGURE ingress_bytes_per_cycle %0.3f", rate);
      check_counters("workload");
      end_of_run();
    endtask

    // Every tag once. Sixty-four stored packets open with the same 8 bytes and are multiples of
    // 16 bytes long, so the store holds those 8 bytes right behind each of them. Each copy is
    // followed at once by the 8 bytes alone and by a 16-byte packet that opens with them, so the
    // stream holds them right behind the copy too, and a packet bound that reaches past the copy's
    // end shows as a token 8 bytes too long. Groups of three packets visit all 64 tags. Half of
    // the copies, drawn at random, are cut by the next start beat instead of ending.
    // Each original has more than EXT_BYTES bytes after its last anchor. A copy that ends with
    // its end beat then finishes with a forward step issued after its close marker, which is
    // due only once the bytes behind it are on the broadcast bus. Each original also has three
    // anchors or more, because later inserts into the same cache set can evict any one of them.
    static task tag_walk();
      tb_packet head;
      tb_packet originals[$];
      tb_packet copies[$];
      tb_packet packet;
      int positions[$];
      int tail;
      wait_idle(16);
      head = random_packet(8);
      for (int count = 0; count < PACKET_DESCRIPTORS; count++) begin
        tail = 0;
        while (tail <= EXT_BYTES) begin
          packet = joined(head, random_packet(16 * $urandom_range(10, 7) - 8));
          packet.anchor_positions(positions);
          if (positions.size() >= 3)
            tail = packet.length() - 1 - positions[positions.size() - 1];
        end
        originals.push_back(packet);
        send(packet, 4);
      end
      wait_idle(16);
      for (int count = 0; count < PACKET_DESCRIPTORS; count++) begin
        packet = slice(originals[count], 0, originals[count].length());
        copies.push_back(packet);
        send(packet, 0, 1'($urandom_range(1, 0)));
        send(slice(head, 0, 8));
        send(joined(head, random_packet(8)));
        wait_idle(16);
      end
      foreach (copies[index])
        check_single_token($sformatf("tag walk, tag %0d", copies[index].number % 64), originals[index],
                           copies[index], copies[index].length());
    endtask

    // Packet number tag repeats a stored packet whose anchors are 32 apart in one cache set, so
    // only the last four are still cached and the repeat chains back from near its end to byte 0.
    // The repeat is followed at once by 63 one-beat packets, which take every other tag, so the
    // chain still runs when the last of them opens. Its last step reaches byte 0 with the newest
    // beat at most 1,896 positions ahead, inside the copies' horizon.
    static task tags_behind_chain(int tag);
      tb_packet original;
      tb_packet copy;
      int anchors[$];
      int number;
      int length;
      wait_idle(16);
      length = 16 * $urandom_range(87, 84);
      original = comb_packet(length, $urandom_range(2 * WINDOW_BYTES - 2, WINDOW_BYTES - 1),
                             $urandom_range(255, 0), anchors);
      number = ingress_number;
      while ((tag - number) % 4 == 0) begin
        send(random_packet(8));
        number++;
      end
      send(original);
      number++;
      while ((tag - number) % 64 != 0) begin
        send(random_packet(8));
        number++;
      end
      wait_idle(16);
      copy = slice(original, 0, length);
      send(copy);
      repeat (PACKET_DESCRIPTORS - 1) send(random_packet(8));
      wait_idle(16);
      if (copy.number % 64 != tag)
        fail($sformatf("bench misuse: repeat landed on packet %0d", copy.number));
      check_single_token($sformatf("chain behind 63 packets, tag %0d", tag), original, copy, length);
    endtask

    static task test_repeat();
      tb_packet base;
      tb_packet packet;
      int changed[6] = '{145, 20, 700, 1200, 1499, 0};
      power_on(40.0, 35.0);
      run_case("repeat_1500");
      next_case("shifted_repeat");

      // exact repeats after quiet
      base = random_packet(1504);
      send(base);
      wait_idle();
      expect_full_repeat("repeat", base);
      base = random_packet(1500);
      send(base);
      wait_idle();
      expect_full_repeat("repeat", base);

      // repeats with one byte changed, back to back at one beat a cycle
      base = random_packet(1500);
      send(base);
      foreach (changed[index]) begin
        packet = slice(base, 0, 1500);
        change_byte(packet, changed[index]);
        send(packet);
      end
      send(slice(base, 0, 1500));
      wait_idle();

      // early anchors of a packet never reach the cache, so its repeat must chain back to byte 0
      write_ctrl(32'h0);
      base = random_packet(1504);
      send(base);
      while (!(ingress_open && ingress_packet.length() >= 300))
        @(posedge clk);
      write_ctrl(32'h1);
      wait_idle();
      expect_full_repeat("repeat with late cache entries", base);

      // back-to-back repeats and shifted repeats of one stored packet
      base = random_packet(1496);
      send(base);
      for (int round = 0; round < 4; round++) begin
        send(slice(base, 0, 1496));
        packet = joined(random_packet(8 * (round + 1) - 3), base);
        send(slice(packet, 0, 1496));
      end
      wait_idle();
      check_counters("repeat");

      // tags 33 and 61 on partition 3, from a core reset so that numbers and positions are known
      at_clk_phase(0.3);
      core_reset(CORE_RESET_MIN_NS + 5.0);
      wait_core_ready();
      wait_pclk(4);
      tag_repeat(33, 1);
      tag_repeat(61, 0);
      tag_repeat(33, 0);
      tag_repeat(61, 1);
      wait_idle();
      check_counters("tags");

      // every tag's recorded end, and a table entry kept until its tag is free
      tag_walk();
      for (int tag = 1; tag < 64; tag += 9)
        tags_behind_chain(tag);
      wait_idle();
      check_counters("tag walk");
      end_of_run();
    endtask

    static task test_short();
      tb_packet base;
      tb_packet cut;
      tb_packet fresh;
      tb_packet last;
      tb_packet single[3];
      logic [31:0] baseline[COUNTERS];
      power_on(50.0, 40.0);
      run_case("short_alias");
      generate_case("short_alias");
      foreach (case_packets[index])
        send(case_packets[index]);
      wait_idle();

      // one-beat packets back to back
      for (int count = 0; count < 300; count++)
        send(random_packet($urandom_range(8, 1)));
      wait_idle();

      // a repeated 64-byte packet followed by 8-byte packets, out_ready high
      base = random_packet(64);
      send(base);
      wait_idle();
      rate_restart();
      for (int round = 0; round < 8; round++) begin
        send(slice(base, 0, 64));
        repeat (40) send(random_packet(8));
      end
      wait_idle();
      note($sformatf("short packets: %0d beats over %0d cycles, %0d stall cycles", rate_beats,
                     rate_last - rate_first + 1, rate_stalls));
      $display("FIGURE short_packet_beats_per_cycle %0.3f", real'(rate_beats) / real'(rate_last - rate_first + 1));

      // packets closed by the next in_start, beats outside a packet, gaps
      send(random_packet(64), 0, 1'b1);
      send(random_packet(100));
      send(random_packet(200), 0, 1'b0, 3);
      send(random_packet(16), 2, 1'b1);
      send(random_packet(8), 0, 1'b1);
      send(random_packet(1));
      send(slice(base, 0, 64), 5, 1'b0, 1);
      send(random_packet(72), 0, 1'b1);
      send(slice(base, 0, 64));
      wait_idle();
      if (discarded_beats != 4)
        fail($sformatf("bench sent 4 beats outside a packet, %0d were seen as such", discarded_beats));
      check_counters("short");

      // One-beat packets that cut an open packet, each closing two packets with its one beat: one
      // cuts an open repeat, another one-beat packet follows right behind, and a third cuts a
      // fresh packet, which a packet of several beats follows, all back to back with out_ready
      // high. The cut repeat ends after its last beat and leaves as one token, each one-beat packet
      // as one literal beat, and in_ready stays high. Both cut packets end 8 bytes past a 16-byte
      // chunk, so their last half chunk is stored with the cutting beat. Repeats of the fresh cut
      // packet and of the last one then name where the decoder stored them.
      baseline = counter_value;
      base = random_packet(16 * $urandom_range(40, 6) + 8);
      send(base);
      wait_idle(16);
      cut = slice(base, 0, base.length());
      fresh = random_packet(16 * $urandom_range(40, 6) + 8);
      last = random_packet(8 * $urandom_range(40, 10));
      for (int count = 0; count < 3; count++)
        single[count] = random_packet($urandom_range(8, 1));
      send(cut, 0, 1'b1);
      send(single[0]);
      send(single[1]);
      send(fresh, 0, 1'b1);
      send(single[2]);
      send(last);
      wait_idle(16);
      check_single_token("open repeat cut by a one-beat packet", base, cut, cut.length());
      foreach (single[count])
        if (single[count].tokens != 0 || single[count].out_beats != 1)
          fail($sformatf("one-beat packet %0d of %0d bytes after a cut left in %0d beats with %0d tokens (expected one literal beat)",
                         single[count].number, single[count].length(), single[count].out_beats, single[count].tokens));
      expect_single_token("repeat of a packet cut by a one-beat packet", fresh);
      expect_single_token("repeat of the packet behind a one-beat packet that cut", last);
      check_counters("cut by one-beat packets");
      if (counter_value[PACKETS_IN] - baseline[PACKETS_IN] != 9 || counter_value[MATCHES] - baseline[MATCHES] != 3 ||
          counter_value[BYTES_REPLACED] - baseline[BYTES_REPLACED] != cut.length() + fresh.length() + last.length())
        fail($sformatf("cut by one-beat packets: %0d packets in, %0d matches for %0d bytes (expected 9, and 3 for %0d)",
                       counter_value[PACKETS_IN] - baseline[PACKETS_IN], counter_value[MATCHES] - baseline[MATCHES],
                       counter_value[BYTES_REPLACED] - baseline[BYTES_REPLACED],
                       cut.length() + fresh.length() + last.length()));
      descriptors_behind_repeats();
      end_of_run();
    endtask

    // Descriptors in 64-byte packets. A stored packet of 1,280 to 2,048 bytes is repeated ten
    // times with two bytes changed in each, back to back, so that the resolver falls behind and
    // egress waits, and 150 packets of 64 bytes follow at once, all with out_ready high. Egress
    // keeps packets in order, so the 64-byte packets gather in the staging ring behind the
    // repeats. Each of them holds 64 bytes of the ring and one descriptor, and the ring holds at
    // most RING_BOUND_BYTES, so at most 63 descriptors are in use and in_ready must stay high
    // from the first repeat to the last 64-byte packet.
    static task descriptors_behind_repeats();
      tb_packet base;
      tb_packet copy;
      int length;
      int peak;
      int ring_before;
      wait_idle(16);
      length = 8 * $urandom_range(256, 160);
      base = random_packet(length);
      send(base);
      wait_idle(16);
      rate_restart();
      ring_before = ring_held_max;
      ring_held_max = 0;
      for (int round = 0; round < 10; round++) begin
        copy = slice(base, 0, length);
        repeat (2) change_byte(copy, $urandom_range(length - 1, 0));
        send(copy);
      end
      repeat (150) send(random_packet(64));
      peak = 0;
      while (send_beats.size() > 0) begin
        @(posedge clk);
        if (inflight.size() > peak)
          peak = inflight.size();
      end
      wait_idle(16);
      note($sformatf("64-byte packets behind ten repeats of %0d bytes: %0d beats over %0d cycles, %0d stall cycles, up to %0d packets waiting at egress, the staging ring held up to %0d bytes",
                     length, rate_beats, rate_last - rate_first + 1, rate_stalls, peak, ring_held_max));
      if (rate_stalls != 0)
        fail($sformatf("in_ready low at %0d edges with 64-byte packets behind repeats and out_ready high, though such packets hold at most 63 descriptors",
                       rate_stalls));
      if (ring_before > ring_held_max)
        ring_held_max = ring_before;
    endtask

    // A 64-byte repeat whose only anchor lies 32 to 47 bytes in. It follows forty one-beat packets,
    // which wait behind the repeat of another 64-byte packet, so that its hit is written while their
    // close markers are still at the head of the hit FIFO and is launched at once. Its chain is one
    // backward step to byte 0 and, with the forward count full, a forward step that goes out behind
    // it before either result is in. Both results must reach the candidate, so the repeat leaves as
    // one token for all 64 bytes.
    static task launched_short_repeats();
      tb_packet lead;
      tb_packet original;
      tb_packet copy;
      int position;
      for (int round = 0; round < 4; round++) begin
        wait_idle(16);
        position = $urandom_range(EXT_BYTES + SPAN_BYTES - 1, WINDOW_BYTES);
        lead = random_packet(64);
        original = single_anchor_packet(64, position, planted($urandom_range(255, 0)));
        send(lead);
        send(original);
        wait_idle(16);
        send(slice(lead, 0, 64));
        repeat (40) send(random_packet(8));
        copy = slice(original, 0, 64);
        send(copy);
        repeat (8) send(random_packet(8));
        wait_idle(16);
        check_single_token($sformatf("launched 64-byte repeat, anchor at byte %0d", position), original, copy, 64);
      end
    endtask

    static task test_long();
      tb_packet base;
      tb_packet other;
      tb_packet middle;
      tb_packet copy;
      int part;
      int anchors[$];
      int first;
      int position;
      int number;
      int start;
      int skipped;
      int unsigned earlier;
      int unsigned after;
      power_on(40.0, 40.0);
      run_case("long_9000");
      next_case("split_flows");
      next_case("odd_lengths");

      // long packet repeated
      base = random_packet(3000);
      send(base);
      send(random_packet(500));
      send(slice(base, 0, 3000));
      send(slice(base, 1500, 1500));
      wait_idle();

      // Long repeats in every partition must be replaced up to byte 2047 exactly. Some close before
      // their close marker falls due at 2048 + EXT_BYTES bytes and some after it. The owner's next
      // packet starts with the original's bytes from 2048 on, and it is stored right behind the
      // original's first 2048 bytes, so only the region end stops the match there.
      for (int round = 0; round < 8; round++) begin
        part = (round + 3) % 4;
        send_until_owner(part);
        base = random_packet((round < 4) ? $urandom_range(CLOSE_DUE_BYTES - 1, MATCHABLE_BYTES + 1)
                                         : $urandom_range(2600, CLOSE_DUE_BYTES));
        send(base);
        repeat (3) send(random_packet(8));
        send(joined(slice(base, MATCHABLE_BYTES, EXT_BYTES), random_packet(64)));
        wait_idle(16);
        copy = slice(base, 0, base.length());
        send(copy);
        wait_idle(16);
        check_single_token($sformatf("long repeat, owner %0d", part), base, copy, MATCHABLE_BYTES);
      end

      // A packet of three parts, each repeating another stored packet: bytes 0 to 1099 one of
      // partition 3, bytes 1100 to 1299 one of partition 0 and the rest one of partition 1. The
      // lookups of the middle part go out while the packet is still arriving, 1100 to 1350 bytes
      // into it, and no chain from the other parts crosses into it, so only they can match it.
      // Every byte must be replaced, by one token for each part.
      send_until_owner(3);
      base = random_packet(2000);
      middle = random_packet(2000);
      other = random_packet(2000);
      send(base);
      send(middle);
      send(other);
      wait_idle(16);
      copy = joined(slice(base, 0, 1100), slice(middle, 1100, 200));
      append(copy, slice(other, 1300, 700));
      send(copy);
      wait_idle(16);
      if (copy.tokens != 3 || copy.token_bytes != copy.length() || copy.token_part != base.store_part ||
          copy.token_address != base.store_address)
        fail($sformatf("three-part repeat of %0d bytes (partitions %0d, %0d and %0d) left as %0d tokens for %0d bytes, the first naming partition %0d at %0d (expected %0d at %0d)",
                       copy.length(), base.store_part, middle.store_part, other.store_part, copy.tokens,
                       copy.token_bytes, copy.token_part, copy.token_address, base.store_part,
                       base.store_address));
      check_counters("long");

      // Backward chains that reach the copies' horizon. The original's anchors are 32 apart in one
      // cache set, so its owner keeps only the last four, and the repeat's first hit is the fourth
      // from last, near its end. Nothing arrives behind the repeat, so the newest beat's end is the
      // repeat's end while the chain runs, and a step whose span starts more than HORIZON_BYTES
      // before it is skipped once and ends the chain. The rounds take two phases of the anchors
      // and both 16-byte phases of the repeat's start.
      for (int round = 0; round < 4; round++) begin
        first = (round % 2 == 0) ? $urandom_range(WINDOW_BYTES + 15, WINDOW_BYTES - 1)
                                 : $urandom_range(2 * WINDOW_BYTES - 2, WINDOW_BYTES + 16);
        base = comb_packet(MATCHABLE_BYTES, first, $urandom_range(255, 0), anchors);
        send(base);
        wait_idle(16);
        position = stream_position;
        number = ingress_number;
        while ((number - base.number) % 4 == 0 || (position / 16) % 2 != round / 2) begin
          send(random_packet(8));
          position += 8;
          number++;
        end
        read_counter(OPS_SKIPPED, earlier);
        copy = slice(base, 0, MATCHABLE_BYTES);
        send(copy);
        wait_idle(16);
        read_counter(OPS_SKIPPED, after);
        start = anchors[anchors.size() - 4] - EXT_BYTES + 1;
        skipped = 0;
        while (start > 0 && !skipped) begin
          if (MATCHABLE_BYTES - ((start > SPAN_BYTES) ? start - SPAN_BYTES : 0) > HORIZON_BYTES)
            skipped = 1;
          else
            start = (start > SPAN_BYTES) ? start - SPAN_BYTES : 0;
        end
        if (copy.tokens != 1 || copy.token_bytes != MATCHABLE_BYTES - start || copy.token_part != base.store_part ||
            copy.token_address != (base.store_address + start) % STORE_BYTES ||
            after - earlier != skipped)
          fail($sformatf("repeat of %0d bytes at stream position %0d, first hit at %0d: %0d tokens for %0d bytes from partition %0d at %0d, %0d operations skipped (expected one token from byte %0d, partition %0d at %0d, %0d skipped)",
                         copy.length(), copy.position, anchors[anchors.size() - 4], copy.tokens, copy.token_bytes,
                         copy.token_part, copy.token_address, after - earlier, start,
                         base.store_part, (base.store_address + start) % STORE_BYTES, skipped));
      end

      longest_packet();
      launched_short_repeats();
      end_of_run();
    endtask

    // The resolver's longest packet: a 2048-byte repeat whose anchors lie 32 apart in three cache
    // sets by position. One partition holds its bytes 0 to 2015 and the next one its bytes 32 to
    // 2047, each with other bytes around them. Packets of four planted anchors then flush every
    // set but the first in the first holder and every set but the second in the other, so that
    // each keeps the last four anchors of one set, a third and two thirds into the repeat. Both
    // matches open from a single hit and chain backward and forward across the packet, the second
    // after the first is committed, and on the tie the first keeps its bytes. 64 one-beat packets
    // follow the repeat at once, and then repeats of four stored packets back to back. Every
    // repeat must be replaced whole, in_ready may fall only once the descriptors are used up, and
    // the long repeat must leave within CLOSE_BOUND_CYCLES of its last beat.
    static task longest_packet();
      tb_packet base;
      tb_packet middle;
      tb_packet other;
      tb_packet copy;
      tb_packet stored[4];
      tb_packet repeats[4];
      int anchors[$];
      int positions[$];
      int bound_sets[$];
      int set;
      logic [31:0] lost_before;
      logic [31:0] lost_after;
      logic [31:0] dropped_before;
      logic [31:0] dropped_after;
      wait_idle(16);
      while (bound_sets.size() < 3) begin
        set = $urandom_range(255, 0);
        if (!contains(bound_sets, set))
          bound_sets.push_back(set);
      end
      base = comb_packet(MATCHABLE_BYTES, $urandom_range(2 * WINDOW_BYTES - 2, WINDOW_BYTES - 1), bound_sets[0],
                         anchors, MATCHABLE_BYTES / 3, bound_sets[1], 2 * MATCHABLE_BYTES / 3, bound_sets[2]);
      middle = joined(slice(base, 0, MATCHABLE_BYTES - WINDOW_BYTES), random_packet(WINDOW_BYTES));
      middle.data[MATCHABLE_BYTES - WINDOW_BYTES] = ~base.data[MATCHABLE_BYTES - WINDOW_BYTES];
      other = joined(random_packet(WINDOW_BYTES), slice(base, WINDOW_BYTES, MATCHABLE_BYTES - WINDOW_BYTES));
      other.data[WINDOW_BYTES - 1] = ~base.data[WINDOW_BYTES - 1];
      for (int index = 0; index < 4; index++)
        stored[index] = random_packet(8 * $urandom_range(75, 25));
      send(middle);
      send(other);
      send(stored[0]);
      send(stored[1]);
      send(comb_packet(160, 40, bound_sets[1], positions));
      send(comb_packet(160, 40, bound_sets[0], positions));
      send(stored[2]);
      send(stored[3]);
      send(comb_packet(160, 40, bound_sets[2], positions));
      send(comb_packet(160, 40, bound_sets[2], positions));
      wait_idle(16);
      reg_read(REG_COUNTER_BASE + 12'(4 * HITS_LOST), lost_before);
      reg_read(REG_COUNTER_BASE + 12'(4 * ANCHORS_DROPPED), dropped_before);
      copy = slice(base, 0, MATCHABLE_BYTES);
      send(copy);
      repeat (64) send(random_packet($urandom_range(8, 1)));
      foreach (stored[index]) begin
        repeats[index] = slice(stored[index], 0, stored[index].length());
        send(repeats[index]);
      end
      wait_idle(16);
      if ((other.store_part - middle.store_part + 4) % 4 != 1 || copy.number % 4 == middle.store_part ||
          copy.number % 4 == other.store_part)
        fail($sformatf("bench misuse: holders in partitions %0d and %0d, repeat in %0d", middle.store_part,
                       other.store_part, copy.number % 4));
      if (copy.tokens != 2 || copy.token_bytes != MATCHABLE_BYTES || copy.token_part != middle.store_part ||
          copy.token_address != middle.store_address)
        fail($sformatf("repeat of 2048 bytes held in partitions %0d and %0d left as %0d tokens for %0d bytes, the first naming partition %0d at %0d (expected 2 tokens for all, the first naming partition %0d at %0d)",
                       middle.store_part, other.store_part, copy.tokens, copy.token_bytes, copy.token_part,
                       copy.token_address, middle.store_part, middle.store_address));
      // A repeat is found only through its hits, and the specification lets anchors
      // and hits go when the anchor queue or the hit FIFO is full while the chains
      // run. The repeats behind must be whole only if none went.
      reg_read(REG_COUNTER_BASE + 12'(4 * HITS_LOST), lost_after);
      reg_read(REG_COUNTER_BASE + 12'(4 * ANCHORS_DROPPED), dropped_after);
      if (lost_after == lost_before && dropped_after == dropped_before) begin
        foreach (stored[index])
          check_single_token("repeat behind the longest packet", stored[index], repeats[index],
                             stored[index].length());
      end else begin
        note($sformatf("longest packet: %0d hits lost and %0d anchors dropped, so the repeats behind it are not required whole",
                       lost_after - lost_before, dropped_after - dropped_before));
      end
      note($sformatf("longest packet: %0d cycles from its last ingress beat to its last egress beat",
                     copy.out_last_cycle - copy.in_last_cycle));
      if (copy.out_last_cycle - copy.in_last_cycle > CLOSE_BOUND_CYCLES)
        fail($sformatf("longest packet left %0d cycles after its last ingress beat, more than %0d",
                       copy.out_last_cycle - copy.in_last_cycle, CLOSE_BOUND_CYCLES));
    endtask

    static task test_equal();
      tb_packet packet;
      power_on(40.0, 40.0);
      run_case("equal_run");
      packet = joined(filled_packet(777, 8'h00), random_packet(300));
      send(packet);
      send(filled_packet(2048, 8'h00));
      send(joined(random_packet(33), filled_packet(1200, 8'hC3)));
      send(filled_packet(64, 8'h00));
      send(filled_packet(63, 8'h00));
      send(filled_packet(62, 8'h00));
      send(packet);
      wait_idle();
      check_counters("equal");
      end_of_run();
    endtask

    // A stored packet is repeated as packet number tag (mod 64), and sixteen one-beat packets
    // follow it at once. Its anchors are planted 32 apart, each in a cache set of its own, so
    // every lookup hits and the repeat stays one open candidate until its close marker. The
    // first anchor is placed so that the last span ends short of the last byte, and the forward
    // step that covers the rest comes after later packets have started. The resolver then takes
    // the repeat's region from its descriptor, at 2048 bytes from the flag and below that as its
    // end less its start.
    static task region_repeat(int tag, int length);
      tb_packet original;
      tb_packet copy;
      int anchors[$];
      int first;
      int number;
      bit exact;
      wait_idle(16);
      first = 2 * WINDOW_BYTES - 2;
      while (first + (length - 1 - first) / WINNOW_SPAN * WINNOW_SPAN + EXT_BYTES >= length - 1)
        first--;
      exact = 1'b0;
      while (!exact) begin
        original = random_packet(length);
        for (int position = first; position < length; position += WINNOW_SPAN) begin
          planted_tag++;
          original.set_fingerprint(position, {12'h000, 12'(planted_tag), 8'(planted_tag)});
        end
        original.anchor_positions(anchors);
        exact = (anchors.size() == (length - 1 - first) / WINNOW_SPAN + 1);
        foreach (anchors[index])
          if (anchors[index] != first + WINNOW_SPAN * index)
            exact = 1'b0;
      end
      send(original);
      number = ingress_number + 1;
      while (number % 64 != tag) begin
        send(random_packet(8));
        number++;
      end
      copy = slice(original, 0, length);
      send(copy);
      repeat (16) send(random_packet(8));
      wait_idle(16);
      if (copy.number % 64 != tag)
        fail($sformatf("bench misuse: region repeat landed on packet %0d", copy.number));
      check_single_token($sformatf("repeat on tag %0d, anchors %0d to %0d", tag, first, anchors[anchors.size() - 1]),
                         original, copy, length);
    endtask

    // A long repeat on a tag that was used 64 packets earlier by a one-beat packet. Its first
    // 2048 bytes repeat a stored packet and 6,952 random bytes follow, more than the staging
    // ring holds. The token and the end marker reach egress while the packet still arrives, so
    // the token must leave at once and the rest must follow as it arrives. With out_ready high
    // the ring then never fills, and in_ready must stay high from the first beat to the last.
    static task long_reused_tag(int tag);
      tb_packet original;
      tb_packet copy;
      int number;
      wait_idle(16);
      original = random_packet(MATCHABLE_BYTES);
      send(original);
      number = ingress_number + 1;
      while (number % 64 != tag) begin
        send(random_packet(8));
        number++;
      end
      repeat (64) send(random_packet(8));
      wait_idle(16);
      copy = joined(slice(original, 0, MATCHABLE_BYTES), random_packet(9000 - MATCHABLE_BYTES));
      rate_restart();
      send(copy);
      send(random_packet(8));
      wait_idle(16);
      if (copy.number % 64 != tag || copy.number < 64)
        fail($sformatf("bench misuse: long repeat landed on packet %0d", copy.number));
      if (rate_stalls != 0)
        fail($sformatf("in_ready low at %0d edges while a %0d-byte repeat on reused tag %0d arrived with out_ready high",
                       rate_stalls, copy.length(), tag));
      check_single_token($sformatf("long repeat on reused tag %0d", tag), original, copy, MATCHABLE_BYTES);
    endtask

    // Partition 0 gets packet O, fifteen copies of Z and then N, which starts at O's store address
    // and shares only bytes 1000..1063 with it. The other partitions lap with fresh packets.
    static task test_lap();
      tb_packet old_packet;
      tb_packet filler;
      tb_packet packet;
      tb_packet others[$];
      power_on(40.0, 40.0);
      old_packet = random_packet(2048);
      filler = random_packet(2048);
      send(old_packet);
      for (int count = 1; count < 4; count++) begin
        packet = random_packet(2048);
        others.push_back(packet);
        send(packet);
      end
      for (int round = 1; round < 16; round++) begin
        send(slice(filler, 0, 2048));
        for (int count = 1; count < 4; count++) begin
          if (count == 3 && round > 1)
            packet = slice(others[others.size() - 5], 0, 2048);
          else
            packet = random_packet(2048);
          others.push_back(packet);
          send(packet);
        end
      end
      packet = random_packet(2048);
      for (int index = 1000; index < 1064; index++)
        packet.data[index] = old_packet.data[index];
      send(packet);
      for (int count = 1; count < 4; count++)
        send(random_packet(2048));
      send(slice(old_packet, 0, 2048));
      send(slice(others[others.size() - 2], 0, 2048));
      send(slice(others[others.size() - 1], 0, 2048));
      wait_idle();
      check_counters("lap");
      if (counter_value[STALE_HITS] == 0)
        fail("a repeat of a lapped packet whose cache entries survived gave no stale hit");

      // repeats read back from their descriptors while later packets arrive
      region_repeat(23, MATCHABLE_BYTES - 8);
      region_repeat(41, MATCHABLE_BYTES);
      long_reused_tag(46);
      end_of_run();
    endtask

    // Each partition's write address passes seven laps, and the kept packets land at store address
    // 2048 of epoch 7. After the reset their cache entries point less than 32 KB behind address 0,
    // and their old bytes survive until the second round of repeats overwrites them.
    // The laps use one-beat packets, which take a 16-byte chunk each in one cycle, twice the store
    // rate of full packets.
    static task test_epoch();
      tb_packet kept[$];
      tb_packet packet;
      power_on(40.0, 40.0);
      for (int count = 0; count < 4 * (7 * STORE_BYTES + MATCHABLE_BYTES) / 16; count++)
        send(random_packet(8));
      wait_idle();
      for (int count = 0; count < 4; count++) begin
        packet = random_packet(2048);
        kept.push_back(packet);
        send(packet);
      end
      wait_idle();
      check_counters("seven laps");
      at_clk_phase(0.4);
      core_reset(CORE_RESET_MIN_NS);
      wait_core_ready();
      foreach (kept[index])
        send(slice(kept[index], 0, 2048));
      foreach (kept[index])
        send(slice(kept[index], 0, 2048));
      wait_idle();
      check_counters("epoch");
      end_of_run();
    endtask

    // partitions, caches and store banks
    static task read_tracked(output int unsigned values[4]);
      int indices[4] = '{ANCHORS_ISSUED, HITS, STALE_HITS, CONTINUATIONS};
      logic [31:0] value;
      foreach (indices[slot]) begin
        reg_read(REG_COUNTER_BASE + 12'(4 * indices[slot]), value);
        values[slot] = value;
      end
    endtask

    // In a quiet system an exact repeat leaves as one copy token that names where the decoder stored
    // the original.
    static task expect_single_token(string label, tb_packet original);
      send(slice(original, 0, original.length()));
      wait_idle(16);
      if (last_tokens != 1 || last_token_bytes != last_length || last_token_part != original.store_part ||
          last_token_address != original.store_address)
        fail($sformatf("%s: repeat of %0d bytes stored in partition %0d at %0d left as %0d tokens for %0d bytes, the first naming partition %0d at %0d",
                       label, last_length, original.store_part, original.store_address, last_tokens,
                       last_token_bytes, last_token_part, last_token_address));
    endtask

    static function bit contains(int values[$], int value);
      foreach (values[index])
        if (values[index] == value)
          return 1'b1;
      return 1'b0;
    endfunction

    // Continuation steps of an exact repeat of a quiet store, from its first anchor back to byte 0
    // and from its last anchor, which has tail bytes after it, to the end. A chain starts only
    // from a full count, and its last step is clipped at the packet bound.
    static function int repeat_steps(int first, int tail);
      int steps;
      steps = (first - EXT_BYTES + SPAN_BYTES) / SPAN_BYTES;
      if (tail > EXT_BYTES)
        steps += (tail - EXT_BYTES + SPAN_BYTES - 1) / SPAN_BYTES;
      return steps;
    endfunction

    // Sets of the hand-placed anchors. Inserts four apart take the same way, so the first four go
    // to sets whose partners (bit 0 flipped) follow four inserts later, set E is written at 8 and
    // again at 12, which evicts the first entry, and set F is written twice in a row.
    static function void forced_sets(int extra, output int sets[$]);
      int bases[$];
      int base;
      while (bases.size() < 7 + extra) begin
        base = 2 * $urandom_range(127, 0);
        if (!contains(bases, base))
          bases.push_back(base);
      end
      sets.delete();
      for (int index = 0; index < 4; index++)
        sets.push_back(bases[index] + $urandom_range(1, 0));
      for (int index = 0; index < 4; index++)
        sets.push_back(sets[index] ^ 1);
      sets.push_back(bases[4]);
      sets.push_back(bases[5]);
      sets.push_back(bases[5]);
      sets.push_back(bases[6]);
      sets.push_back(bases[4]);
      for (int index = 0; index < extra; index++)
        sets.push_back(bases[7 + index] + 1);
    endfunction

    // Anchor i sits at first + 16 * i with a fingerprint below 2^20 that falls with i and partial tag
    // top_tag - i, which the caller uses nowhere else. A random window now and then undercuts one, so such packets are drawn again.
    // The first window (62) always selects an anchor, so first must be 62. The last anchor has
    // FORCED_TAIL bytes after it.
    static function tb_packet forced_packet(int first, int sets[$], int top_tag);
      tb_packet packet;
      int positions[$];
      int tag;
      bit exact;
      exact = 1'b0;
      while (!exact) begin
        packet = random_packet(first + 16 * (sets.size() - 1) + FORCED_TAIL + 1);
        tag = top_tag;
        foreach (sets[index]) begin
          packet.set_fingerprint(first + 16 * index, {12'h000, 12'(tag), 8'(sets[index])});
          tag--;
        end
        packet.anchor_positions(positions);
        exact = (positions.size() == sets.size());
        foreach (positions[index])
          if (positions[index] != first + 16 * index)
            exact = 1'b0;
      end
      return packet;
    endfunction

    // New minima whose fingerprints differ only in bits 6:0. Those at 100, 108 and 116 (lane 4)
    // win against the minimum of the window before them in the same beat, and the one at 88
    // (lane 0) against the minimum that ended the beat before, in each case only through bit 4.
    // The partial tag is the caller's and must be unused, so that these lookups never hit.
    static function tb_packet winnow_packet(bit variant, int tag);
      tb_packet packet;
      logic [31:0] high;
      high = {12'h000, 12'(tag), 8'h00};
      packet = random_packet(160);
      packet.set_fingerprint(80, high | 32'h50);
      packet.set_fingerprint(88, high | 32'h4F);
      packet.set_fingerprint(100, high | (variant ? 32'h30 : 32'h10));
      packet.set_fingerprint(108, high | (variant ? 32'h25 : 32'h0F));
      packet.set_fingerprint(116, high | (variant ? 32'h21 : 32'h05));
      return packet;
    endfunction

    // The last anchor gets fingerprint 1. At length - EXT_BYTES its lookup span starts at store
    // address W + length - SPAN_BYTES + 1, which is placed 3 to 6 bytes into a chunk so that the
    // span's last chunk lies in the given bank, and that bank alone holds the last few bytes. At the
    // padded length - EXT_BYTES the span ends exactly at the next packet's write address instead.
    // A lead of 0 starts the span in the same chunk, so it ends one bank earlier.
    static function tb_packet tail_packet(int write, int bank, int size, bit at_store_end, int lead = -1);
      tb_packet packet;
      int positions[$];
      int start;
      int length;
      int anchor;
      int chunks;
      anchor = -1;
      chunks = (SPAN_BYTES + 2) / 16;
      positions.push_back(0);
      while (positions[positions.size() - 1] != anchor) begin
        start = (lead < 0) ? $urandom_range(6, 3) : lead;
        if (start > 0)
          chunks = (SPAN_BYTES + start - 1) / 16;
        start += 16 * ((bank + 8 - chunks) % 8);
        length = size + ((start + SPAN_BYTES - 1 - write - size) % 128 + 256) % 128;
        anchor = at_store_end ? (length + 15) / 16 * 16 - EXT_BYTES : length - EXT_BYTES;
        packet = random_packet(length);
        packet.set_fingerprint(anchor, 32'h1);
        packet.anchor_positions(positions);
        if (positions.size() == 0)
          positions.push_back(0);
      end
      return packet;
    endfunction

    // A fingerprint below 2^20 with a partial tag of its own, for a planted anchor
    static function logic [31:0] planted(int set);
      planted_tag++;
      return {12'h000, 12'(planted_tag), 8'(set)};
    endfunction

    // A random packet whose only anchor is at position, with the given fingerprint
    static function tb_packet single_anchor_packet(int length, int position, logic [31:0] value);
      tb_packet packet;
      int positions[$];
      bit exact;
      exact = 1'b0;
      while (!exact) begin
        packet = random_packet(length);
        packet.set_fingerprint(position, value);
        packet.anchor_positions(positions);
        exact = (positions.size() == 1 && positions[0] == position);
      end
      return packet;
    endfunction

    // A packet whose anchors are exactly first, first + 32 and so on, all in one cache set with
    // partial tags of their own. Its owner keeps only the last four of them in the set. The
    // anchors at limit and above go to second_set instead, and those at second_limit and above to
    // third_set.
    static function tb_packet comb_packet(int length, int first, int set, output int positions[$],
                                          input int limit = 1 << 16, input int second_set = 0,
                                          input int second_limit = 1 << 16, input int third_set = 0);
      tb_packet packet;
      bit exact;
      int tag;
      exact = 1'b0;
      while (!exact) begin
        packet = random_packet(length);
        tag = planted_tag;
        for (int position = first; position < length; position += WINNOW_SPAN) begin
          tag++;
          packet.set_fingerprint(position, {12'h000, 12'(tag),
                                            8'((position < limit) ? set : (position < second_limit) ? second_set : third_set)});
        end
        packet.anchor_positions(positions);
        exact = (positions.size() == (length - 1 - first) / WINNOW_SPAN + 1);
        foreach (positions[index])
          if (positions[index] != first + WINNOW_SPAN * index)
            exact = 1'b0;
      end
      planted_tag = tag;
      return packet;
    endfunction

    static task read_counter(int index, output int unsigned value);
      logic [31:0] word;
      reg_read(REG_COUNTER_BASE + 12'(4 * index), word);
      value = word;
    endtask

    // Anchors first selected by a window in the beat of the given position, that position aside.
    // With two of them the anchor at the position is dropped.
    static function int beat_rivals(tb_packet packet, int position);
      int positions[$];
      int windows[$];
      int count;
      packet.anchor_windows(positions, windows);
      count = 0;
      foreach (windows[index])
        if (windows[index] / 8 == position / 8 && positions[index] != position)
          count++;
      return count;
    endfunction

    static task send_until_owner(int part);
      while (packets_since_reset % 4 != part) begin
        send(winnow_packet(packets_since_reset % 2, 12'h100 + packets_since_reset));
        wait_idle(16);
      end
    endtask

    // Packet number tag repeats a packet of partition part, which does not own the tag, so the
    // repeat's packet bounds come from a table entry that part never stores under.
    static task foreign_tag_repeat(int tag, int part);
      tb_packet original;
      tb_packet copy;
      int number;
      int lead;
      lead = ((tag - part) % 4 + 4) % 4;
      if (lead == 0)
        fail($sformatf("bench misuse: partition %0d owns tag %0d", part, tag));
      wait_idle(16);
      number = ingress_number;
      while (((tag - lead - number) % 64 + 64) % 64 != 0) begin
        send(random_packet(8));
        number++;
      end
      original = random_packet(16 * $urandom_range(40, 16));
      send(original);
      wait_idle(16);
      repeat (lead - 1) send(random_packet(8));
      copy = slice(original, 0, original.length());
      send(copy);
      wait_idle(16);
      if (copy.number % 64 != tag || original.store_part != part)
        fail($sformatf("bench misuse: packet %0d of partition %0d repeated as packet %0d", original.number,
                       original.store_part, copy.number));
      check_single_token($sformatf("tag %0d from partition %0d", tag, part), original, copy, copy.length());
    endtask

    // One packet in each partition, stored below 4 KB, and then 2048-byte packets until every
    // partition has written past 8 KB, which rewrites every row 4 KB above the four packets.
    // The fillers are runs of one byte, so their anchors take one cache set each and leave the
    // packets' entries in place. Each repeat must still leave as one token.
    static task aliased_rows_repeat();
      tb_packet originals[4];
      tb_packet copy;
      bit written;
      wait_idle(16);
      foreach (originals[index]) begin
        originals[index] = random_packet($urandom_range(1500, 600));
        send(originals[index]);
      end
      wait_idle(16);
      foreach (originals[index])
        if (originals[index].store_address + originals[index].length() > 4096)
          fail($sformatf("bench misuse: packet of %0d bytes stored at %0d in partition %0d",
                         originals[index].length(), originals[index].store_address, originals[index].store_part));

      written = 1'b0;
      while (!written) begin
        send(filled_packet(MATCHABLE_BYTES, 8'($urandom)));
        wait_idle(16);
        written = 1'b1;
        for (int part = 0; part < 4; part++)
          if (decoder_write[part] < 8192)
            written = 1'b0;
      end

      foreach (originals[index]) begin
        copy = slice(originals[index], 0, originals[index].length());
        send(copy);
        wait_idle(16);
        check_single_token($sformatf("repeat of partition %0d after 8 KB of stores", originals[index].store_part),
                           originals[index], copy, copy.length());
      end
    endtask

    // Two repeats of a packet of partition part, owned by the next two partitions. The second one
    // finds the packet in part and the first repeat in part + 1 with the same counts, and the tie
    // goes to part. The first repeat's lookup hits in part but must not rewrite its cache. The
    // packet has a single anchor, because a longer one may lose different anchors in the two
    // owners, and then the second repeat may rightly start from part + 1.
    static task shared_repeat(int part, int set);
      tb_packet original;
      tb_packet first;
      tb_packet second;
      int length;
      send_until_owner(part);
      length = $urandom_range(94, 80);
      original = single_anchor_packet(length, $urandom_range(62, length - WINDOW_BYTES), planted(set));
      send(original);
      wait_idle(16);
      first = slice(original, 0, original.length());
      send(first);
      wait_idle(16);
      second = slice(original, 0, original.length());
      send(second);
      wait_idle(16);
      check_single_token($sformatf("first repeat of partition %0d", part), original, first, first.length());
      check_single_token($sformatf("second repeat of partition %0d", part), original, second, second.length());
    endtask

    static task test_partitions();
      int last;
      int tail;
      int lane;
      tb_packet copy;
      tb_packet second_packet;
      tb_packet third_packet;
      tb_packet packet;
      int sets[$];
      int unsigned earlier[4];
      int unsigned after[4];
      int part;
      int hits;
      int length;
      int cut;
      int top_tag;
      int steps;
      int lead;
      int distance;
      int set;
      string label;
      power_on(40.0, 40.0);
      top_tag = 12'hFFF;

      // packet 5 repeats packet 3 while partition 3 writes at 1504
      send(random_packet(600));
      wait_idle(16);
      expect_single_token("packet 1", delivered);
      send(random_packet(1000));
      wait_idle(16);
      second_packet = delivered;
      send(random_packet(1504));
      wait_idle(16);
      third_packet = delivered;
      expect_single_token("packet 4", second_packet);
      expect_single_token("packet 5", third_packet);

      // hand-placed anchors in every partition across a wrap of the 64 tags
      read_tracked(earlier);
      for (int unit = 0; unit < 36; unit++) begin
        if (unit % 2 == 1) begin
          send(winnow_packet(unit % 4 == 1, 12'h080 + unit));
          wait_idle(16);
        end
        part = packets_since_reset % 4;
        forced_sets(unit % 4, sets);
        send(forced_packet(62, sets, top_tag));
        top_tag -= sets.size();
        wait_idle(16);
        label = $sformatf("hand-placed anchors, packet %0d", packets_since_reset);
        expect_single_token(label, delivered);
        read_tracked(after);
        hits = sets.size() - 1;
        steps = repeat_steps(62, FORCED_TAIL);
        if (after[0] - earlier[0] < 2 * sets.size() || after[1] - earlier[1] != hits || after[2] != earlier[2] ||
            after[3] - earlier[3] != steps)
          fail($sformatf("%s, owner %0d: %0d lookups issued, %0d hits, %0d stale, %0d continuations (expected %0d hits of %0d anchors, one evicted, no stale result and %0d steps)",
                         label, part, after[0] - earlier[0], after[1] - earlier[1], after[2] - earlier[2],
                         after[3] - earlier[3], hits, sets.size(), steps));
        earlier = after;
      end

      // last lookup of a packet on each store bank, its span ending at the write address
      for (int round = 0; round < 12; round++) begin
        part = round % 4;
        send_until_owner(part);
        packet = tail_packet(decoder_write[part], (part == 3 && round < 8) ? 4 : (round + part) % 8,
                             $urandom_range(1400, 200), part == 1);
        send(packet);
        wait_idle(16);
        expect_single_token($sformatf("last anchor on a chosen bank, owner %0d", part), delivered);
      end
      read_tracked(after);
      if (after[2] != earlier[2] || after[1] - earlier[1] > after[0] - earlier[0])
        fail($sformatf("repeats with a late anchor: %0d stale results, %0d hits for %0d lookups",
                       after[2] - earlier[2], after[1] - earlier[1], after[0] - earlier[0]));
      earlier = after;

      // forward chains to the packet end, the cache holding only the first anchors
      for (int trial = 0; trial < 12; trial++) begin
        part = trial % 4;
        send_until_owner(part);
        length = $urandom_range(2040, 900);
        cut = $urandom_range(length - 600, 150);
        packet = random_packet(length);
        send(packet);
        while (!(ingress_open && ingress_packet.length() >= cut))
          @(posedge clk);
        write_ctrl(32'h0);
        wait_idle(16);
        write_ctrl(32'h1);
        expect_single_token($sformatf("forward chain, owner %0d", part), delivered);
      end
      read_tracked(after);
      steps = 12 * ((300 + SPAN_BYTES - 1) / SPAN_BYTES);
      if (after[2] != earlier[2] || after[3] - earlier[3] < steps)
        fail($sformatf("forward chains: %0d stale results, %0d continuation steps for 12 chains of 300 bytes or more (at least %0d)",
                       after[2] - earlier[2], after[3] - earlier[3], steps));

      // Repeats of partition 3 with short packets right behind them. The next packet completes the
      // copy row that holds the repeat's last bytes just as the last lookup reads it. Even rounds
      // start that lookup's span on a chunk boundary, so it ends on bank 6 and bank 7 is not needed.
      for (int round = 0; round < 16; round++) begin
        send_until_owner(3);
        packet = tail_packet(decoder_write[3], 7, $urandom_range(900, 200), 1'b0, (round % 2 == 0) ? 0 : -1);
        send(packet);
        wait_idle(16);
        copy = slice(packet, 0, packet.length());
        send(copy);
        for (int count = 0; count <= round % 4; count++)
          send(random_packet(8 * $urandom_range(3, 1)), (count == 0) ? round / 8 : 0);
        wait_idle(16);
        check_single_token($sformatf("row completed behind a repeat, round %0d", round), packet, copy,
                           copy.length());
      end

      // Repeats of partition 3 whose last anchor (fingerprint 1) is the last byte of a row, and
      // which end in lanes 0 to 2 of the next row. The byte just before the anchor's window is
      // changed in the repeat, so the anchor keeps its fingerprint, the last lookup starts a match
      // of its own, and its forward count covers the packet's last bytes, with one forward step
      // behind it where the packet ends more than EXT_BYTES after the anchor. The packet ends far
      // enough after the anchor that the lookup alone reaches MIN_MATCH. The next packet follows
      // after 6 + lane idle cycles and completes their row about when that lookup reads it.
      // Anchors before the changed byte may match too, and then the repeat leaves as two tokens
      // that skip that byte.
      for (int round = 0; round < 8; round++) begin
        send_until_owner(3);
        last = -1;
        while (last < 0) begin
          length = $urandom_range(118, 65);
          last = 63 + ((-32 - stream_position - (length + 7) / 8 * 8) % 32 + 32) % 32;
          tail = length - last - 1;
          if (last <= 93 && tail <= 24 && tail >= 1 && tail >= MIN_MATCH - EXT_BYTES) begin
            packet = random_packet(length);
            packet.set_fingerprint(last, 32'h1);
            copy = slice(packet, 0, length);
            change_byte(copy, last - WINDOW_BYTES);
            if (beat_rivals(packet, last) > 1 || beat_rivals(copy, last) > 1)
              last = -1;
          end else begin
            last = -1;
          end
        end
        send(packet);
        wait_idle(16);
        lane = (stream_position + length - 1) % 32 / 8;
        send(copy);
        send(random_packet(24), 6 + lane);
        wait_idle(16);
        if (!(copy.tokens == 1 && copy.token_bytes == length - last + WINDOW_BYTES - 1) &&
            !(copy.tokens == 2 && copy.token_bytes == length - 1))
          fail($sformatf("repeat of %0d bytes ending in lane %0d, its byte %0d changed, left as %0d tokens for %0d bytes (expected the last %0d bytes in one token)",
                         length, lane, last - WINDOW_BYTES, copy.tokens, copy.token_bytes,
                         length - last + WINDOW_BYTES - 1));
      end
      check_counters("partitions");

      // Reads that start in bank 0 off a chunk boundary, in every partition. The last anchor has
      // WINDOW_BYTES - 1 bytes behind it, and its lookup span starts at the given offset into a
      // chunk of bank 0, so that at the widest widths the span ends in the read's fifth chunk. The
      // byte just before the anchor's window is changed in the repeat, so that lookup alone matches
      // the packet's end, from the byte after the changed one, and earlier anchors may match the
      // bytes before it.
      for (int round = 0; round < 8; round++) begin
        part = round % 4;
        lead = (round < 4) ? $urandom_range(7, 1) : $urandom_range(15, 8);
        send_until_owner(part);
        last = 62 + ((lead + EXT_BYTES - 1 - decoder_write[part] - 62) % 128 + 128) % 128;
        length = last + WINDOW_BYTES;
        packet = null;
        while (packet == null || beat_rivals(packet, last) > 1 || beat_rivals(copy, last) > 1) begin
          packet = random_packet(length);
          packet.set_fingerprint(last, planted($urandom_range(255, 0)));
          copy = slice(packet, 0, length);
          change_byte(copy, last - WINDOW_BYTES);
        end
        send(packet);
        wait_idle(16);
        send(copy);
        wait_idle(16);
        if (!(copy.tokens == 1 && copy.token_bytes == length - last + WINDOW_BYTES - 1 &&
              copy.token_address == (packet.store_address + last - WINDOW_BYTES + 1) % STORE_BYTES) &&
            !(copy.tokens == 2 && copy.token_bytes == length - 1 && copy.token_address == packet.store_address) ||
            copy.token_part != part)
          fail($sformatf("repeat of %0d bytes in partition %0d at %0d, last lookup read from bank 0 at offset %0d, its byte %0d changed: %0d tokens for %0d bytes, the first naming partition %0d at %0d (expected the last %0d bytes in one token)",
                         length, part, packet.store_address, lead, last - WINDOW_BYTES, copy.tokens, copy.token_bytes,
                         copy.token_part, copy.token_address, length - last + WINDOW_BYTES - 1));
      end

      // An anchor 32 and 18 bytes below the write address of its partition. An 80-byte packet has
      // its only anchor at 80 less that distance, and the repeat is the next packet of the same
      // owner, so W_N lies just past the original.
      read_tracked(earlier);
      for (int round = 0; round < 8; round++) begin
        part = round % 4;
        distance = (round < 4) ? 32 : 18;
        send_until_owner(part);
        packet = single_anchor_packet(80, 80 - distance, planted($urandom_range(255, 0)));
        send(packet);
        repeat (3) send(random_packet(8));
        wait_idle(16);
        copy = slice(packet, 0, 80);
        send(copy);
        wait_idle(16);
        check_single_token($sformatf("anchor %0d bytes below the write address of partition %0d", distance, part),
                           packet, copy, 80);
      end
      read_tracked(after);
      if (after[2] != earlier[2])
        fail($sformatf("anchors just below the write address: %0d stale results", after[2] - earlier[2]));

      // Partial tag 0 right after a core reset. A cleared way reads as partial tag 0 at address 0,
      // which is usable only in a partition that has stored a packet since the reset. The lookup
      // of packet n is therefore stale in the 4 - n partitions that own no packet before it and
      // hits in the others, until packet 4 hits in all four.
      at_clk_phase(0.3);
      core_reset(CORE_RESET_MIN_NS + 5.0);
      wait_core_ready();
      wait_pclk(4);
      read_tracked(earlier);
      set = $urandom_range(255, 0);
      for (int count = 0; count <= 4; count++) begin
        length = $urandom_range(94, 64);
        send(single_anchor_packet(length, $urandom_range(62, length - WINDOW_BYTES), {24'h0, 8'(set)}));
        wait_idle(16);
      end
      read_tracked(after);
      if (after[0] - earlier[0] != 5 || after[1] - earlier[1] != 4 || after[2] - earlier[2] != 10 ||
          after[3] != earlier[3])
        fail($sformatf("partial tag 0 after a core reset: %0d lookups, %0d hits, %0d stale results, %0d continuations (expected 5 lookups, 4 hits, 10 stale results and none)",
                       after[0] - earlier[0], after[1] - earlier[1], after[2] - earlier[2], after[3] - earlier[3]));

      // Tag 43 read in partition 0 while the stream position is still below 16 KB
      foreign_tag_repeat(43, 0);

      // repeats after the rows 4 KB above them were written
      aliased_rows_repeat();

      // Repeats held by two partitions. Half the rounds use set 0, which the cache addresses
      // in the second cycle of a slot, when the operation bus is idle.
      for (int round = 0; round < 6; round++)
        shared_repeat(round % 3, (round < 3) ? $urandom_range(255, 0) : 0);

      // Partition 1 takes exactly one insert a round, the original's single anchor, so four
      // rounds in a row place the original in each of its four ways in turn.
      for (int round = 0; round < 4; round++)
        shared_repeat(1, 0);
      end_of_run();
    endtask

    static task read_in_reset(string name, logic [11:0] addr);
      logic [31:0] value;
      bit error;
      bit completed;
      int waits;
      apb_transfer(1'b0, addr, '0, value, error, completed, waits);
      if (!completed || !error || waits != 0 || value !== 32'h0)
        fail($sformatf("%s during core reset: completed %0d, apb_pslverr %0d, %0d wait states, data 0x%08x (expected an error at once with data 0)",
                       name, completed, error, waits, value));
    endtask

    static task test_core_reset();
      real phases[5] = '{0.05, 0.3, 0.5, 0.8, 0.97};
      tb_packet stored[$];
      tb_packet packet;
      logic [31:0] value;
      bit error;
      bit completed;
      int waits;
      power_on(40.0, 40.0);
      for (int count = 0; count < 8; count++) begin
        packet = random_packet(1500);
        stored.push_back(packet);
        send(packet);
      end
      for (int count = 0; count < 4; count++)
        send(slice(stored[count], 0, 1500));
      wait_idle();
      check_counters("before reset");

      // reset while a packet arrives
      send(slice(stored[0], 0, 1500));
      send(random_packet(1500));
      send(slice(stored[1], 0, 1500));
      send(slice(stored[2], 0, 1500));
      while (!(ingress_open && ingress_packet.length() >= 1200 && packets_since_reset >= 1))
        @(posedge clk);
      at_clk_phase(0.45);
      core_reset(CORE_RESET_MIN_NS);
      wait_idle();
      check_counters("after reset during ingress");

      // reset while a packet leaves, egress slowed
      ready_percent = 30;
      send(slice(stored[3], 0, 1500));
      send(random_packet(900));
      while (!(egress_open && egress_offset >= 400 && packets_since_reset >= 1))
        @(posedge clk);
      at_clk_phase(0.7);
      core_reset(CORE_RESET_MIN_NS + 3.0);
      ready_percent = 100;
      send(slice(stored[3], 0, 1500));
      send(slice(stored[4], 0, 1500));
      wait_idle();
      check_counters("after reset during egress");

      // long reset with register reads
      at_clk_phase(0.2);
      rst_n = 1'b0;
      wait_pclk(4);
      expect_reg("STATUS", REG_STATUS, 32'h1);
      read_in_reset("PACKETS_IN", REG_COUNTER_BASE);
      read_in_reset("HITS", REG_COUNTER_BASE + 12'(4 * HITS));
      read_in_reset("LAT_2", REG_LAT_BASE + 12'h8);
      expect_reg("ID", REG_ID, ID_VALUE);
      expect_reg("CTRL", REG_CTRL, ctrl_value);
      send(slice(stored[5], 0, 1500));
      send(slice(stored[5], 0, 1500));
      wait_pclk(3);
      #(3.3);

      // A beat is already offered at release, and the APB read starts in the first pclk cycle.
      rst_n = 1'b1;
      apb_transfer(1'b0, REG_COUNTER_BASE + 12'(4 * PACKETS_OUT), '0, value, error, completed, waits);
      if (!completed || value !== 32'h0)
        fail($sformatf("PACKETS_OUT read in the first pclk cycle after core reset: completed %0d, error %0d, value %0d",
                       completed, error, value));
      wait_idle();
      check_counters("after long reset");

      // resets at several phases of an ingress beat
      foreach (phases[index]) begin
        send(slice(stored[6], 0, 1500));
        send(random_packet(800));
        send(slice(stored[7], 0, 1500));
        wait_clk(150 + 37 * index);
        at_clk_phase(phases[index]);
        core_reset(CORE_RESET_MIN_NS + index);
        stored[6] = random_packet(1500);
        stored[7] = random_packet(1500);
        wait_idle();
      end
      check_counters("after resets at each phase");
      end_of_run();
    endtask

    static task test_apb_reset();
      logic [11:0] unmapped[5] = '{12'h050, 12'h07C, 12'h090, 12'h400, 12'hFFC};
      logic [31:0] value;
      bit error;
      bit completed;
      int waits;
      tb_packet packet;
      power_on(40.0, 40.0);
      for (int count = 0; count < 70; count++)
        send(workload_packet());
      wait_clk(800);
      write_ctrl(32'h0);
      wait_clk(400);

      // APB reset alone during clk-domain reads
      for (int round = 0; round < 5; round++) begin
        apb_start(1'b0, REG_COUNTER_BASE + 12'(4 * BYTES_IN), '0);
        while (apb_psel !== 1'b1)
          @(posedge clk);
        wait_clk(3 * round + $urandom_range(4, 0));
        #(period_ns * 0.4);
        presetn = 1'b0;
        apb_finish(value, error, completed, waits);
        apb_start(1'b0, REG_CTRL, '0);
        #(APB_RESET_MIN_NS + round * 3.1);
        presetn = 1'b1;
        ctrl_value = CTRL_RESET;
        apb_finish(value, error, completed, waits);
        if (!completed || error || value !== CTRL_RESET)
          fail($sformatf("CTRL read in the first pclk cycle after APB reset: completed %0d, error %0d, value 0x%08x",
                         completed, error, value));
        expect_reg("ID", REG_ID, ID_VALUE);
        wait_clk(600);
      end
      wait_idle();
      check_counters("after APB resets");

      // repeat with match_enable low
      packet = random_packet(1024);
      send(packet);
      wait_idle();
      write_ctrl(32'h0);
      send(slice(packet, 0, 1024));
      wait_idle();
      if (last_tokens != 0)
        fail($sformatf("%0d tokens with match_enable low", last_tokens));
      write_ctrl(32'h1);
      expect_full_repeat("repeat after match_enable returns", packet);
      check_counters("match_enable");

      // clear
      reg_write(REG_CLEAR, 32'h1);
      wait_clk(40);
      clear_counts();
      match_off_since_clear = 1'b0;
      for (int index = 0; index < COUNTERS; index++)
        expect_reg(counter_name(index), REG_COUNTER_BASE + 12'(4 * index), 32'h0);
      for (int part = 0; part < 4; part++)
        expect_reg($sformatf("LAT_%0d", part), REG_LAT_BASE + 12'(4 * part), LAT_RESET);

      // unmapped addresses, ignored writes, ignored address bits
      foreach (unmapped[index]) begin
        reg_write(unmapped[index], 32'hFFFF_FFFF);
        expect_reg("unmapped", unmapped[index], 32'h0);
      end
      reg_write(REG_ID, 32'h0);
      reg_write(REG_STATUS, 32'hFFFF_FFFF);
      reg_write(REG_COUNTER_BASE + 12'(4 * BYTES_IN), 32'h1234_5678);
      reg_write(REG_LAT_BASE, 32'h0);
      expect_pclk_reg("ID", REG_ID, ID_VALUE);
      expect_pclk_reg("ID at 0x003", 12'h003, ID_VALUE);
      expect_pclk_reg("CTRL at 0x006", 12'h006, ctrl_value);
      expect_reg("CLEAR", REG_CLEAR, 32'h0);
      expect_reg("BYTES_IN", REG_COUNTER_BASE + 12'(4 * BYTES_IN), 32'h0);
      expect_reg("LAT_0", REG_LAT_BASE, LAT_RESET);

      for (int count = 0; count < 20; count++)
        send(workload_packet());
      wait_idle();
      check_counters("after clear");
      end_of_run();
    endtask

    // Both resets at their minimum from the start state, then the resets across a clk-domain read
    static task test_resets_min();
      logic [31:0] value;
      logic [31:0] expected_value;
      bit error;
      bit completed;
      int waits;
      longint unsigned started;
      int span;
      tb_packet packet;
      rst_n = 1'b0;
      presetn = 1'b0;
      fork
        begin
          #(CORE_RESET_MIN_NS);
          rst_n = 1'b1;
        end
        begin
          #(APB_RESET_MIN_NS);
          presetn = 1'b1;
        end
      join
      wait_core_ready();
      for (int count = 0; count < 6; count++)
        send(workload_packet());
      wait_idle();
      check_counters("after minimum resets");

      // length of one crossing
      apb_start(1'b0, REG_COUNTER_BASE, '0);
      while (apb_psel !== 1'b1)
        @(posedge clk);
      started = cycle;
      apb_finish(value, error, completed, waits);
      span = int'(cycle - started) + 2;
      note($sformatf("a clk-domain read takes about %0d clk cycles", span));

      // Both resets together go through every clk cycle of the read, each reset alone every second one.
      for (int variant = 0; variant < 3; variant++) begin
        for (int offset = 0; offset <= span; offset += (variant == 0) ? 1 : 2) begin
          if (bench_count[PACKETS_IN] == 0) begin
            send(random_packet(64 + 8 * (offset % 4)));
            wait_idle(16);
          end
          expected_value = bench_count[PACKETS_IN];
          apb_start(1'b0, REG_COUNTER_BASE + 12'(4 * PACKETS_IN), '0);
          while (apb_psel !== 1'b1)
            @(posedge clk);
          wait_clk(offset);
          #(period_ns * 0.35);
          if (variant != 2)
            rst_n = 1'b0;
          if (variant != 1)
            presetn = 1'b0;
          #(CORE_RESET_MIN_NS);
          rst_n = 1'b1;
          presetn = 1'b1;
          if (variant != 1)
            ctrl_value = CTRL_RESET;
          apb_finish(value, error, completed, waits);
          if (completed && !error && value !== expected_value)
            fail($sformatf("read cut by reset (variant %0d, cycle %0d) returned %0d without an error, expected %0d",
                           variant, offset, value, expected_value));
          if (completed && error && (variant == 2 || value !== 32'h0))
            fail($sformatf("read cut by reset (variant %0d, cycle %0d) answered an error with data %0d", variant,
                           offset, value));
          if (variant == 2) begin
            expect_reg("BYTES_IN", REG_COUNTER_BASE + 12'(4 * BYTES_IN), bench_count[BYTES_IN]);
          end else begin
            wait_core_ready();
            wait_pclk(5);
            expect_reg("BYTES_IN", REG_COUNTER_BASE + 12'(4 * BYTES_IN), 32'h0);
          end
          expect_reg("CTRL", REG_CTRL, ctrl_value);
        end
      end
      for (int count = 0; count < 6; count++)
        send(workload_packet());
      wait_idle();
      check_counters("after crossing resets");
      end_of_run();
    endtask

    static task test_stalls();
      int pattern[8] = '{50, 90, 10, 100, 70, 0, 100, 30};
      tb_packet packet;
      tb_packet copy;
      int length;
      int position;
      int unsigned skipped;
      int unsigned lost;
      power_on(40.0, 40.0);
      for (int count = 0; count < 55; count++) begin
        length = ($urandom_range(9, 0) == 0) ? $urandom_range(2600, 2049) : $urandom_range(1500, 1);
        if (count > 4 && $urandom_range(2, 0) == 0) begin
          packet = recent(24);
          packet = slice(packet, $urandom_range(3, 0), packet.length());
          if (packet.length() == 0)
            packet = random_packet(length);
        end else begin
          packet = random_packet(length);
        end
        send(packet, $urandom_range(3, 0) == 0 ? $urandom_range(4, 1) : 0, 1'b0, 0, 10);
      end
      fork
        begin
          foreach (pattern[phase]) begin
            if (pattern[phase] == 0) begin
              ready_hold = 1'b1;
              wait_clk(400);
              ready_hold = 1'b0;
            end else begin
              ready_percent = pattern[phase];
              wait_clk(1500);
            end
          end
          ready_percent = 100;
        end
      join_none
      wait_idle();
      ready_percent = 100;
      ready_hold = 1'b0;
      check_counters("stalls");

      // A repeat that arrives with gaps of four cycles, while in_start and the other inputs
      // toggle between its beats. Its last anchor lies EXT_BYTES - 2 bytes before the end, and its
      // lookup must wait for the last byte, so that the repeat leaves as tokens only.
      packet = random_packet(1200);
      packet.set_fingerprint(1200 - EXT_BYTES + 2, 32'h1);
      send(packet);
      wait_idle();
      expect_full_repeat("repeat with gaps", packet, 100, 4);

      // Short repeats whose only anchor has its lookup span end in a later beat than the window
      // that selects it. Every beat but the first follows idle cycles in which in_start is high,
      // which ingress must ignore. The lookup waits for byte p + EXT_BYTES and a forward step for
      // the packet's end, so each repeat leaves as one token and nothing is skipped or lost.
      read_counter(OPS_SKIPPED, skipped);
      read_counter(HITS_LOST, lost);
      for (int round = 0; round < 4; round++) begin
        position = $urandom_range(62, 72 - EXT_BYTES);
        length = position + $urandom_range(32, 33 - EXT_BYTES);
        packet = single_anchor_packet(length, position, planted($urandom_range(255, 0)));
        send(packet);
        wait_idle(16);
        copy = slice(packet, 0, length);
        send(copy, 0, 1'b0, 0, 100, 5 + round, 1'b1);
        wait_idle(16);
        check_single_token($sformatf("repeat with in_start high between its beats, anchor at %0d", position),
                           packet, copy, length);
      end
      check_counters("repeats with in_start between beats");
      if (counter_value[OPS_SKIPPED] != skipped || counter_value[HITS_LOST] != lost)
        fail($sformatf("repeats with in_start between beats: %0d operations skipped and %0d hits lost in a quiet system",
                       counter_value[OPS_SKIPPED] - skipped, counter_value[HITS_LOST] - lost));
      match_queue_full();
      match_queue_wrap();
      end_of_run();
    endtask

    // Repeats of eight stored packets in one packet, resolved while egress is held, so
    // that the match queue fills and each entry of its ring takes a match, whose
    // token the decoder checks. No stored packet comes twice, because the packet's own
    // anchors would then point the cache at its first copy, which no token may name.
    // The packet must leave as eight tokens for all its bytes unless anchors or hits
    // went while the chains held the slots.
    static task match_queue_full();
      tb_packet stored[8];
      tb_packet packet;
      logic [31:0] lost_before;
      logic [31:0] lost_after;
      logic [31:0] dropped_before;
      logic [31:0] dropped_after;
      for (int index = 0; index < 8; index++) begin
        stored[index] = random_packet(8 * $urandom_range(30, 20));
        send(stored[index]);
      end
      wait_idle(16);
      packet = slice(stored[0], 0, stored[0].length());
      for (int segment = 1; segment < 8; segment++)
        packet = joined(packet, slice(stored[segment], 0, stored[segment].length()));
      reg_read(REG_COUNTER_BASE + 12'(4 * HITS_LOST), lost_before);
      reg_read(REG_COUNTER_BASE + 12'(4 * ANCHORS_DROPPED), dropped_before);
      ready_hold = 1'b1;
      send(packet);
      wait_clk(800);
      ready_hold = 1'b0;
      wait_idle(16);
      reg_read(REG_COUNTER_BASE + 12'(4 * HITS_LOST), lost_after);
      reg_read(REG_COUNTER_BASE + 12'(4 * ANCHORS_DROPPED), dropped_after);
      note($sformatf("eight repeats behind a held egress: %0d tokens for %0d of %0d bytes, %0d hits lost, %0d anchors dropped",
                     last_tokens, last_token_bytes, packet.length(), lost_after - lost_before,
                     dropped_after - dropped_before));
      if (lost_after == lost_before && dropped_after == dropped_before
          && (last_tokens != 8 || last_token_bytes != packet.length()))
        fail($sformatf("eight repeats behind a held egress: %0d tokens for %0d of %0d bytes (expected 8 for all)",
                       last_tokens, last_token_bytes, packet.length()));
    endtask

    // Sixteen repeats in one packet behind a held egress. Egress takes five beats into
    // its output stage and the queue's head register holds one more, so the first six
    // tokens never enter the ring. The next seven fill every ring entry, wherever the
    // write index stands. The packet arrives with four idle cycles ahead of each beat,
    // so that the resolver keeps pace and drops no hit. The stored lengths are
    // multiples of 8, so a token one byte too long copies a byte that the packet lacks.
    static task match_queue_wrap();
      tb_packet stored[16];
      tb_packet packet;
      logic [31:0] lost_before;
      logic [31:0] lost_after;
      logic [31:0] dropped_before;
      logic [31:0] dropped_after;
      for (int index = 0; index < 16; index++) begin
        stored[index] = random_packet(8 * $urandom_range(16, 12));
        send(stored[index]);
      end
      wait_idle(16);
      packet = slice(stored[0], 0, stored[0].length());
      for (int segment = 1; segment < 16; segment++)
        packet = joined(packet, slice(stored[segment], 0, stored[segment].length()));
      reg_read(REG_COUNTER_BASE + 12'(4 * HITS_LOST), lost_before);
      reg_read(REG_COUNTER_BASE + 12'(4 * ANCHORS_DROPPED), dropped_before);
      ready_hold = 1'b1;
      send(packet, 0, 1'b0, 0, 100, 4);
      wait_clk(1500);
      ready_hold = 1'b0;
      wait_idle(16);
      reg_read(REG_COUNTER_BASE + 12'(4 * HITS_LOST), lost_after);
      reg_read(REG_COUNTER_BASE + 12'(4 * ANCHORS_DROPPED), dropped_after);
      note($sformatf("sixteen repeats behind a held egress: %0d tokens for %0d of %0d bytes, %0d hits lost, %0d anchors dropped",
                     last_tokens, last_token_bytes, packet.length(), lost_after - lost_before,
                     dropped_after - dropped_before));
      if (lost_after == lost_before && dropped_after == dropped_before
          && (last_tokens != 16 || last_token_bytes != packet.length()))
        fail($sformatf("sixteen repeats behind a held egress: %0d tokens for %0d of %0d bytes (expected 16 for all)",
                       last_tokens, last_token_bytes, packet.length()));
    endtask

    // rolling fingerprints against plain serial division
    static function void check_fingerprint_reference();
      tb_packet packet;
      logic [31:0] values[];
      byte unsigned window[32];
      int ends[4] = '{31, 32, 100, 299};
      logic [31:0] expected[4] = '{32'h0000_0001, 32'h0040_0007, 32'h9858_BBF5, 32'hF312_3499};
      for (int example = 0; example < 4; example++) begin
        for (int offset = 0; offset < 32; offset++) begin
          case (example)
            0: window[offset] = (offset == 31) ? 8'h01 : 8'h00;
            1: window[offset] = (offset == 27) ? 8'h01 : 8'h00;
            2: window[offset] = 8'(offset);
            default: window[offset] = 8'hFF;
          endcase
        end
        if (fp_direct(window) !== expected[example])
          fail($sformatf("fingerprint of example window %0d is 0x%08x, the specification gives 0x%08x", example,
                         fp_direct(window), expected[example]));
      end
      packet = random_packet(300);
      packet.fingerprints(values);
      foreach (ends[index]) begin
        for (int offset = 0; offset < 32; offset++)
          window[offset] = packet.data[ends[index] - 31 + offset];
        if (fp_direct(window) !== values[ends[index]])
          fail("rolling fingerprint reference disagrees with serial division");
      end
    endfunction

  endclass

  // Both clocks are toggled here and not from a class method. Written from a method, clk reached
  // the flops behind the clock gates only after the flops feeding them had updated.
  initial begin
    real clk_ns;
    clk_ns = 1.0;
    void'($value$plusargs("period_ns=%f", clk_ns));
    forever begin
      #(clk_ns / 2.0);
      clk = ~clk;
    end
  end

  // The APB clock keeps a fixed phase against clk that changes with the seed.
  // Its edges stay between clk edges, so the crossing order never rests on a race.
  initial begin
    int unsigned phase_seed;
    real clk_ns;
    phase_seed = 1;
    clk_ns = 1.0;
    void'($value$plusargs("seed=%d", phase_seed));
    void'($value$plusargs("period_ns=%f", clk_ns));
    #(clk_ns * ((phase_seed * 7) % 10 + 0.1 + 0.03 * ((phase_seed * 37) % 10)));
    forever begin
      pclk = ~pclk;
      #(PCLK_PERIOD_NS / 2.0);
    end
  end

  // cycle count and watchdog
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > cycle_limit && !finished) begin
      bench::fail($sformatf("watchdog: run passed its budget of %0d cycles", cycle_limit));
      bench::finish_run();
    end
  end

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      reset_edges <= reset_edges + 1;
      if (reset_edges >= 1)
        armed <= 1'b1;
    end else begin
      reset_edges <= 0;
    end
  end

  always @(negedge rst_n)
    bench::flush_on_reset();

  always @(posedge clk) begin
    if (in_valid === 1'b1 && in_ready === 1'b1) begin
      if (rst_n !== 1'b1)
        bench::fail("ingress beat taken while rst_n is low");
      else
        bench::ingress_accept(in_start, in_end, in_bytes, in_data);
      void'(send_beats.pop_front());
      progress_cycle <= cycle;
    end else if (in_valid !== 1'b1 && send_beats.size() > 0 && send_beats[0].idle) begin
      void'(send_beats.pop_front());
    end else if (in_valid === 1'b1 && rst_n === 1'b1 && rate_started) begin
      rate_stalls++;
    end

    if (armed && rst_n !== 1'b1 && in_ready !== 1'b0)
      bench::fail("in_ready is not low during core reset");
    if (armed && rst_n === 1'b1 && !egress_held_back)
      bench::ring_check();

    // With out_ready high throughout, ingress stalls only once the descriptors are
    // used up. The bench counts a packet in flight until its out_end beat, which
    // egress decides a little earlier, so two packets are allowed for that.
    if (armed && rst_n === 1'b1) begin
      if (in_ready !== 1'b0 && in_ready !== 1'b1)
        bench::fail("in_ready is unknown");
      if (in_ready === 1'b1) begin
        ready_seen = 1'b1;
      end else if (ready_seen && !egress_held_back && inflight.size() < PACKET_DESCRIPTORS - 2) begin
        if (ingress_stall_edges == 0)
          bench::fail("in_ready low although out_ready has been high since the last core reset");
        ingress_stall_edges++;
      end
    end

    if (send_beats.size() > 0 && !send_beats[0].idle) begin
      in_valid <= 1'b1;
      in_start <= send_beats[0].start;
      in_end <= send_beats[0].last;
      in_bytes <= send_beats[0].bytes;
      in_data <= send_beats[0].data | ((send_beats[0].last && send_beats[0].bytes < 4'd8) ?
                                         idle_noise << (8 * send_beats[0].bytes) : 64'h0);
    end else begin
      in_valid <= 1'b0;
      in_start <= idle_noise[0] | (send_beats.size() > 0 && send_beats[0].start);
      in_end <= idle_noise[1];
      in_bytes <= idle_noise[5:2];
      in_data <= idle_noise;
    end
    idle_noise <= next_noise(idle_noise);
  end

  always @(posedge clk) begin
    if (armed) begin
      if (rst_n === 1'b1) begin
        if (held && (out_valid !== 1'b1 || {out_start, out_end, out_token, out_bytes, out_data} !== held_beat))
          bench::fail("egress beat changed or dropped while out_ready was low");
        if (out_valid === 1'b1 && out_ready === 1'b1) begin
          bench::egress_accept(out_start, out_end, out_token, out_bytes, out_data);
          progress_cycle <= cycle;
        end else if (out_valid !== 1'b1 && out_valid !== 1'b0) begin
          bench::fail("out_valid is unknown");
        end
        held <= (out_valid === 1'b1 && out_ready !== 1'b1);
        held_beat <= {out_start, out_end, out_token, out_bytes, out_data};
      end else begin
        if (reset_edges >= 1 && out_valid !== 1'b0)
          bench::fail("out_valid is not low during core reset");
        held <= 1'b0;
      end
    end
    if (ready_hold || out_ready !== 1'b1)
      progress_cycle <= cycle;
    if (armed && rst_n === 1'b1 && out_ready !== 1'b1)
      egress_held_back = 1'b1;
    if (ready_hold)
      out_ready <= 1'b0;
    else if (ready_percent >= 100)
      out_ready <= 1'b1;
    else
      out_ready <= ($urandom_range(99, 0) < ready_percent);
  end

  always @(posedge pclk) begin
    if (presetn !== 1'b1) begin
      if (apb_reset_edges == 1 && apb_pready !== 1'b0)
        bench::fail("apb_pready is high during APB reset");
      apb_reset_edges <= apb_reset_edges + 1;
    end else begin
      apb_reset_edges <= 0;
    end
  end

  // The request and response fields are shared with the calling task, so they take blocking assignments.
  always @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      apb_psel <= 1'b0;
      apb_penable <= 1'b0;
      if (apb_state != APB_IDLE) begin
        apb_aborted = 1'b1;
        apb_done = 1'b1;
      end
      apb_state <= APB_IDLE;
    end else begin
      case (apb_state)
        APB_IDLE: begin
          if (apb_request && !apb_done) begin
            apb_psel <= 1'b1;
            apb_penable <= 1'b0;
            apb_pwrite <= apb_req_write;
            apb_paddr <= apb_req_addr;
            apb_pwdata <= apb_req_wdata;
            apb_state <= APB_SETUP;
          end
        end
        APB_SETUP: begin
          apb_penable <= 1'b1;
          apb_waits <= 0;
          apb_state <= APB_ACCESS;
        end
        default: begin
          if (apb_pready !== 1'b0 && apb_pready !== 1'b1)
            bench::fail("apb_pready is unknown in an access phase");
          if (apb_pready === 1'b1) begin
            if (apb_pslverr !== 1'b0 && apb_pslverr !== 1'b1)
              bench::fail("apb_pslverr is unknown at the end of an access");
            apb_rsp_data = apb_prdata;
            apb_rsp_error = (apb_pslverr === 1'b1);
            apb_rsp_waits = apb_waits;
            apb_psel <= 1'b0;
            apb_penable <= 1'b0;
            apb_done = 1'b1;
            apb_state <= APB_IDLE;
          end else if (apb_waits >= 400) begin
            bench::fail($sformatf("APB access to 0x%03x got no apb_pready in 400 pclk cycles", apb_paddr));
            apb_psel <= 1'b0;
            apb_penable <= 1'b0;
            apb_aborted = 1'b1;
            apb_done = 1'b1;
            apb_state <= APB_IDLE;
          end else begin
            apb_waits <= apb_waits + 1;
          end
        end
      endcase
    end
  end

  initial begin
    bench::clear_counts();
    for (int part = 0; part < 4; part++)
      decoder_write[part] = 0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("cases=%s", case_folder));
    void'($urandom(seed));
    bench::note($sformatf("test %s, seed %0d, clk period %0.3f ns, extension width %0d bytes", test_name, seed,
                          period_ns, EXT_BYTES));
    bench::check_fingerprint_reference();
    case (test_name)
      "workload": bench::test_workload();
      "repeat": bench::test_repeat();
      "short": bench::test_short();
      "long": bench::test_long();
      "equal": bench::test_equal();
      "lap": bench::test_lap();
      "core_reset": bench::test_core_reset();
      "apb_reset": bench::test_apb_reset();
      "resets_min": bench::test_resets_min();
      "stalls": bench::test_stalls();
      "epoch": bench::test_epoch();
      "partitions": bench::test_partitions();
      default: begin
        bench::fail({"unknown test '", test_name, "'"});
        bench::finish_run();
      end
    endcase
  end

endmodule
