// Reset synchronizer: asserts at once, releases after two clock edges.
module mud_reset_sync (
  input  logic clk,
  input  logic arst_n,      // raw reset, may be the AND of several ports
  input  logic test_mode,
  output logic rst_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // TEST-MODE BYPASS
  // Scan controls the reset directly from the port in test mode. The mux is built from kit cells because a
  // mapped mux may keep the consensus term (arst_n AND stage2), which test_mode = 0 does not block, so the
  // raw reset would pass the synchronizer in functional mode.
  logic test_mode_n;

  INVx1_ASAP7_75t_L u_test_mode_inv (
    .A(test_mode),
    .Y(test_mode_n)
  );

  AO22x1_ASAP7_75t_L u_bypass (
    .A1(test_mode),
    .A2(arst_n),
    .B1(test_mode_n),
    .B2(stage2),
    .Y (rst_n)
  );

endmodule
