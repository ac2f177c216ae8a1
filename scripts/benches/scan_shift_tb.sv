// ------------------------------------------------------------------
// scan_shift_tb.sv   shift patterns through the sixteen scan chains
// ------------------------------------------------------------------
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;

  `include "lce_dut.svh"

  int length [CHAINS];
  bit parity [CHAINS];
  int checked [CHAINS];
  int errors [CHAINS];
  int unknown [CHAINS];
  int first_edge [CHAINS];
  bit first_expected [CHAINS];
  logic first_got [CHAINS];

  int longest;
  int edges;

  // Four rounds of 0011, then a walking one for each chain, three edges
  // apart, so that each chain's one leaves at an edge of its own. Each bit
  // passes every flop of its chain, so the shift lasts only the longest
  // chain's length plus this pattern's.
  localparam int WALK_START = 17;

  function automatic bit pattern(int chain, int edge_number);
    if (edge_number < WALK_START)
      return ((edge_number - 1) % 4) >= 2;
    return edge_number == WALK_START + 3 * chain;
  endfunction

  int value;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value))
        $fatal(1, "no +length%0d", chain);
      length[chain] = value;
      if (!$value$plusargs($sformatf("parity%0d=%%d", chain), value))
        $fatal(1, "no +parity%0d", chain);
      parity[chain] = value;
      if (length[chain] > longest)
        longest = length[chain];
      checked[chain] = 0;
      errors[chain] = 0;
      unknown[chain] = 0;
      first_edge[chain] = 0;
    end
    edges = longest + WALK_START + 3 * CHAINS + 4;
    $display("SHIFT edges %0d", edges);

    // shift mode, both core clocks in phase at 10 ns
    test_mode = 1'b1;
    scan_en = 1'b1;
    trst_n = 1'b0;

    for (int edge_number = 1; edge_number <= edges; edge_number++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern(chain, edge_number);
      #2.5;
      clk = 1'b1;
      ctl_clk = 1'b1;
      #5.0;
      clk = 1'b0;
      ctl_clk = 1'b0;
      #2.0;

      // sampled after the falling edge, so that a chain ending on a lockup
      // latch is read once the latch has opened
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edge_number >= length[chain]) begin
          logic expected;
          expected = pattern(chain, edge_number - length[chain] + 1) ^ parity[chain];
          checked[chain]++;
          if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1)
            unknown[chain]++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] == 0) begin
              first_edge[chain] = edge_number;
              first_expected[chain] = expected;
              first_got[chain] = scan_out[chain];
            end
            errors[chain]++;
          end
        end
      end
      #0.5;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("CHAIN %0d length %0d parity %0d checked %0d errors %0d unknown %0d",
               chain, length[chain], parity[chain], checked[chain], errors[chain], unknown[chain]);
      if (errors[chain] != 0)
        $display("CHAIN %0d first_error edge %0d expected %b got %b",
                 chain, first_edge[chain], first_expected[chain], first_got[chain]);
    end
    $display("SHIFT END");
    $finish(0);
  end

endmodule
