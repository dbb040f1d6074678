// Chain source: feeds node 0 with deskewed upstream subcarriers, configuration packets, slot markers and void beats.
module mud_chain_source
  import mud_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        chain_head,
  input  logic        chip_index,

  // deskewed upstream beats
  input  logic        beat_valid,
  output logic        beat_ready,
  input  logic [63:0] beat_data,
  input  logic        beat_first,
  input  logic        beat_last,
  input  logic        beat_sos,
  input  logic        beat_gap,
  input  logic        beat_stale,
  input  logic [SLOT_BITS-1:0] beat_slot,
  input  logic        deskew_rst_n,     // read side of the deskew buffer out of reset
  input  logic        deskew_overflow,

  // configuration words from the coefficient stream
  input  logic        config_valid,
  output logic        config_ready,
  input  logic [63:0] config_data,
  input  logic        sink_release,     // the chain sink freed a place in its packet queue

  input  logic        fft_fire,         // a beat transferred on the fft0 stream

  // chain input of node 0
  output logic        chain_valid,
  input  logic        chain_ready,
  output logic [63:0] chain_data,
  output logic [1:0]  chain_kind,
  output logic        chain_last,

  output logic        lost
);

  // The loss count is 93 windows, rounded up to 16 cycles: 2,048 at LANES = 6 and 1,216 at LANES = 10. A
  // tail chip whose upstream keeps its timeline through an outage is then some 85 subcarriers behind it
  // when the loss is declared, which the deskew buffer's 128 subcarriers hold at the next slot start
  // (review finding D-1).
  localparam int LOSS_WINDOWS = 93;
  localparam int TIMEOUT = (LOSS_WINDOWS * WINDOW + 15) / 16 * 16;
  localparam int SINK_DEPTH = 2;

  // Slot numbers count modulo 256; a slot is later than another when the difference is 1 to 127.
  function automatic logic not_earlier(input logic [SLOT_BITS-1:0] slot, input logic [SLOT_BITS-1:0] reference);
    logic [SLOT_BITS-1:0] difference;
    difference = slot - reference;
    return !difference[SLOT_BITS-1];
  endfunction

  // OUTPUT REGISTER
  logic        out_valid;
  logic [63:0] out_data;
  logic [1:0]  out_kind;
  logic        out_last;
  logic        load;

  assign load = !out_valid || chain_ready;

  // STATE
  logic       lost_state;       // upstream data is not trusted until the next slot start
  logic       unit_active;      // between the first and the last beat of a forwarded subcarrier
  logic       unit_padding;     // the rest of the unit is sent as zero beats
  logic       unit_sos;
  logic [2:0] unit_beat;
  logic       marker_sent;      // the slot marker for the head subcarrier has gone out
  logic       node0_known;
  logic [SLOT_BITS-1:0] node0_slot; // slot of the last configuration packet for node 0
  logic [1:0] sink_room;        // node 3 packets that the chain sink can still queue

  // CHOICE AT A UNIT BOUNDARY
  logic head_starts_slot;
  logic head_after_gap;
  logic slot_open;
  logic config_for_node0;
  logic config_for_node3;
  logic config_go;
  logic send_pad;
  logic send_unit_beat;
  logic send_marked_beat;
  logic send_config;
  logic send_marker;
  logic send_plain_beat;
  logic drop_beat;
  logic send_void;
  logic rejoin;
  logic entry_fresh;
  logic forward_beat;

  assign head_starts_slot = beat_valid && beat_first && beat_sos;
  assign head_after_gap = beat_valid && beat_first && beat_gap;
  assign slot_open = node0_known && not_earlier(node0_slot, beat_slot);
  assign config_for_node0 = config_data[63:62] == CFG_NODE && config_data[61:59] == {chip_index, 2'd0};
  assign config_for_node3 = config_data[63:62] == CFG_NODE && config_data[61:59] == {chip_index, 2'd3};

  // A packet for node 3 waits while the sink may have no place for it. Chain units go ahead of it meanwhile,
  // because the slot start that frees a place may still have to pass this source.
  assign config_go = config_valid && (!config_for_node3 || sink_room != 2'd0);

  assign send_pad = unit_active && unit_padding;
  assign send_unit_beat = unit_active && !unit_padding && beat_valid;
  assign send_marked_beat = !unit_active && marker_sent && beat_valid;
  assign send_config = !unit_active && !marker_sent && config_go;
  assign send_marker = !unit_active && !marker_sent && !config_go && !chain_head && !lost_state && head_starts_slot && slot_open;
  assign send_plain_beat = !unit_active && !marker_sent && !config_go && !chain_head && !lost_state && beat_valid && !(beat_first && (beat_sos || beat_gap));

  // Voids on the head chip, while lost, and while an upstream slot start waits for its configuration, since
  // the local subcarriers still ahead of it have no upstream partner left. Otherwise a chip in step with its
  // upstream waits for it, so that every local subcarrier meets its upstream one.
  assign send_void = !unit_active && !send_marked_beat && !send_config && (chain_head || lost_state || (head_starts_slot && !slot_open));
  assign forward_beat = send_unit_beat || send_marked_beat || send_plain_beat;

  // The head chip drains the buffer, and a lost chain drops whole subcarriers until one starts a slot. That
  // slot start must also have been written after the latest overflow, because the slot then in progress
  // has lost its tail.
  assign entry_fresh = head_starts_slot && !beat_stale;
  assign drop_beat = beat_valid && !unit_active && (chain_head || (lost_state && !entry_fresh));
  assign rejoin = lost_state && !unit_active && entry_fresh;

  assign beat_ready = rst_n && ((load && forward_beat) || drop_beat);
  assign config_ready = rst_n && load && send_config;

  // LOSS DETECTION
  // The upstream is lost when the deskew buffer stays empty for TIMEOUT cycles from a beat on fft0, that is,
  // while local data arrives that it does not match. The count waits for that beat, so an idle gap between
  // slots never counts. local_seen lags the beat by a cycle, and the compare makes up for it.
  // An entry behind a subcarrier cut short on the link is a loss too, because the join pairs by slot and
  // would sum the rest of that slot with neighbours.
  logic        starved;
  logic        local_seen;
  logic [10:0] starve_count;
  logic        timeout;
  logic        gap_found;
  logic        lose;

  assign starved = !chain_head && !lost_state && !beat_valid;
  assign timeout = starved && local_seen && starve_count == 11'(TIMEOUT - 2);
  assign gap_found = !chain_head && !lost_state && !unit_active && head_after_gap;
  assign lose = deskew_overflow || !deskew_rst_n || timeout || gap_found;

  always_ff @(posedge clk) begin
    if (!rst_n || !starved) begin
      local_seen <= 1'b0;
      starve_count <= '0;
    end else begin
      local_seen <= local_seen || fft_fire;
      if (local_seen) begin
        starve_count <= starve_count + 11'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lost_state <= 1'b1;
    end else if (lose) begin
      lost_state <= 1'b1;
    end else if (rejoin) begin
      lost_state <= 1'b0;
    end
  end

  // UNIT AND MARKER STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unit_active <= 1'b0;
      unit_padding <= 1'b0;
      unit_sos <= 1'b0;
      unit_beat <= '0;
      marker_sent <= 1'b0;
    end else begin
      if (unit_active && !deskew_rst_n) begin
        unit_padding <= 1'b1;
      end
      if (load && (send_pad || send_unit_beat)) begin
        unit_beat <= unit_beat + 3'd1;
        if ((send_pad && unit_beat == 3'd7) || (send_unit_beat && beat_last)) begin
          unit_active <= 1'b0;
          unit_padding <= 1'b0;
        end
      end
      if (load && (send_marked_beat || send_plain_beat) && !beat_last) begin
        unit_active <= 1'b1;
        unit_padding <= !deskew_rst_n;
        unit_sos <= beat_sos;
        unit_beat <= 3'd1;
      end
      if (lose) begin
        marker_sent <= 1'b0;
      end else if (load && send_marker) begin
        marker_sent <= 1'b1;
      end else if (load && send_marked_beat) begin
        marker_sent <= 1'b0;
      end
    end
  end

  // NODE 0 CONFIGURATION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      node0_known <= 1'b0;
      node0_slot <= '0;
    end else if (load && send_config && config_for_node0) begin
      node0_known <= 1'b1;
      node0_slot <= {config_data[10:7], config_data[58:55]};
    end
  end

  // SINK QUEUE PLACES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sink_room <= 2'(SINK_DEPTH);
    end else begin
      sink_room <= sink_room + {1'b0, sink_release} - {1'b0, load && send_config && config_for_node3};
    end
  end

  // OUTPUT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (load) begin
      out_valid <= send_pad || send_void || send_config || send_marker || forward_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      if (send_pad) begin
        out_data <= '0;
        out_kind <= unit_sos ? KIND_SOS : KIND_DATA;
        out_last <= unit_beat == 3'd7;
      end else if (forward_beat) begin
        out_data <= beat_data;
        out_kind <= beat_sos ? KIND_SOS : KIND_DATA;
        out_last <= beat_last;
      end else if (send_config) begin
        out_data <= config_data;
        out_kind <= KIND_CONFIG;
        out_last <= 1'b1;
      end else if (send_marker) begin
        out_data <= {CFG_MARKER, 3'd0, beat_slot[3:0], 44'd0, beat_slot[7:4], 7'd0};
        out_kind <= KIND_CONFIG;
        out_last <= 1'b1;
      end else begin
        out_data <= '0;
        out_kind <= KIND_VOID;
        out_last <= 1'b1;
      end
    end
  end

  assign chain_valid = out_valid && rst_n;
  assign chain_data = out_data;
  assign chain_kind = out_kind;
  assign chain_last = out_last;

  // STATUS
  // A non-head chip shows the lost state in reset too, since it leaves reset in that state.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lost <= !chain_head;
    end else begin
      lost <= lost_state && !chain_head;
    end
  end

endmodule
