// Two-entry register slice for a valid/ready stream, with a registered ready.
module mud_axis_slice #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             main_valid;
  logic [WIDTH-1:0] main_data;
  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             ready;
  logic             main_free;
  logic             in_fire;
  logic             skid_next;

  assign main_free = !main_valid || out_ready;
  assign in_fire = in_valid && ready;
  assign skid_next = !main_free && (skid_valid || in_fire);

  // CONTROL
  // The ready register is the inverse of skid_valid, except that it stays low in reset and for the first
  // cycle after, so that a slice in reset never offers to take a beat. It drives nothing but in_ready.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready <= 1'b0;
    end else begin
      main_valid <= !main_free || skid_valid || in_fire;
      skid_valid <= skid_next;
      ready <= !skid_next;
    end
  end

  // DATA
  // Each data register has its own clock gate in place of a hold mux; the enables are forced on in reset.
  logic main_clk;
  logic skid_clk;

  mud_clock_gate u_main_gate (
    .clk      (clk),
    .enable   ((main_free && (skid_valid || in_valid)) || !rst_n),
    .scan_en  (scan_en),
    .gated_clk(main_clk)
  );

  mud_clock_gate u_skid_gate (
    .clk      (clk),
    .enable   ((!main_free && in_fire) || !rst_n),
    .scan_en  (scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge main_clk) begin
    main_data <= skid_valid ? skid_data : in_data;
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= in_data;
  end

  assign in_ready = ready;
  assign out_valid = main_valid;
  assign out_data = main_data;

endmodule
