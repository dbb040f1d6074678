// Max-log soft demapper for QPSK to 256-QAM: eight 8-bit LLRs a beat.
module mud_demap (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        advance,          // every stage moves on when set

  input  logic        in_valid,
  input  logic [17:0] in_i,
  input  logic [17:0] in_q,
  input  logic        in_zero,          // the weight sum was zero
  input  logic [2:0]  in_modulation,
  input  logic [3:0]  in_side,          // passed along with the beat

  output logic        out_valid,
  output logic [63:0] out_llr,
  output logic [3:0]  out_side
);

  // c - |x|, as one addition
  function automatic logic [18:0] fold(input logic [18:0] c, input logic [18:0] x);
    return x[18] ? c + x : c - x;
  endfunction

  // rnd then clamp to [-127, 127]; the rounded value arrives without its five low bits, which every shift drops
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

  // MODULATION DECODE
  // m = 1..4 for codes 1..4; D = 5793, 2591, 1264, 628.
  logic       known;
  logic [1:0] order;              // m - 1
  logic [18:0] fold1;             // 2^(m-1) D
  logic [18:0] fold2;             // 2^(m-2) D
  logic [18:0] fold3;             // 2^(m-3) D

  assign known = in_modulation >= 3'd1 && in_modulation <= 3'd4;
  assign order = 2'(in_modulation - 3'd1);

  always_comb begin
    case (order)
      2'd0: fold1 = 19'd5793;
      2'd1: fold1 = 19'd5182;
      2'd2: fold1 = 19'd5056;
      default: fold1 = 19'd5024;
    endcase
  end

  assign fold2 = order == 2'd2 ? 19'd2528 : 19'd2512;
  assign fold3 = 19'd1256;

  // FIRST FOLD
  logic        a_valid;
  logic [18:0] a_l0_i;
  logic [18:0] a_l0_q;
  logic [18:0] a_l1_i;
  logic [18:0] a_l1_q;
  logic [18:0] a_fold2;
  logic [1:0]  a_order;
  logic        a_zero;
  logic [3:0]  a_side;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
    end else if (advance) begin
      a_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      a_l0_i <= {in_i[17], in_i};
      a_l0_q <= {in_q[17], in_q};
      a_l1_i <= fold(fold1, {in_i[17], in_i});
      a_l1_q <= fold(fold1, {in_q[17], in_q});
      a_fold2 <= fold2;
      a_order <= order;
      a_zero <= in_zero || !known;
      a_side <= in_side;
    end
  end

  // SECOND FOLD
  logic        b_valid;
  logic [18:0] b_l0_i;
  logic [18:0] b_l0_q;
  logic [18:0] b_l1_i;
  logic [18:0] b_l1_q;
  logic [18:0] b_l2_i;
  logic [18:0] b_l2_q;
  logic [1:0]  b_order;
  logic        b_zero;
  logic [3:0]  b_side;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
    end else if (advance) begin
      b_valid <= a_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      b_l0_i <= a_l0_i;
      b_l0_q <= a_l0_q;
      b_l1_i <= a_l1_i;
      b_l1_q <= a_l1_q;
      b_l2_i <= fold(a_fold2, a_l1_i);
      b_l2_q <= fold(a_fold2, a_l1_q);
      b_order <= a_order;
      b_zero <= a_zero;
      b_side <= a_side;
    end
  end

  // THIRD FOLD
  logic        c_valid;
  logic [7:0][18:0] c_value;      // L0(I), L0(Q), L1(I), ... L3(Q): the order of the LLR bytes
  logic [1:0]  c_order;
  logic        c_zero;
  logic [3:0]  c_side;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
    end else if (advance) begin
      c_valid <= b_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      c_value[0] <= b_l0_i;
      c_value[1] <= b_l0_q;
      c_value[2] <= b_l1_i;
      c_value[3] <= b_l1_q;
      c_value[4] <= b_l2_i;
      c_value[5] <= b_l2_q;
      c_value[6] <= fold(fold3, b_l2_i);
      c_value[7] <= fold(fold3, b_l2_q);
      c_order <= b_order;
      c_zero <= b_zero;
      c_side <= b_side;
    end
  end

  // ROUNDING
  // rnd(L, s) adds 2^(s-1) with s = 9 - m, so 128 for QPSK down to 16 for 256-QAM.
  logic        d_valid;
  logic [7:0][18:0] d_rounded;
  logic [1:0]  d_order;
  logic        d_zero;
  logic [3:0]  d_side;
  logic [18:0] rounding;

  assign rounding = 19'd128 >> c_order;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
    end else if (advance) begin
      d_valid <= c_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int k = 0; k < 8; k++) begin
        d_rounded[k] <= c_value[k] + rounding;
      end
      d_order <= c_order;
      d_zero <= c_zero;
      d_side <= c_side;
    end
  end

  // SHIFT, CLAMP AND OUTPUT
  // LLR i exists for i < 2m.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= d_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int k = 0; k < 8; k++) begin
        if (d_zero || (k / 2) > d_order) begin
          out_llr[8*k +: 8] <= 8'd0;
        end else begin
          out_llr[8*k +: 8] <= llr_clamp(d_rounded[k][18:5], d_order);
        end
      end
      out_side <= d_side;
    end
  end

endmodule
