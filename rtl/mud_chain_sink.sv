// Chain sink: takes node 3's output, keeps the tail configuration, and sends data to the SerDes or the normalizer.
module mud_chain_sink
  import mud_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        chain_tail,
  input  logic        chip_index,

  // chain output of node 3
  input  logic        chain_valid,
  output logic        chain_ready,
  input  logic [63:0] chain_data,
  input  logic [1:0]  chain_kind,
  input  logic        chain_last,

  // to the SerDes transmit FIFO
  output logic        tx_valid,
  output logic [63:0] tx_data,
  output logic [2:0]  tx_index,
  output logic        tx_sos,
  output logic [SLOT_BITS-1:0] tx_slot,

  // to the normalizer
  input  logic        norm_advance,
  output logic        norm_valid,
  output logic [63:0] norm_data,
  output logic [2:0]  norm_user,
  output logic        norm_known,       // a modulation code of 1 to 4
  output logic [1:0]  norm_order,       // bits per dimension less one
  output logic        norm_last,

  output logic        config_dropped,    // one cycle per packet seen with its dropped bit
  output logic        config_release     // one cycle per slot start and per node 3 packet that node 3 dropped
);

  // INPUT SKID BUFFER
  logic        head_valid;
  logic        head_ready;
  logic [66:0] head;
  logic        slice_ready;
  logic [63:0] head_data;
  logic [1:0]  head_kind;
  logic        head_last;

  mud_axis_slice #(
    .WIDTH(67)
  ) u_input (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .in_valid (chain_valid),
    .in_ready (slice_ready),
    .in_data  ({chain_last, chain_kind, chain_data}),
    .out_valid(head_valid),
    .out_ready(head_ready),
    .out_data (head)
  );

  assign chain_ready = slice_ready && rst_n;
  assign head_data = head[63:0];
  assign head_kind = head[65:64];
  assign head_last = head[66];

  // CONFIGURATION
  // Each user's modulation is kept decoded as {known, bits per dimension less one}, so that the demapper's
  // first fold starts at a register.
  function automatic logic [23:0] decode_modulation(input logic [23:0] codes);
    logic [23:0] decoded;
    for (int u = 0; u < 8; u++) begin
      decoded[3*u+2] = codes[3*u +: 3] >= 3'd1 && codes[3*u +: 3] <= 3'd4;
      decoded[3*u +: 2] = 2'(codes[3*u +: 3] - 3'd1);
    end
    return decoded;
  endfunction

  // Node 3's packets queue two deep, because the packet of the next slot can arrive before the start of a
  // slot of one data symbol. The chain source holds a third until a place is released.
  logic        pending_valid;
  logic [3:0]  pending_users;
  logic [23:0] pending_modulation;
  logic        next_valid;
  logic [3:0]  next_users;
  logic [23:0] next_modulation;
  logic [3:0]  active_users;
  logic [23:0] active_modulation;
  logic [SLOT_BITS-1:0] marker_slot;
  logic [2:0]  user;

  // BEAT DECODE
  logic        is_config;
  logic        is_data;
  logic        switch_now;
  logic [3:0]  users_now;
  logic [23:0] modulation_now;
  logic        wanted;
  logic        take;
  logic        is_node_config;
  logic        for_this_node;
  logic        store;
  logic        dropped_here;

  assign is_config = head_kind == KIND_CONFIG;
  assign is_data = !head_kind[1];
  assign switch_now = is_data && head_kind == KIND_SOS && user == 3'd0;
  assign users_now = switch_now ? pending_users : active_users;
  assign modulation_now = switch_now ? pending_modulation : active_modulation;
  assign wanted = chain_tail && is_data && ({1'b0, user} < users_now);
  assign head_ready = wanted ? norm_advance : 1'b1;
  assign take = head_valid && head_ready;
  assign is_node_config = is_config && head_data[63:62] == CFG_NODE;
  assign for_this_node = head_data[61:59] == {chip_index, 2'd3};
  assign store = is_node_config && for_this_node && !head_data[0];
  assign dropped_here = is_node_config && for_this_node && head_data[0];

  // A packet and a slot start are different beats, so a store and a switch never meet. A switch that
  // finds the queue empty keeps the active configuration, because the head entry still holds it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      pending_users <= '0;
      pending_modulation <= '0;
      next_valid <= 1'b0;
      active_users <= '0;
      active_modulation <= '0;
      marker_slot <= '0;
      user <= '0;
    end else if (take) begin
      if (store && !pending_valid) begin
        pending_valid <= 1'b1;
        pending_users <= head_data[54:51];
        pending_modulation <= decode_modulation(head_data[50:27]);
      end
      if (store && pending_valid) begin
        next_valid <= 1'b1;
      end
      if (is_config && head_data[63:62] == CFG_MARKER) begin
        marker_slot <= {head_data[10:7], head_data[58:55]};
      end
      if (switch_now) begin
        active_users <= pending_users;
        active_modulation <= pending_modulation;
        pending_valid <= next_valid;
        next_valid <= 1'b0;
      end
      if (switch_now && next_valid) begin
        pending_users <= next_users;
        pending_modulation <= next_modulation;
      end
      if (is_data) begin
        user <= head_last ? 3'd0 : user + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take && store && pending_valid) begin
      next_users <= head_data[54:51];
      next_modulation <= decode_modulation(head_data[50:27]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_dropped <= 1'b0;
      config_release <= 1'b0;
    end else begin
      config_dropped <= take && is_node_config && head_data[0];
      config_release <= take && (switch_now || dropped_here);
    end
  end

  // TO THE NORMALIZER
  assign norm_valid = head_valid && wanted;
  assign norm_data = head_data;
  assign norm_user = user;
  assign {norm_known, norm_order} = modulation_now[3*user +: 3];
  // A user count above 8 sends all eight users.
  assign norm_last = user == 3'd7 || {1'b0, user} == users_now - 4'd1;

  // TO THE SERDES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_valid <= 1'b0;
    end else begin
      tx_valid <= take && is_data && !chain_tail;
    end
  end

  always_ff @(posedge clk) begin
    tx_data <= head_data;
    tx_index <= user;
    tx_sos <= head_kind == KIND_SOS;
    tx_slot <= marker_slot;
  end

endmodule
