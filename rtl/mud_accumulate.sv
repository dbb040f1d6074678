// Sixteen complex accumulators with rounding of z and x, and the double-buffered z.
module mud_accumulate
  import mud_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  window_parity,    // window in the operand select stage
  input  logic [LANES*70-1:0]   products,
  input  logic [WINDOW-1:0]     product_cycle,    // one cycle ahead of products
  input  logic                  product_parity,

  output logic [287:0]          z_operand,
  output logic [287:0]          x_result,
  output logic                  x_ready
);

  localparam int SUMS = 16;
  localparam int ACC_BITS = 38;

  logic [SUMS-1:0] finish;           // sum complete in its accumulator
  logic            finish_parity;

  for (genvar s = 0; s < SUMS; s++) begin : g_sum
    // z takes rnd(.., 11), x rnd(.., 13); the half unit is added with the first product
    localparam int SHIFT = s < 8 ? 11 : 13;
    localparam logic [ACC_BITS-1:0] BIAS = ACC_BITS'(1) << (SHIFT - 1);

    // LANE SELECT
    // The select of term t is registered from the schedule one cycle ahead of the products. Op
    // 16 t + s runs in cycle (16 t + s) div LANES on lane (16 t + s) mod LANES. The cycle and lane are
    // elaboration constants rather than function calls, because the simulator's line coverage build
    // evaluated such calls wrongly.
    logic [7:0]       term_next;
    logic [7:0][69:0] term_product;
    logic [7:0]       term_select;
    logic [69:0]      product;
    logic             enable;
    logic             first;
    logic             last;

    for (genvar t = 0; t < 8; t++) begin : g_term
      localparam int OP = 16 * t + s;

      assign term_next[t] = product_cycle[OP / LANES];
      assign term_product[t] = products[70*(OP % LANES) +: 70];
    end

    always_ff @(posedge clk) begin
      if (!rst_n)
        term_select <= '0;
      else
        term_select <= term_next;
    end

    always_comb begin
      product = '0;
      for (int t = 0; t < 8; t++)
        product = product | ({70{term_select[t]}} & term_product[t]);
    end

    assign enable = |term_select;
    assign first = term_select[0];
    assign last = term_select[7];

    // ACCUMULATORS
    logic                       acc_clock;
    logic signed [ACC_BITS-1:0] acc_i;
    logic signed [ACC_BITS-1:0] acc_q;
    logic signed [ACC_BITS-1:0] base_i;
    logic signed [ACC_BITS-1:0] base_q;

    mud_clock_gate u_acc_gate (
      .clk      (clk),
      .enable   (enable | ~rst_n),
      .scan_en  (scan_en),
      .gated_clk(acc_clock)
    );

    assign base_i = first ? BIAS : acc_i;
    assign base_q = first ? BIAS : acc_q;

    always_ff @(posedge acc_clock) begin
      acc_i <= base_i + ACC_BITS'($signed(product[34:0]));
      acc_q <= base_q + ACC_BITS'($signed(product[69:35]));
    end

    always_ff @(posedge clk) begin
      if (!rst_n)
        finish[s] <= 1'b0;
      else
        finish[s] <= last;
    end

    // ROUNDING AND SATURATION
    // The bias is already in, so rounding is the shift; bits above the 18-bit field that differ from
    // the sign mean saturation.
    logic [ACC_BITS-SHIFT-18:0] top_i;
    logic [ACC_BITS-SHIFT-18:0] top_q;
    logic                       clamp_i;
    logic                       clamp_q;
    logic [17:0]                rounded_i;
    logic [17:0]                rounded_q;
    logic [35:0]                rounded;

    assign top_i = acc_i[ACC_BITS-1:SHIFT+17];
    assign top_q = acc_q[ACC_BITS-1:SHIFT+17];
    assign clamp_i = ~(&top_i) & (|top_i);
    assign clamp_q = ~(&top_q) & (|top_q);
    assign rounded_i = clamp_i ? {acc_i[ACC_BITS-1], {17{~acc_i[ACC_BITS-1]}}} : acc_i[SHIFT +: 18];
    assign rounded_q = clamp_q ? {acc_q[ACC_BITS-1], {17{~acc_q[ACC_BITS-1]}}} : acc_q[SHIFT +: 18];
    assign rounded = {rounded_q, rounded_i};

    if (s < 8) begin : g_z
      for (genvar b = 0; b < 2; b++) begin : g_buffer
        logic        z_clock;
        logic        z_write;
        logic [35:0] z_value;

        assign z_write = finish[s] & (finish_parity == 1'(b));

        mud_clock_gate u_z_gate (
          .clk      (clk),
          .enable   (z_write | ~rst_n),
          .scan_en  (scan_en),
          .gated_clk(z_clock)
        );

        always_ff @(posedge z_clock) begin
          z_value <= rounded;
        end
      end

      assign z_operand[36*s +: 36] = window_parity ? g_buffer[1].z_value : g_buffer[0].z_value;
    end else begin : g_x
      logic        x_clock;
      logic [35:0] x_value;

      mud_clock_gate u_x_gate (
        .clk      (clk),
        .enable   (finish[s] | ~rst_n),
        .scan_en  (scan_en),
        .gated_clk(x_clock)
      );

      always_ff @(posedge x_clock) begin
        x_value <= rounded;
      end

      assign x_result[36*(s-8) +: 36] = x_value;
    end
  end

  logic sum_parity;

  always_ff @(posedge clk) begin
    sum_parity <= product_parity;
    finish_parity <= sum_parity;
  end

  // Sum 15 holds op 127, the last of the window, so its finish marks every x as written
  always_ff @(posedge clk) begin
    if (!rst_n)
      x_ready <= 1'b0;
    else
      x_ready <= finish[SUMS-1];
  end

endmodule
