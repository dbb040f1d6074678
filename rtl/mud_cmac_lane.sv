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

  // DATA HALVES
  // Each data operand is split at bit 9 into an unsigned low half and a signed high half.
  logic signed [9:0] data_i_low;
  logic signed [9:0] data_q_low;
  logic signed [8:0] data_i_high;
  logic signed [8:0] data_q_high;

  assign data_i_low = {1'b0, data_i[8:0]};
  assign data_q_low = {1'b0, data_q[8:0]};
  assign data_i_high = data_i[17:9];
  assign data_q_high = data_q[17:9];

  // HALF PRODUCTS
  /* verilator lint_off WIDTHEXPAND */
  // The operands extend to the 25-bit products by the signed rules, as intended
  logic signed [24:0] ii_low;
  logic signed [24:0] ii_high;
  logic signed [24:0] qq_low;
  logic signed [24:0] qq_high;
  logic signed [24:0] iq_low;
  logic signed [24:0] iq_high;
  logic signed [24:0] qi_low;
  logic signed [24:0] qi_high;
  logic               negate_qq;

  always_ff @(posedge clk) begin
    ii_low <= coef_i * data_i_low;
    ii_high <= coef_i * data_i_high;
    qq_low <= coef_q * data_q_low;
    qq_high <= coef_q * data_q_high;
    iq_low <= coef_i * data_q_low;
    iq_high <= coef_i * data_q_high;
    qi_low <= coef_q * data_i_low;
    qi_high <= coef_q * data_i_high;
    negate_qq <= ~conj;
  end
  /* verilator lint_on WIDTHEXPAND */

  // RECOMBINATION
  // Without conjugate the real part subtracts coef_q * data_q, with it the imaginary part subtracts
  // coef_q * data_i. Each subtraction inverts the two half products and adds one for each of them.
  logic signed [34:0] qq_term_high;
  logic signed [34:0] qq_term_low;
  logic signed [34:0] qi_term_high;
  logic signed [34:0] qi_term_low;
  logic [34:0]        qq_carry;
  logic [34:0]        qi_carry;

  assign qq_term_high = {qq_high[24], qq_high, 9'd0} ^ {35{negate_qq}};
  assign qq_term_low = 35'(qq_low) ^ {35{negate_qq}};
  assign qi_term_high = {qi_high[24], qi_high, 9'd0} ^ {35{~negate_qq}};
  assign qi_term_low = 35'(qi_low) ^ {35{~negate_qq}};
  assign qq_carry = {33'd0, negate_qq, 1'b0};
  assign qi_carry = {33'd0, ~negate_qq, 1'b0};

  always_ff @(posedge clk) begin
    product_i <= {ii_high[24], ii_high, 9'd0} + 35'(ii_low) + qq_term_high + qq_term_low + qq_carry;
    product_q <= {iq_high[24], iq_high, 9'd0} + 35'(iq_low) + qi_term_high + qi_term_low + qi_carry;
  end

endmodule
