// Partition input registers and the relays to the far edge
module re_match_relay
  import re_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic [BC_BITS-1:0]  bc_in,
  input  logic [OP_BITS-1:0]  anc_in,
  input  logic [RES_BITS-1:0] relay_res_in,
  output logic                rst,
  output logic [BC_BITS-1:0]  bc_q,
  output logic [OP_BITS-1:0]  anc_q,
  output logic                relay_rst_n,
  output logic [RES_BITS-1:0] relay_res_q
);

  logic [BC_START-1:0]       bc_data_q;
  logic [BC_BITS-1:BC_START] bc_control_q;
  logic [OP_VALID-1:0]       anc_fields_q;
  logic                      anc_valid_q;
  logic [RES_VALID-1:0]      res_fields_q;
  logic                      res_valid_q;

  // Reset register
  // It has no reset of its own, because it is the reset of every other flop in the partition.
  always_ff @(posedge clk) begin
    rst <= ~rst_n;
  end

  assign relay_rst_n = ~rst;

  // Broadcast input register
  always_ff @(posedge clk) begin
    bc_data_q <= bc_in[BC_START-1:0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bc_control_q <= '0;
    end else begin
      bc_control_q <= bc_in[BC_BITS-1:BC_START];
    end
  end

  assign bc_q = {bc_control_q, bc_data_q};

  // Operation input register
  always_ff @(posedge clk) begin
    anc_fields_q <= anc_in[OP_VALID-1:0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      anc_valid_q <= 1'b0;
    end else begin
      anc_valid_q <= anc_in[OP_VALID];
    end
  end

  assign anc_q = {anc_valid_q, anc_fields_q};

  // Result relay from the far partition
  always_ff @(posedge clk) begin
    res_fields_q <= relay_res_in[RES_VALID-1:0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid_q <= 1'b0;
    end else begin
      res_valid_q <= relay_res_in[RES_VALID];
    end
  end

  assign relay_res_q = {res_valid_q, res_fields_q};

endmodule
