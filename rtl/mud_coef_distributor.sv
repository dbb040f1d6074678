// Routes top coefficient-stream words to the node selected by tuser, and configuration words to the chain source.
module mud_coef_distributor (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  // from the coefficient slice
  input  logic            in_valid,
  output logic            in_ready,
  input  logic [63:0]     in_data,
  input  logic            in_last,
  input  logic [2:0]      in_user,     // [1:0] node, [2] configuration word

  // to the nodes
  output logic [3:0]      node_valid,
  input  logic [3:0]      node_ready,
  output logic [3:0][63:0] node_data,
  output logic [3:0]      node_last,

  // to the chain source
  output logic            config_valid,
  input  logic            config_ready,
  output logic [63:0]     config_data
);

  logic [3:0] node_in_ready;
  logic       config_in_ready;
  logic       is_config;

  assign is_config = in_user[2];

  // NODE SLICES
  for (genvar k = 0; k < 4; k++) begin : g_node
    logic [64:0] slice_out;

    mud_axis_slice #(
      .WIDTH(65)
    ) u_slice (
      .clk      (clk),
      .rst_n    (rst_n),
      .scan_en  (scan_en),
      .in_valid (in_valid && !is_config && (in_user[1:0] == k[1:0])),
      .in_ready (node_in_ready[k]),
      .in_data  ({in_last, in_data}),
      .out_valid(node_valid[k]),
      .out_ready(node_ready[k]),
      .out_data (slice_out)
    );

    assign node_last[k] = slice_out[64];
    assign node_data[k] = slice_out[63:0];
  end

  // CONFIGURATION SLICE
  mud_axis_slice #(
    .WIDTH(64)
  ) u_config_slice (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .in_valid (in_valid && is_config),
    .in_ready (config_in_ready),
    .in_data  (in_data),
    .out_valid(config_valid),
    .out_ready(config_ready),
    .out_data (config_data)
  );

  assign in_ready = is_config ? config_in_ready : node_in_ready[in_user[1:0]];

endmodule
