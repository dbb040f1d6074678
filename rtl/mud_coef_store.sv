// Coefficient store: 24 SRAM macros, the writer of the coefficient stream and the pair loader.
module mud_coef_store
  import mud_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,

  // coefficient stream, valid already gated by reset
  input  logic [63:0]   coef_tdata,
  input  logic          coef_tvalid,
  input  logic          coef_tlast,
  output logic          coef_tready,

  // pair fetches from the FFT ingress
  input  logic          fetch_request,   // held until fetch_grant
  input  logic [7:0]    fetch_pair,
  input  logic          fetch_bank,
  input  logic [1:0]    fetch_halves,    // bit 0 the channel half, bit 1 the Gram-inverse half
  output logic          fetch_grant,
  output logic          fetch_done,
  input  logic          release_valid,
  input  logic [7:0]    release_pair,

  // load port of the coefficient banks
  output logic          load_valid,
  output logic          load_bank,
  output logic          load_half,
  output logic [1535:0] load_words
);

  // PAIR START TABLE
  // Word 44p lies in macro 4k, k = (5p) mod 6, at row r = (44p) div 24. The entry of pair p holds r, the
  // next two rows and the masks of k over the six groups of four macros, so that a fetch needs neither
  // a divider nor an adder: wrap (groups below k, read one row later), rotate (k one-hot) and skip (the
  // group before k, which the second half does not read).
  localparam int GROUPS = STORE_MACROS / 4;
  localparam int START_BITS = 3 * 8 + 3 * GROUPS + 3;

  function automatic logic [256*START_BITS-1:0] start_entries();
    logic [256*START_BITS-1:0] entries;
    logic [GROUPS-1:0] wrap;
    logic [GROUPS-1:0] rotate;
    logic [GROUPS-1:0] skip;
    int row;
    int group;
    for (int p = 0; p < 256; p++) begin
      row = (ENTRY_WORDS * p) / STORE_MACROS;
      group = ((ENTRY_WORDS * p) % STORE_MACROS) / 4;
      for (int g = 0; g < GROUPS; g++) begin
        wrap[g] = g < group;
        rotate[g] = g == group;
        skip[g] = g == (group + GROUPS - 1) % GROUPS;
      end
      entries[START_BITS*p +: START_BITS] = p < PAIRS ? {8'(row + 2), 8'(row + 1), 8'(row), skip, rotate, wrap, 3'(group)} : '0;
    end
    return entries;
  endfunction

  localparam logic [256*START_BITS-1:0] START_TABLE = start_entries();

  // INPUT BUFFER
  // Two entries used in turn. A free entry takes the input in every cycle, so neither the valid input
  // nor a pop reaches a data enable, and ready is a register. The read pointer has a second copy for
  // the control fields, so that the data select's fan-out stays off the control paths.
  logic [1:0]         entry_valid;
  logic [1:0]         entry_valid_next;
  logic [1:0]         entry_free;        // copy of ~entry_valid for the data enables
  logic [1:0][64:0]   entry_data;
  logic               write_entry;
  logic               read_entry;
  logic               control_entry;
  logic               ready_q;
  logic               push;
  logic               pop;
  logic               head_valid;
  logic               head_last;
  logic [63:0]        head_data;

  assign push = coef_tvalid && ready_q;
  assign coef_tready = ready_q;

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
        entry_data[e] <= {coef_tlast, coef_tdata};
      end
    end
  end

  assign head_valid = entry_valid[control_entry];
  assign head_last = entry_data[control_entry][64];
  assign head_data = entry_data[read_entry][63:0];

  // PAIR STATE
  logic [PAIRS-1:0] full;
  logic             pair_done;
  logic [7:0]       write_pair;
  logic [255:0]     full_index;
  logic             filled;
  logic [7:0]       filled_pair;

  // A pair turns full one cycle after its last word is taken, so that the write decision drives two
  // registers here. A fetch of that pair only waits a cycle longer.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filled <= 1'b0;
    end else begin
      filled <= pair_done;
    end
  end

  always_ff @(posedge clk) begin
    filled_pair <= write_pair;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full <= '0;
    end else begin
      for (int p = 0; p < PAIRS; p++) begin
        if (filled && filled_pair == 8'(p)) begin
          full[p] <= 1'b1;
        end else if (release_valid && release_pair == 8'(p)) begin
          full[p] <= 1'b0;
        end
      end
    end
  end

  assign full_index = 256'(full);

  // WRITER
  // A header word names the first pair, and the pair's start position is looked up in the two cycles
  // after it. The lookup of the pair's state is registered, so a write waits one cycle after every
  // change of pair.
  logic       expect_header;
  logic       position_lookup;
  logic       position_pending;
  logic [10:0] position;
  logic [5:0] write_word;
  logic [4:0] write_macro;
  logic [7:0] write_row;
  logic       pair_free;
  logic       header_take;
  logic       write_go;
  logic       write_conflict;
  logic       read_first;
  logic       read_second;
  logic [GROUPS-1:0] read_skip;
  logic [7:0]        skip_index;
  logic              write_skipped;     // the write's group is not read in the second cycle
  logic [10:0]       write_start;

  assign header_take = head_valid && expect_header;
  assign skip_index = 8'(read_skip);
  assign write_conflict = read_first || (read_second && !write_skipped);
  assign write_start = {START_TABLE[START_BITS*write_pair + 3 * GROUPS + 3 +: 8], START_TABLE[START_BITS*write_pair +: 3]};
  assign write_go = head_valid && !expect_header && !position_lookup && !position_pending && pair_free && !write_conflict;
  assign pair_done = write_go && write_word == 6'(ENTRY_WORDS - 1);
  assign pop = header_take || write_go;

  // No write goes in the first read cycle, so the write's macro is known there and its group is looked
  // up a cycle ahead.
  always_ff @(posedge clk) begin
    write_skipped <= skip_index[write_macro[4:2]];
    position <= write_start;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expect_header <= 1'b1;
      position_lookup <= 1'b0;
      position_pending <= 1'b0;
      pair_free <= 1'b0;
      write_pair <= '0;
      write_word <= '0;
      write_macro <= '0;
      write_row <= '0;
    end else begin
      pair_free <= !full_index[write_pair] && !header_take && !pair_done && !position_pending;

      if (header_take) begin
        expect_header <= head_last;
        position_lookup <= !head_last;
        write_pair <= head_data[7:0];
        write_word <= '0;
      end else if (write_go) begin
        expect_header <= head_last;
        if (pair_done) begin
          write_word <= '0;
          write_pair <= write_pair + 8'd1;
        end else begin
          write_word <= write_word + 6'd1;
        end
        if (write_macro == 5'(STORE_MACROS - 1)) begin
          write_macro <= '0;
          write_row <= write_row + 8'd1;
        end else begin
          write_macro <= write_macro + 5'd1;
        end
      end

      if (position_lookup) begin
        position_lookup <= 1'b0;
        position_pending <= 1'b1;
      end
      if (position_pending) begin
        position_pending <= 1'b0;
        write_row <= position[10:3];
        write_macro <= {position[2:0], 2'b00};
      end
    end
  end

  // FETCH LOOKUP
  // The ingress holds a request stable until it is granted, so the lookups below are valid from the
  // second cycle of a request. The registered FULL bit leaves out a release of the pair in its own
  // cycle, and a launch waits while a release of the pair is on the port, so that no read is judged
  // against a FULL bit that a release is about to clear. A fill only shows a cycle late.
  logic [7:0]        fetch_row0;
  logic [7:0]        fetch_row1;
  logic [7:0]        fetch_row2;
  logic [GROUPS-1:0] fetch_wrap;
  logic [GROUPS-1:0] fetch_rotate;
  logic [GROUPS-1:0] fetch_skip;
  logic              fetch_full;
  logic              fetch_armed;
  logic [START_BITS-4:0] fetch_start;
  logic                  read_busy;
  logic                  read_launch;
  logic                  release_match;    // a release of the fetch's pair in this cycle

  assign release_match = release_valid && release_pair == fetch_pair;
  assign fetch_start = START_TABLE[START_BITS*fetch_pair + 3 +: START_BITS - 3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_full <= 1'b0;
      fetch_armed <= 1'b0;
    end else begin
      fetch_full <= full_index[fetch_pair] && !release_match;
      fetch_armed <= fetch_request && !read_launch && !fetch_grant;
    end
  end

  always_ff @(posedge clk) begin
    fetch_row2 <= fetch_start[3 * GROUPS + 16 +: 8];
    fetch_row1 <= fetch_start[3 * GROUPS + 8 +: 8];
    fetch_row0 <= fetch_start[3 * GROUPS +: 8];
    fetch_skip <= fetch_start[2 * GROUPS +: GROUPS];
    fetch_rotate <= fetch_start[GROUPS +: GROUPS];
    fetch_wrap <= fetch_start[0 +: GROUPS];
  end

  // READ SEQUENCE
  // A read is launched one cycle ahead of its first macro cycle, so that the wide address selects and
  // the write's conflict check start from registers. Half 0 reads every macro, half 1 all but the
  // group of four that precedes the pair's start. The selects are kept for each macro and for each
  // word of the load port, because the macros stand on three edges of the partition.
  logic [7:0]                          read_row0;
  logic [7:0]                          read_row1;
  logic [7:0]                          read_row2;
  logic [STORE_MACROS-1:0]             read_wrap;          // macro's group lies below the start
  logic [STORE_MACROS-1:0]             read_second_cycle;  // macro is read in the second cycle
  logic [STORE_MACROS-1:0][GROUPS-1:0] read_rotate;        // start group, for each load-port word
  logic [1:0]                          read_halves;
  logic                                read_bank;
  logic [3:1]                          read_phase;
  logic                                read_idle;          // registered copy of !read_busy

  assign read_busy = read_first || read_second || (|read_phase);
  assign read_launch = fetch_request && fetch_armed && fetch_full && !release_match && !read_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_first <= 1'b0;
      read_second <= 1'b0;
      read_phase <= '0;
      read_idle <= 1'b1;
      fetch_grant <= 1'b0;
      fetch_done <= 1'b0;
    end else begin
      read_idle <= !(read_launch || read_first || read_second || read_phase[1] || read_phase[2]);
      read_first <= read_launch;
      read_second <= read_first;
      read_phase <= {read_phase[2:1], read_second};
      fetch_grant <= read_launch;
      fetch_done <= read_phase[3];
    end
  end

  // The read's selects follow the fetch lookup while no read runs and hold from the launch on, so that
  // their enable is a register rather than the launch decision.
  always_ff @(posedge clk) begin
    if (read_idle) begin
      read_row0 <= fetch_row0;
      read_row1 <= fetch_row1;
      read_row2 <= fetch_row2;
      for (int m = 0; m < STORE_MACROS; m++) begin
        read_wrap[m] <= fetch_wrap[m / 4];
        read_second_cycle[m] <= !fetch_skip[m / 4];
        read_rotate[m] <= fetch_rotate;
      end
      read_skip <= fetch_skip;
      read_halves <= fetch_halves;
      read_bank <= fetch_bank;
    end
  end

  // MACRO INPUT REGISTERS
  // In the second read cycle a write may go to the group of four that is not read, so that group keeps
  // the write address.
  logic [STORE_MACROS-1:0]      write_here;
  logic [STORE_MACROS-1:0]      macro_enable;
  logic [STORE_MACROS-1:0]      macro_write;
  logic [STORE_MACROS-1:0][7:0] macro_address;
  logic [GROUPS-1:0][63:0]      write_data;     // one copy for each group of four macros

  always_comb begin
    for (int m = 0; m < STORE_MACROS; m++) begin
      write_here[m] = write_go && write_macro == 5'(m);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      macro_enable <= '0;
      macro_write <= '0;
    end else begin
      for (int m = 0; m < STORE_MACROS; m++) begin
        macro_write[m] <= write_here[m];
        macro_enable[m] <= write_here[m] || read_first || (read_second && read_second_cycle[m]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < STORE_MACROS; m++) begin
      if (read_first) begin
        macro_address[m] <= read_wrap[m] ? read_row1 : read_row0;
      end else if (read_second && read_second_cycle[m]) begin
        macro_address[m] <= read_wrap[m] ? read_row2 : read_row1;
      end else begin
        macro_address[m] <= write_row;
      end
    end
    for (int g = 0; g < GROUPS; g++) begin
      if (write_go && write_macro[4:2] == 3'(g)) begin
        write_data[g] <= head_data;
      end
    end
  end

  // MACROS AND OUTPUT REGISTERS
  logic [STORE_MACROS-1:0][63:0] read_data;
  logic [STORE_MACROS-1:0][63:0] macro_out;

  for (genvar m = 0; m < STORE_MACROS; m++) begin : g_macro
    mud_sram_256x64 u_sram (
      .clk       (clk),
      .enable    (macro_enable[m]),
      .write     (macro_write[m]),
      .address   (macro_address[m]),
      .write_data(write_data[m / 4]),
      .read_data (read_data[m])
    );

    always_ff @(posedge clk) begin
      macro_out[m] <= read_data[m];
    end
  end

  // BANK LOAD
  // Macro m holds word (m - 4k) mod 24 of the half, with k the pair's start group, so the load port
  // rotates the registered outputs by k groups.
  always_comb begin
    load_words = '0;
    for (int k = 0; k < GROUPS; k++) begin
      for (int j = 0; j < STORE_MACROS; j++) begin
        load_words[64*j +: 64] = load_words[64*j +: 64] | ({64{read_rotate[j][k]}} & macro_out[(j + 4 * k) % STORE_MACROS]);
      end
    end
  end

  assign load_valid = (read_phase[2] && read_halves[0]) || (read_phase[3] && read_halves[1]);
  assign load_half = read_phase[3];
  assign load_bank = read_bank;

endmodule
