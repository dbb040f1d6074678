// Complex multiplier of one lane, 16-bit coefficient by 18-bit data, three register stages deep.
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

  // OPERAND REGISTERS
  // The operands are registered here rather than in the lane array, so that every path of the
  // multiplier stays inside this module when synthesis builds the lanes apart.
  logic signed [15:0] operand_coef_i;
  logic signed [15:0] operand_coef_q;
  logic               operand_conj;
  logic signed [17:0] operand_data_i;
  logic signed [17:0] operand_data_q;

  always_ff @(posedge clk) begin
    operand_coef_i <= coef_i;
    operand_coef_q <= coef_q;
    operand_conj <= conj;
    operand_data_i <= data_i;
    operand_data_q <= data_q;
  end

  // DATA HALVES
  // Each data operand is split at bit 9 into an unsigned low half and a signed high half.
  logic signed [9:0] data_i_low;
  logic signed [9:0] data_q_low;
  logic signed [8:0] data_i_high;
  logic signed [8:0] data_q_high;

  assign data_i_low = {1'b0, operand_data_i[8:0]};
  assign data_q_low = {1'b0, operand_data_q[8:0]};
  assign data_i_high = operand_data_i[17:9];
  assign data_q_high = operand_data_q[17:9];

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
    ii_low <= operand_coef_i * data_i_low;
    ii_high <= operand_coef_i * data_i_high;
    qq_low <= operand_coef_q * data_q_low;
    qq_high <= operand_coef_q * data_q_high;
    iq_low <= operand_coef_i * data_q_low;
    iq_high <= operand_coef_i * data_q_high;
    qi_low <= operand_coef_q * data_i_low;
    qi_high <= operand_coef_q * data_i_high;
    negate_qq <= ~operand_conj;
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
