// Register map, fingerprint reference and packet record for the encoder testbench
package re_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_CLEAR = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_COUNTER_BASE = 12'h010;
  localparam logic [11:0] REG_LAT_BASE = 12'h080;
  localparam logic [31:0] ID_VALUE = 32'h5245_0001;
  localparam logic [31:0] CTRL_RESET = 32'h0000_0001;
  localparam logic [31:0] LAT_RESET = 32'h0000_00FF;
  localparam logic [31:0] LAT_FIXED = 32'h0000_0B0B;

  // counter index, address = REG_COUNTER_BASE + 4 * index
  localparam int PACKETS_IN = 0;
  localparam int BYTES_IN = 1;
  localparam int PACKETS_OUT = 2;
  localparam int BYTES_OUT = 3;
  localparam int ANCHORS_FOUND = 4;
  localparam int ANCHORS_ISSUED = 5;
  localparam int ANCHORS_DROPPED = 6;
  localparam int LOOKUPS = 7;
  localparam int HITS = 8;
  localparam int STALE_HITS = 9;
  localparam int CONTINUATIONS = 10;
  localparam int MATCHES = 11;
  localparam int BYTES_REPLACED = 12;
  localparam int OPS_SKIPPED = 13;
  localparam int LONG_BYTES = 14;
  localparam int HITS_LOST = 15;
  localparam int COUNTERS = 16;

  function automatic string counter_name(int index);
    case (index)
      PACKETS_IN: return "PACKETS_IN";
      BYTES_IN: return "BYTES_IN";
      PACKETS_OUT: return "PACKETS_OUT";
      BYTES_OUT: return "BYTES_OUT";
      ANCHORS_FOUND: return "ANCHORS_FOUND";
      ANCHORS_ISSUED: return "ANCHORS_ISSUED";
      ANCHORS_DROPPED: return "ANCHORS_DROPPED";
      LOOKUPS: return "LOOKUPS";
      HITS: return "HITS";
      STALE_HITS: return "STALE_HITS";
      CONTINUATIONS: return "CONTINUATIONS";
      MATCHES: return "MATCHES";
      BYTES_REPLACED: return "BYTES_REPLACED";
      OPS_SKIPPED: return "OPS_SKIPPED";
      LONG_BYTES: return "LONG_BYTES";
      HITS_LOST: return "HITS_LOST";
      default: return "UNKNOWN";
    endcase
  endfunction

  // Extension width, set at build time with RE_EXT_BYTES like the RTL's
`ifdef RE_EXT_BYTES
  localparam int EXT_BYTES = `RE_EXT_BYTES;
