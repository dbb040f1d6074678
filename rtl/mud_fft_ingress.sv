// FFT ingress: builds the antenna vector of each subcarrier and keeps its PRB pair loaded in a bank.
module mud_fft_ingress
  import mud_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // FFT stream, valid already gated by reset
  input  logic [63:0]  fft_tdata,
  input  logic         fft_tvalid,
  input  logic         fft_tlast,
  input  logic [1:0]   fft_tuser,
  output logic         fft_tready,

  // slot configuration
  input  logic         pend_valid,
  input  logic [7:0]   pend_first,
  input  logic [7:0]   pend_last,
  input  logic [SLOT_BITS-1:0] pend_slot,
  output logic         activate,
  input  logic         act_valid,
  input  logic [7:0]   act_first,
  input  logic [7:0]   act_last,
  input  logic [SLOT_BITS-1:0] act_slot,

  // pair fetches to the coefficient store
  output logic         fetch_request,
  output logic [7:0]   fetch_pair,
  output logic         fetch_bank,
  output logic [1:0]   fetch_halves,
  input  logic         fetch_grant,
  input  logic         fetch_done,
  output logic         release_valid,
  output logic [7:0]   release_pair,

  // vectors to the sequencer
  output logic         y_valid,
  input  logic         y_take,
  output logic [255:0] y_vector,
  output logic         y_bank,
  output logic         y_sos,
  output logic         y_end,
  output logic [SLOT_BITS-1:0] y_slot,

  // bank halves in use by the sequencer
  input  logic [1:0]   h_busy,
  input  logic [1:0]   g_done,
  output logic [1:0]   g_ready
);

  localparam int SUBCARRIERS_PER_PAIR = 24;

  typedef enum logic [1:0] {
    BANK_WAIT,
    BANK_READ,
    BANK_LOADED
  } bank_state_t;

  // INPUT BUFFER
  // Two entries used in turn. A free entry takes the input in every cycle, so neither the valid input
  // nor a pop reaches a data enable, and ready is a register. The read pointer has a second copy for
  // the control fields, so that the data select's fan-out stays off the control paths.
  logic [1:0]         entry_valid;
  logic [1:0]         entry_valid_next;
  logic [1:0]         entry_free;        // copy of ~entry_valid for the data enables
  logic [1:0][66:0]   entry_data;
  logic               write_entry;
  logic               read_entry;
  logic               control_entry;
  logic               ready_q;
  logic               push;
  logic               pop;
  logic               head_valid;
  logic [1:0]         head_user;
  logic               head_last;
  logic [63:0]        head_data;

  assign push = fft_tvalid && ready_q;
  assign fft_tready = ready_q;

  always_comb begin
    entry_valid_next = entry_valid;
    if (pop) begin
      entry_valid_next[read_entry] = 1'b0;
    end
    if (push) begin
      entry_valid_next[write_entry] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_free <= '1;
      write_entry <= 1'b0;
      read_entry <= 1'b0;
      control_entry <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      entry_valid <= entry_valid_next;
      entry_free <= ~entry_valid_next;
      write_entry <= write_entry ^ push;
      read_entry <= read_entry ^ pop;
      control_entry <= read_entry ^ pop;
      ready_q <= !(&entry_valid_next);
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      if (entry_free[e]) begin
        entry_data[e] <= {fft_tuser, fft_tlast, fft_tdata};
      end
    end
  end

  assign head_valid = entry_valid[control_entry];
  assign head_user = entry_data[control_entry][66:65];
  assign head_last = entry_data[control_entry][64];
  assign head_data = entry_data[read_entry][63:0];

  // STATE
  logic        fetch_choice_valid;
  logic        fetch_choice;
  logic        release_choice_valid;
  logic        release_choice;
  logic        reading_bank;      // bank and halves of the granted fetch
  logic [1:0]  reading_halves;

  logic        symbol_open;
  logic        symbol_discard;
  logic        symbol_starting;
  logic [7:0]  start_first;
  logic [7:0]  start_last;
  logic [SLOT_BITS-1:0] start_slot;
  logic        start_last_data;
  logic        start_sos;
  logic [7:0]  symbol_first;
  logic [7:0]  symbol_last;
  logic [SLOT_BITS-1:0] symbol_slot;
  logic        symbol_last_data;
  logic        sos_pending;
  logic [1:0]  beat;
  logic [4:0]  pair_count;
  logic        need_next;       // the next subcarrier starts the symbol's next pair
  logic [7:0]  current_pair;
  logic        last_pair;       // current_pair is symbol_last
  logic        one_pair;        // the symbol has a single pair
  logic        current_bank;
  logic        have_use;

  bank_state_t [1:0] bank_state;      // channel half
  bank_state_t [1:0] high_state;      // Gram-inverse and weight half
  logic [1:0]        high_due;        // high half to load once the older records are through
  logic [1:0][1:0]   high_users;      // records taken and not yet through their inverse window
  logic [1:0][1:0]   high_older;      // of those, taken before the bank's latest assignment
  logic [1:0]        bank_retired;
  logic [1:0]        bank_spec;
  logic [1:0]        bank_owed;
  logic [1:0][7:0]   bank_pair;

  logic [1:0]        buffer_full;
  logic [1:0]        buffer_bank;
  logic [1:0]        buffer_sos;
  logic [1:0]        buffer_end;        // last subcarrier of the slot's last data symbol
  logic [1:0][SLOT_BITS-1:0] buffer_slot;
  logic              fill_pointer;
  logic              read_pointer;
  logic              filling;
  logic [1:0]        take_hold;
  logic [1:0]        take_hold_late;

  // BANK USE
  // Uses of PRB pairs alternate between the banks. The bank that is not current is retired once the
  // builder leaves it, and is reassigned as soon as its channel half is no longer read and its own pair
  // is complete and released. Its high half is loaded later, once every record taken before the
  // assignment has passed its inverse window, because after a short last pair the inverse of the pair
  // before still reads it. The free test is registered: a retired bank gains no new reader and owes no
  // new load or release, so a free flag one cycle old is still true.
  logic       next_bank;
  logic [1:0] bank_referenced;
  logic [1:0] bank_free;
  logic [1:0] bank_was_free;
  logic       reassign_ready;
  logic       reassign;
  logic       high_assign;        // the cycle after a reassignment, for the high half
  logic       high_bank;
  logic [1:0] high_pending;       // the half does not yet hold the assigned pair

  assign next_bank = !current_bank;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_referenced[b] = take_hold[b] || take_hold_late[b];
      for (int k = 0; k < 2; k++) begin
        bank_referenced[b] = bank_referenced[b] || ((buffer_full[k] || (filling && fill_pointer == k[0])) && buffer_bank[k] == b[0]);
      end
      bank_free[b] = !h_busy[b] && !bank_referenced[b];
      high_pending[b] = high_due[b] || high_state[b] != BANK_LOADED;
      g_ready[b] = high_older[b] != '0 || !high_pending[b];
    end
  end

  // Records of one bank pass their inverse windows in order, so the older ones are counted down
  // first. g_ready falls once the last older record is counted, in the fourth cycle from the end of
  // its window, two cycles before the bank's next inverse window can start. The high half is handed to
  // the new pair a cycle after the reassignment, since no record of the new pair exists yet.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      high_assign <= 1'b0;
      high_bank <= 1'b0;
      high_users <= '0;
      high_older <= '0;
    end else begin
      high_assign <= reassign;
      high_bank <= next_bank;
      for (int b = 0; b < 2; b++) begin
        high_users[b] <= high_users[b] + 2'(take_hold[b]) - 2'(g_done[b]);
        if (high_assign && high_bank == b[0]) begin
          high_older[b] <= high_users[b] - 2'(g_done[b]);
        end else if (g_done[b] && high_older[b] != '0) begin
          high_older[b] <= high_older[b] - 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_was_free <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        bank_was_free[b] <= bank_free[b] && !high_pending[b] && (!bank_owed[b] || (release_choice_valid && release_choice == b[0]));
      end
    end
  end

  assign reassign_ready = bank_retired[next_bank] && bank_was_free[next_bank];

  // SYMBOL START
  // The first beat of a symbol stays in the buffer until its configuration is active and its first
  // pair has a bank. A pair loaded ahead that the symbol does not start with is retired once loaded.
  // A symbol of one pair that follows one of its own slot keeps the current bank.
  logic symbol_head;
  logic start_spec_match;
  logic start_keep_match;
  logic start_settled;
  logic start_spec_stale;
  logic start_assign;
  logic start_take_spec;
  logic start_keep;
  logic start_done;

  assign symbol_head = head_valid && !symbol_open && !symbol_discard && !symbol_starting;
  assign activate = symbol_head && head_user[0] && pend_valid;
  assign start_spec_stale = start_settled && !bank_retired[next_bank] && !start_spec_match;
  assign start_take_spec = start_settled && start_spec_match;
  assign start_keep = start_settled && start_keep_match;
  assign start_assign = start_settled && !start_keep_match && reassign_ready;

  // The banks are compared with the symbol's first pair in the cycle after the symbol's configuration
  // is taken, and decided on from the next cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_spec_match <= 1'b0;
      start_keep_match <= 1'b0;
      start_settled <= 1'b0;
    end else begin
      start_spec_match <= bank_spec[next_bank] && bank_pair[next_bank] == start_first && !start_sos;
      start_keep_match <= have_use && current_pair == start_first && start_first == start_last && !start_sos;
      start_settled <= symbol_starting && !start_done;
    end
  end
  assign start_done = start_take_spec || start_keep || start_assign;

  // BUILDER
  logic builder_pop;
  logic discard_pop;
  logic subcarrier_start;
  logic pair_change;
  logic subcarrier_end;
  logic write_bank;

  assign subcarrier_start = symbol_open && head_valid && beat == 2'd0 && !buffer_full[fill_pointer] && (!need_next || (!bank_retired[next_bank] && !bank_spec[next_bank]));
  assign pair_change = subcarrier_start && need_next;
  assign builder_pop = subcarrier_start || (symbol_open && head_valid && beat != 2'd0);
  assign discard_pop = symbol_discard && head_valid;
  assign subcarrier_end = builder_pop && (beat == 2'd3 || head_last);
  assign write_bank = pair_change ? next_bank : current_bank;
  assign pop = builder_pop || discard_pop;

  // PLANNER
  // Within a symbol the next pair is loaded as soon as the other bank is free. At the last pair the
  // first pair of the next symbol is loaded ahead, unless this is the slot's last data symbol or the
  // symbol has one pair; the next symbol confirms that guess or retires it.
  logic plan_enable;
  logic plan_next;
  logic plan_spec;

  assign plan_enable = have_use && !symbol_starting && reassign_ready;
  assign plan_next = plan_enable && symbol_open && !last_pair;
  assign plan_spec = plan_enable && (!symbol_open || last_pair) && !symbol_last_data && !one_pair;
  assign reassign = plan_next || plan_spec || start_assign;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      symbol_open <= 1'b0;
      symbol_discard <= 1'b0;
      symbol_starting <= 1'b0;
      start_first <= '0;
      start_last <= '0;
      start_slot <= '0;
      start_last_data <= 1'b0;
      start_sos <= 1'b0;
      symbol_first <= '0;
      symbol_last <= '0;
      symbol_slot <= '0;
      symbol_last_data <= 1'b0;
      last_pair <= 1'b0;
      one_pair <= 1'b0;
      sos_pending <= 1'b0;
      beat <= '0;
      pair_count <= '0;
      need_next <= 1'b0;
      current_pair <= '0;
      current_bank <= 1'b0;
      have_use <= 1'b0;
      bank_state <= {BANK_LOADED, BANK_LOADED};
      high_state <= {BANK_LOADED, BANK_LOADED};
      high_due <= '0;
      bank_retired <= 2'b11;
      bank_spec <= '0;
      bank_owed <= '0;
      bank_pair <= '0;
    end else begin
      // configuration of the coming symbol
      if (symbol_head) begin
        start_last_data <= head_user[1];
        start_sos <= head_user[0];
        if (head_user[0]) begin
          symbol_starting <= pend_valid;
          start_first <= pend_first;
          start_last <= pend_last;
          start_slot <= pend_slot;
        end else begin
          symbol_starting <= act_valid;
          symbol_discard <= !act_valid;
          start_first <= act_first;
          start_last <= act_last;
          start_slot <= act_slot;
        end
      end

      // first pair of the symbol
      if (start_spec_stale && bank_state[next_bank] == BANK_LOADED && high_state[next_bank] == BANK_LOADED) begin
        bank_spec[next_bank] <= 1'b0;
        bank_retired[next_bank] <= 1'b1;
        high_due[next_bank] <= 1'b0;
      end
      if (start_take_spec) begin
        bank_spec[next_bank] <= 1'b0;
        bank_owed[next_bank] <= start_last_data;
      end
      if (start_keep) begin
        bank_owed[current_bank] <= start_last_data;
      end
      if (start_assign) begin
        bank_retired[next_bank] <= 1'b0;
        bank_pair[next_bank] <= start_first;
        bank_owed[next_bank] <= start_last_data;
      end
      if (start_done) begin
        need_next <= 1'b0;
        symbol_starting <= 1'b0;
        symbol_open <= 1'b1;
        symbol_first <= start_first;
        symbol_last <= start_last;
        symbol_slot <= start_slot;
        symbol_last_data <= start_last_data;
        last_pair <= start_first == start_last;
        one_pair <= start_first == start_last;
        sos_pending <= start_sos;
        current_pair <= start_first;
        have_use <= 1'b1;
        pair_count <= '0;
        beat <= '0;
      end
      if (start_done && !start_keep) begin
        current_bank <= next_bank;
        bank_retired[current_bank] <= 1'b1;
      end

      // building
      if (subcarrier_start) begin
        sos_pending <= 1'b0;
        need_next <= !pair_change && pair_count == 5'(SUBCARRIERS_PER_PAIR - 1) && !last_pair;
        if (pair_change) begin
          current_bank <= next_bank;
          bank_retired[current_bank] <= 1'b1;
          current_pair <= current_pair + 8'd1;
          last_pair <= current_pair + 8'd1 == symbol_last;
          pair_count <= 5'd1;
        end else if (pair_count != 5'(SUBCARRIERS_PER_PAIR)) begin
          pair_count <= pair_count + 5'd1;
        end
      end
      if (builder_pop) begin
        beat <= subcarrier_end ? 2'd0 : beat + 2'd1;
        if (head_last) begin
          symbol_open <= 1'b0;
        end
      end
      if (discard_pop && head_last) begin
        symbol_discard <= 1'b0;
      end

      // planning
      if (plan_next || plan_spec) begin
        bank_retired[next_bank] <= 1'b0;
        bank_spec[next_bank] <= !plan_next;
        bank_pair[next_bank] <= plan_next ? current_pair + 8'd1 : symbol_first;
        bank_owed[next_bank] <= plan_next && symbol_last_data;
      end

      // loads
      if (reassign) begin
        bank_state[next_bank] <= BANK_WAIT;
      end
      if (high_assign) begin
        high_due[high_bank] <= 1'b1;
      end
      for (int b = 0; b < 2; b++) begin
        if (high_due[b] && high_older[b] == '0 && !(high_assign && high_bank == b[0])) begin
          high_due[b] <= 1'b0;
          high_state[b] <= BANK_WAIT;
        end
      end
      if (fetch_grant) begin
        if (fetch_halves[0]) begin
          bank_state[fetch_bank] <= BANK_READ;
        end
        if (fetch_halves[1]) begin
          high_state[fetch_bank] <= BANK_READ;
        end
      end
      if (fetch_done) begin
        if (reading_halves[0]) begin
          bank_state[reading_bank] <= BANK_LOADED;
        end
        if (reading_halves[1]) begin
          high_state[reading_bank] <= BANK_LOADED;
        end
      end
      if (release_choice_valid) begin
        bank_owed[release_choice] <= 1'b0;
      end
    end
  end

  // FETCH AND RELEASE REQUESTS
  // The next fetch is requested as soon as the last one is granted. The store starts one read at a time
  // and reports the end of each, so the granted fetch is kept apart from the request.
  // A pair of the slot's last data symbol is released once both halves are loaded. A fetch holds the
  // store until its pair is FULL, so a channel half waits while the other bank still owes the release
  // of the same pair, which the next slot's words for that pair wait for. Every other release that a
  // fetch can depend on is made before the bank that owes it is reassigned.
  logic [1:0] fetch_low;
  logic [1:0] fetch_high;
  logic [1:0] fetch_want;
  logic [1:0] bank_loaded;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_loaded[b] = bank_state[b] == BANK_LOADED && !high_pending[b];
      fetch_low[b] = bank_state[b] == BANK_WAIT && !(bank_owed[!b[0]] && high_pending[!b[0]] && bank_pair[!b[0]] == bank_pair[b]);
      fetch_high[b] = high_state[b] == BANK_WAIT && (bank_state[b] != BANK_WAIT || fetch_low[b]);
      fetch_want[b] = fetch_low[b] || fetch_high[b];
    end
  end

  assign fetch_choice = fetch_want[current_bank] ? current_bank : next_bank;
  assign fetch_choice_valid = !fetch_request && (fetch_want[0] || fetch_want[1]);
  assign release_choice = !(bank_owed[0] && bank_loaded[0]);
  assign release_choice_valid = bank_owed[release_choice] && bank_loaded[release_choice];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_request <= 1'b0;
      fetch_pair <= '0;
      fetch_bank <= 1'b0;
      fetch_halves <= '0;
      reading_bank <= 1'b0;
      reading_halves <= '0;
      release_valid <= 1'b0;
      release_pair <= '0;
    end else begin
      if (fetch_grant) begin
        fetch_request <= 1'b0;
        reading_bank <= fetch_bank;
        reading_halves <= fetch_halves;
      end else if (fetch_choice_valid) begin
        fetch_request <= 1'b1;
        fetch_pair <= bank_pair[fetch_choice];
        fetch_bank <= fetch_choice;
        fetch_halves <= {fetch_high[fetch_choice], fetch_low[fetch_choice]};
      end
      release_valid <= release_choice_valid;
      if (release_choice_valid) begin
        release_pair <= bank_pair[release_choice];
      end
    end
  end

  // VECTOR BUFFERS
  // y_valid is a register, computed for both values of y_take, so that y_take, which the sequencer
  // forms from y_valid, only selects between them. A buffer that fills, or a bank that turns loaded,
  // shows one cycle late, which only delays the vector.
  logic       vector_ready;
  logic [1:0] ready_after;       // y_valid of the next cycle, indexed by y_take

  assign ready_after[0] = buffer_full[read_pointer] && bank_state[buffer_bank[read_pointer]] == BANK_LOADED;
  assign ready_after[1] = buffer_full[!read_pointer] && bank_state[buffer_bank[!read_pointer]] == BANK_LOADED;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vector_ready <= 1'b0;
    end else begin
      vector_ready <= ready_after[y_take];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_full <= '0;
      buffer_bank <= '0;
      buffer_sos <= '0;
      buffer_end <= '0;
      buffer_slot <= '0;
      fill_pointer <= 1'b0;
      read_pointer <= 1'b0;
      filling <= 1'b0;
      take_hold <= '0;
      take_hold_late <= '0;
    end else begin
      if (subcarrier_start) begin
        buffer_bank[fill_pointer] <= write_bank;
        buffer_sos[fill_pointer] <= sos_pending;
        buffer_slot[fill_pointer] <= symbol_slot;
        filling <= 1'b1;
      end
      if (subcarrier_end) begin
        buffer_full[fill_pointer] <= 1'b1;
        buffer_end[fill_pointer] <= symbol_last_data && head_last;
        fill_pointer <= !fill_pointer;
        filling <= 1'b0;
      end
      if (y_take) begin
        buffer_full[read_pointer] <= 1'b0;
        read_pointer <= !read_pointer;
      end
      take_hold <= {y_take && y_bank, y_take && !y_bank};
      take_hold_late <= take_hold;
    end
  end

  // One clock gate per buffer and beat, so each beat loads its 64 bits without a hold mux.
  logic [1:0][3:0]         slice_enable;
  logic [1:0][3:0]         slice_clk;
  logic [1:0][255:0]       buffer_data;

  for (genvar k = 0; k < 2; k++) begin : g_buffer
    for (genvar s = 0; s < 4; s++) begin : g_slice
      assign slice_enable[k][s] = (builder_pop && fill_pointer == k[0] && beat == s[1:0]) || !rst_n;

      mud_clock_gate u_gate (
        .clk      (clk),
        .enable   (slice_enable[k][s]),
        .scan_en  (scan_en),
        .gated_clk(slice_clk[k][s])
      );

      logic [63:0] slice_data;

      always_ff @(posedge slice_clk[k][s]) begin
        slice_data <= head_data;
      end

      assign buffer_data[k][64*s +: 64] = slice_data;
    end
  end

  // VECTOR OUTPUT
  assign y_valid = vector_ready;
  assign y_vector = buffer_data[read_pointer];
  assign y_bank = buffer_bank[read_pointer];
  assign y_sos = buffer_sos[read_pointer];
  assign y_end = buffer_end[read_pointer];
  assign y_slot = buffer_slot[read_pointer];

endmodule
