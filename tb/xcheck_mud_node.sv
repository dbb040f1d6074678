`timescale 1ns/1ps
module xcheck_mud_node;

  localparam real CORE_PERIOD = 0.72338;
  localparam real RESET_LENGTH = 24.0;  // minimum length of core_rst_n
  localparam int CHECK_CYCLES = 256;

  logic        core_clk;
  logic        core_rst_n;
  logic [15:0] scan_out;

  logic        fft_tready;
  logic        coef_tready;
  logic        chain_in_ready;
  logic [63:0] chain_out_data;
  logic        chain_out_valid;
  logic [1:0]  chain_out_kind;
  logic        chain_out_last;

  // Every input but the clock and reset is held at a known value from time zero.
  mud_node dut (
    .fft_tdata      (64'd0),
    .fft_tvalid     (1'b0),
    .fft_tready     (fft_tready),
    .fft_tlast      (1'b0),
    .fft_tuser      (2'd0),
    .coef_tdata     (64'd0),
    .coef_tvalid    (1'b0),
    .coef_tready    (coef_tready),
    .coef_tlast     (1'b0),
    .chain_in_data  (64'd0),
    .chain_in_valid (1'b0),
    .chain_in_ready (chain_in_ready),
    .chain_in_kind  (2'd0),
    .chain_in_last  (1'b0),
    .chain_out_data (chain_out_data),
    .chain_out_valid(chain_out_valid),
    .chain_out_ready(1'b1),
    .chain_out_kind (chain_out_kind),
    .chain_out_last (chain_out_last),
    .scan_in        (16'd0),
    .scan_out       (scan_out),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .node_id        (3'd5),
    .scan_en        (1'b0),
    .test_mode      (1'b0)
  );

  // CLOCK AND RESET
  initial begin
    core_clk = 1'b0;
    forever #(CORE_PERIOD / 2.0) core_clk = !core_clk;
  end

  initial begin
    core_rst_n = 1'b0;
    #(RESET_LENGTH) core_rst_n = 1'b1;
  end

  // CONTROL OUTPUTS
  localparam int OUTPUTS = 7;

  string   output_name [OUTPUTS] = '{"fft_tready", "coef_tready", "chain_in_ready", "chain_out_valid",
                                     "chain_out_kind", "chain_out_last", "scan_out"};
  int      unknown_samples [OUTPUTS] = '{default: 0};
  realtime first_unknown [OUTPUTS];
  realtime last_unknown [OUTPUTS];

  task automatic sample(input int index, input logic [15:0] value);
    if ($isunknown(value)) begin
      if (unknown_samples[index] == 0)
        first_unknown[index] = $realtime;
      last_unknown[index] = $realtime;
      unknown_samples[index]++;
    end
  endtask

  initial begin
    int unknown_outputs;
    @(posedge core_rst_n);
    repeat (CHECK_CYCLES) begin
      @(negedge core_clk);
      sample(0, 16'(fft_tready));
      sample(1, 16'(coef_tready));
      sample(2, 16'(chain_in_ready));
      sample(3, 16'(chain_out_valid));
      sample(4, 16'(chain_out_kind));
      sample(5, 16'(chain_out_last));
      sample(6, scan_out);
    end

    unknown_outputs = 0;
    for (int i = 0; i < OUTPUTS; i++) begin
      if (unknown_samples[i] > 0) begin
        unknown_outputs++;
        $display("XCHECK unknown %s in %0d of %0d cycles, from %0.3f ns to %0.3f ns", output_name[i],
                 unknown_samples[i], CHECK_CYCLES, first_unknown[i], last_unknown[i]);
      end
    end
    if (unknown_outputs == 0)
      $display("XCHECK PASS mud_node, %0d cycles after reset", CHECK_CYCLES);
    else
      $error("XCHECK FAIL mud_node, %0d control outputs unknown after reset", unknown_outputs);
    $finish;
  end

endmodule
