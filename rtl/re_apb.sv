// APB slave. ID, CTRL and STATUS live in the pclk domain and answer without wait
// states. CLEAR, the counters and the LAT registers are reached through a four-phase
// request and acknowledge handshake with the clk domain, and such an access ends at
// once with an error while the pclk side sees the core in reset.
module re_apb
  import re_pkg::*;
(
  input  logic        pclk,
  input  logic        prst,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        clk,
  input  logic        rst,
  input  logic        core_reset_n,
  output logic        match_enable,
  output logic        counter_clear,
  output logic [4:0]  register_index,
  input  logic [31:0] register_data
);

  localparam logic [31:0] ID_VALUE = 32'h5245_0001;

  // word addresses
  localparam logic [9:0] ADDRESS_ID = 10'h000;
  localparam logic [9:0] ADDRESS_CTRL = 10'h001;
  localparam logic [9:0] ADDRESS_CLEAR = 10'h002;
  localparam logic [9:0] ADDRESS_STATUS = 10'h003;
  localparam logic [9:0] ADDRESS_COUNTERS = 10'h004;
  localparam logic [9:0] ADDRESS_LATENCY = 10'h020;
  localparam int COUNTERS = 16;

  typedef enum logic [1:0] {
    IDLE,
    HANDSHAKE,
    RESPOND
  } state_t;

  // address decode
  logic [9:0] address;
  logic       is_counter;
  logic       is_latency;
  logic       is_clear;
  logic       is_core;
  logic [4:0] index;

  assign address = apb_paddr[11:2];
  assign is_counter = (address >= ADDRESS_COUNTERS) & (address < ADDRESS_COUNTERS + 10'(COUNTERS));
  assign is_latency = address[9:2] == ADDRESS_LATENCY[9:2];
  assign is_clear = address == ADDRESS_CLEAR;
  assign is_core = is_counter | is_latency | is_clear;
  assign index = is_latency ? 5'(COUNTERS) | 5'(address[1:0]) : 5'(address - ADDRESS_COUNTERS);

  // core reset as seen from pclk
  logic core_running_p;
  logic core_in_reset;

  re_sync u_core_reset_sync (
    .clk (pclk),
    .d   (core_reset_n),
    .q   (core_running_p)
  );

  assign core_in_reset = ~core_running_p;

  // pclk registers
  state_t      state_q;
  logic        ctrl_match_q;
  logic        ready_q;
  logic        error_q;
  logic [31:0] rdata_q;

  // handshake
  logic        request_q;
  logic        clear_q;
  logic [4:0]  index_q;
  logic        acknowledge_p;
  logic        handshake_idle;
  logic [31:0] core_data_q;

  assign handshake_idle = ~request_q & ~acknowledge_p;

  logic [31:0] local_data;

  always_comb begin
    case (address)
      ADDRESS_ID:     local_data = ID_VALUE;
      ADDRESS_CTRL:   local_data = {31'd0, ctrl_match_q};
      ADDRESS_STATUS: local_data = {31'd0, core_in_reset};
      default:        local_data = '0;
    endcase
  end

  always_ff @(posedge pclk) begin
    if (prst) begin
      state_q <= IDLE;
      ctrl_match_q <= 1'b1;
      ready_q <= 1'b0;
      error_q <= 1'b0;
      rdata_q <= '0;
    end else begin
      case (state_q)
        IDLE: begin
          if (apb_psel) begin
            if (!is_core) begin
              state_q <= RESPOND;
              ready_q <= 1'b1;
              rdata_q <= apb_pwrite ? 32'd0 : local_data;
            end else if (core_in_reset) begin
              state_q <= RESPOND;
              ready_q <= 1'b1;
              error_q <= 1'b1;
              rdata_q <= '0;
            end else if (handshake_idle) begin
              state_q <= HANDSHAKE;
            end
          end
        end
        HANDSHAKE: begin
          if (core_in_reset) begin
            state_q <= RESPOND;
            ready_q <= 1'b1;
            error_q <= 1'b1;
            rdata_q <= '0;
          end else if (acknowledge_p) begin
            state_q <= RESPOND;
            ready_q <= 1'b1;
            rdata_q <= apb_pwrite ? 32'd0 : core_data_q;
          end
        end
        default: begin
          state_q <= IDLE;
          ready_q <= 1'b0;
          error_q <= 1'b0;
          if (apb_psel & apb_penable & apb_pwrite & (address == ADDRESS_CTRL)) begin
            ctrl_match_q <= apb_pwdata[0];
          end
        end
      endcase
    end
  end

  // A request that is under way when presetn arrives runs to its end, and the command
  // stays put until then, so the clk side never sees a half-changed command. With both
  // domains in reset the request is dropped at once, which also settles it at power-up.
  logic start_request;

  assign start_request = (state_q == IDLE) & apb_psel & is_core & ~core_in_reset & handshake_idle;

  always_ff @(posedge pclk) begin
    if (prst) begin
      request_q <= request_q & ~acknowledge_p & ~core_in_reset;
      if (!request_q) begin
        clear_q <= 1'b0;
        index_q <= '0;
      end
    end else if (start_request) begin
      request_q <= 1'b1;
      clear_q <= apb_pwrite & is_clear & apb_pwdata[0];
      index_q <= index;
    end else if (request_q & acknowledge_p) begin
      request_q <= 1'b0;
    end
  end

  assign apb_pready = ready_q;
  assign apb_pslverr = error_q;
  assign apb_prdata = rdata_q;

  // handshake, clk side
  logic request_c;
  logic acknowledge_q;
  logic clear_pulse_q;

  re_sync u_request_sync (
    .clk (clk),
    .d   (request_q),
    .q   (request_c)
  );

  re_sync u_acknowledge_sync (
    .clk (pclk),
    .d   (acknowledge_q),
    .q   (acknowledge_p)
  );

  // In core reset the acknowledge follows the request without acting on it, so that a
  // request raised before the pclk side saw the reset is closed and never replayed.
  always_ff @(posedge clk) begin
    if (rst) begin
      acknowledge_q <= request_c;
      clear_pulse_q <= 1'b0;
    end else begin
      clear_pulse_q <= 1'b0;
      if (request_c & ~acknowledge_q) begin
        acknowledge_q <= 1'b1;
        clear_pulse_q <= clear_q;
      end else if (!request_c) begin
        acknowledge_q <= 1'b0;
      end
    end
  end

  // The read word is not reset. An acknowledge already on its way to pclk when the
  // core reset arrives then still carries the word it was raised for.
  always_ff @(posedge clk) begin
    if (!rst & request_c & ~acknowledge_q) begin
      core_data_q <= register_data;
    end
  end

  assign counter_clear = clear_pulse_q;
  assign register_index = index_q;

  // CTRL into clk
  re_sync u_match_sync (
    .clk (clk),
    .d   (ctrl_match_q),
    .q   (match_enable)
  );

endmodule
