// Complex multiplier of one lane, 16-bit coefficient by 18-bit data, in two register stages.
module mud_cmac_lane (
  input  logic               clk,
  input  logic signed [15:0] coef_i,
  input  logic signed [15:0] coef_q,
  input  logic               conj,      // use the conjugate of the coefficient
  input  logic signed [17:0] data_i,
  input  logic signed [17:0] data_q,
  output logic signed [34:0] product_i,
  output logic signed [34:0] product_q
);

  // SIGN OF THE QUADRATURE TERMS
  // The real part takes -coef_q * data_q without conjugate, the imaginary part -coef_q * data_i with it.
  // Each negation is done as the one's complement of coef_q plus one times the data half, which keeps
  // coef_q at 16 bits even for -32768.
  logic               negate_real;
  logic               negate_imag;
  logic signed [15:0] coef_q_real;
  logic signed [15:0] coef_q_imag;

  assign negate_real = ~conj;
  assign negate_imag = conj;
  assign coef_q_real = coef_q ^ {16{negate_real}};
  assign coef_q_imag = coef_q ^ {16{negate_imag}};

  // DATA HALVES
  // The data operands are split at bit 9: an unsigned low half and a signed high half.
  logic signed [9:0] data_i_low;
  logic signed [9:0] data_q_low;
  logic signed [8:0] data_i_high;
  logic signed [8:0] data_q_high;
  logic signed [9:0] carry_real_low;
  logic signed [9:0] carry_imag_low;
  logic signed [8:0] carry_real_high;
  logic signed [8:0] carry_imag_high;

  assign data_i_low = {1'b0, data_i[8:0]};
  assign data_q_low = {1'b0, data_q[8:0]};
  assign data_i_high = data_i[17:9];
  assign data_q_high = data_q[17:9];
  assign carry_real_low = negate_real ? data_q_low : 10'sd0;
  assign carry_imag_low = negate_imag ? data_i_low : 10'sd0;
  assign carry_real_high = negate_real ? data_q_high : 9'sd0;
  assign carry_imag_high = negate_imag ? data_i_high : 9'sd0;

  // HALF PRODUCTS
  /* verilator lint_off WIDTHEXPAND */
  // The operands extend to the 26-bit sums by the signed rules, as intended
  logic signed [25:0] real_low_next;
  logic signed [25:0] real_high_next;
  logic signed [25:0] imag_low_next;
  logic signed [25:0] imag_high_next;

  assign real_low_next = coef_i * data_i_low + coef_q_real * data_q_low + carry_real_low;
  assign real_high_next = coef_i * data_i_high + coef_q_real * data_q_high + carry_real_high;
  assign imag_low_next = coef_i * data_q_low + coef_q_imag * data_i_low + carry_imag_low;
  assign imag_high_next = coef_i * data_q_high + coef_q_imag * data_i_high + carry_imag_high;
  /* verilator lint_on WIDTHEXPAND */

  logic signed [25:0] real_low;
  logic signed [25:0] real_high;
  logic signed [25:0] imag_low;
  logic signed [25:0] imag_high;

  always_ff @(posedge clk) begin
    real_low <= real_low_next;
    real_high <= real_high_next;
    imag_low <= imag_low_next;
    imag_high <= imag_high_next;
  end

  // RECOMBINATION
  always_ff @(posedge clk) begin
    product_i <= {real_high, 9'd0} + 35'(real_low);
    product_q <= {imag_high, 9'd0} + 35'(imag_low);
  end

endmodule
