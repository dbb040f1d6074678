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
  output logic [SLOT_BITS-1:0] pend_slot,
  input  logic        activate,
  output logic        act_valid,
  output logic [7:0]  act_first,
  output logic [7:0]  act_last,
  output logic [SLOT_BITS-1:0] act_slot
);

  logic        target;
  logic        staged_accept;
  logic [SLOT_BITS+15:0] staged_fields;

  // PACKET MATCH
  // A packet is judged in the cycle it passes and written one cycle later, so the join's decision
  // logic drives a single register here. A packet already accepted counts as a full pending
  // configuration.
  assign target = cfg_word[63:62] == CFG_NODE && cfg_word[61:59] == node_id;
  assign cfg_drop = target && (pend_valid || staged_accept);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_accept <= 1'b0;
    end else begin
      staged_accept <= cfg_valid && target && !pend_valid && !staged_accept;
    end
  end

  always_ff @(posedge clk) begin
    staged_fields <= {cfg_word[10:7], cfg_word[58:55], cfg_word[26:19], cfg_word[18:11]};
  end

  // PENDING CONFIGURATION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pend_valid <= 1'b0;
    end else if (staged_accept) begin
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
    end else if (staged_accept) begin
      pend_slot <= staged_fields[SLOT_BITS+15:16];
      pend_first <= staged_fields[15:8];
      pend_last <= staged_fields[7:0];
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
