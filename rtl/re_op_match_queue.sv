// Match queue to egress, eight entries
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
  localparam int INDEX_BITS = 3;
  localparam int FIELD_BITS = TAG_BITS + OFFSET_BITS + 12 + 2 + STORE_ADDR_BITS;

  logic [DEPTH-1:0]        entry_end;
  logic [FIELD_BITS-1:0]   entry [DEPTH];
  logic [FIELD_BITS-1:0]   head_entry;
  logic [INDEX_BITS-1:0]   write_index;
  logic [INDEX_BITS-1:0]   read_index;
  logic [INDEX_BITS:0]     count;
  logic                    pop;

  assign pop = mq_valid & mq_ready;

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic write;
    logic entry_clk;

    assign write = push_valid & (write_index == INDEX_BITS'(index));

    re_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (rst | write),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    logic                  end_stored;
    logic [FIELD_BITS-1:0] stored;

    always_ff @(posedge entry_clk) begin
      if (rst)
        end_stored <= 1'b0;
      else
        end_stored <= push_end;
    end

    always_ff @(posedge entry_clk)
      stored <= {push_tag, push_start, push_len, push_part, push_addr};

    assign entry_end[index] = end_stored;
    assign entry[index] = stored;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
      mq_valid <= 1'b0;
      full <= 1'b0;
    end else begin
      write_index <= write_index + INDEX_BITS'(push_valid);
      read_index <= read_index + INDEX_BITS'(pop);
      count <= count + (INDEX_BITS+1)'(push_valid) - (INDEX_BITS+1)'(pop);
      mq_valid <= (count + (INDEX_BITS+1)'(push_valid) - (INDEX_BITS+1)'(pop)) != '0;
      full <= (count + (INDEX_BITS+1)'(push_valid) - (INDEX_BITS+1)'(pop)) == (INDEX_BITS+1)'(DEPTH);
    end
  end

  // The head fields come straight from the entry mux. Only mq_valid and full are registers.
  assign head_entry = entry[read_index];
  assign mq_end = entry_end[read_index];
  assign mq_tag = head_entry[FIELD_BITS-1 -: TAG_BITS];
  assign mq_start = head_entry[12 + 2 + STORE_ADDR_BITS +: OFFSET_BITS];
  assign mq_len = head_entry[2 + STORE_ADDR_BITS +: 12];
  assign mq_part = head_entry[STORE_ADDR_BITS +: 2];
  assign mq_addr = head_entry[STORE_ADDR_BITS-1:0];

endmodule
