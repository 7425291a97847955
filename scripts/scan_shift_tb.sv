`timescale 1ns/1ps

module scan_shift_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 8'h00;
  wire ld_ready;
  wire res_valid;
  wire res_first;
  wire [63:0] res_data;
  wire [7:0] scan_out;

  simtile dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .ld_valid(1'b0),
    .ld_first(1'b0),
    .ld_data(64'h0),
    .ld_ready(ld_ready),
    .res_valid(res_valid),
    .res_first(res_first),
    .res_data(res_data),
    .res_ready(1'b1),
    .scan_out(scan_out)
  );

  always #5 clk = ~clk;

`include "scan_chains.svh"

  localparam int SHIFTS = MAX_LENGTH + 64;

  bit [SHIFTS-1:0] pattern [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int probes [CHAINS];
  int probe_errors [CHAINS];

  task automatic check_flop(input int chain, input int position, input bit polarity, input string name,
                            input logic state_n, input int shifts);
    logic expected_n;
    expected_n = ~(pattern[chain][shifts - 1 - position] ^ polarity);
    probes[chain]++;
    if (state_n !== expected_n) begin
      probe_errors[chain]++;
      $display("FAIL chain %0d position %0d %s: QN %b after %0d shifts, expected %b", chain, position, name, state_n,
               shifts, expected_n);
    end
  endtask

  logic [15:0] state;
  int length;
  bit expected;
  bit passed;
  int failed_chains;

  initial begin
    // one maximal-length sequence per chain, from different seeds
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 16'hACE1 ^ (16'h1111 * (chain + 1));
      for (int bit_index = 0; bit_index < SHIFTS; bit_index++) begin
        pattern[chain][bit_index] = state[0];
        state = state[0] ? (state >> 1) ^ 16'hB400 : state >> 1;
      end
    end

    // reset in the functional mode, then shift
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    scan_en = 1'b1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = pattern[chain][0];
    end

    // scan_out in the cycle after shift edge n holds the bit applied before edge n - LENGTH + 1
    for (int shift = 1; shift <= SHIFTS; shift++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        length = chain_length(chain);
        if (shift >= length && shift - length < SHIFTS) begin
          expected = pattern[chain][shift - length] ^ scan_out_polarity(chain);
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 5) begin
              $display("FAIL chain %0d: scan_out %b after %0d shifts, expected %b", chain, scan_out[chain], shift,
                       expected);
            end
          end
        end
        if (shift < SHIFTS) begin
          scan_in[chain] = pattern[chain][shift];
        end
      end
      check_probes(shift);
    end

    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      passed = compared[chain] > 0 && mismatches[chain] == 0 && probes[chain] > 0 && probe_errors[chain] == 0;
      if (!passed) begin
        failed_chains++;
      end
      $display("chain %0d: length %0d, %0d of %0d scan_out bits wrong, %0d of %0d flops wrong: %s", chain,
               chain_length(chain), mismatches[chain], compared[chain], probe_errors[chain], probes[chain],
               passed ? "PASS" : "FAIL");
    end
    if (failed_chains == 0) begin
      $display("SCAN PASS: %0d chains, %0d shifts", CHAINS, SHIFTS);
    end else begin
      $display("SCAN FAIL: %0d of %0d chains", failed_chains, CHAINS);
    end
    $finish;
  end

endmodule
