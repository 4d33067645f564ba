`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int PATTERN_BITS = 128;
  localparam int MAX_LENGTH = 100000;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic scan_enable = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  always #0.5 clk = !clk;

  // functional inputs stay unconnected, so that they are unknown during shift
  `DUT_TOP dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_enable(scan_enable),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // length and inversion parity of each chain, from the chain file
  int chain_info [2 * CHAINS];
  int length [CHAINS];
  logic parity [CHAINS];
  logic [PATTERN_BITS-1:0] pattern [CHAINS];
  int compared [CHAINS];
  int mismatched [CHAINS];

  initial begin
    string info_file;
    logic [31:0] state;
    int longest = 0;
    int passing = 0;

    if (!$value$plusargs("chains=%s", info_file)) begin
      $display("scan_shift: no +chains file");
      $finish;
    end
    for (int index = 0; index < 2 * CHAINS; index++)
      chain_info[index] = -1;
    $readmemh(info_file, chain_info);

    // a different pseudo-random pattern per chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = chain_info[2 * chain];
      parity[chain] = chain_info[2 * chain + 1][0];
      if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $display("scan_shift: chain %0d has no valid length in %s", chain, info_file);
        $finish;
      end
      longest = length[chain] > longest ? length[chain] : longest;
      state = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
      for (int bit_index = 0; bit_index < PATTERN_BITS; bit_index++) begin
        state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
        pattern[chain][bit_index] = state[0];
      end
      compared[chain] = 0;
      mismatched[chain] = 0;
    end

    // drive bit k in shift cycle k, expect it at scan_out in cycle k + length
    for (int cycle = 0; cycle < longest + PATTERN_BITS; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = cycle < PATTERN_BITS ? pattern[chain][cycle] : 1'b0;
        if (cycle >= length[chain] && cycle - length[chain] < PATTERN_BITS) begin
          compared[chain]++;
          if (scan_out[chain] !== (pattern[chain][cycle - length[chain]] ^ parity[chain])) begin
            if (mismatched[chain] < 4)
              $display("scan_shift: chain %0d bit %0d: scan_out is %b, expected %b", chain,
                       cycle - length[chain], scan_out[chain],
                       pattern[chain][cycle - length[chain]] ^ parity[chain]);
            mismatched[chain]++;
          end
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (compared[chain] == PATTERN_BITS && mismatched[chain] == 0)
        passing++;
      $display("scan_shift: chain %0d length %0d parity %0d: %0d of %0d bits returned", chain,
               length[chain], parity[chain], compared[chain] - mismatched[chain], PATTERN_BITS);
    end
    $display("FIGURE scan_chains_passing %0d", passing);
    if (passing == CHAINS)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL");
    $finish;
  end

endmodule
