// Scan shift through every chain of a stitched netlist, against each chain's length and inversion traced from it.
`timescale 1ns / 1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 20;
`else
  localparam int CHAINS = 16;
`endif
  localparam int DEPTH = 16384;          // cycles the bench can record
  localparam int CHECKED = 64;           // bits checked after the longest chain has filled

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  logic [31:0] chain_info [CHAINS];      // length * 2 + inversion, one line a chain
  logic [CHAINS-1:0] sent [DEPTH];

  // DEVICE
  // Shift mode: the tester holds the scan enable and the reset bypass high and keeps every reset released.
  // All clocks run from one generator at the shift period. Other inputs stay unconnected, since a scan
  // flop with its enable high passes only its scan input.
`ifdef SCAN_TOP
  mud_top dut (
    .core_clk      (clock),
    .link_rx_clk   (clock),
    .link_tx_clk   (clock),
    .core_rst_n    (1'b1),
    .link_rx_rst_n (1'b1),
    .link_tx_rst_n (1'b1),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`else
  mud_node dut (
    .core_clk   (clock),
    .core_rst_n (1'b1),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  always #5 clock = ~clock;

  // SHIFT AND COMPARE
  initial begin
    string chains_file;
    int length [CHAINS];
    bit inverted [CHAINS];
    int checked [CHAINS];
    int wrong [CHAINS];
    int longest;
    int cycles;
    int failures;
    logic expected;

    if (!$value$plusargs("chains=%s", chains_file))
      $fatal(1, "scan_shift_tb: name the chain file with +chains=FILE");
    $readmemh(chains_file, chain_info);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(chain_info[chain]))
        $fatal(1, "scan_shift_tb: no length for chain %0d in %s", chain, chains_file);
      length[chain] = chain_info[chain] >> 1;
      inverted[chain] = chain_info[chain][0];
      longest = length[chain] > longest ? length[chain] : longest;
    end
    cycles = longest + CHECKED;
    if (cycles > DEPTH)
      $fatal(1, "scan_shift_tb: chains of %0d flops are longer than the bench records", longest);

    // The scan input changes on the falling edge, and the output is read after it has settled. After t
    // rising edges the output of a chain of n flops shows the bit sent before edge t - n.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clock);
      sent[cycle] = CHAINS'({$urandom, $urandom});
      scan_in = sent[cycle];
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          expected = sent[cycle - length[chain]][chain] ^ inverted[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected)
            wrong[chain]++;
        end
      end
    end

    // RESULT
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops%s, %0d bits checked, %0d wrong", chain, length[chain],
               inverted[chain] ? ", inverted" : "", checked[chain], wrong[chain]);
      if (wrong[chain] != 0 || checked[chain] < CHECKED)
        failures++;
    end
    if (failures != 0) begin
      $error("scan_shift_tb: %0d of %0d chains do not shift", failures, CHAINS);
      $display("SCAN FAIL");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
