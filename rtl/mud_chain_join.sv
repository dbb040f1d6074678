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
  input  logic        est_end,
  input  logic [SLOT_BITS-1:0] est_slot,
  output logic        est_release,

  // configuration packets
  output logic        cfg_valid,
  output logic [63:0] cfg_word,
  input  logic        cfg_drop
);

  localparam int BEATS = LOCAL_DEPTH * USERS;
  localparam int BEAT_BITS = $clog2(BEATS);
  localparam int COUNT_BITS = $clog2(LOCAL_DEPTH + 1);

  typedef enum logic [1:0] {
    SOURCE_MARKER,
    SOURCE_CHAIN,
    SOURCE_LOCAL,
    SOURCE_SUM
  } source_t;

  typedef enum logic [1:0] {
    MODE_IDLE,
    MODE_ADD,
    MODE_ALONE
  } mode_t;

  // INPUT BUFFER
  // Two entries used in turn. A free entry takes the input in every cycle, so neither the valid input
  // nor a pop reaches a data enable, and ready is a register. The read pointer is kept in copies, one
  // for the control fields and one for each quarter of the data, which feeds the adders.
  logic [1:0]         in_entry_valid;
  logic [1:0]         in_entry_valid_next;
  logic [1:0]         in_entry_free;        // copy of ~in_entry_valid for the data enables
  logic [1:0][63:0]   in_entry_data;
  logic [1:0][6:0]    in_entry_flags;
  logic [6:0]         in_flags;
  logic               in_write_entry;
  logic               in_read_entry;
  logic               in_control_entry;
  logic [3:0]         in_data_entry;
  logic               in_ready_q;
  logic               in_push;
  logic               in_pop;
  logic               in_valid;
  logic               in_last;
  logic               in_unit;           // data beat, kind 0 or 1
  logic               in_sos;            // kind 1
  logic               in_void;
  logic               in_marker;         // configuration beat of type 1
  logic               in_forward;        // configuration beat of another type
  logic               in_packet;         // configuration beat of type 0
  logic [63:0]        in_data;

  assign in_push = chain_in_valid && in_ready_q;
  assign chain_in_ready = in_ready_q;

  always_comb begin
    in_entry_valid_next = in_entry_valid;
    if (in_pop) begin
      in_entry_valid_next[in_read_entry] = 1'b0;
    end
    if (in_push) begin
      in_entry_valid_next[in_write_entry] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_entry_valid <= '0;
      in_entry_free <= '1;
      in_write_entry <= 1'b0;
      in_read_entry <= 1'b0;
      in_control_entry <= 1'b0;
      in_data_entry <= '0;
      in_ready_q <= 1'b0;
    end else begin
      in_entry_valid <= in_entry_valid_next;
      in_entry_free <= ~in_entry_valid_next;
      in_write_entry <= in_write_entry ^ in_push;
      in_read_entry <= in_read_entry ^ in_pop;
      in_control_entry <= in_read_entry ^ in_pop;
      in_data_entry <= {4{in_read_entry ^ in_pop}};
      in_ready_q <= !(&in_entry_valid_next);
    end
  end

  // The beat's kind is decoded on the way in, so that the join decision starts from registered flags.
  assign in_flags[6] = chain_in_kind == KIND_DATA || chain_in_kind == KIND_SOS;
  assign in_flags[5] = chain_in_kind == KIND_SOS;
  assign in_flags[4] = chain_in_kind == KIND_VOID;
  assign in_flags[3] = chain_in_kind == KIND_CONFIG && chain_in_data[63:62] == CFG_MARKER;
  assign in_flags[2] = chain_in_kind == KIND_CONFIG && chain_in_data[63:62] != CFG_MARKER;
  assign in_flags[1] = chain_in_kind == KIND_CONFIG && chain_in_data[63:62] == CFG_NODE;
  assign in_flags[0] = chain_in_last;

  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      if (in_entry_free[e]) begin
        in_entry_data[e] <= chain_in_data;
        in_entry_flags[e] <= in_flags;
      end
    end
  end

  assign in_valid = in_entry_valid[in_control_entry];
  assign {in_unit, in_sos, in_void, in_marker, in_forward, in_packet, in_last} = in_entry_flags[in_control_entry];
  always_comb begin
    for (int b = 0; b < 64; b++) begin
      in_data[b] = in_entry_data[in_data_entry[b / 16]][b];
    end
  end

  // LOCAL ESTIMATE FIFO
  // Beats wait in a 32-entry memory and move on to two head registers used in turn. A free head
  // register is refilled from the memory, and a pop only moves the head pointer, so the join decision
  // reaches no data enable. The memory's read pointer is one-hot, so its read is an AND-OR tree.
  logic [63:0]           local_memory [BEATS];
  logic [BEAT_BITS-1:0]  local_write;
  logic [BEATS-1:0]      local_select;
  logic [BEATS-1:0]      memory_fill;       // bit i set: more than i beats in the memory
  logic [63:0]           memory_head;
  logic [1:0]            head_valid;
  logic [1:0][63:0]      head_beat;
  logic                  head_take;
  logic                  head_take_control; // copy of head_take for the valid flag
  logic [3:0]            head_take_data;    // copies of head_take, one for each quarter of the beat
  logic                  head_fill;
  logic                  local_valid;
  logic [63:0]           local_data;
  logic                  local_pop;
  logic                  local_refill;
  logic [SLOT_BITS+1:0]  unit_tags [LOCAL_DEPTH];   // {end, sos, slot}, oldest unit first
  logic [COUNT_BITS-1:0] local_units;
  logic [COUNT_BITS-1:0] local_units_next;
  logic [COUNT_BITS-1:0] tag_write;
  logic                  units_ready;
  logic                  unit_complete;
  logic                  unit_start;
  logic                  tag_sos;
  logic                  tag_end;
  logic [SLOT_BITS-1:0]  tag_slot;

  assign local_refill = !head_valid[head_fill] && memory_fill[0];
  assign local_valid = head_valid[head_take_control];
  always_comb begin
    for (int b = 0; b < 64; b++) begin
      local_data[b] = head_beat[head_take_data[b / 16]][b];
    end
  end

  always_comb begin
    memory_head = '0;
    for (int b = 0; b < BEATS; b++) begin
      memory_head = memory_head | ({64{local_select[b]}} & local_memory[b]);
    end
  end

  assign unit_complete = est_valid && est_user == 3'(USERS - 1);
  assign tag_end = unit_tags[0][SLOT_BITS+1];
  assign tag_sos = unit_tags[0][SLOT_BITS];
  assign tag_slot = unit_tags[0][SLOT_BITS-1:0];
  assign tag_write = local_units - COUNT_BITS'(unit_start);
  assign local_units_next = local_units + COUNT_BITS'(unit_complete) - COUNT_BITS'(unit_start);

  always_ff @(posedge clk) begin
    if (est_valid) begin
      local_memory[local_write] <= est_data;
    end
    for (int u = 0; u < LOCAL_DEPTH; u++) begin
      if (unit_complete && tag_write == COUNT_BITS'(u)) begin
        unit_tags[u] <= {est_end, est_sos, est_slot};
      end else if (unit_start && u < LOCAL_DEPTH - 1) begin
        unit_tags[u] <= unit_tags[(u + 1) % LOCAL_DEPTH];
      end
    end
    for (int e = 0; e < 2; e++) begin
      if (local_refill && head_fill == e[0]) begin
        head_beat[e] <= memory_head;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      local_write <= '0;
      local_select <= BEATS'(1);
      memory_fill <= '0;
      head_valid <= '0;
      head_take <= 1'b0;
      head_take_control <= 1'b0;
      head_take_data <= '0;
      head_fill <= 1'b0;
      local_units <= '0;
      units_ready <= 1'b0;
    end else begin
      if (est_valid) begin
        local_write <= local_write + 1'b1;
      end
      if (est_valid && !local_refill) begin
        memory_fill <= {memory_fill[BEATS-2:0], 1'b1};
      end else if (local_refill && !est_valid) begin
        memory_fill <= {1'b0, memory_fill[BEATS-1:1]};
      end
      if (local_refill) begin
        local_select <= {local_select[BEATS-2:0], local_select[BEATS-1]};
        head_valid[head_fill] <= 1'b1;
      end
      if (local_pop) begin
        head_valid[head_take] <= 1'b0;
      end
      head_fill <= head_fill ^ local_refill;
      head_take <= head_take ^ local_pop;
      head_take_control <= head_take ^ local_pop;
      head_take_data <= {4{head_take ^ local_pop}};
      local_units <= local_units_next;
      units_ready <= local_units_next != '0;
    end
  end

  // JOIN DECISION
  mode_t       mode;
  logic        discarding;       // the rest of a discarded chain subcarrier is being dropped
  logic [2:0]  local_beat;
  logic        unit_sos;
  logic        chain_known;
  logic        chain_drop;
  logic [SLOT_BITS-1:0] chain_slot;
  logic        join_valid;
  logic [63:0] join_chain;       // chain head, with the dropped bit of a packet
  logic [63:0] join_local;       // local head
  logic [63:0] join_sum;         // field sums of the two heads
  logic [SLOT_BITS-1:0] join_slot; // slot of a marker
  logic [7:0][3:0] join_pick;    // one-hot source of the beat, one copy for each byte
  logic [1:0]  join_kind;
  logic        join_last;
  logic        out_space;
  logic        join_free;
  logic        join_valid_copy;  // copies of join_valid and out_space for the data enables
  logic        out_space_copy;
  logic        join_load;

  logic        chain_head;
  logic        chain_marker;
  logic        chain_packet;
  logic        chain_void;
  logic        chain_unit;
  logic        chain_sos;
  logic        local_ready;
  logic [SLOT_BITS-1:0] chain_slot_next;
  logic [SLOT_BITS-1:0] marker_slot;    // slot number of the chain head, if it is a marker
  logic        chain_later;      // registered: the chain slot is later than the head unit's slot
  logic        slot_equal;       // registered: the two slots are equal
  logic        finished_valid;
  logic [SLOT_BITS-1:0] finished_slot; // slot of the last unit that left with its end flag
  logic        chain_finished;   // registered: the chain slot is the finished slot or earlier
  logic        finished_discard;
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
  logic [63:0] config_data;

  assign join_free = !join_valid || out_space;
  assign join_load = !join_valid_copy || out_space_copy;
  assign idle = mode == MODE_IDLE && join_free;

  assign chain_head = in_valid && !discarding;
  assign chain_marker = chain_head && in_marker;
  assign chain_packet = chain_head && in_packet;
  assign chain_void = chain_head && in_void;
  assign chain_unit = chain_head && in_unit;
  assign chain_sos = in_sos;
  assign local_ready = units_ready && local_valid;

  assign slot_match = slot_equal && chain_sos == tag_sos;

  // SLOT COMPARE
  // The slots are compared a cycle ahead, against each unit that can be at the head next, and the
  // decision only selects the result. Slot a is later than slot b when (a - b) mod 256 lies in 1..127.
  function automatic logic [1:0] slot_relation(input logic [SLOT_BITS-1:0] chain,
                                               input logic [SLOT_BITS-1:0] local_slot);
    logic [SLOT_BITS-1:0] difference;
    difference = chain - local_slot;
    return {difference != '0 && !difference[SLOT_BITS-1], difference == '0};
  endfunction

  assign marker_slot = {in_data[10:7], in_data[58:55]};
  assign chain_slot_next = (idle && chain_marker) ? marker_slot : chain_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      {chain_later, slot_equal} <= 2'b00;
    end else if (unit_complete && tag_write == '0) begin
      {chain_later, slot_equal} <= slot_relation(chain_slot_next, est_slot);
    end else if (unit_start) begin
      {chain_later, slot_equal} <= slot_relation(chain_slot_next, unit_tags[1][SLOT_BITS-1:0]);
    end else begin
      {chain_later, slot_equal} <= slot_relation(chain_slot_next, unit_tags[0][SLOT_BITS-1:0]);
    end
  end

  // The finished slot changes only when a unit starts, at least eight cycles before the next decision,
  // so its compare may lag it by a cycle.
  logic [SLOT_BITS-1:0] finished_difference;

  assign finished_difference = chain_slot_next - finished_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chain_finished <= 1'b0;
    end else begin
      chain_finished <= finished_valid && (finished_difference == '0 || finished_difference[SLOT_BITS-1]);
    end
  end

  assign chain_usable = chain_unit && chain_known && !chain_drop && local_ready;

  // A discarded chain subcarrier counts as a void: a complete local unit leaves alone beside it, while
  // the rest of the chain subcarrier is dropped. A local unit that starts a slot never leaves against a
  // discard, so that it meets the upstream slot start behind the next marker and the chain realigns.
  // Chain data of a finished slot is discarded without waiting, because its local units have all left
  // and the next one may wait for a configuration packet behind it.
  assign finished_discard = !units_ready && chain_finished;
  assign start_add = idle && chain_usable && slot_match;
  assign discard_unit = idle && chain_unit
                     && !(chain_known && !chain_drop && (local_ready ? (chain_later || slot_match) : !finished_discard));
  assign start_alone = idle && local_ready && (chain_void || (chain_usable && chain_later) || (discard_unit && !tag_sos));
  assign forward_config = idle && chain_head && in_forward;
  assign unit_start = start_add || start_alone;

  // A slot-start unit goes out behind a marker, so its first beat leaves one cycle later.
  assign add_beat = (start_add && !tag_sos) || (mode == MODE_ADD && join_free && in_valid && local_valid);
  assign alone_beat = (start_alone && !tag_sos) || (mode == MODE_ALONE && join_free && local_valid);
  assign unit_end = (mode == MODE_ADD || mode == MODE_ALONE) && local_beat == 3'(USERS - 1) && local_pop;

  assign local_pop = add_beat || alone_beat;
  assign in_pop = add_beat || discard_unit || forward_config || (idle && (chain_marker || chain_void)) || (discarding && in_valid);

  assign cfg_valid = forward_config && chain_packet;
  assign cfg_word = in_data;

  // BEAT OPERANDS
  // The join register takes both heads and their field sums whatever the decision, and the decision
  // only picks the beat's source, so that it drives no data select. The sums are complete here, so
  // that the output register sees no more than the source select.
  logic [23:0] sum_i;
  logic [23:0] sum_q;
  logic [15:0] sum_w;

  assign config_data = {in_data[63:1], in_data[0] || (chain_packet && cfg_drop)};
  assign sum_i = in_data[63:40] + local_data[63:40];
  assign sum_q = in_data[39:16] + local_data[39:16];
  assign sum_w = in_data[15:0] + local_data[15:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode <= MODE_IDLE;
      discarding <= 1'b0;
      local_beat <= '0;
      unit_sos <= 1'b0;
      chain_known <= 1'b0;
      chain_drop <= 1'b0;
      chain_slot <= '0;
      finished_valid <= 1'b0;
      finished_slot <= '0;
      est_release <= 1'b0;
    end else begin
      est_release <= unit_end;

      if (idle && chain_marker) begin
        chain_known <= 1'b1;
        chain_drop <= 1'b0;
        chain_slot <= marker_slot;
      end else if (discard_unit && chain_known) begin
        chain_drop <= 1'b1;
      end

      if (unit_start && tag_end) begin
        finished_valid <= 1'b1;
        finished_slot <= tag_slot;
      end

      if (discard_unit) begin
        discarding <= !in_last;
      end else if (discarding && in_valid && in_last) begin
        discarding <= 1'b0;
      end

      if (unit_start) begin
        mode <= start_add ? MODE_ADD : MODE_ALONE;
        local_beat <= tag_sos ? 3'd0 : 3'd1;
        unit_sos <= tag_sos;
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
      join_valid_copy <= 1'b0;
    end else if (join_free) begin
      join_valid <= unit_start || add_beat || alone_beat || forward_config;
      join_valid_copy <= unit_start || add_beat || alone_beat || forward_config;
    end
  end

  always_ff @(posedge clk) begin
    if (join_load) begin
      join_chain <= config_data;
      join_local <= local_data;
      join_sum <= {sum_i, sum_q, sum_w};
      join_slot <= tag_slot;
    end
  end

  source_t next_source;

  always_comb begin
    if (unit_start && tag_sos) begin
      next_source = SOURCE_MARKER;
    end else if (forward_config) begin
      next_source = SOURCE_CHAIN;
    end else begin
      next_source = add_beat ? SOURCE_SUM : SOURCE_LOCAL;
    end
  end

  always_ff @(posedge clk) begin
    if (join_free) begin
      join_pick <= {8{4'(1) << next_source}};
      if (unit_start && tag_sos) begin
        join_kind <= KIND_CONFIG;
        join_last <= 1'b1;
      end else if (forward_config) begin
        join_kind <= KIND_CONFIG;
        join_last <= 1'b1;
      end else begin
        join_kind <= (unit_start ? tag_sos : unit_sos) ? KIND_SOS : KIND_DATA;
        join_last <= mode != MODE_IDLE && local_beat == 3'(USERS - 1);
      end
    end
  end

  // BEAT
  logic [63:0] marker_data;
  logic [63:0] join_data;

  assign marker_data = {CFG_MARKER, 3'b000, join_slot[3:0], 44'd0, join_slot[7:4], 7'd0};

  always_comb begin
    for (int b = 0; b < 64; b++) begin
      join_data[b] = (join_pick[b / 8][SOURCE_MARKER] && marker_data[b])
                   || (join_pick[b / 8][SOURCE_CHAIN] && join_chain[b])
                   || (join_pick[b / 8][SOURCE_LOCAL] && join_local[b])
                   || (join_pick[b / 8][SOURCE_SUM] && join_sum[b]);
    end
  end

  // OUTPUT REGISTERS
  // The head register drives the chain_out ports directly. A second register catches the join's beat
  // when the head is held, so that the space flag stays a register. The second register takes the join
  // beat in every cycle in which it is empty, so chain_out_ready reaches only the head's load enable.
  localparam int BEAT_WIDTH = 67;
  localparam int COPIES = (BEAT_WIDTH + 7) / 8;

  logic                  out_head_valid;
  logic                  out_spare_valid;
  logic [COPIES-1:0]     out_head_empty;     // copies of ~out_head_valid, one for each byte
  logic [COPIES-1:0]     out_spare_full;     // copies of out_spare_valid, one for each byte
  logic                  out_spare_empty;    // copy of ~out_spare_valid for the spare's data enable
  logic [63:0]           out_head_data;
  logic [2:0]            out_head_control;   // {kind, last}
  logic [BEAT_WIDTH-1:0] out_spare;
  logic [BEAT_WIDTH-1:0] join_beat;
  logic                  out_push;
  logic                  out_pop;
  logic                  out_head_next;
  logic                  out_spare_next;

  assign join_beat = {join_kind, join_last, join_data};
  assign out_push = join_valid && out_space;
  assign out_pop = out_head_valid && chain_out_ready;

  // Beats: the head is refilled from the spare first, then from the join register
  always_comb begin
    out_head_next = out_head_valid;
    out_spare_next = out_spare_valid;
    if (out_spare_valid) begin
      if (out_pop) begin
        out_spare_next = 1'b0;
      end
    end else if (out_head_valid && !out_pop) begin
      out_spare_next = out_push;
    end else begin
      out_head_next = out_push;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_head_valid <= 1'b0;
      out_spare_valid <= 1'b0;
      out_head_empty <= '1;
      out_spare_full <= '0;
      out_spare_empty <= 1'b1;
      out_space <= 1'b0;
      out_space_copy <= 1'b0;
    end else begin
      out_head_valid <= out_head_next;
      out_spare_valid <= out_spare_next;
      out_head_empty <= {COPIES{!out_head_next}};
      out_spare_full <= {COPIES{out_spare_next}};
      out_spare_empty <= !out_spare_next;
      out_space <= !out_spare_next;
      out_space_copy <= !out_spare_next;
    end
  end

  always_ff @(posedge clk) begin
    if (out_spare_empty) begin
      out_spare <= join_beat;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 64; b++) begin
      if (chain_out_ready || out_head_empty[b / 8]) begin
        out_head_data[b] <= out_spare_full[b / 8] ? out_spare[b] : join_beat[b];
      end
    end
  end

  // The kind and last bits are reset and take zero when no beat moves in, so that they are known from
  // reset on.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_head_control <= '0;
    end else if (chain_out_ready || out_head_empty[COPIES-1]) begin
      if (out_spare_full[COPIES-1]) begin
        out_head_control <= out_spare[66:64];
      end else if (join_valid) begin
        out_head_control <= join_beat[66:64];
      end else begin
        out_head_control <= '0;
      end
    end
  end

  assign chain_out_valid = out_head_valid;
  assign chain_out_data = out_head_data;
  assign {chain_out_kind, chain_out_last} = out_head_control;

endmodule
