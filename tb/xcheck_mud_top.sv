`timescale 1ns/1ps
module xcheck_mud_top;

  localparam real CORE_PERIOD = 0.72338;
  localparam real LINK_PERIOD = 1.28;
  localparam real RESET_LENGTH = 24.0;  // minimum length of each of the three resets
  localparam int CHECK_CYCLES = 256;
  localparam int LINK_CHECK_CYCLES = 144;

  logic core_clk;
  logic link_rx_clk;
  logic link_tx_clk;
  logic resets_n;

  // STRAPS
  logic chain_head = 1'b0;
  logic chain_tail = 1'b1;
  logic chip_index = 1'b0;

  initial begin
    int value;
    if ($value$plusargs("chain_head=%d", value))
      chain_head = value[0];
    if ($value$plusargs("chain_tail=%d", value))
      chain_tail = value[0];
    if ($value$plusargs("chip_index=%d", value))
      chip_index = value[0];
  end

  // OUTPUTS
  logic         fft0_tready;
  logic         fft1_tready;
  logic         fft2_tready;
  logic         fft3_tready;
  logic         coef_tready;
  logic [127:0] serdes_tx_data;
  logic         serdes_tx_valid;
  logic         serdes_tx_sop;
  logic         serdes_tx_sos;
  logic [63:0]  llr_tdata;
  logic         llr_tvalid;
  logic         llr_tlast;
  logic [2:0]   llr_tuser;
  logic         status_rx_overflow;
  logic         status_rx_lost;
  logic         status_cfg_dropped;
  logic         status_tx_overflow;
  logic         status_wsum_zero;
  logic [19:0]  scan_out;

  // Every input but the clocks and resets is held at a known value from time zero.
  mud_top dut (
    .core_clk          (core_clk),
    .core_rst_n        (resets_n),
    .link_rx_clk       (link_rx_clk),
    .link_rx_rst_n     (resets_n),
    .link_tx_clk       (link_tx_clk),
    .link_tx_rst_n     (resets_n),
    .chain_head        (chain_head),
    .chain_tail        (chain_tail),
    .chip_index        (chip_index),
    .fft0_tdata        (64'd0),
    .fft0_tvalid       (1'b0),
    .fft0_tready       (fft0_tready),
    .fft0_tlast        (1'b0),
    .fft0_tuser        (2'd0),
    .fft1_tdata        (64'd0),
    .fft1_tvalid       (1'b0),
    .fft1_tready       (fft1_tready),
    .fft1_tlast        (1'b0),
    .fft1_tuser        (2'd0),
    .fft2_tdata        (64'd0),
    .fft2_tvalid       (1'b0),
    .fft2_tready       (fft2_tready),
    .fft2_tlast        (1'b0),
    .fft2_tuser        (2'd0),
    .fft3_tdata        (64'd0),
    .fft3_tvalid       (1'b0),
    .fft3_tready       (fft3_tready),
    .fft3_tlast        (1'b0),
    .fft3_tuser        (2'd0),
    .coef_tdata        (64'd0),
    .coef_tvalid       (1'b0),
    .coef_tready       (coef_tready),
    .coef_tlast        (1'b0),
    .coef_tuser        (3'd0),
    .serdes_rx_data    (128'd0),
    .serdes_rx_valid   (1'b0),
    .serdes_rx_sop     (1'b0),
    .serdes_rx_sos     (1'b0),
    .serdes_tx_data    (serdes_tx_data),
    .serdes_tx_valid   (serdes_tx_valid),
    .serdes_tx_sop     (serdes_tx_sop),
    .serdes_tx_sos     (serdes_tx_sos),
    .llr_tdata         (llr_tdata),
    .llr_tvalid        (llr_tvalid),
    .llr_tready        (1'b1),
    .llr_tlast         (llr_tlast),
    .llr_tuser         (llr_tuser),
    .status_rx_overflow(status_rx_overflow),
    .status_rx_lost    (status_rx_lost),
    .status_cfg_dropped(status_cfg_dropped),
    .status_tx_overflow(status_tx_overflow),
    .status_wsum_zero  (status_wsum_zero),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .scan_in           (20'd0),
    .scan_out          (scan_out)
  );

  // CLOCKS AND RESETS
  // The link clocks start off the core clock's edges, since they are asynchronous to it.
  initial begin
    core_clk = 1'b0;
    forever #(CORE_PERIOD / 2.0) core_clk = !core_clk;
  end

  initial begin
    link_rx_clk = 1'b0;
    #0.113;
    forever #(LINK_PERIOD / 2.0) link_rx_clk = !link_rx_clk;
  end

  initial begin
    link_tx_clk = 1'b0;
    #0.271;
    forever #(LINK_PERIOD / 2.0) link_tx_clk = !link_tx_clk;
  end

  initial begin
    resets_n = 1'b0;
    #(RESET_LENGTH) resets_n = 1'b1;
  end

  // CONTROL OUTPUTS
  localparam int OUTPUTS = 18;

  string   output_name [OUTPUTS] = '{"fft0_tready", "fft1_tready", "fft2_tready", "fft3_tready", "coef_tready",
                                     "llr_tvalid", "llr_tlast", "llr_tuser", "status_rx_overflow",
                                     "status_rx_lost", "status_cfg_dropped", "status_tx_overflow",
                                     "status_wsum_zero", "scan_out", "serdes_tx_valid", "serdes_tx_sop",
                                     "serdes_tx_sos", "scan_out (link_tx_clk)"};
  int      samples [OUTPUTS] = '{default: 0};
  int      unknown_samples [OUTPUTS] = '{default: 0};
  realtime first_unknown [OUTPUTS];
  realtime last_unknown [OUTPUTS];

  task automatic sample(input int index, input logic [19:0] value);
    samples[index]++;
    if ($isunknown(value)) begin
      if (unknown_samples[index] == 0)
        first_unknown[index] = $realtime;
      last_unknown[index] = $realtime;
      unknown_samples[index]++;
    end
  endtask

  // The SerDes transmit outputs are sampled in their own clock, as are the scan outputs a second time,
  // since chain 19 runs in link_tx_clk.
  initial begin
    @(posedge resets_n);
    fork
      repeat (CHECK_CYCLES) begin
        @(negedge core_clk);
        sample(0, 20'(fft0_tready));
        sample(1, 20'(fft1_tready));
        sample(2, 20'(fft2_tready));
        sample(3, 20'(fft3_tready));
        sample(4, 20'(coef_tready));
        sample(5, 20'(llr_tvalid));
        sample(6, 20'(llr_tlast));
        sample(7, 20'(llr_tuser));
        sample(8, 20'(status_rx_overflow));
        sample(9, 20'(status_rx_lost));
        sample(10, 20'(status_cfg_dropped));
        sample(11, 20'(status_tx_overflow));
        sample(12, 20'(status_wsum_zero));
        sample(13, scan_out);
      end
      repeat (LINK_CHECK_CYCLES) begin
        @(negedge link_tx_clk);
        sample(14, 20'(serdes_tx_valid));
        sample(15, 20'(serdes_tx_sop));
        sample(16, 20'(serdes_tx_sos));
        sample(17, scan_out);
      end
    join
    report();
    $finish;
  end

  task automatic report();
    int unknown_outputs = 0;
    for (int i = 0; i < OUTPUTS; i++) begin
      if (unknown_samples[i] > 0) begin
        unknown_outputs++;
        $display("XCHECK unknown %s in %0d of %0d cycles, from %0.3f ns to %0.3f ns", output_name[i],
                 unknown_samples[i], samples[i], first_unknown[i], last_unknown[i]);
      end
    end
    if (unknown_outputs == 0)
      $display("XCHECK PASS mud_top chain_head=%0d chain_tail=%0d, %0d core cycles after reset", chain_head,
               chain_tail, CHECK_CYCLES);
    else
      $error("XCHECK FAIL mud_top chain_head=%0d chain_tail=%0d, %0d control outputs unknown after reset",
             chain_head, chain_tail, unknown_outputs);
  endtask

endmodule
