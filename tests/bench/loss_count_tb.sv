// Upstream loss count against the deskew buffer (review finding D-1), at the lane count of mud_pkg
// (the define MUD_LANES). The deskew buffer and the chain source of a tail chip run against an upstream
// that keeps its full-rate timeline through a link outage longer than the loss count. Node 0's join is
// modelled: it pairs a chain unit with the local subcarrier of the same slot, lets a local subcarrier go
// alone against a void or a later slot's unit, and drops a unit of an earlier slot. The local FFT stream
// stalls when the join holds four local subcarriers. The chip must declare one loss, rejoin at the next
// upstream slot start with no deskew overflow, and pair every subcarrier of the later slots.
`timescale 1ps / 1ps

module loss_count_tb;
  import mud_pkg::*;

  localparam int SLOT_LEN = 400;                 // subcarriers a slot
  localparam int SLOTS = 4;
  localparam int PRE = 8;                        // node 0's configuration comes this many local subcarriers before its slot
  localparam int SKEW = 2 * WINDOW;              // cycles from reset to the upstream's first subcarrier
  localparam int OUTAGE_START = SLOT_LEN + 100;  // upstream subcarrier at which the link falls silent
  localparam int OUTAGE_CYCLES = 3500;           // longer than the loss count at every lane count
  localparam int JOIN_DEPTH = 4;                 // local subcarriers that the join holds
  localparam longint LIMIT = longint'(SLOTS * SLOT_LEN + 400) * WINDOW + 20000;

  // CLOCKS AND RESET
  logic core_clk = 1'b0;
  logic link_clk = 1'b0;
  logic rst_n = 1'b0;
  always #362 core_clk = !core_clk;              // 724 ps, the core clock's 723.38 ps rounded
  always #640 link_clk = !link_clk;              // 1.28 ns

  // DESIGN
  logic         rx_valid = 1'b0;
  logic         rx_sop = 1'b0;
  logic         rx_sos = 1'b0;
  logic [127:0] rx_data = '0;
  logic         beat_valid;
  logic         beat_ready;
  logic [63:0]  beat_data;
  logic         beat_first;
  logic         beat_last;
  logic         beat_sos;
  logic         beat_gap;
  logic         beat_stale;
  logic [SLOT_BITS-1:0] beat_slot;
  logic         overflow;
  logic         config_valid = 1'b0;
  logic         config_ready;
  logic [63:0]  config_data = '0;
  logic         fft_fire = 1'b0;
  logic         chain_valid;
  logic         chain_ready;
  logic [63:0]  chain_data;
  logic [1:0]   chain_kind;
  logic         chain_last;
  logic         lost;

  mud_deskew u_deskew (
    .link_clk    (link_clk),
    .link_rst_n  (rst_n),
    .serdes_valid(rx_valid),
    .serdes_sop  (rx_sop),
    .serdes_sos  (rx_sos),
    .serdes_data (rx_data),
    .core_clk    (core_clk),
    .core_rst_n  (rst_n),
    .scan_en     (1'b0),
    .beat_valid  (beat_valid),
    .beat_ready  (beat_ready),
    .beat_data   (beat_data),
    .beat_first  (beat_first),
    .beat_last   (beat_last),
    .beat_sos    (beat_sos),
    .beat_gap    (beat_gap),
    .beat_stale  (beat_stale),
    .beat_slot   (beat_slot),
    .overflow    (overflow)
  );

  mud_chain_source u_source (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .chain_head     (1'b0),
    .chip_index     (1'b1),
    .beat_valid     (beat_valid),
    .beat_ready     (beat_ready),
    .beat_data      (beat_data),
    .beat_first     (beat_first),
    .beat_last      (beat_last),
    .beat_sos       (beat_sos),
    .beat_gap       (beat_gap),
    .beat_stale     (beat_stale),
    .beat_slot      (beat_slot),
    .deskew_rst_n   (rst_n),
    .deskew_overflow(overflow),
    .config_valid   (config_valid),
    .config_ready   (config_ready),
    .config_data    (config_data),
    .sink_release   (1'b0),
    .fft_fire       (fft_fire),
    .chain_valid    (chain_valid),
    .chain_ready    (chain_ready),
    .chain_data     (chain_data),
    .chain_kind     (chain_kind),
    .chain_last     (chain_last),
    .lost           (lost)
  );

  // UPSTREAM
  // Subcarrier n leaves the upstream SKEW + n W cycles after reset, as four words, the first of a slot
  // behind a header word. Words that fall in the outage are lost; the upstream's timeline goes on.
  typedef struct packed {
    logic         sop;
    logic         sos;
    logic [127:0] data;
  } word_t;
  word_t  link_words[$];
  longint cycle = 0;
  int     up_made = 0;
  longint outage_at = -1;

  function automatic logic [127:0] subcarrier_word(input int n, input int j);
    return {32'(n), 32'(2 * j + 1), 32'(n), 32'(2 * j)};
  endfunction

  // The bench drives on falling edges, so that the design samples settled inputs on rising ones.
  always @(negedge link_clk) begin
    if (rst_n && link_words.size() > 0) begin
      word_t word;
      word = link_words.pop_front();
      rx_valid <= 1'b1;
      rx_sop <= word.sop;
      rx_sos <= word.sos;
      rx_data <= word.data;
    end else begin
      rx_valid <= 1'b0;
    end
  end

  // LOCAL SIDE AND NODE 0'S JOIN
  int  local_made = 0;                 // local subcarriers that the FFT stream has delivered
  int  local_gone = 0;                 // local subcarriers that left the join, paired or alone
  int  join_n [JOIN_DEPTH];            // the join's local subcarriers, oldest first
  int  join_count = 0;
  int  join_head_slot;
  longint next_make = 0;
  bit  local_started = 1'b0;
  int  fire_left = 0;
  int  config_slot = 0;
  int  chain_slot = 0;                 // slot of the last marker on the chain
  bit  in_unit = 1'b0;
  int  paired [SLOTS];
  int  alone [SLOTS];
  int  mismatched = 0;
  int  overflows = 0;
  int  losses = 0;                     // rises of lost after the first rejoin
  bit  joined_once = 1'b0;
  bit  lost_seen = 1'b1;
  int  lag_at_loss = -1;
  longint loss_cycle = -1;
  longint rejoin_cycle = -1;

  // The slot of the oldest local subcarrier in the join, or -1 when it holds none. A function, so that the
  // clocked code below reads the value after its own updates.
  function automatic int head_slot();
    return join_count > 0 ? join_n[0] / SLOT_LEN : -1;
  endfunction
  assign join_head_slot = head_slot();

  function automatic bit unit_kind(input logic [1:0] kind);
    return kind == KIND_DATA || kind == KIND_SOS;
  endfunction

  // A unit's first beat is taken when a local subcarrier waits and the unit's slot is not later than it;
  // the rest of a unit, voids and configuration beats are always taken.
  always_comb begin
    chain_ready = 1'b0;
    if (chain_valid) begin
      if (!unit_kind(chain_kind) || in_unit) begin
        chain_ready = 1'b1;
      end else if (join_count > 0 && chain_slot <= join_head_slot) begin
        chain_ready = 1'b1;
      end
    end
  end

  task automatic join_pop(input bit with_partner, input int partner);
    int slot;
    slot = join_n[0] / SLOT_LEN;
    if (with_partner) begin
      paired[slot]++;
      if (partner != join_n[0]) begin
        mismatched++;
        if (mismatched <= 5) $display("mismatch: upstream subcarrier %0d paired with local %0d", partner, join_n[0]);
      end
    end else begin
      alone[slot]++;
    end
    for (int i = 0; i + 1 < JOIN_DEPTH; i++) join_n[i] = join_n[i + 1];
    join_count--;
    local_gone++;
  endtask

  // What the design took at a rising edge is handled at the next falling edge, where the bench's state
  // and its ready change.
  logic        took_chain = 1'b0;
  logic [63:0] took_data = '0;
  logic [1:0]  took_kind = '0;
  logic        took_last = 1'b0;
  logic        took_config = 1'b0;

  always @(posedge core_clk) begin
    took_chain <= chain_valid && chain_ready;
    took_data <= chain_data;
    took_kind <= chain_kind;
    took_last <= chain_last;
    took_config <= config_valid && config_ready;
  end

  always @(negedge core_clk) begin
    if (rst_n) begin
      cycle = cycle + 1;

      // upstream timeline
      if (cycle >= SKEW + longint'(up_made) * WINDOW && up_made < SLOTS * SLOT_LEN) begin
        bit silent;
        if (up_made == OUTAGE_START) begin
          outage_at = cycle;
          $display("note: link outage from core cycle %0d for %0d cycles, at upstream subcarrier %0d", cycle,
                   OUTAGE_CYCLES, up_made);
        end
        silent = outage_at >= 0 && cycle < outage_at + OUTAGE_CYCLES;
        if (!silent) begin
          if (up_made % SLOT_LEN == 0) link_words.push_back('{sop: 1'b0, sos: 1'b1, data: 128'(up_made / SLOT_LEN % 16)});
          for (int j = 0; j < 4; j++) link_words.push_back('{sop: j == 0, sos: 1'b0, data: subcarrier_word(up_made, j)});
        end
        up_made++;
      end

      // the join takes what the design offered at the last rising edge, against the state the design saw
      if (took_chain) begin
        if (took_kind == KIND_VOID) begin
          if (join_count > 0) join_pop(1'b0, 0);
        end else if (took_kind == KIND_CONFIG) begin
          if (took_data[63:62] == CFG_MARKER) chain_slot = int'(took_data[58:55]);
        end else if (in_unit) begin
          if (took_last) in_unit = 1'b0;
        end else begin
          if (chain_slot == head_slot()) join_pop(1'b1, int'(took_data[63:32]));
          in_unit = !took_last;
        end
      end
      // a local subcarrier goes alone when the unit waiting on the chain belongs to a later slot
      if (chain_valid && unit_kind(chain_kind) && !in_unit && join_count > 0 && chain_slot > head_slot()
          && !(took_chain && !unit_kind(took_kind))) begin
        join_pop(1'b0, 0);
      end

      // the local FFT stream starts once the chain source has taken the upstream's first slot start, and
      // then delivers a subcarrier every window while the join has room
      fft_fire = fire_left > 0;
      if (fire_left > 0) fire_left--;
      if (!lost) local_started = 1'b1;
      if (local_started && cycle >= next_make && join_count < JOIN_DEPTH && local_made < SLOTS * SLOT_LEN) begin
        join_n[join_count] = local_made;
        join_count++;
        local_made++;
        fire_left = 4;
        next_make = cycle + WINDOW;
      end

      // node 0's configuration of each slot, PRE local subcarriers ahead of it
      if (took_config) begin
        config_valid = 1'b0;
        config_slot++;
      end
      if (!config_valid && config_slot < SLOTS && local_made >= config_slot * SLOT_LEN - PRE) begin
        config_valid = 1'b1;
        config_data = {CFG_NODE, 1'b1, 2'd0, 4'(config_slot), 55'd0};
      end

      // status
      if (overflow) overflows++;
      if (lost && !lost_seen && joined_once) begin
        losses++;
        if (lag_at_loss < 0) begin
          lag_at_loss = up_made - local_made;
          loss_cycle = cycle;
        end
        $display("note: loss at core cycle %0d, upstream at subcarrier %0d, local at %0d", cycle, up_made, local_made);
      end
      if (!lost && lost_seen) begin
        if (joined_once) rejoin_cycle = cycle;
        joined_once = 1'b1;
        $display("note: chain source joins the upstream at core cycle %0d, local at subcarrier %0d", cycle, local_made);
      end
      lost_seen = lost;
    end
  end

  // RUN AND VERDICT
  initial begin
    int failures;
    failures = 0;
    repeat (20) @(negedge core_clk);
    rst_n = 1'b1;
    $display("LANES %0d, window %0d cycles, loss count %0d cycles, outage %0d cycles, slot %0d subcarriers",
             LANES, WINDOW, u_source.TIMEOUT, OUTAGE_CYCLES, SLOT_LEN);
    while (local_gone < SLOTS * SLOT_LEN && cycle < LIMIT) @(negedge core_clk);
    $display("lag at the loss %0d subcarriers against the deskew buffer's 128; %0d losses, %0d overflows",
             lag_at_loss, losses, overflows);
    for (int s = 0; s < SLOTS; s++) $display("slot %0d: %0d paired, %0d alone", s, paired[s], alone[s]);
    if (local_gone < SLOTS * SLOT_LEN) begin
      $display("FAIL: %0d of %0d local subcarriers left the join by core cycle %0d", local_gone, SLOTS * SLOT_LEN, cycle);
      failures++;
    end
    if (losses != 1) begin
      $display("FAIL: %0d losses, where the outage should give one", losses);
      failures++;
    end
    if (overflows != 0) begin
      $display("FAIL: %0d deskew overflows", overflows);
      failures++;
    end
    if (lost || rejoin_cycle < 0) begin
      $display("FAIL: the chain source did not rejoin after the outage");
      failures++;
    end
    if (mismatched != 0) begin
      $display("FAIL: %0d units paired with the wrong local subcarrier", mismatched);
      failures++;
    end
    for (int s = 0; s < SLOTS; s++) begin
      if (s != 1 && paired[s] != SLOT_LEN) begin
        $display("FAIL: slot %0d paired %0d of its %0d subcarriers", s, paired[s], SLOT_LEN);
        failures++;
      end
    end
    if (failures == 0) begin
      $display("LOSS PASS");
    end else begin
      $display("LOSS FAIL");
    end
    $finish;
  end

endmodule
