// Pending and active slot configuration of the node, taken from the chain's configuration packets.
module mud_node_config
  import mud_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  node_id,

  // packets passing the chain join
  input  logic        cfg_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0] cfg_word,        // user count and modulation serve the chain sink only
  // verilator lint_on UNUSEDSIGNAL
  output logic        cfg_drop,

  // to and from the FFT ingress
  output logic        pend_valid,
  output logic [7:0]  pend_first,
  output logic [7:0]  pend_last,
  output logic [3:0]  pend_slot,
  input  logic        activate,
  output logic        act_valid,
  output logic [7:0]  act_first,
  output logic [7:0]  act_last,
  output logic [3:0]  act_slot
);

  logic target;
  logic accept;

  // PACKET MATCH
  assign target = cfg_word[63:62] == CFG_NODE && cfg_word[61:59] == node_id;
  assign cfg_drop = target && pend_valid;
  assign accept = cfg_valid && target && !pend_valid;

  // PENDING CONFIGURATION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pend_valid <= 1'b0;
    end else if (accept) begin
      pend_valid <= 1'b1;
    end else if (activate) begin
      pend_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pend_first <= '0;
      pend_last <= '0;
      pend_slot <= '0;
    end else if (accept) begin
      pend_first <= cfg_word[26:19];
      pend_last <= cfg_word[18:11];
      pend_slot <= cfg_word[58:55];
    end
  end

  // ACTIVE CONFIGURATION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      act_valid <= 1'b0;
      act_first <= '0;
      act_last <= '0;
      act_slot <= '0;
    end else if (activate) begin
      act_valid <= 1'b1;
      act_first <= pend_first;
      act_last <= pend_last;
      act_slot <= pend_slot;
    end
  end

endmodule
