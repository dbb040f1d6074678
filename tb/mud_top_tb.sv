`timescale 1ns/1ps

module mud_top_tb;

  // SIZES
  localparam int LINES = 4096;
  localparam int SLOTS = 64;
  localparam int LOSSES = 16;
  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;
  localparam real RESET_NS = 24.0;           // minimum reset length of every domain
  localparam int IDLE_LIMIT = 20000;         // core cycles without any transfer
  localparam int LOSS_MARGIN = 64;           // core cycles after a loss ends

  // RUN SETTINGS
  string test_name;
  string case_list;
  string case_name;
  int unsigned seed;
  real core_period_ns;
  real link_period_ns;
  real rx_phase_ns;
  real tx_phase_ns;
  int fft_valid_pct;
  int coef_valid_pct;
  int rx_valid_pct;
  int llr_ready_pct;
  bit workload;
  bit allow_alone;                           // a subcarrier may carry the local estimate alone
  bit head_junk;                             // random words on serdes_rx of a head chip

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic link_rx_clk = 1'b0;
  logic link_tx_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic link_rx_rst_n = 1'b1;
  logic link_tx_rst_n = 1'b1;
  bit clocks_on = 1'b0;

  initial begin : core_clock
    realtime edge_time;
    wait (clocks_on);
    edge_time = $realtime;
    forever begin
      edge_time = edge_time + core_period_ns / 2.0;
      #(edge_time - $realtime);
      core_clk = ~core_clk;
    end
  end

  initial begin : link_rx_clock
    wait (clocks_on);
    #(rx_phase_ns);
    forever begin
      #(link_period_ns / 2.0);
      link_rx_clk = ~link_rx_clk;
    end
  end

  initial begin : link_tx_clock
    wait (clocks_on);
    #(tx_phase_ns);
    forever begin
      #(link_period_ns / 2.0);
      link_tx_clk = ~link_tx_clk;
    end
  end

  longint core_cycle = 0;
  always @(posedge core_clk) core_cycle <= core_cycle + 1;

  // DEVICE UNDER TEST
  logic         chain_head = 1'b0;
  logic         chain_tail = 1'b0;
  logic         chip_index = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [19:0]  scan_out;
  logic [63:0]  fft_tdata [4];
  logic         fft_tvalid [4];
  logic         fft_tready [4];
  logic         fft_tlast [4];
  logic [1:0]   fft_tuser [4];
  logic [63:0]  coef_tdata;
  logic         coef_tvalid;
  logic         coef_tready;
  logic         coef_tlast;
  logic [2:0]   coef_tuser;
  logic [127:0] serdes_rx_data;
  logic         serdes_rx_valid;
  logic         serdes_rx_sop;
  logic         serdes_rx_sos;
  logic [127:0] serdes_tx_data;
  logic         serdes_tx_valid;
  logic         serdes_tx_sop;
  logic         serdes_tx_sos;
  logic [63:0]  llr_tdata;
  logic         llr_tvalid;
  logic         llr_tready;
  logic         llr_tlast;
  logic [2:0]   llr_tuser;
  logic         status_rx_overflow;
  logic         status_rx_lost;
  logic         status_cfg_dropped;
  logic         status_tx_overflow;
  logic         status_wsum_zero;

  mud_top dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .link_rx_clk       (link_rx_clk),
    .link_rx_rst_n     (link_rx_rst_n),
    .link_tx_clk       (link_tx_clk),
    .link_tx_rst_n     (link_tx_rst_n),
    .chain_head        (chain_head),
    .chain_tail        (chain_tail),
    .chip_index        (chip_index),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (20'd0),
    .scan_out          (scan_out),
    .fft0_tdata        (fft_tdata[0]),
    .fft0_tvalid       (fft_tvalid[0]),
    .fft0_tready       (fft_tready[0]),
    .fft0_tlast        (fft_tlast[0]),
    .fft0_tuser        (fft_tuser[0]),
    .fft1_tdata        (fft_tdata[1]),
    .fft1_tvalid       (fft_tvalid[1]),
    .fft1_tready       (fft_tready[1]),
    .fft1_tlast        (fft_tlast[1]),
    .fft1_tuser        (fft_tuser[1]),
    .fft2_tdata        (fft_tdata[2]),
    .fft2_tvalid       (fft_tvalid[2]),
    .fft2_tready       (fft_tready[2]),
    .fft2_tlast        (fft_tlast[2]),
    .fft2_tuser        (fft_tuser[2]),
    .fft3_tdata        (fft_tdata[3]),
    .fft3_tvalid       (fft_tvalid[3]),
    .fft3_tready       (fft_tready[3]),
    .fft3_tlast        (fft_tlast[3]),
    .fft3_tuser        (fft_tuser[3]),
    .coef_tdata        (coef_tdata),
    .coef_tvalid       (coef_tvalid),
    .coef_tready       (coef_tready),
    .coef_tlast        (coef_tlast),
    .coef_tuser        (coef_tuser),
    .serdes_rx_data    (serdes_rx_data),
    .serdes_rx_valid   (serdes_rx_valid),
    .serdes_rx_sop     (serdes_rx_sop),
    .serdes_rx_sos     (serdes_rx_sos),
    .serdes_tx_data    (serdes_tx_data),
    .serdes_tx_valid   (serdes_tx_valid),
    .serdes_tx_sop     (serdes_tx_sop),
    .serdes_tx_sos     (serdes_tx_sos),
    .llr_tdata         (llr_tdata),
    .llr_tvalid        (llr_tvalid),
    .llr_tready        (llr_tready),
    .llr_tlast         (llr_tlast),
    .llr_tuser         (llr_tuser),
    .status_rx_overflow(status_rx_overflow),
    .status_rx_lost    (status_rx_lost),
    .status_cfg_dropped(status_cfg_dropped),
    .status_tx_overflow(status_tx_overflow),
    .status_wsum_zero  (status_wsum_zero)
  );

  // ERRORS
  int errors = 0;
  bit finishing = 1'b0;

  task automatic fail(input string message);
    errors = errors + 1;
    $display("ERROR at %0.3f ns (core cycle %0d): %s", $realtime, core_cycle, message);
    if (errors >= 8 && !finishing) begin
      finishing = 1'b1;
      $display("BENCH FAIL: %0d errors, stopped", errors);
      $finish;
    end
  endtask

  task automatic stop_with_failure(input string message);
    fail(message);
    if (!finishing) begin
      finishing = 1'b1;
      $display("BENCH FAIL: %s", message);
      $finish;
    end
  endtask

  // RANDOM NUMBERS
  // One xorshift generator a process keeps the sequence the same in every simulator.
  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = (state == 32'd0) ? 32'h2545_f491 : state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  function automatic bit chance(input logic [31:0] state, input int percent);
    return (state % 100) < percent;
  endfunction

  // CASE FILES
  logic [95:0]  fft_line [4][LINES];
  logic [95:0]  coef_line [LINES];
  logic [159:0] rx_line [LINES];
  logic [67:0]  llr_line [LINES];
  logic [67:0]  llr_alone_line [LINES];
  logic [131:0] tx_line [LINES];
  logic [31:0]  header [32];
  int fft_lines [4];
  int coef_lines;
  int rx_lines;
  int llr_lines;
  int llr_alone_lines;
  int tx_lines;

  // slot tables, in slot order
  int slot_count;
  int slot_fft_first [SLOTS];                // first fft0 line of the slot
  int slot_subcarriers [SLOTS];
  int slot_users [SLOTS];
  int slot_llr_first [SLOTS + 1];            // first expect_llr line of the slot
  int slot_rx_header [SLOTS];                // serdes_rx line of the slot's header word
  int rx_header_count;
  int tx_header_count;
  int slot_tx_header [SLOTS];                // expect_serdes_tx line of the slot's header word
  bit slot_table_ok;

  task automatic load_file_68(input string path, input int count, output logic [67:0] lines [LINES]);
    for (int i = 0; i < LINES; i++) lines[i] = '1;
    if (count > 0) begin
      $readmemh(path, lines);
      if (&lines[count - 1]) stop_with_failure($sformatf("case file %s is missing or short", path));
    end
  endtask

  task automatic load_case(input string name);
    string folder;
    logic [95:0] scratch [LINES];
    case_name = name;
    folder = {"tests/cases/", case_name, "/"};
    for (int i = 0; i < 32; i++) header[i] = '0;
    $readmemh({folder, "header.hex"}, header);
    if (header[0] != 32'd2) stop_with_failure($sformatf("%sheader.hex is missing or not a top case", folder));
    for (int port = 0; port < 4; port++) begin
      fft_lines[port] = header[2 + port];
      for (int i = 0; i < LINES; i++) scratch[i] = '1;
      if (fft_lines[port] > 0) $readmemh($sformatf("%sfft%0d.hex", folder, port), scratch);
      if (fft_lines[port] > 0 && &scratch[fft_lines[port] - 1])
        stop_with_failure($sformatf("%sfft%0d.hex is missing or short", folder, port));
      for (int i = 0; i < LINES; i++) fft_line[port][i] = scratch[i];
    end
    coef_lines = header[6];
    rx_lines = header[7];
    llr_lines = header[8];
    tx_lines = header[9];
    llr_alone_lines = header[16];
    for (int i = 0; i < LINES; i++) coef_line[i] = '1;
    if (coef_lines > 0) $readmemh({folder, "coef.hex"}, coef_line);
    if (coef_lines > 0 && &coef_line[coef_lines - 1]) stop_with_failure({folder, "coef.hex is missing or short"});
    for (int i = 0; i < LINES; i++) rx_line[i] = '1;
    if (rx_lines > 0) $readmemh({folder, "serdes_rx.hex"}, rx_line);
    if (rx_lines > 0 && &rx_line[rx_lines - 1]) stop_with_failure({folder, "serdes_rx.hex is missing or short"});
    for (int i = 0; i < LINES; i++) tx_line[i] = '1;
    if (tx_lines > 0) $readmemh({folder, "expect_serdes_tx.hex"}, tx_line);
    if (tx_lines > 0 && &tx_line[tx_lines - 1]) stop_with_failure({folder, "expect_serdes_tx.hex is missing or short"});
    load_file_68({folder, "expect_llr.hex"}, llr_lines, llr_line);
    load_file_68({folder, "expect_llr_alone.hex"}, llr_alone_lines, llr_alone_line);
    chain_head = header[1][0];
    chain_tail = header[1][1];
    chip_index = header[1][2];
    workload = header[12][0];
    build_slot_table();
    if (!slot_table_ok)
      stop_with_failure($sformatf("case %s: slot table does not add up (%0d slots, %0d users lines, %0d headers)",
                                  case_name, slot_count, slot_llr_first[slot_count], rx_header_count));
  endtask

  // CASE LISTS
  function automatic int list_size(input string list);
    int count;
    count = 1;
    for (int i = 0; i < list.len(); i++)
      if (list.getc(i) == ",") count++;
    return count;
  endfunction

  function automatic string list_item(input string list, input int index);
    int count;
    int start;
    count = 0;
    start = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list.getc(i) == ",") begin
        if (count == index) return list.substr(start, i - 1);
        count++;
        start = i + 1;
      end
    return "";
  endfunction

  // Slot boundaries come from the case itself: fft0's slot-start symbols give the subcarriers of each
  // slot, the node 3 configuration words give its users, and the upstream header words its start.
  task automatic build_slot_table();
    int users_seen;
    int last_slot_number;
    bit symbol_start;
    slot_count = 0;
    symbol_start = 1'b1;
    for (int i = 0; i < fft_lines[0]; i++) begin
      if (symbol_start && fft_line[0][i][65]) begin
        if (slot_count < SLOTS) slot_fft_first[slot_count] = i;
        slot_count++;
      end
      symbol_start = fft_line[0][i][64];
    end
    for (int k = 0; k < slot_count && k < SLOTS; k++) begin
      int next_first;
      next_first = (k + 1 < slot_count) ? slot_fft_first[k + 1] : fft_lines[0];
      slot_subcarriers[k] = (next_first - slot_fft_first[k]) / 4;
      slot_users[k] = 0;
    end
    users_seen = 0;
    last_slot_number = -1;
    for (int i = 0; i < coef_lines; i++) begin
      logic [63:0] word;
      word = coef_line[i][63:0];
      if (coef_line[i][67] && word[63:62] == 2'd0 && word[61:59] == {chip_index, 2'd3}
          && int'(word[58:55]) != last_slot_number) begin
        if (users_seen < SLOTS) slot_users[users_seen] = word[54:51];
        users_seen++;
        last_slot_number = word[58:55];
      end
    end
    slot_llr_first[0] = 0;
    for (int k = 0; k < slot_count && k < SLOTS; k++)
      slot_llr_first[k + 1] = slot_llr_first[k] + slot_subcarriers[k] * slot_users[k];
    rx_header_count = 0;
    for (int i = 0; i < rx_lines; i++)
      if (rx_line[i][129]) begin
        if (rx_header_count < SLOTS) slot_rx_header[rx_header_count] = i;
        rx_header_count++;
      end
    tx_header_count = 0;
    for (int i = 0; i < tx_lines; i++)
      if (tx_line[i][129]) begin
        if (tx_header_count < SLOTS) slot_tx_header[tx_header_count] = i;
        tx_header_count++;
      end
    slot_table_ok = slot_count <= SLOTS && (!chain_tail || slot_llr_first[slot_count] == llr_lines)
                    && (chain_head || rx_header_count == slot_count);
    $display("case %s: %0d slots, fft %0d, coef %0d, serdes_rx %0d, llr %0d (alone %0d), serdes_tx %0d lines",
             case_name, slot_count, fft_lines[0], coef_lines, rx_lines, llr_lines, llr_alone_lines, tx_lines);
  endtask

  // GATES
  // restart puts every driver and checker back to the start of the case
  bit restart = 1'b1;
  bit traffic_on = 1'b0;
  int fft_taken [4];
  int coef_taken;
  int rx_sent;
  int llr_matched;
  int tx_matched;
  int fft_taken_min;

  always_comb begin
    fft_taken_min = fft_taken[0];
    for (int port = 1; port < 4; port++)
      if (fft_taken[port] < fft_taken_min) fft_taken_min = fft_taken[port];
  end

  function automatic bit gate_open(input logic [3:0] source, input logic [23:0] count);
    logic [4:0] status;
    status = {status_wsum_zero, status_tx_overflow, status_cfg_dropped, status_rx_lost, status_rx_overflow};
    case (source)
      4'd0: return 1'b1;
      4'd1: return fft_taken_min >= int'(count);
      4'd2: return rx_sent >= int'(count);
      4'd3: return coef_taken >= int'(count);
      4'd4: return llr_matched >= int'(count);
      4'd5: return tx_matched >= int'(count);
      4'd6: return count < 5 && status[count[2:0]];
      default: return 1'b0;
    endcase
  endfunction

  // FFT SOURCES
  for (genvar port = 0; port < 4; port++) begin : fft_source
    int line_index;
    int taken;
    logic [31:0] random;

    assign fft_taken[port] = taken;

    always @(posedge core_clk) begin
      if (restart) begin
        line_index <= 0;
        taken <= 0;
        random <= seed * 32'd2654435761 + 32'd17 * (port + 1);
        fft_tvalid[port] <= 1'b0;
        fft_tdata[port] <= '0;
        fft_tlast[port] <= 1'b0;
        fft_tuser[port] <= '0;
      end else begin
        int next;
        next = line_index;
        random <= next_random(random);
        if (fft_tvalid[port] && fft_tready[port]) begin
          next = next + 1;
          taken <= taken + 1;
        end
        line_index <= next;
        if (!fft_tvalid[port] || fft_tready[port]) begin
          if (traffic_on && next < fft_lines[port] && gate_open(fft_line[port][next][95:92], fft_line[port][next][91:68])
              && (workload || chance(random, fft_valid_pct))) begin
            fft_tvalid[port] <= 1'b1;
            fft_tuser[port] <= fft_line[port][next][66:65];
            fft_tlast[port] <= fft_line[port][next][64];
            fft_tdata[port] <= fft_line[port][next][63:0];
          end else begin
            fft_tvalid[port] <= 1'b0;
            fft_tdata[port] <= {random, ~random};
            fft_tlast[port] <= random[7];
            fft_tuser[port] <= random[9:8];
          end
        end
      end
    end
  end

  // COEFFICIENT SOURCE
  // coef_delay holds the stream back after each (re)start, so that the upstream slot start reaches the
  // chain source before its configuration packet does
  int coef_index;
  logic [31:0] coef_random;
  int coef_delay;
  longint coef_start_cycle;

  always @(posedge core_clk) begin
    if (restart) begin
      coef_index <= 0;
      coef_taken <= 0;
      coef_start_cycle <= core_cycle + coef_delay;
      coef_random <= seed * 32'd2246822519 + 32'd5;
      coef_tvalid <= 1'b0;
      coef_tdata <= '0;
      coef_tlast <= 1'b0;
      coef_tuser <= '0;
    end else begin
      int next;
      next = coef_index;
      coef_random <= next_random(coef_random);
      if (coef_tvalid && coef_tready) begin
        next = next + 1;
        coef_taken <= coef_taken + 1;
      end
      coef_index <= next;
      if (!coef_tvalid || coef_tready) begin
        if (traffic_on && next < coef_lines && core_cycle >= coef_start_cycle
            && gate_open(coef_line[next][95:92], coef_line[next][91:68])
            && (workload || chance(coef_random, coef_valid_pct))) begin
          coef_tvalid <= 1'b1;
          coef_tuser <= coef_line[next][67:65];
          coef_tlast <= coef_line[next][64];
          coef_tdata <= coef_line[next][63:0];
        end else begin
          coef_tvalid <= 1'b0;
          coef_tdata <= {~coef_random, coef_random};
          coef_tlast <= coef_random[3];
          coef_tuser <= coef_random[6:4];
        end
      end
    end
  end

  // SERDES RECEIVE SOURCE
  // Episodes steer the upstream: flood ignores the gates, pause sends nothing, skip_to_header drops the
  // rest of the current slot, and hold_header keeps a slot's header back until fft0 passes a given line.
  bit rx_flood = 1'b0;
  bit rx_pause = 1'b0;
  bit rx_drop = 1'b0;                        // link outage: the upstream goes on, its words are lost
  bit rx_skip_to_header = 1'b0;
  int rx_hold_slot = -1;
  int rx_hold_fft_line = 0;
  longint rx_hold_until_cycle = 0;
  bit rx_enabled = 1'b0;
  bit rx_force_word = 1'b0;                  // one word in the next link_rx cycle, whatever the gates say
  int rx_ungated_lines;                      // lines still sent without their gates after an abandoned slot
  int rx_index;
  int rx_headers_sent;
  longint rx_last_send_cycle;
  longint fft_progress_cycle;
  int fft_progress_last;
  longint rx_header_cycle [SLOTS];
  logic [31:0] rx_random;

  // A real upstream does not wait for this chip: while the FFT streams have been stuck for a while the
  // upstream goes on past its gates at one line every 16 core cycles.
  always @(posedge core_clk) begin
    if (restart || fft_taken_min != fft_progress_last) fft_progress_cycle <= core_cycle;
    fft_progress_last <= fft_taken_min;
  end

  always @(posedge link_rx_clk) begin
    if (restart) begin
      rx_index <= 0;
      rx_last_send_cycle <= 0;
      rx_sent <= 0;
      rx_ungated_lines <= 0;
      rx_headers_sent <= 0;
      for (int k = 0; k < SLOTS; k++) rx_header_cycle[k] <= NEVER;
      rx_random <= seed * 32'd3266489917 + 32'd11;
      serdes_rx_valid <= 1'b0;
      serdes_rx_data <= '0;
      serdes_rx_sop <= 1'b0;
      serdes_rx_sos <= 1'b0;
    end else begin
      bit send;
      bit is_header;
      int next;
      next = rx_index;
      rx_random <= next_random(rx_random);
      if (chain_head) begin
        send = head_junk && rx_enabled && chance(rx_random, 50);
        serdes_rx_valid <= send;
        serdes_rx_data <= {rx_random, ~rx_random, rx_random ^ 32'h5a5a_a5a5, rx_random + 32'd1};
        serdes_rx_sop <= rx_random[11];
        serdes_rx_sos <= rx_random[12] & rx_random[13];
      end else begin
        // a real upstream that abandons a slot is not held by our FFT streams, so its next slot goes ungated
        if (rx_skip_to_header) begin
          while (next < rx_lines && !rx_line[next][129]) next = next + 1;
          rx_ungated_lines <= 5;
        end
        is_header = next < rx_lines && rx_line[next][129];
        send = rx_enabled && next < rx_lines;
        if (!rx_force_word && !rx_flood) begin
          send = send && !rx_pause
                 && (rx_ungated_lines > 0 || gate_open(rx_line[next][159:156], rx_line[next][155:132])
                     || (core_cycle - fft_progress_cycle > 256 && core_cycle - rx_last_send_cycle >= 16))
                 && (workload || chance(rx_random, rx_valid_pct));
          if (is_header && rx_headers_sent == rx_hold_slot)
            send = send && fft_taken[0] >= rx_hold_fft_line && core_cycle >= rx_hold_until_cycle;
        end
        if (send) begin
          serdes_rx_valid <= !rx_drop || rx_force_word;
          serdes_rx_sos <= rx_line[next][129];
          serdes_rx_sop <= rx_line[next][128];
          serdes_rx_data <= rx_line[next][127:0];
          if (is_header) begin
            if (rx_headers_sent < SLOTS) rx_header_cycle[rx_headers_sent] <= core_cycle;
            rx_headers_sent <= rx_headers_sent + 1;
          end
          next = next + 1;
          rx_sent <= rx_sent + 1;
          rx_last_send_cycle <= core_cycle;
          if (rx_ungated_lines > 0 && !rx_skip_to_header) rx_ungated_lines <= rx_ungated_lines - 1;
        end else begin
          serdes_rx_valid <= 1'b0;
          serdes_rx_data <= {4{rx_random}};
          serdes_rx_sop <= rx_random[5];
          serdes_rx_sos <= rx_random[6];
        end
        rx_index <= next;
      end
    end
  end

  // LLR CHECKER
  // After an upstream loss a beat may carry the tail chip's own estimate alone (expect_llr_alone.hex).
  // Within a slot the alone beats follow the summed ones, never the reverse, and a slot whose upstream
  // header was sent after the loss must carry the sum throughout. The switch may fall inside a
  // subcarrier, because the chain source pads a subcarrier cut by a receive reset with zero beats.
  bit llr_hold = 1'b0;
  int llr_index;
  bit slot_alone_seen [SLOTS];
  bit slot_late [SLOTS];
  int llr_subcarriers;
  longint llr_done_cycle [LINES];
  logic [31:0] llr_random;
  longint loss_start [LOSSES];
  longint loss_end [LOSSES];
  int loss_count = 0;
  int alone_beats;
  int alone_beats_total = 0;

  function automatic int slot_of_llr_line(input int line);
    for (int k = 0; k < slot_count && k < SLOTS; k++)
      if (line < slot_llr_first[k + 1]) return k;
    return slot_count - 1;
  endfunction

  function automatic bit slot_may_be_alone(input int slot);
    if (slot < 0 || slot >= SLOTS) return 1'b0;
    if (slot_late[slot]) return 1'b1;
    for (int i = 0; i < loss_count; i++)
      if (core_cycle >= loss_start[i] && rx_header_cycle[slot] < loss_end[i] + LOSS_MARGIN) return 1'b1;
    return 1'b0;
  endfunction

  always @(posedge core_clk) begin
    llr_random <= next_random(llr_random);
    llr_tready <= !restart && !llr_hold && (workload || chance(llr_random, llr_ready_pct));
    if (restart) begin
      llr_index <= 0;
      llr_matched <= 0;
      llr_subcarriers <= 0;
      alone_beats <= 0;
      for (int k = 0; k < SLOTS; k++) slot_alone_seen[k] <= 1'b0;
      llr_random <= seed * 32'd374761393 + 32'd3;
    end else if (llr_tvalid && llr_tready) begin
      logic [67:0] beat;
      bit sum_ok;
      bit alone_ok;
      beat = {llr_tlast, llr_tuser, llr_tdata};
      if (!chain_tail) begin
        stop_with_failure("llr_tvalid on a chip with chain_tail low");
      end else if (llr_index >= llr_lines) begin
        stop_with_failure($sformatf("LLR beat %h after the last expected beat %0d", beat, llr_lines));
      end else begin
        int slot;
        slot = slot_of_llr_line(llr_index);
        sum_ok = beat == llr_line[llr_index];
        alone_ok = allow_alone && llr_index < llr_alone_lines && beat == llr_alone_line[llr_index];
        if (!sum_ok && !alone_ok) begin
          if (allow_alone)
            stop_with_failure($sformatf("LLR line %0d: expected %h (sum) or %h (alone), seen %h", llr_index,
                                        llr_line[llr_index], llr_alone_line[llr_index], beat));
          else
            stop_with_failure($sformatf("LLR line %0d: expected %h, seen %h", llr_index, llr_line[llr_index], beat));
        end else if (!sum_ok) begin
          if (!slot_may_be_alone(slot))
            fail($sformatf("LLR line %0d of slot %0d carries the local estimate alone (rx_lost %0d, rx_overflow %0d)",
                           llr_index, slot, status_rx_lost, status_rx_overflow));
          if (slot < SLOTS) slot_alone_seen[slot] <= 1'b1;
          alone_beats <= alone_beats + 1;
          alone_beats_total <= alone_beats_total + 1;
        end else if (!alone_ok && slot < SLOTS && slot_alone_seen[slot]) begin
          fail($sformatf("LLR line %0d: the upstream sum came back inside slot %0d", llr_index, slot));
        end
        if (llr_tlast) begin
          if (llr_subcarriers < LINES) llr_done_cycle[llr_subcarriers] <= core_cycle;
          llr_subcarriers <= llr_subcarriers + 1;
        end
        llr_index <= llr_index + 1;
        llr_matched <= llr_index + 1;
      end
    end
  end

  // SERDES TRANSMIT CHECKER
  // After a link_tx reset the link resumes with a header word. The bench resets the link in mid-slot,
  // far from the next header, so that header must be the first word. A core reset restarts the case,
  // and the checker with it.
  int tx_index;
  bit tx_resync;
  int tx_words;

  always @(posedge link_tx_clk) begin
    if (restart) begin
      tx_index <= 0;
      tx_matched <= 0;
      tx_words <= 0;
      tx_resync <= 1'b0;
    end else if (!link_tx_rst_n) begin
      // the lines up to the next header are lost with the reset; the gates count them as seen
      int next_header;
      next_header = tx_index;
      while (next_header < tx_lines && !tx_line[next_header][129]) next_header++;
      tx_resync <= 1'b1;
      if (next_header > tx_matched) tx_matched <= next_header;
    end else if (serdes_tx_valid) begin
      logic [131:0] word;
      word = {2'b00, serdes_tx_sos, serdes_tx_sop, serdes_tx_data};
      tx_words <= tx_words + 1;
      if (chain_tail) begin
        stop_with_failure("serdes_tx_valid on a chip with chain_tail high");
      end else if (tx_resync) begin
        int found;
        int headers;
        found = -1;
        headers = 0;
        for (int j = tx_index; j < tx_lines && found < 0 && headers < 1; j++)
          if (tx_line[j][129]) begin
            headers++;
            if (tx_line[j] == word) found = j;
          end
        if (found < 0)
          stop_with_failure($sformatf("SerDes word %h after a reset is not the next slot header (expected line %0d on)",
                                      word, tx_index));
        else begin
          $display("note: SerDes transmit resumed at line %0d (last match %0d) at core cycle %0d", found, tx_index, core_cycle);
          tx_index <= found + 1;
          tx_matched <= found + 1;
        end
        tx_resync <= 1'b0;
      end else if (tx_index >= tx_lines) begin
        stop_with_failure($sformatf("SerDes word %h after the last expected word %0d", word, tx_lines));
      end else if (word != tx_line[tx_index]) begin
        stop_with_failure($sformatf("SerDes line %0d: expected %h, seen %h", tx_index, tx_line[tx_index], word));
      end else begin
        tx_index <= tx_index + 1;
        tx_matched <= tx_index + 1;
      end
    end
  end

  // PORT RULES
  // Procedural checks stop the run with a message; the properties state the same rules for the
  // simulator's assertion report.
  logic [63:0] llr_last_data;
  logic [3:0]  llr_last_control;
  bit llr_stalled = 1'b0;
  bit core_checks_on = 1'b0;
  bit tx_checks_on = 1'b0;

  always @(posedge core_clk) begin
    if (core_checks_on) begin
      if (!core_rst_n) begin
        for (int port = 0; port < 4; port++)
          if (fft_tready[port]) fail($sformatf("fft%0d_tready high while core_rst_n is low", port));
        if (coef_tready) fail("coef_tready high while core_rst_n is low");
        if (llr_tvalid) fail("llr_tvalid high while core_rst_n is low");
      end
      if (llr_stalled && core_rst_n && (!llr_tvalid || llr_tdata != llr_last_data || {llr_tlast, llr_tuser} != llr_last_control))
        fail("LLR beat changed or dropped while llr_tready was low");
      if (!chain_tail && llr_tvalid) fail("llr_tvalid high on a chip with chain_tail low");
    end
    llr_stalled <= llr_tvalid && !llr_tready && core_rst_n;
    llr_last_data <= llr_tdata;
    llr_last_control <= {llr_tlast, llr_tuser};
  end

  always @(posedge link_tx_clk) begin
    if (tx_checks_on) begin
      if (!link_tx_rst_n && serdes_tx_valid) fail("serdes_tx_valid high while link_tx_rst_n is low");
      if (serdes_tx_valid && serdes_tx_sos && (serdes_tx_sop || serdes_tx_data[127:8] != '0))
        fail("SerDes header word with sop high or data above bit 7");
    end
  end

  a_fft_reset: assert property (@(posedge core_clk) core_checks_on && !core_rst_n
                                |-> !fft_tready[0] && !fft_tready[1] && !fft_tready[2] && !fft_tready[3])
    else fail("assertion a_fft_reset");
  a_coef_reset: assert property (@(posedge core_clk) core_checks_on && !core_rst_n |-> !coef_tready)
    else fail("assertion a_coef_reset");
  a_llr_reset: assert property (@(posedge core_clk) core_checks_on && !core_rst_n |-> !llr_tvalid)
    else fail("assertion a_llr_reset");
  a_llr_hold: assert property (@(posedge core_clk) disable iff (!core_rst_n || !core_checks_on)
                               llr_tvalid && !llr_tready |=> llr_tvalid && $stable(llr_tdata) && $stable(llr_tlast)
                               && $stable(llr_tuser))
    else fail("assertion a_llr_hold");
  a_llr_role: assert property (@(posedge core_clk) core_checks_on && !chain_tail |-> !llr_tvalid)
    else fail("assertion a_llr_role");
  a_tx_reset: assert property (@(posedge link_tx_clk) tx_checks_on && !link_tx_rst_n |-> !serdes_tx_valid)
    else fail("assertion a_tx_reset");
  a_tx_role: assert property (@(posedge link_tx_clk) tx_checks_on && chain_tail |-> !serdes_tx_valid)
    else fail("assertion a_tx_role");
  a_tx_header: assert property (@(posedge link_tx_clk) tx_checks_on && serdes_tx_valid && serdes_tx_sos
                                |-> !serdes_tx_sop && serdes_tx_data[127:8] == '0)
    else fail("assertion a_tx_header");
  a_known_core: assert property (@(posedge core_clk) core_checks_on && core_rst_n
                                 |-> !$isunknown({fft_tready[0], fft_tready[1], fft_tready[2], fft_tready[3], coef_tready,
                                                  llr_tvalid, status_rx_overflow, status_rx_lost, status_cfg_dropped,
                                                  status_tx_overflow, status_wsum_zero}))
    else fail("assertion a_known_core");
  a_known_tx: assert property (@(posedge link_tx_clk) tx_checks_on && link_tx_rst_n |-> !$isunknown(serdes_tx_valid))
    else fail("assertion a_known_tx");

  // MISSION MODE
  // The timing constraints cut the scan inputs out of mission mode, which holds only while scan_en and
  // test_mode are low, in every clock domain.
  a_mission_core: assert property (@(posedge core_clk) !scan_en && !test_mode)
    else fail($sformatf("scan_en %b, test_mode %b at a core edge", scan_en, test_mode));
  a_mission_rx: assert property (@(posedge link_rx_clk) !scan_en && !test_mode)
    else fail($sformatf("scan_en %b, test_mode %b at a link_rx edge", scan_en, test_mode));
  a_mission_tx: assert property (@(posedge link_tx_clk) !scan_en && !test_mode)
    else fail($sformatf("scan_en %b, test_mode %b at a link_tx edge", scan_en, test_mode));

  // STATUS WATCH
  int lost_cycles = 0;
  bit lost_before_edge = 1'b0;
  always @(posedge core_clk) begin
    if (core_checks_on && core_rst_n && status_rx_lost) lost_cycles <= lost_cycles + 1;
    if (core_checks_on && core_rst_n && status_rx_lost != lost_before_edge && !chain_head)
      $display("note: status_rx_lost %0d at core cycle %0d (llr line %0d, serdes_rx line %0d)", status_rx_lost, core_cycle,
               llr_index, rx_index);
    lost_before_edge <= status_rx_lost && core_rst_n;
  end

  // PROGRESS WATCHDOG
  longint last_progress_cycle = 0;
  int progress_sum;
  int progress_last = 0;
  assign progress_sum = fft_taken[0] + fft_taken[1] + fft_taken[2] + fft_taken[3] + coef_taken + llr_index + tx_index
                        + tx_words;

  always @(posedge core_clk) begin
    if (restart || progress_sum != progress_last || !traffic_on) last_progress_cycle <= core_cycle;
    progress_last <= progress_sum;
    if (traffic_on && core_cycle - last_progress_cycle > IDLE_LIMIT)
      stop_with_failure($sformatf("no transfer for %0d core cycles (fft %0d %0d %0d %0d, coef %0d, serdes_rx %0d/%0d, llr %0d/%0d, serdes_tx %0d/%0d, lost %0d)",
                                  IDLE_LIMIT, fft_taken[0], fft_taken[1], fft_taken[2], fft_taken[3], coef_taken,
                                  rx_index, rx_lines, llr_index, llr_lines, tx_index, tx_lines, status_rx_lost));
  end

  // SEQUENCE HELPERS
  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_link_rx(input int cycles);
    repeat (cycles) @(posedge link_rx_clk);
  endtask

  // Resets fall a fraction of a cycle ahead of a core edge, so that a port whose ready comes from a
  // register would still accept at that edge without the asynchronous gating.
  task automatic reset_domains(input bit core, input bit rx, input bit tx, input real length_ns);
    @(posedge core_clk);
    #(core_period_ns * 0.9);
    if (core) core_rst_n = 1'b0;
    if (rx) link_rx_rst_n = 1'b0;
    if (tx) link_tx_rst_n = 1'b0;
    #(length_ns);
    if (core) core_rst_n = 1'b1;
    if (rx) link_rx_rst_n = 1'b1;
    if (tx) link_tx_rst_n = 1'b1;
  endtask

  // Core reset restarts the case from its first line: drivers offer their first beats while the reset is
  // still low, so the first cycle after release sees a waiting beat on every stream.
  task automatic restart_case(input real length_ns, input bit with_link);
    realtime asserted;
    asserted = $realtime;
    core_rst_n = 1'b0;
    if (with_link) begin
      link_rx_rst_n = 1'b0;
      link_tx_rst_n = 1'b0;
    end
    rx_enabled = 1'b0;
    loss_count = 0;
    for (int k = 0; k < SLOTS; k++) slot_late[k] = 1'b0;
    @(posedge core_clk);
    restart = 1'b1;
    wait_core(2);
    @(posedge link_rx_clk);
    @(posedge link_tx_clk);
    @(posedge core_clk);
    restart = 1'b0;
    if (asserted + length_ns > $realtime) #(asserted + length_ns - $realtime);
    if (with_link) begin
      link_rx_rst_n = 1'b1;
      link_tx_rst_n = 1'b1;
    end
    core_rst_n = 1'b1;
    check_status_after_reset();
    // the upstream starts once the receive side is out of reset, so the first header is kept
    wait_link_rx(6);
    rx_enabled = 1'b1;
  endtask

  task automatic wait_outputs(input longint limit_cycles);
    longint deadline;
    deadline = core_cycle + limit_cycles;
    while ((chain_tail ? llr_index < llr_lines : tx_index < tx_lines) && core_cycle < deadline) @(posedge core_clk);
    if (core_cycle >= deadline)
      stop_with_failure($sformatf("outputs incomplete after %0d core cycles: llr %0d/%0d, serdes_tx %0d/%0d",
                                  limit_cycles, llr_index, llr_lines, tx_index, tx_lines));
  endtask

  task automatic check_end(input logic [4:0] expect_status, input logic [4:0] mask);
    logic [4:0] status;
    int llr_before;
    int tx_before;
    llr_before = llr_index;
    tx_before = tx_words;
    wait_core(300);
    if (llr_index != llr_before) fail("LLR beats after the last expected one");
    if (tx_words != tx_before) fail("SerDes words after the last expected one");
    if (fft_taken_min != fft_lines[0] || coef_taken != coef_lines)
      fail($sformatf("inputs not all taken: fft %0d %0d %0d %0d of %0d, coef %0d of %0d", fft_taken[0], fft_taken[1],
                     fft_taken[2], fft_taken[3], fft_lines[0], coef_taken, coef_lines));
    status = {status_wsum_zero, status_tx_overflow, status_cfg_dropped, status_rx_lost, status_rx_overflow};
    if ((status & mask) != (expect_status & mask))
      fail($sformatf("status {wsum_zero, tx_overflow, cfg_dropped, rx_lost, rx_overflow} = %b, expected %b under mask %b",
                     status, expect_status, mask));
  endtask

  task automatic print_figure();
    int first;
    int last;
    first = header[14];
    last = header[15];
    if (last > first && last < llr_subcarriers && last < LINES)
      $display("FIGURE subcarrier_cycles %0.2f", real'(llr_done_cycle[last] - llr_done_cycle[first]) / real'(last - first));
    else
      fail($sformatf("steady state %0d..%0d is not inside the %0d LLR subcarriers", first, last, llr_subcarriers));
  endtask

  // EPISODES
  // Each waits for a point in the traffic, disturbs it, and records what the checkers may then accept.
  task automatic wait_llr_line(input int line);
    while (llr_index < line) @(posedge core_clk);
  endtask

  task automatic wait_fft_line(input int line);
    while (fft_taken[0] < line) @(posedge core_clk);
  endtask

  function automatic int mid_slot_fft_line(input int slot);
    return slot_fft_first[slot] + 4 * (slot_subcarriers[slot] / 2);
  endfunction

  task automatic note_loss(input longint start_cycle, input longint end_cycle);
    if (loss_count < LOSSES) begin
      loss_start[loss_count] = start_cycle;
      loss_end[loss_count] = end_cycle;
      loss_count++;
    end
  endtask

  // LLR ready low until the deskew buffer overflows, the upstream running on at full rate
  task automatic episode_overflow(input int slot);
    longint start_cycle;
    wait_fft_line(mid_slot_fft_line(slot));
    start_cycle = core_cycle;
    llr_hold = 1'b1;
    rx_flood = 1'b1;
    while (!status_rx_overflow && core_cycle < start_cycle + 8000) @(posedge core_clk);
    if (!status_rx_overflow) fail("status_rx_overflow did not rise with LLR ready held low");
    wait_core(40);
    if (!status_rx_lost) fail("status_rx_lost not high after the overflow");
    rx_flood = 1'b0;
    llr_hold = 1'b0;
    note_loss(start_cycle, core_cycle);
    $display("note: overflow from core cycle %0d to %0d", start_cycle, core_cycle);
  endtask

  // link_rx_rst_n alone in mid-slot; a word arrives in the first link cycle after the release
  task automatic episode_rx_reset(input int slot, input real offset_ns);
    longint start_cycle;
    int lost_before;
    wait_fft_line(mid_slot_fft_line(slot));
    @(posedge link_rx_clk);
    #(offset_ns);
    start_cycle = core_cycle;
    lost_before = lost_cycles;
    link_rx_rst_n = 1'b0;
    #(RESET_NS);
    link_rx_rst_n = 1'b1;
    rx_force_word = 1'b1;
    @(posedge link_rx_clk);
    rx_force_word = 1'b0;
    $display("note: link_rx_rst_n pulsed at core cycle %0d", start_cycle);
    wait_core(8);
    if (!chain_head && lost_cycles == lost_before) fail("status_rx_lost did not rise for a receive-side reset");
    if (chain_head && lost_cycles != lost_before) fail("status_rx_lost rose on a head chip");
    note_loss(start_cycle, core_cycle);
  endtask

  // The upstream start of a slot arrives late by the given number of core cycles after fft0 took the
  // slot's first beat. The hold is armed well before the upstream reaches that header, since the
  // upstream runs up to 32 subcarriers ahead of the FFT streams.
  task automatic arm_upstream_hold(input int slot);
    rx_hold_until_cycle = NEVER;
    rx_hold_fft_line = slot_fft_first[slot] + 1;
    rx_hold_slot = slot;
  endtask

  task automatic hold_upstream_start(input int slot, input int late_cycles, input bit expect_alone);
    if (rx_hold_slot != slot) stop_with_failure($sformatf("upstream hold of slot %0d was not armed", slot));
    wait_fft_line(slot_fft_first[slot] + 1);
    rx_hold_until_cycle = core_cycle + late_cycles;
    if (expect_alone) slot_late[slot] = 1'b1;
    while (rx_headers_sent <= slot) @(posedge core_clk);
    rx_hold_slot = -1;
    $display("note: upstream start of slot %0d held until core cycle %0d, %0d cycles after fft0", slot, core_cycle,
             late_cycles);
  endtask

  function automatic int mid_slot_rx_line(input int slot);
    return slot_rx_header[slot] + 1 + 4 * (slot_subcarriers[slot] / 2);
  endfunction

  // The upstream pauses in the middle of a slot and goes on with the same slot. The deskew buffer runs
  // dry some 350 cycles later, when node 0 has caught up with the upstream, and the loss count starts
  // there; a long pause thus loses the rest of the slot, and the next slot may start locally before the
  // upstream comes back.
  task automatic episode_pause(input int slot, input int cycles, input bit lossy);
    longint start_cycle;
    while (rx_index < mid_slot_rx_line(slot)) @(posedge core_clk);
    rx_pause = 1'b1;
    start_cycle = core_cycle;
    $display("note: upstream paused in slot %0d at core cycle %0d for %0d cycles", slot, core_cycle, cycles);
    if (lossy) begin
      note_loss(start_cycle, start_cycle);
      if (slot + 1 < SLOTS) slot_late[slot + 1] = 1'b1;
    end
    wait_core(cycles);
    rx_pause = 1'b0;
  endtask

  // A link outage in the middle of a slot: the upstream keeps its own timeline and the words of the outage
  // are lost. The deskew buffer runs dry and the loss count ends the slot; the first header after the
  // outage is ahead of the local streams, so that slot must carry the sum again.
  task automatic episode_outage(input int slot, input int cycles);
    longint start_cycle;
    int loss;
    while (rx_index < mid_slot_rx_line(slot)) @(posedge core_clk);
    rx_drop = 1'b1;
    start_cycle = core_cycle;
    $display("note: link outage in slot %0d from core cycle %0d for %0d cycles", slot, core_cycle, cycles);
    loss = loss_count;
    note_loss(start_cycle, NEVER / 2);
    wait_core(cycles);
    rx_drop = 1'b0;
    if (loss < LOSSES) loss_end[loss] = core_cycle;
  endtask

  // The upstream abandons a slot in its middle and resumes at the next header, within the loss count:
  // the rest of the slot leaves alone against the later upstream slot, and the next slot is summed.
  task automatic episode_abandon(input int slot, input int cycles);
    longint start_cycle;
    while (rx_index < mid_slot_rx_line(slot)) @(posedge core_clk);
    start_cycle = core_cycle;
    $display("note: upstream abandons slot %0d at core cycle %0d, serdes_rx line %0d, for %0d cycles", slot, core_cycle,
             rx_index, cycles);
    rx_pause = 1'b1;
    rx_skip_to_header = 1'b1;
    note_loss(start_cycle, start_cycle);
    wait_core(cycles);
    rx_pause = 1'b0;
    wait_link_rx(2);
    rx_skip_to_header = 1'b0;
  endtask

  // core_rst_n alone in mid-traffic; the case starts again from its first line
  task automatic episode_core_reset(input int slot);
    wait_fft_line(mid_slot_fft_line(slot));
    @(posedge core_clk);
    #(core_period_ns * 0.9);
    restart_case(RESET_NS, 1'b0);
  endtask

  function automatic int mid_slot_tx_line(input int slot);
    return slot_tx_header[slot] + 1 + 4 * (slot_subcarriers[slot] / 2);
  endfunction

  // link_tx_rst_n alone in mid-traffic; the link must resume with a slot header
  task automatic episode_tx_reset(input int line, input real offset_ns);
    while (tx_index < line) @(posedge core_clk);
    @(posedge link_tx_clk);
    #(offset_ns);
    link_tx_rst_n = 1'b0;
    #(RESET_NS);
    link_tx_rst_n = 1'b1;
  endtask

  // The edge at which the DUT samples a serdes_rx word that opens a subcarrier; a swept reset starts a
  // whole number of core cycles and a fixed fraction after it.
  task automatic wait_rx_sop_sampled();
    bit found;
    found = 1'b0;
    while (!found) begin
      @(posedge link_rx_clk);
      #0.001;
      found = serdes_rx_valid && serdes_rx_sop;
    end
    @(posedge link_rx_clk);
  endtask

  task automatic wait_tx_sop_seen();
    do @(posedge link_tx_clk); while (!(serdes_tx_valid && serdes_tx_sop));
  endtask

  // link_rx_rst_n at its minimum length, started a given time after a subcarrier's first word
  task automatic sweep_rx_reset(input int slot, input real offset_ns);
    longint start_cycle;
    int lost_before;
    wait_fft_line(mid_slot_fft_line(slot));
    wait_rx_sop_sampled();
    #(offset_ns);
    start_cycle = core_cycle;
    lost_before = lost_cycles;
    link_rx_rst_n = 1'b0;
    #(RESET_NS);
    link_rx_rst_n = 1'b1;
    wait_core(8);
    if (lost_cycles == lost_before) fail("status_rx_lost did not rise for a receive-side reset");
    note_loss(start_cycle, core_cycle);
  endtask

  // link_tx_rst_n at its minimum length, started a given time after a subcarrier's first word left
  task automatic sweep_tx_reset(input int line, input real offset_ns);
    while (tx_index < line) @(posedge core_clk);
    wait_tx_sop_seen();
    #(offset_ns);
    link_tx_rst_n = 1'b0;
    #(RESET_NS);
    link_tx_rst_n = 1'b1;
  endtask

  // core_rst_n at its minimum length across a word crossing the link, then the case from its start
  task automatic sweep_core_reset(input real offset_ns);
    wait_fft_line(mid_slot_fft_line(1));
    if (chain_head) wait_tx_sop_seen();
    else wait_rx_sop_sampled();
    #(offset_ns);
    restart_case(RESET_NS, 1'b0);
  endtask

  // SETTINGS
  task automatic read_settings();
    if (!$value$plusargs("test=%s", test_name)) test_name = "normal";
    if (!$value$plusargs("case=%s", case_list)) case_list = "top_workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 0.72338;
    link_period_ns = 1.28;
    // link phases differ with the seed, so runs meet the core clock at different offsets
    rx_phase_ns = 0.1 + 0.0731 * (seed % 13);
    tx_phase_ns = 0.05 + 0.0617 * (seed % 17);
    fft_valid_pct = 80;
    coef_valid_pct = 75;
    rx_valid_pct = 85;
    llr_ready_pct = 80;
    void'($value$plusargs("fft_pct=%d", fft_valid_pct));
    void'($value$plusargs("coef_pct=%d", coef_valid_pct));
    void'($value$plusargs("rx_pct=%d", rx_valid_pct));
    void'($value$plusargs("llr_pct=%d", llr_ready_pct));
    if (!$value$plusargs("coef_delay=%d", coef_delay)) coef_delay = 0;
    allow_alone = 1'b0;
    head_junk = 1'b1;
    $display("test %s, cases %s, seed %0d, core %0.5f ns, link %0.3f ns", test_name, case_list, seed, core_period_ns,
             link_period_ns);
  endtask

  // SEQUENCES
  task automatic power_on_staggered();
    for (int k = 0; k < SLOTS; k++) slot_late[k] = 1'b0;
    #0.2;
    restart = 1'b1;
    core_rst_n = 1'b0;
    #(RESET_NS);
    core_rst_n = 1'b1;
    core_checks_on = 1'b1;
    tx_checks_on = 1'b1;
    wait_core(4);
    link_tx_rst_n = 1'b0;
    #(RESET_NS);
    link_tx_rst_n = 1'b1;
    wait_core(4);
    link_rx_rst_n = 1'b0;
    #(RESET_NS);
    link_rx_rst_n = 1'b1;
    @(posedge core_clk);
    restart = 1'b0;
    traffic_on = 1'b1;
    wait_link_rx(6);
    rx_enabled = 1'b1;
  endtask

  task automatic power_on(input real length_ns);
    // the resets fall after time 0, so the synchronizers see an edge from whatever state they started in
    realtime asserted;
    for (int k = 0; k < SLOTS; k++) slot_late[k] = 1'b0;
    #0.2;
    asserted = $realtime;
    core_rst_n = 1'b0;
    link_rx_rst_n = 1'b0;
    link_tx_rst_n = 1'b0;
    restart = 1'b1;
    wait_core(3);
    core_checks_on = 1'b1;
    tx_checks_on = 1'b1;
    @(posedge link_rx_clk);
    @(posedge link_tx_clk);
    @(posedge core_clk);
    restart = 1'b0;
    traffic_on = 1'b1;
    if (asserted + length_ns > $realtime) #(asserted + length_ns - $realtime);
    core_rst_n = 1'b1;
    link_rx_rst_n = 1'b1;
    link_tx_rst_n = 1'b1;
    wait_link_rx(6);
    rx_enabled = 1'b1;
  endtask

  // Between the cases of a list every reset falls and the drivers and checkers restart, so the next case
  // is loaded with the chip in reset and played from a power-on of its own.
  task automatic power_down();
    traffic_on = 1'b0;
    rx_enabled = 1'b0;
    @(posedge core_clk);
    #(core_period_ns / 4.0);
    core_rst_n = 1'b0;
    link_rx_rst_n = 1'b0;
    link_tx_rst_n = 1'b0;
    restart = 1'b1;
    loss_count = 0;
    wait_core(2);
  endtask

  // Sticky status bits clear with a core reset, and a non-head chip leaves reset in the lost state.
  task automatic check_status_after_reset();
    wait_core(4);
    if (status_rx_overflow || status_cfg_dropped || status_tx_overflow || status_wsum_zero)
      fail($sformatf("sticky status {wsum_zero, tx_overflow, cfg_dropped, rx_overflow} = %b after a core reset",
                     {status_wsum_zero, status_tx_overflow, status_cfg_dropped, status_rx_overflow}));
    if (status_rx_lost != !chain_head)
      fail($sformatf("status_rx_lost = %0d after a core reset of a chip with chain_head %0d", status_rx_lost, chain_head));
  endtask

  // the run ends with a core reset, after which the chip must be quiet and its status clear
  task automatic final_core_reset();
    int llr_before;
    int tx_before;
    llr_before = llr_index;
    tx_before = tx_words;
    traffic_on = 1'b0;
    reset_domains(1'b1, 1'b0, 1'b0, RESET_NS);
    check_status_after_reset();
    wait_core(40);
    if (llr_index != llr_before || tx_words != tx_before) fail("output after the final core reset");
  endtask

  task automatic expect_case_end(input logic [4:0] add_status, input logic [4:0] add_mask);
    logic [4:0] expect_status;
    logic [4:0] mask;
    expect_status = header[10][4:0];
    mask = header[11][4:0];
    expect_status = (expect_status & ~add_mask) | (add_status & add_mask);
    mask = mask | add_mask;
    check_end(expect_status, mask);
    final_core_reset();
  endtask

  int run_limit_cycles;
  int episode_slot;

  initial begin : main
    // An optimization in Verilator 5.046 keeps a stale constant for a variable that this block sets
    // before its first timing control and again inside a branch, so the block waits first.
    #0.001;
    read_settings();
    if (list_size(case_list) > 1 && test_name != "normal" && test_name != "workload")
      stop_with_failure($sformatf("test %s takes one case, not %s", test_name, case_list));
    load_case(list_item(case_list, 0));
    clocks_on = 1'b1;
    run_limit_cycles = 400000;
    if (!$value$plusargs("slot=%d", episode_slot)) episode_slot = 1;
    case (test_name)

      // each case of the list as given, with random gaps unless the case is a workload
      "normal", "workload": begin
        for (int i = 0; i < list_size(case_list); i++) begin
          if (i > 0) begin
            power_down();
            load_case(list_item(case_list, i));
          end
          power_on(RESET_NS + 6.0);
          wait_outputs(run_limit_cycles);
          expect_case_end(5'b00000, 5'b00000);
          if (workload || test_name == "workload") print_figure();
          $display("case %s done at core cycle %0d: %0d LLR beats and %0d SerDes words checked", case_name, core_cycle,
                   llr_index, tx_index);
        end
      end

      // DR-3: deskew overflow, lost state and recovery at a later slot
      "overflow": begin
        allow_alone = 1'b1;
        power_on(RESET_NS);
        episode_overflow(episode_slot);
        wait_outputs(run_limit_cycles);
        if (slot_alone_seen[slot_count - 1]) fail("the last slot did not realign");
        expect_case_end(5'b00001, 5'b00011);
      end

      // upstream faults on a tail chip: a late start and a pause within the loss count, an abandoned slot,
      // and a link outage beyond the count
      "upstream": begin
        int lost_before;
        allow_alone = 1'b1;
        arm_upstream_hold(1);
        power_on(RESET_NS);
        wait_llr_line(1);
        lost_before = lost_cycles;
        // just inside the 2,048-cycle count: the chip waits for the upstream and nothing is lost
        hold_upstream_start(1, 1900, 1'b0);
        episode_pause(2, 1500, 1'b0);
        episode_abandon(3, 1500);
        if (lost_cycles != lost_before) fail("status_rx_lost rose for a late start, a pause or an abandoned slot within the count");
        lost_before = lost_cycles;
        episode_outage(5, 3500);
        if (lost_cycles == lost_before) fail("status_rx_lost did not rise for a link outage of 3,500 cycles");
        wait_outputs(run_limit_cycles);
        if (slot_alone_seen[slot_count - 1]) fail("the last slot did not realign");
        expect_case_end(5'b00000, 5'b00011);
      end

      // DR-3 issue case: a receive reset in mid-slot, then an upstream slot start that arrives late
      "late_after_loss": begin
        allow_alone = 1'b1;
        arm_upstream_hold(episode_slot + 1);
        power_on(RESET_NS);
        episode_rx_reset(episode_slot, 0.3);
        hold_upstream_start(episode_slot + 1, 400, 1'b1);
        wait_outputs(run_limit_cycles);
        if (slot_alone_seen[slot_count - 1]) fail("the last slot did not realign");
        expect_case_end(5'b00000, 5'b00011);
      end

      // each reset alone in mid-traffic, tail chip
      "resets_tail": begin
        allow_alone = 1'b1;
        power_on(RESET_NS);
        episode_core_reset(episode_slot);
        episode_rx_reset(episode_slot, 0.0);
        episode_tx_reset(0, 0.0);
        wait_outputs(run_limit_cycles);
        expect_case_end(5'b00000, 5'b00011);
      end

      // each reset alone in mid-traffic, head chip
      "resets_head": begin
        power_on(RESET_NS);
        episode_core_reset(episode_slot);
        episode_tx_reset(mid_slot_tx_line(episode_slot + 1), 0.0);
        episode_rx_reset(episode_slot + 1, 0.0);
        wait_outputs(run_limit_cycles);
        expect_case_end(5'b00000, 5'b00000);
      end

      // minimum-length resets: all three together from the start state, then link_rx_rst_n and core_rst_n
      // swept over the cycles of a word crossing from the link into the core
      "sweep_tail": begin
        allow_alone = 1'b1;
        power_on(RESET_NS);
        // one step a slot, leaving the last two slots to show the realignment
        for (int step = 0; step < 6 && step + 3 < slot_count; step++) sweep_rx_reset(1 + step, 0.37 + step * core_period_ns);
        for (int step = 0; step < 4; step++) sweep_core_reset(0.21 + step * core_period_ns);
        wait_outputs(run_limit_cycles);
        if (slot_alone_seen[slot_count - 1]) fail("the last slot did not realign");
        expect_case_end(5'b00000, 5'b00011);
      end

      // minimum-length resets: each alone from the start state, then link_tx_rst_n and core_rst_n swept
      // over the cycles of a word crossing from the core to the link
      "sweep_head": begin
        power_on_staggered();
        for (int step = 0; step < 6 && step + 2 < slot_count; step++)
          sweep_tx_reset(mid_slot_tx_line(1 + step), 0.29 + step * core_period_ns);
        for (int step = 0; step < 4; step++) sweep_core_reset(0.43 + step * core_period_ns);
        wait_outputs(run_limit_cycles);
        expect_case_end(5'b00000, 5'b00000);
      end

      default: stop_with_failure({"unknown test ", test_name});
    endcase
    if (allow_alone) begin
      string slots;
      slots = "";
      for (int k = 0; k < slot_count && k < SLOTS; k++)
        if (slot_alone_seen[k]) slots = {slots, $sformatf(" %0d", k)};
      $display("note: %0d LLR beats carried the local estimate alone (slots of the last play:%s); %0d core cycles in the lost state",
               alone_beats_total, slots, lost_cycles);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  // RUN TIME LIMIT
  initial begin : time_limit
    #(2_000_000.0);
    stop_with_failure("run time limit of 2 ms reached");
  end

endmodule
