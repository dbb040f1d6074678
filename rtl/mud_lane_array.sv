// Complex MAC lanes with their static operand selection for the term-major schedule.
module mud_lane_array
  import mud_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // The weight field of each bank is read by the weighting, not here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [ENTRY_BITS-1:0]   bank0,
  input  logic [ENTRY_BITS-1:0]   bank1,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [255:0]            y_operand,
  input  logic [287:0]            z_operand,

  input  logic [WINDOW-1:0]       cycle_select,
  // Which cycles hold H or G products depends on LANES, so some select bits may go unused
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [WINDOW-1:0]       h_select_bank0,
  input  logic [WINDOW-1:0]       h_select_bank1,
  input  logic [WINDOW-1:0]       g_select_bank0,
  input  logic [WINDOW-1:0]       g_select_bank1,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                    window_parity,

  output logic [LANES*70-1:0]     products,
  output logic [WINDOW-1:0]       product_cycle,      // one cycle ahead of products
  output logic                    product_parity
);

  // Conjugate mask of one lane: H products and inverse products from the lower triangle
  function automatic logic [WINDOW-1:0] conj_mask(input int lane);
    int op;
    conj_mask = '0;
    for (int c = 0; c < WINDOW; c++) begin
      op = c * LANES + lane;
      if (op < OPS) begin
        if (op % 16 < 8)
          conj_mask[c] = 1'b1;
        else if (op / 16 < op % 16 - 8)
          conj_mask[c] = 1'b1;
      end
    end
  endfunction

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [31:0]       coef_bank0 [WINDOW];
    logic [31:0]       coef_bank1 [WINDOW];
    logic [35:0]       data_source [WINDOW];
    logic [WINDOW-1:0] select_bank0;
    logic [WINDOW-1:0] select_bank1;
    logic [WINDOW-1:0] data_select;

    // OPERAND SOURCES BY CYCLE
    for (genvar c = 0; c < WINDOW; c++) begin : g_cycle
      localparam int OP = c * LANES + lane;
      localparam int TERM = OP / 16;
      localparam int SUM = OP % 16;
      localparam int USER = SUM - 8;
      localparam bit LOWER = TERM < USER;
      localparam int ROW = LOWER ? TERM : USER;
      localparam int COLUMN = LOWER ? USER : TERM;
      localparam int H_BIT = H_BASE + 24 * (8 * TERM + SUM);
      localparam int G_BIT = G_BASE + 32 * (ROW * 8 - ROW * (ROW - 1) / 2 + COLUMN - ROW);

      if (OP >= OPS) begin : g_idle
        assign coef_bank0[c] = '0;
        assign coef_bank1[c] = '0;
        assign data_source[c] = '0;
        assign select_bank0[c] = 1'b0;
        assign select_bank1[c] = 1'b0;
        assign data_select[c] = 1'b0;
      end else if (SUM < 8) begin : g_matched
        assign coef_bank0[c] = {{4{bank0[H_BIT+23]}}, bank0[H_BIT+12 +: 12], {4{bank0[H_BIT+11]}}, bank0[H_BIT +: 12]};
        assign coef_bank1[c] = {{4{bank1[H_BIT+23]}}, bank1[H_BIT+12 +: 12], {4{bank1[H_BIT+11]}}, bank1[H_BIT +: 12]};
        assign data_source[c] = {{2{y_operand[32*TERM+31]}}, y_operand[32*TERM+16 +: 16], {2{y_operand[32*TERM+15]}}, y_operand[32*TERM +: 16]};
        assign select_bank0[c] = h_select_bank0[c];
        assign select_bank1[c] = h_select_bank1[c];
        assign data_select[c] = cycle_select[c];
      end else begin : g_inverse
        assign coef_bank0[c] = bank0[G_BIT +: 32];
        assign coef_bank1[c] = bank1[G_BIT +: 32];
        assign data_source[c] = z_operand[36*TERM +: 36];
        assign select_bank0[c] = g_select_bank0[c];
        assign select_bank1[c] = g_select_bank1[c];
        assign data_select[c] = cycle_select[c];
      end
    end

    // OPERAND SELECT
    logic [31:0] coef_selected;
    logic [35:0] data_selected;
    logic        conj_selected;

    always_comb begin
      coef_selected = '0;
      data_selected = '0;
      for (int c = 0; c < WINDOW; c++) begin
        coef_selected = coef_selected | ({32{select_bank0[c]}} & coef_bank0[c]) | ({32{select_bank1[c]}} & coef_bank1[c]);
        data_selected = data_selected | ({36{data_select[c]}} & data_source[c]);
      end
    end

    assign conj_selected = |(cycle_select & conj_mask(lane));

    mud_cmac_lane u_lane (
      .clk      (clk),
      .coef_i   (coef_selected[15:0]),
      .coef_q   (coef_selected[31:16]),
      .conj     (conj_selected),
      .data_i   (data_selected[17:0]),
      .data_q   (data_selected[35:18]),
      .product_i(products[70*lane +: 35]),
      .product_q(products[70*lane+35 +: 35])
    );
  end

  // SCHEDULE ALONG THE LANE PIPELINE
  // The schedule leaves one cycle ahead of the products, so the accumulators can register their lane
  // selects instead of fanning the window cycle out to every product bit.
  logic [WINDOW-1:0] cycle_pipe;
  logic              parity_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle_pipe <= '0;
      parity_pipe <= 1'b0;
      product_cycle <= '0;
      product_parity <= 1'b0;
    end else begin
      cycle_pipe <= cycle_select;
      parity_pipe <= window_parity;
      product_cycle <= cycle_pipe;
      product_parity <= parity_pipe;
    end
  end

endmodule
