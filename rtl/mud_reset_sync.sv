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

  // Scan controls the reset directly from the port in test mode
  assign rst_n = test_mode ? arst_n : stage2;

endmodule
