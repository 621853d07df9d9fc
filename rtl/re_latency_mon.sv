// Least and greatest issue-to-result latency per partition.
// Every operation in op_q is stamped with a free-running cycle count, and each
// partition takes its results against those stamps in issue order, so a
// partition that returns early, late or not at all shows a different figure.
module re_latency_mon (
  input  logic        clk,
  input  logic        rst,
  input  logic        op_valid,
  input  logic [3:0]  result_valid,
  input  logic        lat_clear,
  output logic [31:0] lat_min,
  output logic [31:0] lat_max
);

  localparam int DEPTH = 8;
  localparam int INDEX_BITS = 3;

  logic [7:0]             now;
  logic [7:0]             stamp [DEPTH];
  logic [INDEX_BITS-1:0]  write_index;
  logic [INDEX_BITS-1:0]  read_index [4];
  logic [3:0]             sample_valid;
  logic [7:0]             sample [4];

  // stamps in issue order
  always_ff @(posedge clk) begin
    if (rst) begin
      now <= '0;
      write_index <= '0;
      for (int index = 0; index < DEPTH; index++)
        stamp[index] <= '0;
    end else begin
      now <= now + 1'b1;
      if (op_valid) begin
        stamp[write_index] <= now;
        write_index <= write_index + 1'b1;
      end
    end
  end

  // one sample per result
  always_ff @(posedge clk) begin
    if (rst) begin
      sample_valid <= '0;
      for (int part = 0; part < 4; part++) begin
        read_index[part] <= '0;
        sample[part] <= '0;
      end
    end else begin
      sample_valid <= result_valid;
      for (int part = 0; part < 4; part++) begin
        sample[part] <= now - stamp[read_index[part]];
        if (result_valid[part])
          read_index[part] <= read_index[part] + 1'b1;
      end
    end
  end

  // extremes since the last clear
  always_ff @(posedge clk) begin
    if (rst || lat_clear) begin
      lat_min <= '1;
      lat_max <= '0;
    end else begin
      for (int part = 0; part < 4; part++) begin
        if (sample_valid[part] && sample[part] < lat_min[8*part +: 8])
          lat_min[8*part +: 8] <= sample[part];
        if (sample_valid[part] && sample[part] > lat_max[8*part +: 8])
          lat_max[8*part +: 8] <= sample[part];
      end
    end
  end

endmodule
