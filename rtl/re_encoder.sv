// Top level: the spine and the four partition placements, west to east
module re_encoder
  import re_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   pclk,
  input  logic                   presetn,

  input  logic                   in_valid,
  input  logic                   in_start,
  input  logic                   in_end,
  input  logic [3:0]             in_bytes,
  input  logic [63:0]            in_data,
  output logic                   in_ready,

  output logic                   out_valid,
  output logic                   out_start,
  output logic                   out_end,
  output logic                   out_token,
  output logic [3:0]             out_bytes,
  output logic [63:0]            out_data,
  input  logic                   out_ready,

  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  input  logic [11:0]            apb_paddr,
  input  logic [31:0]            apb_pwdata,
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr,

  input  logic                   scan_en,
  input  logic                   scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int SPINE_CHAIN_LSB = 4 * PART_CHAINS;

  // spine to inner partitions
  logic [BC_BITS-1:0]  bc;
  logic [OP_BITS-1:0]  anc;
  logic                part_rst_n;

  // west chain
  logic [BC_BITS-1:0]  west_bc;
  logic [OP_BITS-1:0]  west_anc;
  logic                west_rst_n;
  logic [RES_BITS-1:0] res_west_inner;
  logic [RES_BITS-1:0] res_west_outer;
  logic [RES_BITS-1:0] west_outer_res;

  // east chain
  logic [BC_BITS-1:0]  east_bc;
  logic [OP_BITS-1:0]  east_anc;
  logic                east_rst_n;
  logic [RES_BITS-1:0] res_east_inner;
  logic [RES_BITS-1:0] res_east_outer;
  logic [RES_BITS-1:0] east_outer_res;

  re_spine u_spine (
    .clk            (clk),
    .rst_n          (rst_n),
    .pclk           (pclk),
    .presetn        (presetn),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .in_valid       (in_valid),
    .in_start       (in_start),
    .in_end         (in_end),
    .in_bytes       (in_bytes),
    .in_data        (in_data),
    .in_ready       (in_ready),
    .out_valid      (out_valid),
    .out_start      (out_start),
    .out_end        (out_end),
    .out_token      (out_token),
    .out_bytes      (out_bytes),
    .out_data       (out_data),
    .out_ready      (out_ready),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .bc_out         (bc),
    .anc_out        (anc),
    .part_rst_n     (part_rst_n),
    .res_west_outer (res_west_outer),
    .res_west_inner (res_west_inner),
    .res_east_inner (res_east_inner),
    .res_east_outer (res_east_outer)
  );

  // The outer partitions' far edge drives nothing and their relay input is tied off.
  /* verilator lint_off PINCONNECTEMPTY */

  re_match u_match_west_outer (
    .clk           (clk),
    .part_id       (2'd0),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[0 * PART_CHAINS +: PART_CHAINS]),
    .scan_out      (scan_out[0 * PART_CHAINS +: PART_CHAINS]),
    .bc_in         (west_bc),
    .anc_in        (west_anc),
    .rst_n         (west_rst_n),
    .res_out       (west_outer_res),
    .relay_res_out (),
    .bc_out        (),
    .anc_out       (),
    .relay_rst_n   (),
    .relay_res_in  ('0)
  );

  re_match u_match_west_inner (
    .clk           (clk),
    .part_id       (2'd1),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[1 * PART_CHAINS +: PART_CHAINS]),
    .scan_out      (scan_out[1 * PART_CHAINS +: PART_CHAINS]),
    .bc_in         (bc),
    .anc_in        (anc),
    .rst_n         (part_rst_n),
    .res_out       (res_west_inner),
    .relay_res_out (res_west_outer),
    .bc_out        (west_bc),
    .anc_out       (west_anc),
    .relay_rst_n   (west_rst_n),
    .relay_res_in  (west_outer_res)
  );

  re_match u_match_east_inner (
    .clk           (clk),
    .part_id       (2'd2),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[2 * PART_CHAINS +: PART_CHAINS]),
    .scan_out      (scan_out[2 * PART_CHAINS +: PART_CHAINS]),
    .bc_in         (bc),
    .anc_in        (anc),
    .rst_n         (part_rst_n),
    .res_out       (res_east_inner),
    .relay_res_out (res_east_outer),
    .bc_out        (east_bc),
    .anc_out       (east_anc),
    .relay_rst_n   (east_rst_n),
    .relay_res_in  (east_outer_res)
  );

  re_match u_match_east_outer (
    .clk           (clk),
    .part_id       (2'd3),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[3 * PART_CHAINS +: PART_CHAINS]),
    .scan_out      (scan_out[3 * PART_CHAINS +: PART_CHAINS]),
    .bc_in         (east_bc),
    .anc_in        (east_anc),
    .rst_n         (east_rst_n),
    .res_out       (east_outer_res),
    .relay_res_out (),
    .bc_out        (),
    .anc_out       (),
    .relay_rst_n   (),
    .relay_res_in  ('0)
  );

  /* verilator lint_on PINCONNECTEMPTY */

  // spine chains are stitched in layout
  assign scan_out[SPINE_CHAIN_LSB +: SCAN_CHAINS - SPINE_CHAIN_LSB] = '0;

endmodule
