// Two coefficient banks of one PRB-pair entry each, loaded half by half from the store.
module mud_coef_bank
  import mud_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  load_valid,
  input  logic                  load_bank,
  input  logic                  load_half,
  input  logic [1535:0]         load_words,
  output logic [ENTRY_BITS-1:0] bank0,
  output logic [ENTRY_BITS-1:0] bank1
);

  localparam int LOW_BITS = 24 * 64;
  localparam int HIGH_BITS = ENTRY_BITS - LOW_BITS;

  logic [1:0]                 low_enable;
  logic [1:0]                 high_enable;
  logic [1:0]                 low_clk;
  logic [1:0]                 high_clk;
  logic [1:0][LOW_BITS-1:0]   low_words;
  logic [1:0][HIGH_BITS-1:0]  high_words;

  // CLOCK GATES
  // One gate per bank and half, so the half that is not loaded keeps its value without a hold mux.
  // The enables are forced on in reset.
  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign low_enable[b] = (load_valid && load_bank == b[0] && !load_half) || !rst_n;
    assign high_enable[b] = (load_valid && load_bank == b[0] && load_half) || !rst_n;

    mud_clock_gate u_low_gate (
      .clk      (clk),
      .enable   (low_enable[b]),
      .scan_en  (scan_en),
      .gated_clk(low_clk[b])
    );

    mud_clock_gate u_high_gate (
      .clk      (clk),
      .enable   (high_enable[b]),
      .scan_en  (scan_en),
      .gated_clk(high_clk[b])
    );

    // BANK REGISTERS
    always_ff @(posedge low_clk[b]) begin
      low_words[b] <= load_words;
    end

    always_ff @(posedge high_clk[b]) begin
      high_words[b] <= load_words[HIGH_BITS-1:0];
    end
  end

  assign bank0 = {high_words[0], low_words[0]};
  assign bank1 = {high_words[1], low_words[1]};

endmodule
