// Normalizer: divides each tail estimate's I and Q by its weight sum, one beat a cycle.
module mud_normalize (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        advance,          // every stage moves on when set

  input  logic        in_valid,
  input  logic [63:0] in_data,          // {I[23:0], Q[23:0], wsum[15:0]}
  input  logic [6:0]  in_side,          // passed along with the beat

  output logic        out_valid,
  output logic [17:0] out_i,
  output logic [17:0] out_q,
  output logic [16:0] out_magnitude_i,  // |out_i|
  output logic [16:0] out_magnitude_q,
  output logic        out_zero,         // the weight sum was zero
  output logic [6:0]  out_side,

  output logic        wsum_zero         // one cycle per beat with a zero weight sum
);

  // The quotient floor(|v| * 1024 / wsum) is clamped to 17 bits, so only quotient bits 16..0 are formed,
  // one a stage.
  localparam int QUOTIENT_BITS = 17;
  localparam logic [16:0] QUOTIENT_MAX = 17'h1FFFF;

  // 17-bit sum with a parallel-prefix carry. Synthesis left to itself builds a ripple adder, which with the
  // add or subtract select in front does not fit a cycle at SS.
  function automatic logic [16:0] add_prefix(input logic [16:0] a, input logic [16:0] b, input logic carry_in);
    logic [16:0] propagate;
    logic [16:0] generate_bit;
    logic [16:0] group_propagate;
    logic [16:0] group_generate;
    logic [16:0] carry;
    propagate = a ^ b;
    generate_bit = a & b;
    group_propagate = propagate;
    group_generate = generate_bit;
    group_generate[0] = generate_bit[0] | (propagate[0] & carry_in);
    for (int distance = 1; distance < 17; distance = distance * 2) begin
      for (int i = 16; i >= distance; i--) begin
        group_generate[i] = group_generate[i] | (group_propagate[i] & group_generate[i-distance]);
        group_propagate[i] = group_propagate[i] & group_propagate[i-distance];
      end
    end
    carry = {group_generate[15:0], carry_in};
    return propagate ^ carry;
  endfunction

  // One non-restoring step: returns {quotient bit, new remainder}. The remainder stays within [-D, D); a
  // negative one adds D in the next step instead of being restored, so no step ends in a select. The
  // remainder fits 17 bits, so the step adds modulo 2^17 and keeps only the low 16 bits; its sign is the
  // inverse of the quotient bit, and the quotient bit's register chooses between add and subtract in the
  // next step.
  function automatic logic [16:0] divide_one(input logic [15:0] remainder, input logic next_bit, input logic subtract,
                                             input logic [15:0] divisor);
    logic [16:0] partial;
    logic [16:0] operand;
    logic [16:0] result;
    partial = {remainder, next_bit};
    operand = subtract ? ~{1'b0, divisor} : {1'b0, divisor};
    result = add_prefix(partial, operand, subtract);
    return {!result[16], result[15:0]};
  endfunction

  // PIPELINE CLOCK
  // Every stage moves on together, so one clock gate replaces the hold muxes; it is forced on in reset.
  logic pipe_clk;

  mud_clock_gate u_pipe_gate (
    .clk      (clk),
    .enable   (advance || !rst_n),
    .scan_en  (scan_en),
    .gated_clk(pipe_clk)
  );

  // INPUT REGISTER
  logic        a_valid;
  logic [23:0] a_i;
  logic [23:0] a_q;
  logic [15:0] a_wsum;
  logic [6:0]  a_side;

  always_ff @(posedge pipe_clk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wsum_zero <= 1'b0;
    end else begin
      wsum_zero <= advance && a_valid && a_wsum == 16'd0;
    end
  end

  always_ff @(posedge pipe_clk) begin
    a_i <= in_data[63:40];
    a_q <= in_data[39:16];
    a_wsum <= in_data[15:0];
    a_side <= in_side;
  end

  // MAGNITUDES
  logic        b_valid;
  logic [23:0] b_magnitude_i;
  logic [23:0] b_magnitude_q;
  logic        b_negative_i;
  logic        b_negative_q;
  logic [15:0] b_wsum;
  logic        b_zero;
  logic [6:0]  b_side;

  always_ff @(posedge pipe_clk) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= a_valid;
    end
  end

  always_ff @(posedge pipe_clk) begin
    b_magnitude_i <= a_i[23] ? -a_i : a_i;
    b_magnitude_q <= a_q[23] ? -a_q : a_q;
    b_negative_i <= a_i[23];
    b_negative_q <= a_q[23];
    b_wsum <= a_wsum;
    b_zero <= a_wsum == 16'd0;
    b_side <= a_side;
  end

  // CLAMP TEST AND FIRST REMAINDER
  // The quotient reaches 2^17 exactly when |v| >= wsum * 128; otherwise |v| >> 7 is below wsum.
  logic        c_valid;
  logic        c_clamp_i;
  logic        c_clamp_q;
  logic [15:0] c_remainder_i;
  logic [15:0] c_remainder_q;
  logic [6:0]  c_low_i;
  logic [6:0]  c_low_q;
  logic        c_negative_i;
  logic        c_negative_q;
  logic [15:0] c_wsum;
  logic        c_zero;
  logic [6:0]  c_side;

  always_ff @(posedge pipe_clk) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
    end else begin
      c_valid <= b_valid;
    end
  end

  always_ff @(posedge pipe_clk) begin
    c_clamp_i <= b_magnitude_i >= {1'b0, b_wsum, 7'd0};
    c_clamp_q <= b_magnitude_q >= {1'b0, b_wsum, 7'd0};
    c_remainder_i <= b_magnitude_i[22:7];
    c_remainder_q <= b_magnitude_q[22:7];
    c_low_i <= b_magnitude_i[6:0];
    c_low_q <= b_magnitude_q[6:0];
    c_negative_i <= b_negative_i;
    c_negative_q <= b_negative_q;
    c_wsum <= b_wsum;
    c_zero <= b_zero;
    c_side <= b_side;
  end

  // DIVISION STAGES
  // Stage s brings down dividend bit 16 - s: the magnitude's bits 6..0 in stages 0 to 6, zeros after them.
  logic        d_valid [QUOTIENT_BITS+1];
  logic [15:0] d_remainder_i [QUOTIENT_BITS];
  logic [15:0] d_remainder_q [QUOTIENT_BITS];
  logic [6:0]  d_low_i [7];
  logic [6:0]  d_low_q [7];
  logic        d_clamp_i [QUOTIENT_BITS+1];
  logic        d_clamp_q [QUOTIENT_BITS+1];
  logic        d_negative_i [QUOTIENT_BITS+1];
  logic        d_negative_q [QUOTIENT_BITS+1];
  logic [15:0] d_wsum [QUOTIENT_BITS];
  logic        d_zero [QUOTIENT_BITS+1];
  logic [6:0]  d_side [QUOTIENT_BITS+1];

  assign d_valid[0] = c_valid;
  assign d_remainder_i[0] = c_remainder_i;
  assign d_remainder_q[0] = c_remainder_q;
  assign d_low_i[0] = c_low_i;
  assign d_low_q[0] = c_low_q;
  assign d_clamp_i[0] = c_clamp_i;
  assign d_clamp_q[0] = c_clamp_q;
  assign d_negative_i[0] = c_negative_i;
  assign d_negative_q[0] = c_negative_q;
  assign d_wsum[0] = c_wsum;
  assign d_zero[0] = c_zero;
  assign d_side[0] = c_side;

  for (genvar s = 0; s < QUOTIENT_BITS; s++) begin : g_divide
    logic [s:0]  quotient_i;    // quotient bits 16 down to 16 - s
    logic [s:0]  quotient_q;
    logic        next_i;
    logic        next_q;
    logic        subtract_i;
    logic        subtract_q;
    // verilator lint_off UNUSEDSIGNAL
    logic [16:0] step_i;          // the last stage uses only the quotient bit
    logic [16:0] step_q;
    // verilator lint_on UNUSEDSIGNAL

    if (s < 7) begin : g_magnitude
      assign next_i = d_low_i[s][6-s];
      assign next_q = d_low_q[s][6-s];
    end else begin : g_scale
      assign next_i = 1'b0;
      assign next_q = 1'b0;
    end

    if (s < 6) begin : g_low
      always_ff @(posedge pipe_clk) begin
        d_low_i[s+1] <= d_low_i[s];
        d_low_q[s+1] <= d_low_q[s];
      end
    end

    assign step_i = divide_one(d_remainder_i[s], next_i, subtract_i, d_wsum[s]);
    assign step_q = divide_one(d_remainder_q[s], next_q, subtract_q, d_wsum[s]);

    // The first remainder is never negative.
    if (s == 0) begin : g_first
      assign subtract_i = 1'b1;
      assign subtract_q = 1'b1;

      always_ff @(posedge pipe_clk) begin
        quotient_i <= step_i[16];
        quotient_q <= step_q[16];
      end
    end else begin : g_next
      assign subtract_i = g_divide[s-1].quotient_i[0];
      assign subtract_q = g_divide[s-1].quotient_q[0];

      always_ff @(posedge pipe_clk) begin
        quotient_i <= {g_divide[s-1].quotient_i, step_i[16]};
        quotient_q <= {g_divide[s-1].quotient_q, step_q[16]};
      end
    end

    always_ff @(posedge pipe_clk) begin
      if (!rst_n) begin
        d_valid[s+1] <= 1'b0;
      end else begin
        d_valid[s+1] <= d_valid[s];
      end
    end

    // The last step's remainder and divisor are not needed.
    if (s < QUOTIENT_BITS - 1) begin : g_carry
      always_ff @(posedge pipe_clk) begin
        d_remainder_i[s+1] <= step_i[15:0];
        d_remainder_q[s+1] <= step_q[15:0];
        d_wsum[s+1] <= d_wsum[s];
      end
    end

    always_ff @(posedge pipe_clk) begin
      d_clamp_i[s+1] <= d_clamp_i[s];
      d_clamp_q[s+1] <= d_clamp_q[s];
      d_negative_i[s+1] <= d_negative_i[s];
      d_negative_q[s+1] <= d_negative_q[s];
      d_zero[s+1] <= d_zero[s];
      d_side[s+1] <= d_side[s];
    end
  end

  // CLAMP AND SIGN
  logic [16:0] magnitude_i;
  logic [16:0] magnitude_q;

  assign magnitude_i = d_clamp_i[QUOTIENT_BITS] ? QUOTIENT_MAX : g_divide[QUOTIENT_BITS-1].quotient_i;
  assign magnitude_q = d_clamp_q[QUOTIENT_BITS] ? QUOTIENT_MAX : g_divide[QUOTIENT_BITS-1].quotient_q;

  always_ff @(posedge pipe_clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= d_valid[QUOTIENT_BITS];
    end
  end

  always_ff @(posedge pipe_clk) begin
    out_i <= d_negative_i[QUOTIENT_BITS] ? -{1'b0, magnitude_i} : {1'b0, magnitude_i};
    out_q <= d_negative_q[QUOTIENT_BITS] ? -{1'b0, magnitude_q} : {1'b0, magnitude_q};
    out_magnitude_i <= magnitude_i;
    out_magnitude_q <= magnitude_q;
    out_zero <= d_zero[QUOTIENT_BITS];
    out_side <= d_side[QUOTIENT_BITS];
  end

endmodule
