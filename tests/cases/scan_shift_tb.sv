`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int PATTERN_BITS = 128;
  localparam int MAX_LENGTH = 100000;
  localparam int WINDOW = 32;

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

  // FLOPS, flop_qn and sample_flops, in chain file order
  `include "scan_flops.svh"

  // chain, position and inversion parity of each flop, from the chain file
  int flop_info [3 * FLOPS];
  int offset [CHAINS];
  logic stream [FLOPS + MAX_LENGTH + WINDOW];
  logic [WINDOW-1:0] seen [FLOPS];
  logic [WINDOW-1:0] expected [FLOPS];

  initial begin
    string info_file;
    string flops_file;
    logic [31:0] state;
    int longest = 0;
    int passing = 0;
    int in_order;
    int reported;

    if (!$value$plusargs("chains=%s", info_file) || !$value$plusargs("flops=%s", flops_file)) begin
      $display("scan_shift: no +chains or +flops file");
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

    // flop places from the chain file
    for (int index = 0; index < 3 * FLOPS; index++)
      flop_info[index] = -1;
    $readmemh(flops_file, flop_info);
    for (int chain = 0; chain < CHAINS; chain++)
      offset[chain] = chain == 0 ? 0 : offset[chain - 1] + length[chain - 1];
    if (offset[CHAINS - 1] + length[CHAINS - 1] != FLOPS) begin
      $display("scan_shift: the chains hold %0d flops, %s lists %0d", offset[CHAINS - 1] + length[CHAINS - 1],
               flops_file, FLOPS);
      $finish;
    end
    for (int flop = 0; flop < FLOPS; flop++) begin
      if (flop_info[3 * flop] < 0 || flop_info[3 * flop] >= CHAINS
          || flop_info[3 * flop + 1] != flop - offset[flop_info[3 * flop]]
          || flop_info[3 * flop + 2] < 0 || flop_info[3 * flop + 2] > 1) begin
        $display("scan_shift: flop %0d has no valid place in %s", flop, flops_file);
        $finish;
      end
    end

    // Every chain shifts the same PRBS31 stream, delayed as if the chains were
    // one in file order. After a full load, the next 32 states of each flop are
    // a window of the stream that no other place gives, inverted or not, and
    // that is never constant.
    state = 32'h7fff_ffff;
    foreach (stream[index]) begin
      state[30:0] = {state[29:0], state[30] ^ state[27]};
      stream[index] = state[0];
    end
    for (int flop = 0; flop < FLOPS; flop++)
      for (int cycle = 0; cycle < WINDOW; cycle++)
        expected[flop][cycle] = !(stream[longest - 1 + cycle + FLOPS - flop] ^ flop_info[3 * flop + 2]);
    for (int cycle = 0; cycle < longest + WINDOW; cycle++) begin
      @(negedge clk);
      if (cycle >= longest) begin
        sample_flops();
        foreach (flop_qn[flop])
          seen[flop][cycle - longest] = flop_qn[flop];
      end
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = stream[cycle + FLOPS - offset[chain]];
    end

    // each flop against its window, and the place whose window it holds
    in_order = 0;
    reported = 0;
    for (int flop = 0; flop < FLOPS; flop++) begin
      if (seen[flop] === expected[flop]) begin
        in_order++;
      end else if (reported < 8) begin
        reported++;
        $display("scan_shift: chain %0d flop %0d: QN window %h, expected %h", flop_info[3 * flop],
                 flop_info[3 * flop + 1], seen[flop], expected[flop]);
        for (int place = 0; place < FLOPS; place++)
          if (seen[flop] === expected[place])
            $display("scan_shift: chain %0d flop %0d: found at chain %0d flop %0d", flop_info[3 * flop],
                     flop_info[3 * flop + 1], flop_info[3 * place], flop_info[3 * place + 1]);
          else if (seen[flop] === ~expected[place])
            $display("scan_shift: chain %0d flop %0d: found at chain %0d flop %0d, other inversion parity",
                     flop_info[3 * flop], flop_info[3 * flop + 1], flop_info[3 * place], flop_info[3 * place + 1]);
      end
    end
    $display("scan_shift: %0d of %0d flops in chain file order", in_order, FLOPS);
    $display("FIGURE scan_flops_in_order %0d", in_order);

    if (passing == CHAINS && in_order == FLOPS)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL");
    $finish;
  end

endmodule
