// Spine logic between the ports and the partition buses
module re_spine
  import re_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                pclk,
  input  logic                presetn,
  input  logic                scan_en,
  input  logic                scan_mode,

  input  logic                in_valid,
  input  logic                in_start,
  input  logic                in_end,
  input  logic [3:0]          in_bytes,
  input  logic [63:0]         in_data,
  output logic                in_ready,

  output logic                out_valid,
  output logic                out_start,
  output logic                out_end,
  output logic                out_token,
  output logic [3:0]          out_bytes,
  output logic [63:0]         out_data,
  input  logic                out_ready,

  input  logic                apb_psel,
  input  logic                apb_penable,
  input  logic                apb_pwrite,
  input  logic [11:0]         apb_paddr,
  input  logic [31:0]         apb_pwdata,
  output logic [31:0]         apb_prdata,
  output logic                apb_pready,
  output logic                apb_pslverr,

  output logic [BC_BITS-1:0]  bc_out,
  output logic [OP_BITS-1:0]  anc_out,
  output logic                part_rst_n,
  input  logic [RES_BITS-1:0] res_west_outer,
  input  logic [RES_BITS-1:0] res_west_inner,
  input  logic [RES_BITS-1:0] res_east_inner,
  input  logic [RES_BITS-1:0] res_east_outer
);

  // Clock gates open while shifting and in every scan mode capture.
  logic test_enable;

  assign test_enable = scan_en | scan_mode;

  // resets
  logic core_reset_n;
  logic apb_reset_n;
  logic rst;
  logic prst;

  re_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (core_reset_n)
  );

  re_reset_sync u_apb_reset_sync (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .rst_n_out (apb_reset_n)
  );

  assign rst = ~core_reset_n;
  assign prst = ~apb_reset_n;

  // slot and partition reset
  logic slot_q;
  logic part_rst_n_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_q <= 1'b0;
    end else begin
      slot_q <= ~slot_q;
    end
  end

  always_ff @(posedge clk) begin
    part_rst_n_q <= ~rst;
  end

  assign part_rst_n = part_rst_n_q;

  // beat stream
  logic                   beat_valid;
  logic                   beat_start;
  logic                   beat_end;
  logic [3:0]             beat_bytes;
  logic [63:0]            beat_data;
  logic [TAG_BITS-1:0]    beat_tag;
  logic [OFFSET_BITS-1:0] beat_offset;
  logic                   beat_beyond;
  logic [STREAM_BITS-1:0] beat_pos;
  logic                   close_valid;
  logic [TAG_BITS-1:0]    close_tag;
  logic [15:0]            close_len;
  logic [12:0]            close_end;

  // flow control from egress
  logic [STREAM_BITS-1:0] egress_row;
  logic                   packet_done;
  logic                   ring_pressed;
  logic                   ingress_ready;

  // counter increments
  logic        packets_in;
  logic [3:0]  bytes_in;
  logic [3:0]  long_bytes;
  logic        packets_out;
  logic [11:0] bytes_out;
  logic        tokens_out;
  logic [11:0] bytes_replaced;
  logic [3:0]  found_count;
  logic [3:0]  rate_drop_count;
  logic [1:0]  queue_drop;
  logic        lookups_issued;
  logic [2:0]  results_received;
  logic        hits;
  logic [2:0]  stale;
  logic        continuations_issued;
  logic        ops_skipped;
  logic        hits_lost;
  logic [31:0] lat_min;
  logic [31:0] lat_max;

  // control from APB
  logic        match_enable;
  logic        counter_clear;
  logic [4:0]  register_index;
  logic [31:0] register_data;

  re_ingress u_ingress (
    .clk         (clk),
    .rst         (rst),
    .in_valid    (in_valid),
    .in_start    (in_start),
    .in_end      (in_end),
    .in_bytes    (in_bytes),
    .in_data     (in_data),
    .in_ready    (ingress_ready),
    .ring_pressed (ring_pressed),
    .egress_row  (egress_row),
    .packet_done (packet_done),
    .beat_valid  (beat_valid),
    .beat_start  (beat_start),
    .beat_end    (beat_end),
    .beat_bytes  (beat_bytes),
    .beat_data   (beat_data),
    .beat_tag    (beat_tag),
    .beat_offset (beat_offset),
    .beat_beyond (beat_beyond),
    .beat_pos    (beat_pos),
    .close_valid (close_valid),
    .close_tag   (close_tag),
    .close_len   (close_len),
    .close_end   (close_end),
    .packets_in  (packets_in),
    .bytes_in    (bytes_in),
    .long_bytes  (long_bytes)
  );

  // A second synchronizer drops in_ready at once when rst_n falls, ahead of the first
  // edge, so that a beat offered while the reset arrives is never taken. It is kept apart
  // from the core reset tree so that in_ready meets its output budget. Should the two
  // release a cycle apart, ingress_ready is still low then.
  logic ready_reset_n;

  re_reset_sync u_ready_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (ready_reset_n)
  );

  assign in_ready = ingress_ready & ready_reset_n;

  // broadcast register
  logic                   bc_valid_q;
  logic                   bc_start_q;
  logic                   bc_end_q;
  logic [3:0]             bc_bytes_q;
  logic [63:0]            bc_data_q;
  logic                   bc_gclk;

  re_clock_gate u_bc_gate (
    .clk         (clk),
    .enable      (beat_valid | rst),
    .test_enable (test_enable),
    .gclk        (bc_gclk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      bc_valid_q <= 1'b0;
    end else begin
      bc_valid_q <= beat_valid;
    end
  end

  always_ff @(posedge bc_gclk) begin
    if (rst) begin
      bc_start_q <= 1'b0;
      bc_end_q <= 1'b0;
      bc_bytes_q <= '0;
      bc_data_q <= '0;
    end else begin
      bc_start_q <= beat_start;
      bc_end_q <= beat_end;
      bc_bytes_q <= beat_bytes;
      bc_data_q <= beat_data;
    end
  end

  always_comb begin
    bc_out = '0;
    bc_out[BC_DATA_LSB +: 64] = bc_data_q;
    bc_out[BC_BYTES_LSB +: 4] = bc_bytes_q;
    bc_out[BC_START] = bc_start_q;
    bc_out[BC_END] = bc_end_q;
    bc_out[BC_VALID] = bc_valid_q;
    bc_out[BC_SLOT] = slot_q;
  end

  // fingerprint and winnowing
  logic [63:0]               next_leaving;
  logic [1:0]                anchor_valid;
  logic [2*OFFSET_BITS-1:0]  anchor_offset;
  logic [2*TAG_BITS-1:0]     anchor_tag;
  logic [63:0]               anchor_fp;

  re_fingerprint u_fingerprint (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (test_enable),
    .beat_valid      (beat_valid),
    .beat_start      (beat_start),
    .beat_bytes      (beat_bytes),
    .beat_data       (beat_data),
    .beat_tag        (beat_tag),
    .beat_offset     (beat_offset),
    .beat_beyond     (beat_beyond),
    .next_leaving    (next_leaving),
    .anchor_valid    (anchor_valid),
    .anchor_offset   (anchor_offset),
    .anchor_tag      (anchor_tag),
    .anchor_fp       (anchor_fp),
    .found_count     (found_count),
    .rate_drop_count (rate_drop_count)
  );

  // issue, results and resolution
  logic                   mq_valid;
  logic                   mq_ready;
  logic                   mq_end;
  logic [TAG_BITS-1:0]    mq_tag;
  logic [OFFSET_BITS-1:0] mq_start;
  logic [11:0]            mq_len;
  logic [1:0]             mq_part;
  logic [14:0]            mq_addr;
  logic [TAG_BITS-1:0]    region_tag;
  logic [OFFSET_BITS-1:0] region_end;

  re_operations u_operations (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (test_enable),
    .match_enable         (match_enable),
    .slot_q               (slot_q),
    .ring_pressed         (ring_pressed),
    .beat_valid           (beat_valid),
    .beat_start           (beat_start),
    .beat_end             (beat_end),
    .beat_bytes           (beat_bytes),
    .beat_tag             (beat_tag),
    .beat_offset          (beat_offset),
    .beat_beyond          (beat_beyond),
    .beat_pos             (beat_pos),
    .close_valid          (close_valid),
    .close_tag            (close_tag),
    .close_len            (close_len),
    .anchor_valid         (anchor_valid),
    .anchor_offset        (anchor_offset),
    .anchor_tag           (anchor_tag),
    .anchor_fp            (anchor_fp),
    .op_out               (anc_out),
    .region_tag           (region_tag),
    .region_end           (region_end),
    .res_west_outer       (res_west_outer),
    .res_west_inner       (res_west_inner),
    .res_east_inner       (res_east_inner),
    .res_east_outer       (res_east_outer),
    .mq_valid             (mq_valid),
    .mq_ready             (mq_ready),
    .mq_end               (mq_end),
    .mq_tag               (mq_tag),
    .mq_start             (mq_start),
    .mq_len               (mq_len),
    .mq_part              (mq_part),
    .mq_addr              (mq_addr),
    .queue_drop           (queue_drop),
    .lookups_issued       (lookups_issued),
    .results_received     (results_received),
    .hits                 (hits),
    .stale                (stale),
    .continuations_issued (continuations_issued),
    .ops_skipped          (ops_skipped),
    .hits_lost            (hits_lost),
    .lat_clear            (counter_clear),
    .lat_min              (lat_min),
    .lat_max              (lat_max)
  );

  // staging ring
  logic                   read_valid;
  logic [6:0]             read_row;
  logic [255:0]           read_data;
  logic [1:0]             write_busy;
  logic [12:0]            stored_word;
  logic [TAG_BITS-1:0]    egress_tag;
  logic                   head_closed;
  logic [STREAM_BITS-1:0] head_end;
  logic                   next_closed;
  logic [STREAM_BITS-1:0] next_end;
  logic [STREAM_BITS-1:0] received_end;

  re_staging u_staging (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (test_enable),
    .beat_valid   (beat_valid),
    .beat_start   (beat_start),
    .beat_end     (beat_end),
    .beat_bytes   (beat_bytes),
    .beat_data    (beat_data),
    .beat_tag     (beat_tag),
    .beat_pos     (beat_pos),
    .close_valid  (close_valid),
    .close_tag    (close_tag),
    .close_end    (close_end),
    .next_leaving (next_leaving),
    .region_tag   (region_tag),
    .region_end   (region_end),
    .read_valid   (read_valid),
    .read_row     (read_row),
    .read_data    (read_data),
    .write_busy   (write_busy),
    .stored_word  (stored_word),
    .egress_tag   (egress_tag),
    .head_closed  (head_closed),
    .head_end     (head_end),
    .next_closed  (next_closed),
    .next_end     (next_end),
    .received_end (received_end)
  );

  re_egress u_egress (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (test_enable),
    .mq_valid       (mq_valid),
    .mq_ready       (mq_ready),
    .mq_end         (mq_end),
    .mq_tag         (mq_tag),
    .mq_start       (mq_start),
    .mq_len         (mq_len),
    .mq_part        (mq_part),
    .mq_addr        (mq_addr),
    .read_valid     (read_valid),
    .read_row       (read_row),
    .read_data      (read_data),
    .write_busy     (write_busy),
    .stored_word    (stored_word),
    .egress_tag     (egress_tag),
    .head_closed    (head_closed),
    .head_end       (head_end),
    .next_closed    (next_closed),
    .next_end       (next_end),
    .received_end   (received_end),
    .egress_row     (egress_row),
    .packet_done    (packet_done),
    .out_valid      (out_valid),
    .out_start      (out_start),
    .out_end        (out_end),
    .out_token      (out_token),
    .out_bytes      (out_bytes),
    .out_data       (out_data),
    .out_ready      (out_ready),
    .packets_out    (packets_out),
    .bytes_out      (bytes_out),
    .tokens_out        (tokens_out),
    .bytes_replaced (bytes_replaced)
  );

  // counters and APB
  re_counters u_counters (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (test_enable),
    .clear                (counter_clear),
    .packets_in           (packets_in),
    .bytes_in             (bytes_in),
    .packets_out          (packets_out),
    .bytes_out            (bytes_out),
    .found_count          (found_count),
    .lookups_issued       (lookups_issued),
    .rate_drop_count      (rate_drop_count),
    .queue_drop           (queue_drop),
    .results_received     (results_received),
    .hits                 (hits),
    .stale                (stale),
    .continuations_issued (continuations_issued),
    .tokens_out              (tokens_out),
    .bytes_replaced       (bytes_replaced),
    .ops_skipped          (ops_skipped),
    .long_bytes           (long_bytes),
    .hits_lost            (hits_lost),
    .latency_least        (lat_min),
    .latency_greatest     (lat_max),
    .read_index           (register_index),
    .read_data            (register_data)
  );

  re_apb u_apb (
    .pclk           (pclk),
    .prst           (prst),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .clk            (clk),
    .rst            (rst),
    .core_reset_n   (core_reset_n),
    .match_enable   (match_enable),
    .counter_clear  (counter_clear),
    .register_index (register_index),
    .register_data  (register_data)
  );

endmodule
