// Event counters and the APB read mux of the clk domain
module re_counters
  import re_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        clear,

  input  logic        packets_in,
  input  logic [3:0]  bytes_in,
  input  logic        packets_out,
  input  logic [11:0] bytes_out,
  input  logic [3:0]  found_count,
  input  logic        lookups_issued,
  input  logic [3:0]  rate_drop_count,
  input  logic [1:0]  queue_drop,
  input  logic [2:0]  results_received,
  input  logic        hits,
  input  logic [2:0]  stale,
  input  logic        continuations_issued,
  input  logic        tokens_out,
  input  logic [11:0] bytes_replaced,
  input  logic        ops_skipped,
  input  logic [3:0]  long_bytes,
  input  logic        hits_lost,

  input  logic [31:0] latency_least,
  input  logic [31:0] latency_greatest,

  input  logic [4:0]  read_index,
  output logic [31:0] read_data
);

  localparam int COUNTERS = 16;
  localparam int PARTITIONS = 4;
  localparam int STEP_BITS = 12;

  // Increments in register order, each registered only as wide as it can be. The
  // rate drops are at most 6 a beat and the queue drops at most 3.
  localparam int STEP_WIDTH [COUNTERS] = '{1, 4, 1, 12, 4, 1, 4, 3, 1, 3, 1, 1, 12, 1, 4, 1};

  logic [STEP_BITS-1:0] step [COUNTERS];

  assign step[0] = STEP_BITS'(packets_in);
  assign step[1] = STEP_BITS'(bytes_in);
  assign step[2] = STEP_BITS'(packets_out);
  assign step[3] = bytes_out;
  assign step[4] = STEP_BITS'(found_count);
  assign step[5] = STEP_BITS'(lookups_issued);
  assign step[6] = STEP_BITS'(rate_drop_count) + STEP_BITS'(queue_drop);
  assign step[7] = STEP_BITS'(results_received);
  assign step[8] = STEP_BITS'(hits);
  assign step[9] = STEP_BITS'(stale);
  assign step[10] = STEP_BITS'(continuations_issued);
  assign step[11] = STEP_BITS'(tokens_out);
  assign step[12] = bytes_replaced;
  assign step[13] = STEP_BITS'(ops_skipped);
  assign step[14] = STEP_BITS'(long_bytes);
  assign step[15] = STEP_BITS'(hits_lost);

  logic [31:0] count [COUNTERS];

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    localparam int WIDTH = STEP_WIDTH[i];

    logic [WIDTH-1:0] step_q;
    logic [31:0]      count_q;
    logic             gclk;

    always_ff @(posedge clk) begin
      if (rst) begin
        step_q <= '0;
      end else begin
        step_q <= step[i][WIDTH-1:0];
      end
    end

    re_clock_gate u_gate (
      .clk         (clk),
      .enable      ((step_q != '0) | clear | rst),
      .test_enable (scan_en),
      .gclk        (gclk)
    );

    always_ff @(posedge gclk) begin
      if (rst | clear) begin
        count_q <= '0;
      end else begin
        count_q <= count_q + 32'(step_q);
      end
    end

    assign count[i] = count_q;
  end

  // read mux
  always_comb begin
    read_data = '0;
    if (read_index < 5'(COUNTERS)) begin
      read_data = count[read_index[3:0]];
    end else if (read_index < 5'(COUNTERS + PARTITIONS)) begin
      read_data[7:0] = latency_least[8 * read_index[1:0] +: 8];
      read_data[15:8] = latency_greatest[8 * read_index[1:0] +: 8];
    end
  end

endmodule
