// Max-log soft demapper for QPSK to 256-QAM: eight 8-bit LLRs a beat.
module mud_demap (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        advance,          // every stage moves on when set

  input  logic        in_valid,
  input  logic [17:0] in_i,
  input  logic [17:0] in_q,
  input  logic [16:0] in_magnitude_i,   // |in_i|
  input  logic [16:0] in_magnitude_q,
  input  logic        in_zero,          // the weight sum was zero
  input  logic        in_known,         // a modulation code of 1 to 4
  input  logic [1:0]  in_order,         // m - 1, bits per dimension less one
  input  logic [3:0]  in_side,          // passed along with the beat

  output logic        out_valid,
  output logic [63:0] out_llr,
  output logic [3:0]  out_side
);

  // c - |x|: both sums are formed at once and the sign of x picks one. L1 to L3 lie within
  // [-131071 + 5024, 5921], so they take 18 bits and only L0 needs 19.
  function automatic logic [17:0] fold(input logic [17:0] c, input logic [17:0] x);
    logic [17:0] plus;
    logic [17:0] minus;
    plus = c + x;
    minus = c - x;
    return x[17] ? plus : minus;
  endfunction

  // The shift of rnd, then the clamp to [-127, 127]; the rounded value comes without its five low bits, which
  // every shift drops.
  function automatic logic [7:0] llr_clamp(input logic [13:0] rounded, input logic [1:0] shift_code);
    logic [13:0] shifted;
    case (shift_code)
      2'd0: shifted = {{3{rounded[13]}}, rounded[13:3]};
      2'd1: shifted = {{2{rounded[13]}}, rounded[13:2]};
      2'd2: shifted = {rounded[13], rounded[13:1]};
      default: shifted = rounded;
    endcase
    if (!shifted[13] && shifted[12:7] != '0) begin
      return 8'sd127;
    end
    if (shifted[13] && (shifted[12:7] != '1 || shifted[6:0] == 7'd0)) begin
      return -8'sd127;
    end
    return shifted[7:0];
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

  // FOLD CONSTANTS
  // m = 1..4 and D = 5793, 2591, 1264, 628. rnd(L, s) adds r = 2^(s-1), with s = 9 - m, so the rounded folds
  // take it in their constant: L0 + r, and 2^(m-k) D + r - |L(k-1)| for k = 1..3. Each sum is written out
  // for each m, so that no adder lies between the order register and the folds.
  function automatic logic [18:0] rounding(input logic [1:0] order_code);
    return 19'd128 >> order_code;
  endfunction

  function automatic logic [17:0] fold1(input logic [1:0] order_code);
    case (order_code)
      2'd0: return 18'd5793;
      2'd1: return 18'd5182;
      2'd2: return 18'd5056;
      default: return 18'd5024;
    endcase
  endfunction

  function automatic logic [17:0] fold1_rounded(input logic [1:0] order_code);
    case (order_code)
      2'd0: return 18'd5921;
      2'd1: return 18'd5246;
      2'd2: return 18'd5088;
      default: return 18'd5040;
    endcase
  endfunction

  function automatic logic [17:0] fold2(input logic [1:0] order_code);
    return order_code == 2'd2 ? 18'd2528 : 18'd2512;
  endfunction

  function automatic logic [17:0] fold2_rounded(input logic [1:0] order_code);
    case (order_code)
      2'd0: return 18'd2640;
      2'd1: return 18'd2576;
      2'd2: return 18'd2560;
      default: return 18'd2528;
    endcase
  endfunction

  function automatic logic [17:0] fold3_rounded(input logic [1:0] order_code);
    case (order_code)
      2'd0: return 18'd1384;
      2'd1: return 18'd1320;
      2'd2: return 18'd1288;
      default: return 18'd1272;
    endcase
  endfunction

  // FIRST FOLD
  logic        a_valid;
  logic [18:0] a_l0_i;             // rounded
  logic [18:0] a_l0_q;
  logic [17:0] a_l1_i;             // exact, for the next fold
  logic [17:0] a_l1_q;
  logic [17:0] a_l1r_i;            // rounded
  logic [17:0] a_l1r_q;
  logic [1:0]  a_order;
  logic        a_zero;
  logic [3:0]  a_side;

  always_ff @(posedge pipe_clk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= in_valid;
    end
  end

  always_ff @(posedge pipe_clk) begin
    a_l0_i <= {in_i[17], in_i} + rounding(in_order);
    a_l0_q <= {in_q[17], in_q} + rounding(in_order);
    a_l1_i <= fold1(in_order) - {1'b0, in_magnitude_i};
    a_l1_q <= fold1(in_order) - {1'b0, in_magnitude_q};
    a_l1r_i <= fold1_rounded(in_order) - {1'b0, in_magnitude_i};
    a_l1r_q <= fold1_rounded(in_order) - {1'b0, in_magnitude_q};
    a_order <= in_order;
    a_zero <= in_zero || !in_known;
    a_side <= in_side;
  end

  // SECOND FOLD
  logic        b_valid;
  logic [18:0] b_l0_i;
  logic [18:0] b_l0_q;
  logic [17:0] b_l1_i;
  logic [17:0] b_l1_q;
  logic [17:0] b_l2_i;             // exact, for the next fold
  logic [17:0] b_l2_q;
  logic [17:0] b_l2r_i;            // rounded
  logic [17:0] b_l2r_q;
  logic [1:0]  b_order;
  logic        b_zero;
  logic [3:0]  b_side;

  always_ff @(posedge pipe_clk) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= a_valid;
    end
  end

  always_ff @(posedge pipe_clk) begin
    b_l0_i <= a_l0_i;
    b_l0_q <= a_l0_q;
    b_l1_i <= a_l1r_i;
    b_l1_q <= a_l1r_q;
    b_l2_i <= fold(fold2(a_order), a_l1_i);
    b_l2_q <= fold(fold2(a_order), a_l1_q);
    b_l2r_i <= fold(fold2_rounded(a_order), a_l1_i);
    b_l2r_q <= fold(fold2_rounded(a_order), a_l1_q);
    b_order <= a_order;
    b_zero <= a_zero;
    b_side <= a_side;
  end

  // THIRD FOLD
  logic        c_valid;
  logic [7:0][18:0] c_rounded;    // L0(I), L0(Q), L1(I), ... L3(Q) after rounding: the order of the LLR bytes
  logic [1:0]  c_order;
  logic        c_zero;
  logic [3:0]  c_side;

  always_ff @(posedge pipe_clk) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
    end else begin
      c_valid <= b_valid;
    end
  end

  always_ff @(posedge pipe_clk) begin
    c_rounded[0] <= b_l0_i;
    c_rounded[1] <= b_l0_q;
    c_rounded[2] <= {b_l1_i[17], b_l1_i};
    c_rounded[3] <= {b_l1_q[17], b_l1_q};
    c_rounded[4] <= {b_l2r_i[17], b_l2r_i};
    c_rounded[5] <= {b_l2r_q[17], b_l2r_q};
    c_rounded[6] <= 19'(signed'(fold(fold3_rounded(b_order), b_l2_i)));
    c_rounded[7] <= 19'(signed'(fold(fold3_rounded(b_order), b_l2_q)));
    c_order <= b_order;
    c_zero <= b_zero;
    c_side <= b_side;
  end

  // SHIFT, CLAMP AND OUTPUT
  // LLR i exists for i < 2m.
  always_ff @(posedge pipe_clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= c_valid;
    end
  end

  always_ff @(posedge pipe_clk) begin
    for (int k = 0; k < 8; k++) begin
      if (c_zero || (k / 2) > c_order) begin
        out_llr[8*k +: 8] <= 8'd0;
      end else begin
        out_llr[8*k +: 8] <= llr_clamp(c_rounded[k][18:5], c_order);
      end
    end
    out_side <= c_side;
  end

endmodule
