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
  input  logic          fetch_release,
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

  localparam int GROUPS = STORE_MACROS / 4;

  // PAIR START TABLES
  // Word 44p lies in macro 4 * ((5p) mod 6) at row (44p) div 24. Both are tables, so that no divider
  // is built.
  function automatic logic [7:0] start_row(input logic [7:0] pair);
    logic [7:0] row;
    row = '0;
    for (int p = 0; p < PAIRS; p++) begin
      row = row | ({8{pair == 8'(p)}} & 8'((ENTRY_WORDS * p) / STORE_MACROS));
    end
    return row;
  endfunction

  function automatic logic [2:0] start_group(input logic [7:0] pair);
    logic [2:0] group;
    group = '0;
    for (int p = 0; p < PAIRS; p++) begin
      group = group | ({3{pair == 8'(p)}} & 3'(((ENTRY_WORDS * p) % STORE_MACROS) / 4));
    end
    return group;
  endfunction

  function automatic logic is_full(input logic [PAIRS-1:0] full_bits, input logic [7:0] pair);
    logic found;
    found = 1'b0;
    for (int p = 0; p < PAIRS; p++) begin
      found = found | (pair == 8'(p) && full_bits[p]);
    end
    return found;
  endfunction

  // INPUT BUFFER
  logic        head_valid;
  logic [63:0] head_data;
  logic        head_last;
  logic        spare_valid;
  logic [63:0] spare_data;
  logic        spare_last;
  logic        ready_q;
  logic        push;
  logic        pop;

  assign push = coef_tvalid && ready_q;
  assign coef_tready = ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      if (pop) begin
        head_valid <= spare_valid || push;
        spare_valid <= spare_valid && push;
      end else if (push) begin
        head_valid <= 1'b1;
        spare_valid <= head_valid;
      end
      ready_q <= !(pop ? (spare_valid && push) : (head_valid && (spare_valid || push)));
    end
  end

  always_ff @(posedge clk) begin
    if (pop ? !spare_valid : !head_valid) begin
      head_data <= coef_tdata;
      head_last <= coef_tlast;
    end else if (pop) begin
      head_data <= spare_data;
      head_last <= spare_last;
    end
    if (push && (pop ? spare_valid : head_valid)) begin
      spare_data <= coef_tdata;
      spare_last <= coef_tlast;
    end
  end

  // PAIR STATE
  logic [PAIRS-1:0] full;
  logic             pair_done;
  logic             read_clear;
  logic [7:0]       read_pair;
  logic [7:0]       write_pair;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full <= '0;
    end else begin
      for (int p = 0; p < PAIRS; p++) begin
        if (pair_done && write_pair == 8'(p)) begin
          full[p] <= 1'b1;
        end else if ((read_clear && read_pair == 8'(p)) || (release_valid && release_pair == 8'(p))) begin
          full[p] <= 1'b0;
        end
      end
    end
  end

  // WRITER
  // A header word names the first pair, and the pair's start position is looked up in the cycle
  // after it. The lookup of the pair's state is registered, so a write waits one cycle after every
  // change of pair.
  logic       expect_header;
  logic       position_pending;
  logic [5:0] write_word;
  logic [4:0] write_macro;
  logic [7:0] write_row;
  logic       pair_free;
  logic       header_take;
  logic       write_go;
  logic       write_conflict;
  logic       read_start;
  logic       read_second;
  logic [GROUPS-1:0] read_skip;

  assign header_take = head_valid && expect_header;
  assign write_conflict = read_start || (read_second && !read_skip[write_macro[4:2]]);
  assign write_go = head_valid && !expect_header && !position_pending && pair_free && !write_conflict;
  assign pair_done = write_go && write_word == 6'(ENTRY_WORDS - 1);
  assign pop = header_take || write_go;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expect_header <= 1'b1;
      position_pending <= 1'b0;
      pair_free <= 1'b0;
      write_pair <= '0;
      write_word <= '0;
      write_macro <= '0;
      write_row <= '0;
    end else begin
      pair_free <= !is_full(full, write_pair) && !header_take && !pair_done && !position_pending;

      if (header_take) begin
        expect_header <= head_last;
        position_pending <= !head_last;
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

      if (position_pending) begin
        position_pending <= 1'b0;
        write_row <= start_row(write_pair);
        write_macro <= {start_group(write_pair), 2'b00};
      end
    end
  end

  // FETCH LOOKUP
  // The ingress holds a request stable until it is granted, so the lookups below are valid from the
  // second cycle of a request.
  logic [7:0]        fetch_row0;
  logic [7:0]        fetch_row1;
  logic [7:0]        fetch_row2;
  logic [GROUPS-1:0] fetch_wrap;
  logic [GROUPS-1:0] fetch_rotate;
  logic [GROUPS-1:0] fetch_skip;
  logic              fetch_full;
  logic              fetch_armed;
  logic [2:0]        fetch_group;
  logic [7:0]        fetch_row;
  logic              read_busy;

  assign fetch_group = start_group(fetch_pair);
  assign fetch_row = start_row(fetch_pair);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_full <= 1'b0;
      fetch_armed <= 1'b0;
    end else begin
      fetch_full <= is_full(full, fetch_pair);
      fetch_armed <= fetch_request && !read_start && !fetch_grant;
    end
  end

  always_ff @(posedge clk) begin
    fetch_row0 <= fetch_row;
    fetch_row1 <= fetch_row + 8'd1;
    fetch_row2 <= fetch_row + 8'd2;
    for (int g = 0; g < GROUPS; g++) begin
      fetch_wrap[g] <= 3'(g) < fetch_group;
      fetch_rotate[g] <= 3'(g) == fetch_group;
      fetch_skip[g] <= 3'(g) == (fetch_group == 3'd0 ? 3'(GROUPS - 1) : fetch_group - 3'd1);
    end
  end

  // READ SEQUENCE
  // Half 0 reads every macro, half 1 all but the group of four that precedes the pair's start.
  logic [7:0]        read_row1;
  logic [7:0]        read_row2;
  logic [GROUPS-1:0] read_wrap;
  logic [GROUPS-1:0] read_rotate;
  logic              read_release;
  logic              read_bank;
  logic [3:1]        read_phase;

  assign read_busy = read_second || (|read_phase);
  assign read_start = fetch_request && fetch_armed && fetch_full && !read_busy;
  assign read_clear = read_second && read_release;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_second <= 1'b0;
      read_phase <= '0;
      fetch_grant <= 1'b0;
      fetch_done <= 1'b0;
    end else begin
      read_second <= read_start;
      read_phase <= {read_phase[2:1], read_second};
      fetch_grant <= read_start;
      fetch_done <= read_phase[3];
    end
  end

  always_ff @(posedge clk) begin
    if (read_start) begin
      read_row1 <= fetch_row1;
      read_row2 <= fetch_row2;
      read_wrap <= fetch_wrap;
      read_rotate <= fetch_rotate;
      read_skip <= fetch_skip;
      read_pair <= fetch_pair;
      read_release <= fetch_release;
      read_bank <= fetch_bank;
    end
  end

  // MACRO INPUT REGISTERS
  // In the second read cycle a write may go to the group of four that is not read.
  logic [STORE_MACROS-1:0]      write_here;
  logic [STORE_MACROS-1:0]      macro_enable;
  logic [STORE_MACROS-1:0]      macro_write;
  logic [STORE_MACROS-1:0][7:0] macro_address;
  logic [63:0]                  write_data;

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
        macro_enable[m] <= write_here[m] || read_start || (read_second && !read_skip[m / 4]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < STORE_MACROS; m++) begin
      if (read_start) begin
        macro_address[m] <= fetch_wrap[m / 4] ? fetch_row1 : fetch_row0;
      end else if (read_second && !write_here[m]) begin
        macro_address[m] <= read_wrap[m / 4] ? read_row2 : read_row1;
      end else begin
        macro_address[m] <= write_row;
      end
    end
    if (write_go) begin
      write_data <= head_data;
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
      .write_data(write_data),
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
        load_words[64*j +: 64] = load_words[64*j +: 64] | ({64{read_rotate[k]}} & macro_out[(j + 4 * k) % STORE_MACROS]);
      end
    end
  end

  assign load_valid = read_phase[2] || read_phase[3];
  assign load_half = read_phase[3];
  assign load_bank = read_bank;

endmodule
