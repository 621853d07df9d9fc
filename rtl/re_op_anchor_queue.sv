// Sixteen-entry anchor queue in front of the issue register
module re_op_anchor_queue
  import re_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         scan_en,
  input  logic                         match_enable,

  input  logic [1:0]                   anchor_valid,
  input  logic [2*OFFSET_BITS-1:0]     anchor_offset,
  input  logic [2*TAG_BITS-1:0]        anchor_tag,
  input  logic [63:0]                  anchor_fp,

  output logic [1:0][TAG_BITS-1:0]     start_tag,
  input  logic [1:0][STREAM_BITS-1:0]  start_pos,

  output logic                         nearly_full,
  output logic                         head_valid,
  output logic [TAG_BITS-1:0]          head_tag,
  output logic [OFFSET_BITS-1:0]       head_offset,
  output logic [23:0]                  head_key,
  output logic [STREAM_BITS-1:0]       head_span_pos,
  input  logic                         pop,

  output logic [1:0]                   queue_drop
);

  localparam int DEPTH = 16;
  localparam int INDEX_BITS = 4;
  localparam int ENTRY_BITS = TAG_BITS + OFFSET_BITS + 24 + STREAM_BITS;
  localparam logic [STREAM_BITS-1:0] WINDOW_BACK = STREAM_BITS'(WINDOW_BYTES - 1);

  logic [1:0]                    new_valid;
  logic [1:0][ENTRY_BITS-1:0]    new_entry;
  logic [ENTRY_BITS-1:0]         entry [DEPTH];
  logic [ENTRY_BITS-1:0]         head_entry;
  logic [INDEX_BITS-1:0]         write_index;
  logic [INDEX_BITS-1:0]         read_index;
  logic [INDEX_BITS:0]           count;

  logic                          first_valid;
  logic                          second_valid;
  logic [ENTRY_BITS-1:0]         first_entry;
  logic [INDEX_BITS:0]           free;
  logic                          push_first;
  logic                          push_second;
  logic [INDEX_BITS-1:0]         second_index;

  // anchors are dropped here while matching is off
  for (genvar i = 0; i < 2; i++) begin : g_anchor
    assign start_tag[i] = anchor_tag[TAG_BITS*i +: TAG_BITS];
  end

  always_ff @(posedge clk) begin
    if (rst)
      new_valid <= '0;
    else
      new_valid <= anchor_valid & {2{match_enable}};
  end

  // tag, offset, cache bits and span start position
  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++)
      new_entry[i] <= {anchor_tag[TAG_BITS*i +: TAG_BITS],
                       anchor_offset[OFFSET_BITS*i +: OFFSET_BITS],
                       anchor_fp[32*i +: 24],
                       start_pos[i] + {5'd0, anchor_offset[OFFSET_BITS*i +: OFFSET_BITS]} - WINDOW_BACK};
  end

  // push in position order, drop what does not fit
  assign first_valid = new_valid[0] | new_valid[1];
  assign second_valid = new_valid[0] & new_valid[1];
  assign first_entry = new_valid[0] ? new_entry[0] : new_entry[1];
  assign free = (INDEX_BITS+1)'(DEPTH) - count;
  assign push_first = first_valid & (free != '0);
  assign push_second = second_valid & (free > (INDEX_BITS+1)'(1));
  assign second_index = write_index + 1'b1;

  always_ff @(posedge clk) begin
    if (rst)
      queue_drop <= '0;
    else
      queue_drop <= {1'b0, first_valid & !push_first} + {1'b0, second_valid & !push_second};
  end

  // Even and odd entries each take one shared write bus, because the second
  // anchor of a pair always lands next to the first.
  logic [1:0][ENTRY_BITS-1:0]    bank_entry;

  assign bank_entry[0] = write_index[0] ? new_entry[1] : first_entry;
  assign bank_entry[1] = write_index[0] ? first_entry : new_entry[1];

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic write_first;
    logic write_second;
    logic entry_clk;

    assign write_first = push_first & (write_index == INDEX_BITS'(index));
    assign write_second = push_second & (second_index == INDEX_BITS'(index));

    re_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (write_first | write_second),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    logic [ENTRY_BITS-1:0] stored;

    always_ff @(posedge entry_clk)
      stored <= bank_entry[index % 2];

    assign entry[index] = stored;
  end

  // pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
    end else begin
      write_index <= write_index + INDEX_BITS'(push_first) + INDEX_BITS'(push_second);
      read_index <= read_index + INDEX_BITS'(pop);
      count <= count + (INDEX_BITS+1)'(push_first) + (INDEX_BITS+1)'(push_second) - (INDEX_BITS+1)'(pop);
    end
  end

  // head
  assign head_entry = entry[read_index];
  assign head_valid = count != '0;
  assign nearly_full = count >= (INDEX_BITS+1)'(DEPTH - 1);
  assign head_tag = head_entry[ENTRY_BITS-1 -: TAG_BITS];
  assign head_offset = head_entry[STREAM_BITS + 24 +: OFFSET_BITS];
  assign head_key = head_entry[STREAM_BITS +: 24];
  assign head_span_pos = head_entry[STREAM_BITS-1:0];

endmodule
