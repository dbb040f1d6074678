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
  // multiplier stays inside this module when synthesis builds the lanes apart. The conjugate flag has
  // one copy for each third product that it inverts.
  logic signed [15:0] operand_coef_i;
  logic signed [15:0] operand_coef_q;
  logic [2:0]         operand_conj_qq;
  logic [2:0]         operand_conj_qi;
  logic signed [17:0] operand_data_i;
  logic signed [17:0] operand_data_q;

  always_ff @(posedge clk) begin
    operand_coef_i <= coef_i;
    operand_coef_q <= coef_q;
    operand_conj_qq <= {3{conj}};
    operand_conj_qi <= {3{conj}};
    operand_data_i <= data_i;
    operand_data_q <= data_q;
  end

  // DATA THIRDS
  // Each data operand is split into two unsigned thirds of six bits and a signed top third.
  logic signed [6:0] data_i_low;
  logic signed [6:0] data_i_middle;
  logic signed [5:0] data_i_high;
  logic signed [6:0] data_q_low;
  logic signed [6:0] data_q_middle;
  logic signed [5:0] data_q_high;

  assign data_i_low = {1'b0, operand_data_i[5:0]};
  assign data_i_middle = {1'b0, operand_data_i[11:6]};
  assign data_i_high = operand_data_i[17:12];
  assign data_q_low = {1'b0, operand_data_q[5:0]};
  assign data_q_middle = {1'b0, operand_data_q[11:6]};
  assign data_q_high = operand_data_q[17:12];

  // THIRD PRODUCTS
  // Every third product fits 22 bits. The subtracted products are inverted here: without conjugate the
  // real part subtracts coef_q * data_q, with it the imaginary part subtracts coef_q * data_i.
  /* verilator lint_off WIDTHEXPAND */
  // The operands extend to the 22-bit products by the signed rules, as intended
  logic signed [21:0] ii_low;
  logic signed [21:0] ii_middle;
  logic signed [21:0] ii_high;
  logic signed [21:0] iq_low;
  logic signed [21:0] iq_middle;
  logic signed [21:0] iq_high;
  logic signed [21:0] qq_low;
  logic signed [21:0] qq_middle;
  logic signed [21:0] qq_high;
  logic signed [21:0] qi_low;
  logic signed [21:0] qi_middle;
  logic signed [21:0] qi_high;
  logic               negate_qq;
  logic               negate_qi;

  logic signed [21:0] qq_low_product;
  logic signed [21:0] qq_middle_product;
  logic signed [21:0] qq_high_product;
  logic signed [21:0] qi_low_product;
  logic signed [21:0] qi_middle_product;
  logic signed [21:0] qi_high_product;

  assign qq_low_product = operand_coef_q * data_q_low;
  assign qq_middle_product = operand_coef_q * data_q_middle;
  assign qq_high_product = operand_coef_q * data_q_high;
  assign qi_low_product = operand_coef_q * data_i_low;
  assign qi_middle_product = operand_coef_q * data_i_middle;
  assign qi_high_product = operand_coef_q * data_i_high;

  always_ff @(posedge clk) begin
    ii_low <= operand_coef_i * data_i_low;
    ii_middle <= operand_coef_i * data_i_middle;
    ii_high <= operand_coef_i * data_i_high;
    iq_low <= operand_coef_i * data_q_low;
    iq_middle <= operand_coef_i * data_q_middle;
    iq_high <= operand_coef_i * data_q_high;
    qq_low <= qq_low_product ^ {22{~operand_conj_qq[0]}};
    qq_middle <= qq_middle_product ^ {22{~operand_conj_qq[1]}};
    qq_high <= qq_high_product ^ {22{~operand_conj_qq[2]}};
    qi_low <= qi_low_product ^ {22{operand_conj_qi[0]}};
    qi_middle <= qi_middle_product ^ {22{operand_conj_qi[1]}};
    qi_high <= qi_high_product ^ {22{operand_conj_qi[2]}};
    negate_qq <= ~operand_conj_qq[0];
    negate_qi <= operand_conj_qi[0];
  end
  /* verilator lint_on WIDTHEXPAND */

  // RECOMBINATION
  // An inverted third, shifted left with ones shifted in, is the one's complement of the shifted third,
  // so a subtraction needs three more: they go into the free low bits of the shifted ii and iq thirds.
  logic [34:0] ii_terms [3];
  logic [34:0] iq_terms [3];
  logic [34:0] qq_terms [3];
  logic [34:0] qi_terms [3];

  assign ii_terms[0] = 35'(ii_low);
  assign ii_terms[1] = {{7{ii_middle[21]}}, ii_middle, 5'd0, negate_qq};
  assign ii_terms[2] = {ii_high[21], ii_high, 10'd0, negate_qq, 1'b0};
  assign iq_terms[0] = 35'(iq_low);
  assign iq_terms[1] = {{7{iq_middle[21]}}, iq_middle, 5'd0, negate_qi};
  assign iq_terms[2] = {iq_high[21], iq_high, 10'd0, negate_qi, 1'b0};
  assign qq_terms[0] = 35'(qq_low);
  assign qq_terms[1] = {{7{qq_middle[21]}}, qq_middle, {6{negate_qq}}};
  assign qq_terms[2] = {qq_high[21], qq_high, {12{negate_qq}}};
  assign qi_terms[0] = 35'(qi_low);
  assign qi_terms[1] = {{7{qi_middle[21]}}, qi_middle, {6{negate_qi}}};
  assign qi_terms[2] = {qi_high[21], qi_high, {12{negate_qi}}};

  always_ff @(posedge clk) begin
    product_i <= ii_terms[0] + ii_terms[1] + ii_terms[2] + qq_terms[0] + qq_terms[1] + qq_terms[2];
    product_q <= iq_terms[0] + iq_terms[1] + iq_terms[2] + qi_terms[0] + qi_terms[1] + qi_terms[2];
  end

endmodule
