`timescale 1ns / 1ps

// Scan shift through every chain of a netlist, checked against the stitching report
module scan_shift_tb;

  localparam int MAX_CHAINS = 64;
  localparam int MAX_LENGTH = 4096;
  localparam int EXTRA_CYCLES = 64;
  localparam real PERIOD_NS = 10.0;

  logic                  clk = 1'b0;
  logic [MAX_CHAINS-1:0] scan_in = '0;
  logic [MAX_CHAINS-1:0] scan_out;
  logic [MAX_CHAINS-1:0] first_qn;
  logic [MAX_CHAINS-1:0] last_qn;

  scan_shift_dut dut (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out),
    .first_qn (first_qn),
    .last_qn  (last_qn)
  );

  always #(PERIOD_NS / 2) clk = ~clk;

  logic [15:0] length [MAX_CHAINS];
  bit          stream [MAX_CHAINS][MAX_LENGTH + EXTRA_CYCLES];
  int          mismatches [MAX_CHAINS];
  int          chains;
  int          longest;
  int          cycles;

  // A chain of L flops returns its input L cycles later, inverted when L is odd,
  // because SDFH has only QN.
  function automatic logic expected_out(int chain, int cycle);
    int chain_length = length[chain];
    return stream[chain][cycle - chain_length + 1] ^ chain_length[0];
  endfunction

  function automatic void mismatch(int chain, int cycle, string what, logic seen, logic expected);
    if (mismatches[chain] == 0) begin
      $display("scan_shift: chain %0d, cycle %0d: %s is %b, expected %b", chain, cycle, what, seen, expected);
    end
    mismatches[chain]++;
  endfunction

  initial begin
    string table_file;
    int failed;

    // chain table
    if (!$value$plusargs("chain_table=%s", table_file)) begin
      $fatal(1, "scan_shift: no +chain_table=FILE");
    end
    foreach (length[chain]) begin
      length[chain] = '0;
    end
    $readmemh(table_file, length);
    chains = 0;
    longest = 0;
    foreach (length[chain]) begin
      if (length[chain] !== '0 && !$isunknown(length[chain])) begin
        chains = chain + 1;
        longest = (length[chain] > longest) ? length[chain] : longest;
      end
    end
    if (chains == 0 || longest > MAX_LENGTH) begin
      $fatal(1, "scan_shift: bad chain table %s", table_file);
    end

    // one random stream per chain
    cycles = longest + EXTRA_CYCLES;
    for (int chain = 0; chain < chains; chain++) begin
      mismatches[chain] = 0;
      for (int cycle = 0; cycle < cycles; cycle++) begin
        stream[chain][cycle] = $urandom_range(1, 0);
      end
    end

    // shift
    @(negedge clk);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < chains; chain++) begin
        scan_in[chain] = stream[chain][cycle];
      end
      @(negedge clk);

      // The first and last flops named in the report are watched too, which catches
      // chains that were swapped whole or stitched out of order.
      for (int chain = 0; chain < chains; chain++) begin
        if (first_qn[chain] !== ~stream[chain][cycle]) begin
          mismatch(chain, cycle, "first flop QN", first_qn[chain], ~stream[chain][cycle]);
        end
        if (cycle >= length[chain] - 1) begin
          if (last_qn[chain] !== expected_out(chain, cycle)) begin
            mismatch(chain, cycle, "last flop QN", last_qn[chain], expected_out(chain, cycle));
          end
          if (scan_out[chain] !== expected_out(chain, cycle)) begin
            mismatch(chain, cycle, "scan_out", scan_out[chain], expected_out(chain, cycle));
          end
        end
      end
    end

    // verdict
    failed = 0;
    for (int chain = 0; chain < chains; chain++) begin
      if (mismatches[chain] > 0) begin
        $display("scan_shift: chain %0d of %0d flops FAILED, %0d mismatches", chain, length[chain],
                 mismatches[chain]);
        failed++;
      end
    end
    if (failed > 0) begin
      $error("scan_shift: FAIL, %0d of %0d chains broken or out of order", failed, chains);
    end else begin
      $display("scan_shift: PASS, %0d chains of up to %0d flops, %0d shift cycles", chains, longest, cycles);
    end
    $finish;
  end

endmodule
