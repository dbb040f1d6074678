// Weighting of the eight user estimates by their truncated SINR weights, one user a cycle.
module mud_weight
  import mud_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // Only the weight field of each bank is read here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [ENTRY_BITS-1:0] bank0,
  input  logic [ENTRY_BITS-1:0] bank1,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [287:0]          x_result,
  input  logic                  x_ready,
  input  logic                  window_last,
  input  logic                  inverse_valid,
  input  logic                  inverse_bank,
  input  logic                  inverse_sos,
  input  logic                  inverse_end,
  input  logic [SLOT_BITS-1:0]  inverse_slot,

  output logic                  est_valid,
  output logic [63:0]           est_data,
  output logic [2:0]            est_user,
  output logic                  est_sos,
  output logic                  est_end,
  output logic [SLOT_BITS-1:0]  est_slot
);

  // USER SEQUENCE
  // User 0 is selected in the cycle of x_ready, users 1 to 7 in the seven cycles that follow.
  logic       start;
  logic       active;
  logic [2:0] user;
  logic       record_sos;
  logic       record_end;
  logic [SLOT_BITS-1:0] record_slot;
  logic       issue;
  logic [2:0] issue_user;
  logic       issue_sos;
  logic       issue_end;
  logic [SLOT_BITS-1:0] issue_slot;

  assign start = x_ready & inverse_valid;
  assign issue = start | active;
  assign issue_user = start ? 3'd0 : user;
  assign issue_sos = start ? inverse_sos : record_sos;
  assign issue_end = start ? inverse_end : record_end;
  assign issue_slot = start ? inverse_slot : record_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      user <= '0;
    end else if (start) begin
      active <= 1'b1;
      user <= 3'd1;
    end else if (active) begin
      active <= user != 3'd7;
      user <= user + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      record_sos <= inverse_sos;
      record_end <= inverse_end;
      record_slot <= inverse_slot;
    end
  end

  // WEIGHT CAPTURE
  // The weights are taken from the bank in the cycle after the inverse window, four cycles before
  // x_ready, so that the bank's Gram-inverse half may be reloaded while the record is weighted.
  logic             capture;
  logic [7:0][12:0] inverse_weights;

  always_ff @(posedge clk) begin
    if (!rst_n)
      capture <= 1'b0;
    else
      capture <= window_last;
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      for (int u = 0; u < USERS; u++)
        inverse_weights[u] <= inverse_bank ? bank1[W_BASE+16*u+3 +: 13] : bank0[W_BASE+16*u+3 +: 13];
    end
  end

  // OPERAND SELECT
  // The next capture can come W cycles later, which for W below 11 is before user 7 is issued. The
  // later users' weights are then kept with the record.
  logic [12:0] weight;
  logic [35:0] x_selected;

  if (WINDOW >= 11) begin : g_direct
    assign weight = inverse_weights[issue_user];
  end else begin : g_record
    logic [7:1][12:0] record_weights;

    always_ff @(posedge clk) begin
      if (start)
        record_weights <= inverse_weights[7:1];
    end

    assign weight = start ? inverse_weights[0] : record_weights[issue_user];
  end

  assign x_selected = x_result[36*issue_user +: 36];

  logic               operand_valid;
  logic [12:0]        operand_weight;
  logic signed [17:0] operand_i;
  logic signed [17:0] operand_q;
  logic [2:0]         operand_user;
  logic               operand_sos;
  logic               operand_end;
  logic [SLOT_BITS-1:0] operand_slot;

  always_ff @(posedge clk) begin
    if (!rst_n)
      operand_valid <= 1'b0;
    else
      operand_valid <= issue;
  end

  always_ff @(posedge clk) begin
    operand_weight <= weight;
    operand_i <= x_selected[17:0];
    operand_q <= x_selected[35:18];
    operand_user <= issue_user;
    operand_sos <= issue_sos;
    operand_end <= issue_end;
    operand_slot <= issue_slot;
  end

  // THIRD PRODUCTS
  // Each estimate is split into two unsigned thirds of six bits and a signed top third, so that every
  // product is a 14 x 7 bit one and fits 20 bits.
  logic signed [13:0] weight_signed;
  logic signed [6:0]  i_low;
  logic signed [6:0]  i_middle;
  logic signed [5:0]  i_high;
  logic signed [6:0]  q_low;
  logic signed [6:0]  q_middle;
  logic signed [5:0]  q_high;

  assign weight_signed = {1'b0, operand_weight};
  assign i_low = {1'b0, operand_i[5:0]};
  assign i_middle = {1'b0, operand_i[11:6]};
  assign i_high = operand_i[17:12];
  assign q_low = {1'b0, operand_q[5:0]};
  assign q_middle = {1'b0, operand_q[11:6]};
  assign q_high = operand_q[17:12];

  logic               partial_valid;
  logic signed [19:0] partial_i_low;
  logic signed [19:0] partial_i_middle;
  logic signed [19:0] partial_i_high;
  logic signed [19:0] partial_q_low;
  logic signed [19:0] partial_q_middle;
  logic signed [19:0] partial_q_high;
  logic [12:0]        partial_weight;
  logic [2:0]         partial_user;
  logic               partial_sos;
  logic               partial_end;
  logic [SLOT_BITS-1:0] partial_slot;

  always_ff @(posedge clk) begin
    if (!rst_n)
      partial_valid <= 1'b0;
    else
      partial_valid <= operand_valid;
  end

  /* verilator lint_off WIDTHEXPAND */
  // The operands extend to the 20-bit products by the signed rules, as intended
  always_ff @(posedge clk) begin
    partial_i_low <= weight_signed * i_low;
    partial_i_middle <= weight_signed * i_middle;
    partial_i_high <= weight_signed * i_high;
    partial_q_low <= weight_signed * q_low;
    partial_q_middle <= weight_signed * q_middle;
    partial_q_high <= weight_signed * q_high;
    partial_weight <= operand_weight;
    partial_user <= operand_user;
    partial_sos <= operand_sos;
    partial_end <= operand_end;
    partial_slot <= operand_slot;
  end
  /* verilator lint_on WIDTHEXPAND */

  // ROUNDING
  // rnd(wt * x, 10) always fits 21 bits, so the result is only sign-extended into the 24-bit field. The
  // rounding half (bit 9) sits in the free low bits of the shifted top third.
  /* verilator lint_off UNUSEDSIGNAL */
  // The low ten bits are rounded off and bit 31 equals bit 30
  logic [31:0] full_i;
  logic [31:0] full_q;
  /* verilator lint_on UNUSEDSIGNAL */

  assign full_i = 32'(partial_i_low) + {{6{partial_i_middle[19]}}, partial_i_middle, 6'd0} + {partial_i_high, 12'h200};
  assign full_q = 32'(partial_q_low) + {{6{partial_q_middle[19]}}, partial_q_middle, 6'd0} + {partial_q_high, 12'h200};

  always_ff @(posedge clk) begin
    if (!rst_n)
      est_valid <= 1'b0;
    else
      est_valid <= partial_valid;
  end

  always_ff @(posedge clk) begin
    est_data <= {{3{full_i[30]}}, full_i[30:10], {3{full_q[30]}}, full_q[30:10], 3'd0, partial_weight};
    est_user <= partial_user;
    est_sos <= partial_sos;
    est_end <= partial_end;
    est_slot <= partial_slot;
  end

endmodule
