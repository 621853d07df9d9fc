// Shared sizes and bus field positions
package re_pkg;

  // Sizing parameter, 16 to 32, set at build time with RE_EXT_BYTES (16 in the
  // design files). Every build names it, so that no build runs at another width
  // than its bench: without the macro the next line names an undefined macro and
  // the compile stops.
`ifndef RE_EXT_BYTES
  `RE_EXT_BYTES_is_not_defined__build_with_RE_EXT_BYTES_set_to_the_extension_width
`endif
  localparam int EXT_BYTES = `RE_EXT_BYTES;
  localparam int SPAN_BYTES = 2 * EXT_BYTES;

  // fingerprint polynomial x^32 + x^22 + x^2 + x + 1, without the x^32 term
  localparam logic [31:0] FP_POLY = 32'h0040_0007;
  localparam int WINDOW_BYTES = 32;
  localparam int WINNOW_SPAN = 32;
  localparam int MIN_MATCH = 32;
  localparam int MATCHABLE_BYTES = 2048;
  // Operations and compares reach back at most this far, two 32-byte copy rows
  // short of the 2048-byte copies, whatever the extension width.
  localparam int HORIZON_BYTES = 1984;

  // packets in flight
  localparam int TAG_BITS = 6;
  localparam int PACKET_SLOTS = 1 << TAG_BITS;
  localparam int OFFSET_BITS = 11;
  localparam int STREAM_BITS = 16;

  // store ring
  localparam int STORE_ADDR_BITS = 15;
  localparam int STORE_ABS_BITS = 18;
  localparam int STORE_BYTES = 1 << STORE_ADDR_BITS;

  // scan chains
  localparam int PART_CHAINS = 8;
  localparam int SPINE_CLK_CHAINS = 8;
  localparam int SPINE_PCLK_CHAINS = 1;
  localparam int SCAN_CHAINS = 4 * PART_CHAINS + SPINE_CLK_CHAINS + SPINE_PCLK_CHAINS;

  // broadcast bus
  localparam int BC_BITS = 72;
  localparam int BC_DATA_LSB = 0;
  localparam int BC_BYTES_LSB = 64;
  localparam int BC_START = 68;
  localparam int BC_END = 69;
  localparam int BC_VALID = 70;
  localparam int BC_SLOT = 71;

  // operation bus
  localparam int OP_BITS = 45;
  localparam int OP_VALID = 44;
  localparam int OP_KIND = 43;
  localparam int OP_TAG_LSB = 37;
  localparam int OP_OFFSET_LSB = 26;
  localparam int OP_PAYLOAD_BITS = 26;
  localparam int OP_SET_LSB = 16;
  localparam int OP_PTAG_LSB = 0;
  localparam int OP_PART_LSB = 24;
  localparam int OP_DIR = 23;
  localparam int OP_PTR_LSB = 8;
  localparam logic OP_LOOKUP = 1'b0;
  localparam logic OP_CONTINUE = 1'b1;

  // result bus
  localparam int RES_BITS = 48;
  localparam int RES_VALID = 47;
  localparam int RES_HIT = 46;
  localparam int RES_STALE = 45;
  localparam int RES_PTR_LSB = 30;
  localparam int RES_BACK_LSB = 23;
  localparam int RES_FWD_LSB = 16;
  localparam int RES_TAG_LSB = 11;
  localparam int RES_TAG_BITS = 5;
  localparam int RES_OFFSET_LSB = 0;
  localparam int COUNT_BITS = 7;

  // partition pipeline, anc_in to res_out
  localparam int PART_LATENCY = 8;
  // spine issue register to spine result register
  localparam int OP_LATENCY = 11;

  // token beat fields
  localparam int TOKEN_ADDR_LSB = 0;
  localparam int TOKEN_PART_LSB = 15;
  localparam int TOKEN_LEN_LSB = 17;
  localparam int TOKEN_LEN_BITS = 12;
  localparam int TOKEN_KIND_LSB = 62;
  localparam logic [1:0] TOKEN_COPY = 2'd0;
  localparam logic [1:0] TOKEN_RESET = 2'd1;

endpackage
