`timescale 1ns / 1ps

// Four-state run of the top netlist: no control output may be unknown once reset is released
module xprop_tb;

  localparam real CLK_PERIOD_NS = 1.0;
  localparam real PCLK_PERIOD_NS = 10.0;
  localparam real RESET_NS = 40.3;
  localparam int PACKET_BEATS = 8;
  localparam int DRAIN_CYCLES = 400;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        pclk = 1'b0;
  logic        presetn = 1'b0;
  logic        in_valid = 1'b0;
  logic        in_start = 1'b0;
  logic        in_end = 1'b0;
  logic [3:0]  in_bytes = 4'd0;
  logic [63:0] in_data = '0;
  logic        in_ready;
  logic        out_valid;
  logic        out_start;
  logic        out_end;
  logic        out_token;
  logic [3:0]  out_bytes;
  logic [63:0] out_data;
  logic        out_ready = 1'b1;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [40:0] scan_out;

  re_encoder dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .in_valid    (in_valid),
    .in_start    (in_start),
    .in_end      (in_end),
    .in_bytes    (in_bytes),
    .in_data     (in_data),
    .in_ready    (in_ready),
    .out_valid   (out_valid),
    .out_start   (out_start),
    .out_end     (out_end),
    .out_token   (out_token),
    .out_bytes   (out_bytes),
    .out_data    (out_data),
    .out_ready   (out_ready),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (41'd0),
    .scan_out    (scan_out)
  );

  // memory contents, written by the run script
  xprop_memories memories ();

  always #(CLK_PERIOD_NS / 2) clk = ~clk;
  always #(PCLK_PERIOD_NS / 2) pclk = ~pclk;

  // monitor
  logic [6:0] controls;
  string      names [7] = '{"in_ready", "out_valid", "out_start", "out_end", "out_token", "apb_pready", "apb_pslverr"};
  bit         checking = 1'b0;
  int         checked = 0;
  int         unknown = 0;

  assign controls = {in_ready, out_valid, out_start, out_end, out_token, apb_pready, apb_pslverr};

  always @(negedge clk) begin
    if (checking) begin
      checked++;
      for (int index = 0; index < 7; index++) begin
        if ($isunknown(controls[6 - index])) begin
          if (unknown < 10) begin
            $display("xprop: %s is %b at %0t", names[index], controls[6 - index], $time);
          end
          unknown++;
        end
      end
    end
  end

  task automatic apb_read(input logic [11:0] address);
    @(posedge pclk);
    apb_paddr <= address;
    apb_pwrite <= 1'b0;
    apb_psel <= 1'b1;
    @(posedge pclk);
    apb_penable <= 1'b1;
    for (int wait_cycles = 0; wait_cycles < 64; wait_cycles++) begin
      @(posedge pclk);
      if (apb_pready === 1'b1) begin
        break;
      end
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  // The same packet twice, so that the second one is looked up against the first.
  task automatic send_packet(input int first_byte);
    for (int beat = 0; beat < PACKET_BEATS; beat++) begin
      @(negedge clk);
      in_valid = 1'b1;
      in_start = (beat == 0);
      in_end = (beat == PACKET_BEATS - 1);
      in_bytes = 4'd8;
      for (int lane = 0; lane < 8; lane++) begin
        in_data[8 * lane +: 8] = 8'(first_byte + 8 * beat + lane);
      end
      for (int wait_cycles = 0; wait_cycles < 400 && in_ready !== 1'b1; wait_cycles++) begin
        @(negedge clk);
      end
      @(posedge clk);
    end
    @(negedge clk);
    in_valid = 1'b0;
    in_start = 1'b0;
    in_end = 1'b0;
  endtask

  initial begin
    #(RESET_NS);
    rst_n = 1'b1;
    presetn = 1'b1;
    checking = 1'b1;

    apb_read(12'h000);
    apb_read(12'h00C);
    apb_read(12'h010);
    send_packet(8'h11);
    send_packet(8'h11);
    repeat (DRAIN_CYCLES) @(posedge clk);
    apb_read(12'h020);

    if (unknown > 0) begin
      $error("xprop: FAIL, %0d unknown control values in %0d cycles after reset", unknown, checked);
    end else begin
      $display("xprop: PASS, %0d cycles after reset with every control output known", checked);
    end
    $finish;
  end

endmodule
