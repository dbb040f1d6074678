// Routes top coefficient-stream words to the node selected by tuser, and configuration words to the chain source.
module mud_coef_distributor (
  input  logic            clk,
  input  logic [3:0]      node_rst_n,   // each node's relay, from the strip under that node
  input  logic            config_rst_n, // the configuration slice, from the chain source's group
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

  logic is_config;
  logic config_in_ready;

  assign is_config = in_user[2];

  // CONFIGURATION SLICE
  mud_axis_slice #(
    .WIDTH(64)
  ) u_config_slice (
    .clk      (clk),
    .rst_n    (config_rst_n),
    .scan_en  (scan_en),
    .in_valid (in_valid && is_config),
    .in_ready (config_in_ready),
    .in_data  (in_data),
    .out_valid(config_valid),
    .out_ready(config_ready),
    .out_data (config_data)
  );

  // NODE RELAYS
  // The nodes span the die, so no handshake reaches all of them within a cycle. The words for the nodes
  // pass a chain of register slices instead, one under each node, and each slice hands the words of its
  // own node to that node and the rest to the next slice. Every handshake then stays between neighbours.
  logic [3:0]       relay_in_valid;
  logic [3:0]       relay_in_ready;
  logic [3:0][66:0] relay_in_data;   // {node, last, data}
  logic [3:0]       relay_out_valid;
  logic [3:0]       relay_out_ready;
  logic [3:0][66:0] relay_out_data;
  logic [3:0]       here;

  assign relay_in_valid[0] = in_valid && !is_config;
  assign relay_in_data[0] = {in_user[1:0], in_last, in_data};

  for (genvar k = 0; k < 4; k++) begin : g_relay
    mud_axis_slice #(
      .WIDTH(67)
    ) u_slice (
      .clk      (clk),
      .rst_n    (node_rst_n[k]),
      .scan_en  (scan_en),
      .in_valid (relay_in_valid[k]),
      .in_ready (relay_in_ready[k]),
      .in_data  (relay_in_data[k]),
      .out_valid(relay_out_valid[k]),
      .out_ready(relay_out_ready[k]),
      .out_data (relay_out_data[k])
    );

    assign node_valid[k] = relay_out_valid[k] && here[k];
    assign node_data[k] = relay_out_data[k][63:0];
    assign node_last[k] = relay_out_data[k][64];

    // Only node 3's words reach the last slice.
    if (k < 3) begin : g_pass
      assign here[k] = relay_out_data[k][66:65] == k[1:0];
      assign relay_out_ready[k] = here[k] ? node_ready[k] : relay_in_ready[k+1];
      assign relay_in_valid[k+1] = relay_out_valid[k] && !here[k];
      assign relay_in_data[k+1] = relay_out_data[k];
    end else begin : g_last
      assign here[k] = 1'b1;
      assign relay_out_ready[k] = node_ready[k];
    end
  end

  assign in_ready = is_config ? config_in_ready : relay_in_ready[0];

endmodule
