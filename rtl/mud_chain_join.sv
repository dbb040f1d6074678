// Chain join: adds the node's weighted estimates to the partial sums arriving on the chain.
module mud_chain_join
  import mud_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // chain input, valid already gated by reset
  input  logic [63:0] chain_in_data,
  input  logic        chain_in_valid,
  input  logic [1:0]  chain_in_kind,
  input  logic        chain_in_last,
  output logic        chain_in_ready,

  // chain output, ready already gated by reset
  output logic [63:0] chain_out_data,
  output logic        chain_out_valid,
  output logic [1:0]  chain_out_kind,
  output logic        chain_out_last,
  input  logic        chain_out_ready,

  // local estimates
  input  logic        est_valid,
  input  logic [63:0] est_data,
  input  logic [2:0]  est_user,
  input  logic        est_sos,
  input  logic [3:0]  est_slot,
  output logic        est_release,

  // configuration packets
  output logic        cfg_valid,
  output logic [63:0] cfg_word,
  input  logic        cfg_drop
);

  localparam int BEATS = LOCAL_DEPTH * USERS;
  localparam int BEAT_BITS = $clog2(BEATS);
  localparam int UNIT_BITS = $clog2(LOCAL_DEPTH);
  localparam int COUNT_BITS = $clog2(LOCAL_DEPTH + 1);

  typedef enum logic [1:0] {
    MODE_IDLE,
    MODE_ADD,
    MODE_ALONE,
    MODE_DISCARD
  } mode_t;

  // INPUT BUFFER
  logic        in_valid;
  logic [63:0] in_data;
  logic [1:0]  in_kind;
  logic        in_last;
  logic        in_spare_valid;
  logic [63:0] in_spare_data;
  logic [1:0]  in_spare_kind;
  logic        in_spare_last;
  logic        in_ready_q;
  logic        in_push;
  logic        in_pop;

  assign in_push = chain_in_valid && in_ready_q;
  assign chain_in_ready = in_ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_spare_valid <= 1'b0;
      in_ready_q <= 1'b0;
    end else begin
      if (in_pop) begin
        in_valid <= in_spare_valid || in_push;
        in_spare_valid <= in_spare_valid && in_push;
      end else if (in_push) begin
        in_valid <= 1'b1;
        in_spare_valid <= in_valid;
      end
      in_ready_q <= !(in_pop ? (in_spare_valid && in_push) : (in_valid && (in_spare_valid || in_push)));
    end
  end

  always_ff @(posedge clk) begin
    if (in_pop ? !in_spare_valid : !in_valid) begin
      in_data <= chain_in_data;
      in_kind <= chain_in_kind;
      in_last <= chain_in_last;
    end else if (in_pop) begin
      in_data <= in_spare_data;
      in_kind <= in_spare_kind;
      in_last <= in_spare_last;
    end
    if (in_push && (in_pop ? in_spare_valid : in_valid)) begin
      in_spare_data <= chain_in_data;
      in_spare_kind <= chain_in_kind;
      in_spare_last <= chain_in_last;
    end
  end

  // LOCAL ESTIMATE FIFO
  // The head beat sits in its own register, so the adders see no read mux.
  logic [63:0]           local_memory [BEATS];
  logic [BEAT_BITS:0]    local_write;
  logic [BEAT_BITS:0]    local_read;
  logic                  local_valid;
  logic [63:0]           local_data;
  logic                  local_pop;
  logic                  local_refill;
  logic [4:0]            unit_tags [LOCAL_DEPTH];
  logic [UNIT_BITS-1:0]  tag_write;
  logic [UNIT_BITS-1:0]  tag_read;
  logic [COUNT_BITS-1:0] local_units;
  logic                  unit_complete;
  logic                  unit_start;
  logic                  tag_sos;
  logic [3:0]            tag_slot;

  assign local_refill = (!local_valid || local_pop) && local_write != local_read;
  assign unit_complete = est_valid && est_user == 3'(USERS - 1);
  assign tag_sos = unit_tags[tag_read][4];
  assign tag_slot = unit_tags[tag_read][3:0];

  always_ff @(posedge clk) begin
    if (est_valid) begin
      local_memory[local_write[BEAT_BITS-1:0]] <= est_data;
    end
    if (unit_complete) begin
      unit_tags[tag_write] <= {est_sos, est_slot};
    end
    if (local_refill) begin
      local_data <= local_memory[local_read[BEAT_BITS-1:0]];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      local_write <= '0;
      local_read <= '0;
      local_valid <= 1'b0;
      tag_write <= '0;
      tag_read <= '0;
      local_units <= '0;
    end else begin
      if (est_valid) begin
        local_write <= local_write + 1'b1;
      end
      if (local_refill) begin
        local_read <= local_read + 1'b1;
        local_valid <= 1'b1;
      end else if (local_pop) begin
        local_valid <= 1'b0;
      end
      if (unit_complete) begin
        tag_write <= tag_write + 1'b1;
      end
      if (unit_start) begin
        tag_read <= tag_read + 1'b1;
      end
      local_units <= local_units + COUNT_BITS'(unit_complete) - COUNT_BITS'(unit_start);
    end
  end

  // JOIN DECISION
  mode_t       mode;
  logic [2:0]  local_beat;
  logic        unit_sos;
  logic        chain_known;
  logic        chain_drop;
  logic [3:0]  chain_slot;
  logic        join_valid;
  logic [63:0] join_data;
  logic [1:0]  join_kind;
  logic        join_last;
  logic        out_space;
  logic        join_free;

  logic        chain_config;
  logic        chain_marker;
  logic        chain_packet;
  logic        chain_void;
  logic        chain_unit;
  logic        chain_sos;
  logic        local_ready;
  logic [3:0]  slot_difference;
  logic        chain_later;
  logic        slot_match;
  logic        chain_usable;
  logic        start_add;
  logic        start_alone;
  logic        discard_unit;
  logic        forward_config;
  logic        idle;
  logic        add_beat;
  logic        alone_beat;
  logic        unit_end;
  logic [63:0] sum_data;
  logic [63:0] marker_data;
  logic [63:0] config_data;

  assign join_free = !join_valid || out_space;
  assign idle = mode == MODE_IDLE && join_free;

  assign chain_config = in_valid && in_kind == KIND_CONFIG;
  assign chain_marker = chain_config && in_data[63:62] == CFG_MARKER;
  assign chain_packet = chain_config && in_data[63:62] == CFG_NODE;
  assign chain_void = in_valid && in_kind == KIND_VOID;
  assign chain_unit = in_valid && (in_kind == KIND_DATA || in_kind == KIND_SOS);
  assign chain_sos = in_kind == KIND_SOS;
  assign local_ready = local_units != '0 && local_valid;

  // Slot a is later than slot b when (a - b) mod 16 lies in 1..7.
  assign slot_difference = chain_slot - tag_slot;
  assign chain_later = slot_difference != 4'd0 && !slot_difference[3];
  assign slot_match = slot_difference == 4'd0 && chain_sos == tag_sos;
  assign chain_usable = chain_unit && chain_known && !chain_drop && local_ready;

  assign start_add = idle && chain_usable && slot_match;
  assign start_alone = idle && local_ready && (chain_void || (chain_usable && chain_later));
  assign discard_unit = idle && chain_unit && !(chain_known && !chain_drop && (!local_ready || chain_later || slot_match));
  assign forward_config = idle && chain_config && !chain_marker;
  assign unit_start = start_add || start_alone;

  // A slot-start unit goes out behind a marker, so its first beat leaves one cycle later.
  assign add_beat = (start_add && !tag_sos) || (mode == MODE_ADD && join_free && in_valid && local_valid);
  assign alone_beat = (start_alone && !tag_sos) || (mode == MODE_ALONE && join_free && local_valid);
  assign unit_end = (mode == MODE_ADD || mode == MODE_ALONE) && local_beat == 3'(USERS - 1) && local_pop;

  assign local_pop = add_beat || alone_beat;
  assign in_pop = add_beat || discard_unit || forward_config || (idle && (chain_marker || chain_void)) || (mode == MODE_DISCARD && in_valid);

  assign cfg_valid = forward_config && chain_packet;
  assign cfg_word = in_data;

  // BEAT DATA
  assign sum_data[63:40] = in_data[63:40] + local_data[63:40];
  assign sum_data[39:16] = in_data[39:16] + local_data[39:16];
  assign sum_data[15:0] = in_data[15:0] + local_data[15:0];
  assign marker_data = {CFG_MARKER, 3'b000, tag_slot, 55'd0};
  assign config_data = {in_data[63:1], in_data[0] || (chain_packet && cfg_drop)};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode <= MODE_IDLE;
      local_beat <= '0;
      unit_sos <= 1'b0;
      chain_known <= 1'b0;
      chain_drop <= 1'b0;
      chain_slot <= '0;
      est_release <= 1'b0;
    end else begin
      est_release <= unit_end;

      if (idle && chain_marker) begin
        chain_known <= 1'b1;
        chain_drop <= 1'b0;
        chain_slot <= in_data[58:55];
      end else if (discard_unit && chain_known && local_ready) begin
        chain_drop <= 1'b1;
      end

      if (unit_start) begin
        mode <= start_add ? MODE_ADD : MODE_ALONE;
        local_beat <= tag_sos ? 3'd0 : 3'd1;
        unit_sos <= tag_sos;
      end else if (discard_unit && !in_last) begin
        mode <= MODE_DISCARD;
      end else if (mode == MODE_DISCARD && in_valid && in_last) begin
        mode <= MODE_IDLE;
      end else if (local_pop) begin
        local_beat <= local_beat + 3'd1;
        if (unit_end) begin
          mode <= MODE_IDLE;
        end
      end
    end
  end

  // JOIN REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      join_valid <= 1'b0;
    end else if (join_free) begin
      join_valid <= unit_start || add_beat || alone_beat || forward_config;
    end
  end

  always_ff @(posedge clk) begin
    if (join_free) begin
      if (unit_start && tag_sos) begin
        join_data <= marker_data;
        join_kind <= KIND_CONFIG;
        join_last <= 1'b1;
      end else if (forward_config) begin
        join_data <= config_data;
        join_kind <= KIND_CONFIG;
        join_last <= 1'b1;
      end else begin
        join_data <= add_beat ? sum_data : local_data;
        join_kind <= (unit_start ? tag_sos : unit_sos) ? KIND_SOS : KIND_DATA;
        join_last <= mode != MODE_IDLE && local_beat == 3'(USERS - 1);
      end
    end
  end

  // OUTPUT REGISTER
  // Two entries, so that the join sees a registered space flag and chain_out_ready only moves them.
  logic        out_valid;
  logic [63:0] out_data;
  logic [1:0]  out_kind;
  logic        out_last;
  logic        out_spare_valid;
  logic [63:0] out_spare_data;
  logic [1:0]  out_spare_kind;
  logic        out_spare_last;
  logic        out_push;
  logic        out_pop;

  assign out_push = join_valid && out_space;
  assign out_pop = out_valid && chain_out_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_spare_valid <= 1'b0;
      out_space <= 1'b0;
    end else begin
      if (out_pop) begin
        out_valid <= out_spare_valid || out_push;
        out_spare_valid <= out_spare_valid && out_push;
      end else if (out_push) begin
        out_valid <= 1'b1;
        out_spare_valid <= out_valid;
      end
      out_space <= !(out_pop ? (out_spare_valid && out_push) : (out_valid && (out_spare_valid || out_push)));
    end
  end

  always_ff @(posedge clk) begin
    if (out_pop ? !out_spare_valid : !out_valid) begin
      out_data <= join_data;
      out_kind <= join_kind;
      out_last <= join_last;
    end else if (out_pop) begin
      out_data <= out_spare_data;
      out_kind <= out_spare_kind;
      out_last <= out_spare_last;
    end
    if (out_push && (out_pop ? out_spare_valid : out_valid)) begin
      out_spare_data <= join_data;
      out_spare_kind <= join_kind;
      out_spare_last <= join_last;
    end
  end

  assign chain_out_valid = out_valid;
  assign chain_out_data = out_data;
  assign chain_out_kind = out_kind;
  assign chain_out_last = out_last;

endmodule
