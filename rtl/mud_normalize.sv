// Normalizer: divides each tail estimate's I and Q by its weight sum, one beat a cycle.
module mud_normalize (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        advance,          // every stage moves on when set

  input  logic        in_valid,
  input  logic [63:0] in_data,          // {I[23:0], Q[23:0], wsum[15:0]}
  input  logic [6:0]  in_side,          // passed along with the beat

  output logic        out_valid,
  output logic [17:0] out_i,
  output logic [17:0] out_q,
  output logic        out_zero,         // the weight sum was zero
  output logic [6:0]  out_side,

  output logic        wsum_zero         // one cycle per beat with a zero weight sum
);

  // The quotient floor(|v| * 1024 / wsum) is clamped to 17 bits, so only quotient bits 16..0 are formed.
  localparam int QUOTIENT_BITS = 17;
  localparam int STEPS_PER_STAGE = 2;
  localparam int DIVIDE_STAGES = (QUOTIENT_BITS + STEPS_PER_STAGE - 1) / STEPS_PER_STAGE;
  localparam logic [16:0] QUOTIENT_MAX = 17'h1FFFF;

  // One restoring step: returns {quotient bit, new remainder}.
  function automatic logic [16:0] divide_step(input logic [15:0] remainder, input logic next_bit, input logic [15:0] divisor);
    logic [16:0] trial;
    logic [17:0] difference;
    trial = {remainder, next_bit};
    difference = {1'b0, trial} - {2'b00, divisor};
    return difference[17] ? {1'b0, trial[15:0]} : {1'b1, difference[15:0]};
  endfunction

  // Dividend bit j of |v| * 1024.
  function automatic logic dividend_bit(input logic [6:0] magnitude_low, input int j);
    if (j >= 10) begin
      return magnitude_low[j-10];
    end
    return 1'b0;
  endfunction

  // INPUT REGISTER
  logic        a_valid;
  logic [23:0] a_i;
  logic [23:0] a_q;
  logic [15:0] a_wsum;
  logic [6:0]  a_side;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      wsum_zero <= 1'b0;
    end else begin
      if (advance) begin
        a_valid <= in_valid;
      end
      wsum_zero <= advance && a_valid && a_wsum == 16'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      a_i <= in_data[63:40];
      a_q <= in_data[39:16];
      a_wsum <= in_data[15:0];
      a_side <= in_side;
    end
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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
    end else if (advance) begin
      b_valid <= a_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      b_magnitude_i <= a_i[23] ? -a_i : a_i;
      b_magnitude_q <= a_q[23] ? -a_q : a_q;
      b_negative_i <= a_i[23];
      b_negative_q <= a_q[23];
      b_wsum <= a_wsum;
      b_zero <= a_wsum == 16'd0;
      b_side <= a_side;
    end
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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
    end else if (advance) begin
      c_valid <= b_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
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
  end

  // DIVISION STAGES
  logic        d_valid [DIVIDE_STAGES+1];
  logic [15:0] d_remainder_i [DIVIDE_STAGES+1];
  logic [15:0] d_remainder_q [DIVIDE_STAGES+1];
  logic [16:0] d_quotient_i [DIVIDE_STAGES+1];
  logic [16:0] d_quotient_q [DIVIDE_STAGES+1];
  logic [6:0]  d_low_i [DIVIDE_STAGES+1];
  logic [6:0]  d_low_q [DIVIDE_STAGES+1];
  logic        d_clamp_i [DIVIDE_STAGES+1];
  logic        d_clamp_q [DIVIDE_STAGES+1];
  logic        d_negative_i [DIVIDE_STAGES+1];
  logic        d_negative_q [DIVIDE_STAGES+1];
  logic [15:0] d_wsum [DIVIDE_STAGES+1];
  logic        d_zero [DIVIDE_STAGES+1];
  logic [6:0]  d_side [DIVIDE_STAGES+1];

  assign d_valid[0] = c_valid;
  assign d_remainder_i[0] = c_remainder_i;
  assign d_remainder_q[0] = c_remainder_q;
  assign d_quotient_i[0] = '0;
  assign d_quotient_q[0] = '0;
  assign d_low_i[0] = c_low_i;
  assign d_low_q[0] = c_low_q;
  assign d_clamp_i[0] = c_clamp_i;
  assign d_clamp_q[0] = c_clamp_q;
  assign d_negative_i[0] = c_negative_i;
  assign d_negative_q[0] = c_negative_q;
  assign d_wsum[0] = c_wsum;
  assign d_zero[0] = c_zero;
  assign d_side[0] = c_side;

  for (genvar s = 0; s < DIVIDE_STAGES; s++) begin : g_divide
    localparam int FIRST_BIT = QUOTIENT_BITS - 1 - STEPS_PER_STAGE * s;
    localparam int SECOND_BIT = FIRST_BIT - 1;

    logic [16:0] first_i;
    logic [16:0] first_q;
    logic [15:0] remainder_i;
    logic [15:0] remainder_q;
    logic [16:0] quotient_i;
    logic [16:0] quotient_q;

    assign first_i = divide_step(d_remainder_i[s], dividend_bit(d_low_i[s], FIRST_BIT), d_wsum[s]);
    assign first_q = divide_step(d_remainder_q[s], dividend_bit(d_low_q[s], FIRST_BIT), d_wsum[s]);

    if (SECOND_BIT >= 0) begin : g_second
      logic [16:0] second_i;
      logic [16:0] second_q;

      assign second_i = divide_step(first_i[15:0], dividend_bit(d_low_i[s], SECOND_BIT), d_wsum[s]);
      assign second_q = divide_step(first_q[15:0], dividend_bit(d_low_q[s], SECOND_BIT), d_wsum[s]);
      assign remainder_i = second_i[15:0];
      assign remainder_q = second_q[15:0];
      assign quotient_i = {d_quotient_i[s][14:0], first_i[16], second_i[16]};
      assign quotient_q = {d_quotient_q[s][14:0], first_q[16], second_q[16]};
    end else begin : g_last
      assign remainder_i = first_i[15:0];
      assign remainder_q = first_q[15:0];
      assign quotient_i = {d_quotient_i[s][15:0], first_i[16]};
      assign quotient_q = {d_quotient_q[s][15:0], first_q[16]};
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        d_valid[s+1] <= 1'b0;
      end else if (advance) begin
        d_valid[s+1] <= d_valid[s];
      end
    end

    always_ff @(posedge clk) begin
      if (advance) begin
        d_remainder_i[s+1] <= remainder_i;
        d_remainder_q[s+1] <= remainder_q;
        d_quotient_i[s+1] <= quotient_i;
        d_quotient_q[s+1] <= quotient_q;
        d_low_i[s+1] <= d_low_i[s];
        d_low_q[s+1] <= d_low_q[s];
        d_clamp_i[s+1] <= d_clamp_i[s];
        d_clamp_q[s+1] <= d_clamp_q[s];
        d_negative_i[s+1] <= d_negative_i[s];
        d_negative_q[s+1] <= d_negative_q[s];
        d_wsum[s+1] <= d_wsum[s];
        d_zero[s+1] <= d_zero[s];
        d_side[s+1] <= d_side[s];
      end
    end
  end

  // CLAMP AND SIGN
  logic [16:0] magnitude_i;
  logic [16:0] magnitude_q;

  assign magnitude_i = d_clamp_i[DIVIDE_STAGES] ? QUOTIENT_MAX : d_quotient_i[DIVIDE_STAGES];
  assign magnitude_q = d_clamp_q[DIVIDE_STAGES] ? QUOTIENT_MAX : d_quotient_q[DIVIDE_STAGES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= d_valid[DIVIDE_STAGES];
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      out_i <= d_negative_i[DIVIDE_STAGES] ? -{1'b0, magnitude_i} : {1'b0, magnitude_i};
      out_q <= d_negative_q[DIVIDE_STAGES] ? -{1'b0, magnitude_q} : {1'b0, magnitude_q};
      out_zero <= d_zero[DIVIDE_STAGES];
      out_side <= d_side[DIVIDE_STAGES];
    end
  end

endmodule