`else
  localparam int EXT_BYTES = 32;
`endif
  localparam int SPAN_BYTES = 2 * EXT_BYTES;

  // matching and token rules
  localparam int MATCHABLE_BYTES = 2048;
  localparam int CLOSE_DUE_BYTES = MATCHABLE_BYTES + EXT_BYTES;
  localparam int STORE_BYTES = 32768;
  localparam int HORIZON_BYTES = 1984;

  // packets in flight between ingress and the end of egress
  localparam int PACKET_DESCRIPTORS = 64;

  // Resolution time of the encoder specification: 74 cycles and 288 for each
  // alignment that needs full chains both ways, and the most that the staging
  // ring holds once the resolver hurries
  localparam int CLOSE_BOUND_CYCLES = 74 + 2 * 288;
  localparam int RING_BOUND_BYTES = 3920;
  localparam int MIN_MATCH = 32;
  localparam int WINDOW_BYTES = 32;
  localparam int WINNOW_SPAN = 32;
  localparam logic [1:0] TOKEN_COPY = 2'd0;
  localparam logic [1:0] TOKEN_RESET = 2'd1;

  // x^32 + x^22 + x^2 + x + 1 without the x^32 term
  localparam logic [31:0] FP_POLY = 32'h0040_0007;

  // serial division, one byte MSB first
  function automatic logic [31:0] fp_feed(logic [31:0] remainder, logic [7:0] value);
    logic carry;
    for (int bit_index = 7; bit_index >= 0; bit_index--) begin
      carry = remainder[31];
      remainder = {remainder[30:0], value[bit_index]};
      if (carry)
        remainder = remainder ^ FP_POLY;
    end
    return remainder;
  endfunction

  // Fingerprint of 32 bytes by plain serial division from a zero register
  function automatic logic [31:0] fp_direct(byte unsigned window[32]);
    logic [31:0] remainder = '0;
    for (int index = 0; index < WINDOW_BYTES; index++)
      remainder = fp_feed(remainder, window[index]);
    return remainder;
  endfunction

  class tb_packet;
    byte unsigned data[$];
    int beats;
    bit closed;
    int store_part;
    int store_address;

    // ingress and egress record
    int number;
    int position;
    int tokens;
    int token_bytes;
    int token_part;
    int token_address;
    int out_beats;
    longint unsigned in_last_cycle;
    longint unsigned out_last_cycle;
    tb_packet sent;

    static logic [31:0] leave_table[256];
    static bit table_ready = 1'b0;

    // Remainder of a byte shifted up by 256 bits, removed when it leaves the window
    static function void build_table();
      logic [31:0] remainder;
      for (int value = 0; value < 256; value++) begin
        remainder = fp_feed(32'h0, 8'(value));
        for (int index = 0; index < WINDOW_BYTES; index++)
          remainder = fp_feed(remainder, 8'h00);
        leave_table[value] = remainder;
      end
      table_ready = 1'b1;
    endfunction

    function new();
      beats = 0;
      closed = 1'b0;
      store_part = -1;
      store_address = -1;
      number = -1;
      position = -1;
      tokens = 0;
      token_bytes = 0;
      token_part = -1;
      token_address = -1;
      out_beats = 0;
      in_last_cycle = 0;
      out_last_cycle = 0;
    endfunction

    function int length();
      return data.size();
    endfunction

    // Rolling fingerprints of the matchable region, index = last byte of the window
    function void fingerprints(output logic [31:0] values[]);
      int region;
      logic [31:0] remainder;
      if (!table_ready)
        build_table();
      region = (data.size() < MATCHABLE_BYTES) ? data.size() : MATCHABLE_BYTES;
      values = new[region];
      remainder = '0;
      for (int index = 0; index < region; index++) begin
        remainder = fp_feed(remainder, data[index]);
        if (index >= WINDOW_BYTES)
          remainder = remainder ^ leave_table[data[index - WINDOW_BYTES]];
        values[index] = remainder;
      end
    endfunction

    // The last four bytes of a window enter its remainder unreduced, so they can set it to any value.
    // Later windows change, earlier ones keep their fingerprints.
    function void set_fingerprint(int position, logic [31:0] value);
      byte unsigned window[32];
      logic [31:0] word;
      for (int index = position - 3; index <= position; index++)
        data[index] = 8'h00;
      for (int index = 0; index < WINDOW_BYTES; index++)
        window[index] = data[position - 31 + index];
      word = fp_direct(window) ^ value;
      for (int index = 0; index < 4; index++)
        data[position - index] = word[8 * index +: 8];
    endfunction

    function int count_anchors();
      int positions[$];
      anchor_positions(positions);
      return positions.size();
    endfunction

    function void anchor_positions(output int positions[$]);
      int windows[$];
      anchor_windows(positions, windows);
    endfunction

    // Robust winnowing over 32 fingerprints, listing positions selected for the first time and
    // the window that first selected each of them
    function void anchor_windows(output int positions[$], output int windows[$]);
      logic [31:0] values[];
      int region;
      int first_q;
      int selected;
      int previous;
      int best;
      fingerprints(values);
      region = values.size();
      first_q = WINDOW_BYTES - 1 + WINNOW_SPAN - 1;
      positions.delete();
      windows.delete();
      previous = -1;
      selected = -1;
      for (int q = first_q; q < region; q++) begin
        if (q > first_q && selected >= q - (WINNOW_SPAN - 1)) begin
          if (values[q] < values[selected])
            selected = q;
        end else begin
          best = q - (WINNOW_SPAN - 1);
          for (int position = best; position <= q; position++)
            if (values[position] <= values[best])
              best = position;
          selected = best;
        end
        if (selected != previous) begin
          positions.push_back(selected);
          windows.push_back(q);
        end
        previous = selected;
      end
    endfunction
  endclass

endpackage
