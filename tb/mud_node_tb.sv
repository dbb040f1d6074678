`timescale 1ns/1ps
module mud_node_tb;
  import mud_pkg::*;

  // PORTS
  logic        core_clk;
  logic        core_rst_n;
  logic [2:0]  node_id;
  logic        scan_en;
  logic        test_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  logic [63:0] fft_tdata;
  logic        fft_tvalid;
  logic        fft_tready;
  logic        fft_tlast;
  logic [1:0]  fft_tuser;

  logic [63:0] coef_tdata;
  logic        coef_tvalid;
  logic        coef_tready;
  logic        coef_tlast;

  logic [63:0] chain_in_data;
  logic        chain_in_valid;
  logic        chain_in_ready;
  logic [1:0]  chain_in_kind;
  logic        chain_in_last;

  logic [63:0] chain_out_data;
  logic        chain_out_valid;
  logic        chain_out_ready;
  logic [1:0]  chain_out_kind;
  logic        chain_out_last;

  mud_node dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .node_id        (node_id),
    .fft_tdata      (fft_tdata),
    .fft_tvalid     (fft_tvalid),
    .fft_tready     (fft_tready),
    .fft_tlast      (fft_tlast),
    .fft_tuser      (fft_tuser),
    .coef_tdata     (coef_tdata),
    .coef_tvalid    (coef_tvalid),
    .coef_tready    (coef_tready),
    .coef_tlast     (coef_tlast),
    .chain_in_data  (chain_in_data),
    .chain_in_valid (chain_in_valid),
    .chain_in_ready (chain_in_ready),
    .chain_in_kind  (chain_in_kind),
    .chain_in_last  (chain_in_last),
    .chain_out_data (chain_out_data),
    .chain_out_valid(chain_out_valid),
    .chain_out_ready(chain_out_ready),
    .chain_out_kind (chain_out_kind),
    .chain_out_last (chain_out_last),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // CLOCK
  real clock_low;

  initial begin : clock_source
    real period;
    real high;
    period = 0.72338;
    void'($value$plusargs("period_ns=%f", period));
    high = $rtoi(period * 500.0 + 0.5) / 1000.0;
    clock_low = period - high;
    core_clk = 1'b0;
    forever begin
      #(clock_low) core_clk = 1'b1;
      #(high) core_clk = 1'b0;
    end
  end

  // CASE FILES
  localparam int LINES = 4096;
  localparam int HOP_SETTLE = 300;  // cycles after the outputs ahead have left, for gate source 6
  localparam int QUIET_CYCLES = 300;
  localparam int STALL_CYCLES = 20000;

  logic [31:0] header       [0:31];
  logic [95:0] fft_line     [0:LINES-1];
  logic [95:0] coef_line    [0:LINES-1];
  logic [95:0] chain_line   [0:LINES-1];
  logic [67:0] expect_data  [0:LINES-1];
  logic [67:0] expect_config[0:LINES-1];

  string case_name;
  int    fft_count;
  int    coef_count;
  int    chain_count;
  int    data_count;
  int    config_count;
  bit    workload;
  int    steady_first;
  int    steady_last;

  // RUN SETTINGS
  string   test_name;
  string   case_list;
  longint  seed;
  int      busy_percent;  // chance that a source offers, or chain_out_ready is high, in a cycle
  int      ready_percent; // the same for chain_out_ready alone
  int      stray_count;   // symbols without a slot start ahead of each case after a reset
  int      cut_line;      // chain lines of the first case after which reset_mid cuts it
  bit      gaps;          // random gaps in a workload case too
  longint  max_cycles;
  longint unsigned prng;

  wire outputs_low = !fft_tready && !coef_tready && !chain_in_ready && !chain_out_valid;

  // STREAM STATE
  longint cycle;
  int     epoch;
  int     driver_epoch;
  int     fft_next;
  int     coef_next;
  int     chain_next;
  bit     chain_offer_void;
  longint counter [0:5];  // gate counters, by gate source
  int     data_seen;
  int     config_seen;
  int     settle_line;
  int     settle_left;
  bit     force_ready;
  int     force_ready_cycles;
  longint last_progress;

  // CHECKER STATE
  int     error_count;
  bit     reset_seen;
  bit     test_phase;     // test mode reset check, no traffic
  int     edges_since_release;
  bit     in_subcarrier;
  int     subcarrier_beats;
  logic [1:0] subcarrier_kind;
  bit     after_marker;
  int     out_subcarriers;
  longint steady_first_cycle;
  longint steady_last_cycle;
  bit     hop_armed;
  int     hop_from;       // first data line of the measured subcarrier's output
  int     hop_in_left;    // its beats still to enter
  int     hop_out_left;   // and to leave
  longint hop_in [$];     // edges at which its beats entered
  int     hop_count;
  longint hop_max;
  longint transfers_fft;
  longint transfers_coef;
  longint transfers_chain;
  longint transfers_void;
  longint transfers_out;
  longint coef_stalls;

  // coefficient write hold, seen from the ports
  bit     coef_header_next;
  int     coef_pair;
  int     coef_word;
  bit     pair_full [0:255];
  bit     pair_swept [0:255];
  bit     fft_symbol_start;
  int     stray_symbols;      // symbols that do not start a slot, offered after a reset ahead of the case
  int     stray_beats;        // beats left in the current one
  bit     fft_offer_stray;
  int     last_symbol_line;   // first FFT line of the last data symbol on offer
  int     last_symbol_until;  // its last subcarrier, counted as output subcarriers

  // REPORTING
  function automatic void fail(string message);
    error_count++;
    $display("ERROR at %0.3f ns, cycle %0d (%s, %s): %s", $realtime, cycle, test_name, case_name, message);
    if (error_count >= 20) begin
      $display("BENCH FAIL: %0d errors, stopping", error_count);
      $finish;
    end
  endfunction

  // RANDOM NUMBERS
  function automatic int unsigned draw();
    longint unsigned x;
    x = prng;
    x = x ^ (x >> 12);
    x = x ^ (x << 25);
    x = x ^ (x >> 27);
    prng = x;
    return 32'((x * 64'h2545_F491_4F6C_DD1D) >> 32);
  endfunction

  function automatic int below(int n);
    return int'(draw() % n);
  endfunction

  // Payloads without valid, and the data of void beats, are random so that nothing may use them.
  function automatic logic [63:0] junk();
    return {draw(), draw()};
  endfunction

  function automatic void chain_idle();
    chain_in_valid <= 1'b0;
    chain_in_kind <= 2'(draw());
    chain_in_last <= 1'(draw());
    chain_in_data <= junk();
  endfunction

  function automatic bit offer_now();
    if (workload)
      return 1'b1;
    return below(100) < busy_percent;
  endfunction

  // GATES
  function automatic bit counter_gate(logic [95:0] line);
    int source;
    longint count;
    source = int'(line[95:92]);
    count = longint'(line[91:68]);
    case (source)
      0: return 1'b1;
      1, 2, 3, 4, 5: return counter[source] >= count;
      6: return counter[4] >= count;
      default: begin
        fail($sformatf("gate source %0d is not defined", source));
        return 1'b1;
      end
    endcase
  endfunction

  // Gate source 6 holds a chain line with no void fill until the outputs ahead of it have left,
  // and then for HOP_SETTLE cycles, so the local estimate is waiting when the line moves.
  function automatic bit chain_gate(int index);
    if (chain_line[index][95:92] != 4'd6)
      return counter_gate(chain_line[index]);
    if (settle_line != index) begin
      if (!counter_gate(chain_line[index]))
        return 1'b0;
      settle_line = index;
      settle_left = HOP_SETTLE;
    end
    if (settle_left > 0) begin
      settle_left--;
      return 1'b0;
    end
    force_ready = 1'b1;
    return 1'b1;
  endfunction

  // CASE LOADING
  task automatic load_case(string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    case_name = name;
    for (int i = 0; i < 32; i++)
      header[i] = '0;
    $readmemh({folder, "header.hex"}, header);
    if (header[0] != 32'd1)
      fail($sformatf("%s is not a node case (header word 0 is %0d)", name, header[0]));
    node_id = header[1][2:0];
    fft_count = int'(header[2]);
    coef_count = int'(header[3]);
    chain_count = int'(header[4]);
    data_count = int'(header[5]);
    config_count = int'(header[6]);
    workload = header[7][0] && !gaps;
    steady_first = int'(header[9]);
    steady_last = int'(header[10]);
    if (fft_count > LINES || coef_count > LINES || chain_count > LINES || data_count > LINES || config_count > LINES)
      fail($sformatf("%s has a file longer than %0d lines", name, LINES));
    if (fft_count > 0)
      $readmemh({folder, "fft.hex"}, fft_line);
    if (coef_count > 0)
      $readmemh({folder, "coef.hex"}, coef_line);
    if (chain_count > 0)
      $readmemh({folder, "chain_in.hex"}, chain_line);
    if (data_count > 0)
      $readmemh({folder, "expect_data.hex"}, expect_data);
    if (config_count > 0)
      $readmemh({folder, "expect_config.hex"}, expect_config);
    $display("case %s: node %0d, %0d fft, %0d coef, %0d chain lines, %0d data and %0d config beats to see%s",
             name, node_id, fft_count, coef_count, chain_count, data_count, config_count,
             workload ? ", workload" : "");
  endtask

  // Every stream starts again from its first line. Called with the reset asserted.
  function automatic void restart_streams();
    epoch++;
    fft_next = 0;
    coef_next = 0;
    chain_next = 0;
    for (int i = 0; i < 6; i++)
      counter[i] = 0;
    data_seen = 0;
    config_seen = 0;
    settle_line = -1;
    settle_left = 0;
    force_ready = 1'b0;
    in_subcarrier = 1'b0;
    subcarrier_beats = 0;
    after_marker = 1'b0;
    out_subcarriers = 0;
    steady_first_cycle = -1;
    steady_last_cycle = -1;
    hop_armed = 1'b0;
    hop_in_left = 0;
    hop_out_left = 0;
    hop_in.delete();
    coef_header_next = 1'b1;
    coef_pair = 0;
    coef_word = 0;
    fft_symbol_start = 1'b1;
    stray_symbols = stray_count;
    stray_beats = 4 * (1 + below(6));
    last_symbol_line = -1;
    last_symbol_until = -1;
    for (int p = 0; p < 256; p++) begin
      pair_full[p] = 1'b0;
      pair_swept[p] = 1'b0;
    end
    last_progress = cycle;
  endfunction

  function automatic bit case_done();
    return stray_symbols == 0 && fft_next == fft_count && coef_next == coef_count && chain_next == chain_count
           && data_seen == data_count && config_seen == config_count;
  endfunction

  // CHAIN OUTPUT CHECK
  function automatic void check_output(logic [1:0] kind, logic last, logic [63:0] data);
    logic [67:0] beat;
    bit marker;
    beat = {1'b0, kind, last, data};
    marker = kind == KIND_CONFIG && data[63:62] == CFG_MARKER;
    transfers_out++;
    last_progress = cycle;

    if (kind == KIND_VOID) begin
      fail($sformatf("void beat at chain_out (data %h)", data));
      return;
    end

    // unit structure
    if (kind == KIND_CONFIG) begin
      if (in_subcarrier)
        fail($sformatf("configuration beat %h inside a subcarrier", data));
      if (after_marker)
        fail($sformatf("beat %h between a slot marker and its subcarrier", data));
      if (!last)
        fail($sformatf("configuration beat %h without last", data));
      after_marker = marker;
    end else begin
      if (!in_subcarrier) begin
        if (kind == KIND_SOS && !after_marker)
          fail("slot-start subcarrier without a slot marker before it");
        if (kind == KIND_DATA && after_marker)
          fail("slot marker not followed by a slot-start subcarrier");
        subcarrier_kind = kind;
        subcarrier_beats = 0;
        if (out_subcarriers == steady_first)
          steady_first_cycle = cycle;
        if (out_subcarriers == steady_last)
          steady_last_cycle = cycle;
        out_subcarriers++;
      end else if (kind != subcarrier_kind) begin
        fail($sformatf("kind changes from %0d to %0d inside a subcarrier", subcarrier_kind, kind));
      end
      after_marker = 1'b0;
      subcarrier_beats++;
      if (hop_out_left > 0 && data_seen >= hop_from && hop_in.size() > 0)
        measure_hop();
      in_subcarrier = !last;
      if (last && subcarrier_beats != USERS)
        fail($sformatf("subcarrier of %0d beats", subcarrier_beats));
      if (!last && subcarrier_beats >= USERS)
        fail("subcarrier longer than eight beats");
    end

    // expected order, data and markers apart from configuration
    if (kind != KIND_CONFIG || marker) begin
      if (data_seen >= data_count)
        fail($sformatf("data beat {kind %0d, last %0d, %h} after the %0d expected", kind, last, data, data_count));
      else if (beat[66:0] !== expect_data[data_seen][66:0])
        fail($sformatf("expect_data line %0d: expected {kind %0d, last %0d, %h}, seen {kind %0d, last %0d, %h}",
                       data_seen, expect_data[data_seen][66:65], expect_data[data_seen][64],
                       expect_data[data_seen][63:0], kind, last, data));
      data_seen++;
      counter[4] = data_seen;
    end else begin
      if (config_seen >= config_count)
        fail($sformatf("configuration beat %h after the %0d expected", data, config_count));
      else if (beat[66:0] !== expect_config[config_seen][66:0])
        fail($sformatf("expect_config line %0d: expected {kind %0d, last %0d, %h}, seen {kind %0d, last %0d, %h}",
                       config_seen, expect_config[config_seen][66:65], expect_config[config_seen][64],
                       expect_config[config_seen][63:0], kind, last, data));
      config_seen++;
      counter[5] = config_seen;
    end
  endfunction

  // CHAIN HOP
  // A beat whose local estimate is waiting leaves three cycles after it entered (input register, join,
  // output register), so every beat of a subcarrier held by gate source 6 is measured.
  function automatic void note_hop_entry(logic [1:0] kind);
    if (kind != KIND_DATA && kind != KIND_SOS)
      return;
    if (hop_armed) begin
      hop_armed = 1'b0;
      hop_from = int'(chain_line[chain_next][91:68]);
      hop_in_left = USERS;
      hop_out_left = USERS;
      hop_in.delete();
    end
    if (hop_in_left > 0) begin
      hop_in.push_back(cycle);
      hop_in_left--;
    end
  endfunction

  function automatic void measure_hop();
    longint hop;
    hop = cycle - hop_in.pop_front();
    hop_out_left--;
    if (hop > hop_max)
      hop_max = hop;
    if (hop != 3)
      fail($sformatf("chain beat left %0d cycles after it entered with its local estimate waiting, not three", hop));
    if (hop_out_left == 0) begin
      force_ready = 1'b0;
      hop_count++;
      $display("chain hop measured at data line %0d: %0d cycles at most so far", data_seen, hop_max);
    end
  endfunction

  // COEFFICIENT WRITE HOLD
  // Only the loads of a last data symbol empty a pair, so the third word of a FULL pair may move only
  // after such a symbol has been offered, or while one is still in progress when the pair fills. The
  // first two words may wait in the store's input buffer. Local subcarriers leave in FFT order, one
  // output subcarrier each, which tells when a symbol is done.
  function automatic void note_coef_word(logic [63:0] data, logic last);
    if (coef_header_next) begin
      coef_pair = int'(data[7:0]);
      coef_word = 0;
      coef_header_next = last;
      return;
    end
    if (coef_word == 2 && pair_full[coef_pair] && !pair_swept[coef_pair])
      fail($sformatf("third word of pair %0d accepted while the pair is FULL and no last data symbol has begun", coef_pair));
    coef_word++;
    if (coef_word == ENTRY_WORDS) begin
      pair_full[coef_pair] = 1'b1;
      pair_swept[coef_pair] = out_subcarriers <= last_symbol_until;
      coef_word = 0;
      coef_pair++;
    end
    if (last) begin
      if (coef_word != 0)
        fail("coefficient tlast inside a pair");
      coef_header_next = 1'b1;
    end
  endfunction

  // DRIVERS AND MONITORS
  // One process samples every port and then drives every input, so the gate counters are read in the
  // same order in every simulator.
  always @(posedge core_clk) begin : ports
    bit fft_moved;
    bit coef_moved;
    bit chain_moved;
    bit fresh;

    // ready and valid stay low from the reset until the synchronizer's second edge
    if (!core_rst_n && reset_seen && !outputs_low)
      fail($sformatf("ready or valid high in reset (fft_tready %b, coef_tready %b, chain_in_ready %b, chain_out_valid %b)",
                     fft_tready, coef_tready, chain_in_ready, chain_out_valid));
    if (core_rst_n && reset_seen && edges_since_release < 2 && !outputs_low)
      fail($sformatf("ready or valid high at edge %0d after the reset release", edges_since_release + 1));
    if (core_rst_n && reset_seen && $isunknown({fft_tready, coef_tready, chain_in_ready, chain_out_valid}))
      fail("unknown ready or valid after reset");
    if (core_rst_n && reset_seen && chain_out_valid === 1'b1 && $isunknown({chain_out_kind, chain_out_last, chain_out_data}))
      fail("unknown chain_out payload while valid");
    if (!core_rst_n)
      reset_seen = 1'b1;
    if (core_rst_n && edges_since_release < 1000)
      edges_since_release++;

    // a last data symbol on offer may empty every pair, until its last subcarrier has left
    if (fft_tvalid && !fft_offer_stray && fft_symbol_start && fft_tuser[1] && !fresh && last_symbol_line != fft_next) begin
      last_symbol_line = fft_next;
      for (int p = 0; p < 256; p++)
        pair_swept[p] = 1'b1;
      for (int line = fft_next; line < fft_count; line++)
        if (fft_line[line][64]) begin
          if (line / 4 > last_symbol_until)
            last_symbol_until = line / 4;
          break;
        end
    end

    // transfers at this edge
    fft_moved = core_rst_n && fft_tvalid && fft_tready;
    coef_moved = core_rst_n && coef_tvalid && coef_tready;
    chain_moved = core_rst_n && chain_in_valid && chain_in_ready;
    fresh = driver_epoch != epoch;

    if (fft_moved && !fresh && fft_offer_stray) begin
      transfers_fft++;
      stray_beats--;
      if (stray_beats == 0) begin
        stray_symbols--;
        stray_beats = 4 * (1 + below(6));
      end
      last_progress = cycle;
    end else if (fft_moved && !fresh) begin
      transfers_fft++;
      fft_next++;
      counter[1]++;
      fft_symbol_start = fft_tlast;
      last_progress = cycle;
    end
    if (coef_moved && !fresh) begin
      transfers_coef++;
      note_coef_word(coef_tdata, coef_tlast);
      coef_next++;
      counter[3]++;
      last_progress = cycle;
    end
    if (core_rst_n && coef_tvalid && !coef_tready)
      coef_stalls++;
    if (chain_moved && !fresh) begin
      if (chain_offer_void) begin
        transfers_void++;
      end else begin
        transfers_chain++;
        if (chain_line[chain_next][95:92] == 4'd6)
          hop_armed = 1'b1;
        note_hop_entry(chain_in_kind);
        chain_next++;
        counter[2]++;
        last_progress = cycle;
      end
    end
    if (core_rst_n && chain_out_valid && chain_out_ready)
      check_output(chain_out_kind, chain_out_last, chain_out_data);

    // next FFT beat, stray symbols first
    if (fft_tvalid && !fft_moved && !fresh) begin
    end else if (stray_symbols > 0 && offer_now()) begin
      fft_tvalid <= 1'b1;
      fft_offer_stray = 1'b1;
      fft_tuser <= {1'(draw()), 1'b0};
      fft_tlast <= stray_beats == 1;
      fft_tdata <= junk();
    end else if (stray_symbols == 0 && fft_next < fft_count && counter_gate(fft_line[fft_next]) && offer_now()) begin
      fft_tvalid <= 1'b1;
      fft_offer_stray = 1'b0;
      fft_tuser <= fft_line[fft_next][66:65];
      fft_tlast <= fft_line[fft_next][64];
      fft_tdata <= fft_line[fft_next][63:0];
    end else begin
      fft_tvalid <= 1'b0;
      fft_tuser <= 2'(draw());
      fft_tlast <= 1'(draw());
      fft_tdata <= junk();
    end

    // next coefficient word
    if (coef_tvalid && !coef_moved && !fresh) begin
    end else if (coef_next < coef_count && counter_gate(coef_line[coef_next]) && offer_now()) begin
      coef_tvalid <= 1'b1;
      coef_tlast <= coef_line[coef_next][64];
      coef_tdata <= coef_line[coef_next][63:0];
    end else begin
      coef_tvalid <= 1'b0;
      coef_tlast <= 1'(draw());
      coef_tdata <= junk();
    end

    // next chain beat, voids while the next line is held
    if (chain_in_valid && !chain_moved && !fresh) begin
    end else if (chain_next < chain_count && chain_gate(chain_next)) begin
      if (offer_now() || force_ready) begin
        chain_in_valid <= 1'b1;
        chain_offer_void = 1'b0;
        chain_in_kind <= chain_line[chain_next][66:65];
        chain_in_last <= chain_line[chain_next][64];
        chain_in_data <= chain_line[chain_next][63:0];
      end else begin
        chain_idle();
      end
    end else if (chain_next < chain_count && chain_line[chain_next][95:92] == 4'd6) begin
      chain_idle();
    end else if (!test_phase && offer_now()) begin
      chain_in_valid <= 1'b1;
      chain_offer_void = 1'b1;
      chain_in_kind <= KIND_VOID;
      chain_in_last <= 1'b1;
      chain_in_data <= junk();
    end else begin
      chain_idle();
    end

    // downstream ready
    if (force_ready_cycles > 0)
      force_ready_cycles--;
    chain_out_ready <= force_ready || force_ready_cycles > 0 || workload || below(100) < ready_percent;

    driver_epoch = epoch;

    // watchdogs
    if (cycle > max_cycles) begin
      report_state();
      $display("BENCH FAIL: no end after %0d cycles", max_cycles);
      $finish;
    end
    if (core_rst_n && !case_done() && cycle - last_progress > STALL_CYCLES) begin
      report_state();
      $display("BENCH FAIL: nothing moved for %0d cycles", STALL_CYCLES);
      $finish;
    end
    cycle++;
  end

  function automatic void report_state();
    $display("state of %s: fft %0d/%0d, coef %0d/%0d, chain %0d/%0d, expect_data %0d/%0d, expect_config %0d/%0d",
             case_name, fft_next, fft_count, coef_next, coef_count, chain_next, chain_count,
             data_seen, data_count, config_seen, config_count);
    $display("ports: fft valid %b ready %b, coef valid %b ready %b, chain_in valid %b ready %b, chain_out valid %b ready %b",
             fft_tvalid, fft_tready, coef_tvalid, coef_tready, chain_in_valid, chain_in_ready,
             chain_out_valid, chain_out_ready);
  endfunction

  // PORT ASSERTIONS
  assert property (@(posedge core_clk) reset_seen && !core_rst_n |-> !(fft_tvalid && fft_tready))
    else fail("FFT beat accepted in reset");
  assert property (@(posedge core_clk) reset_seen && !core_rst_n |-> !(coef_tvalid && coef_tready))
    else fail("coefficient word accepted in reset");
  assert property (@(posedge core_clk) reset_seen && !core_rst_n |-> !(chain_in_valid && chain_in_ready))
    else fail("chain beat accepted in reset");
  assert property (@(posedge core_clk) reset_seen && !core_rst_n |-> !(chain_out_valid && chain_out_ready))
    else fail("chain beat offered in reset");

  assert property (@(posedge core_clk) disable iff (!core_rst_n)
                   chain_out_valid && !chain_out_ready |=> chain_out_valid)
    else fail("chain_out_valid fell before the beat moved");
  assert property (@(posedge core_clk) disable iff (!core_rst_n)
                   chain_out_valid && !chain_out_ready |=> $stable({chain_out_kind, chain_out_last, chain_out_data}))
    else fail("chain_out payload changed before the beat moved");

  assert property (@(posedge core_clk) disable iff (!core_rst_n)
                   fft_tvalid && !fft_tready |=> fft_tvalid && $stable({fft_tuser, fft_tlast, fft_tdata}))
    else fail("bench: FFT beat changed before it moved");
  assert property (@(posedge core_clk) disable iff (!core_rst_n)
                   coef_tvalid && !coef_tready |=> coef_tvalid && $stable({coef_tlast, coef_tdata}))
    else fail("bench: coefficient word changed before it moved");
  assert property (@(posedge core_clk) disable iff (!core_rst_n)
                   chain_in_valid && !chain_in_ready |=> chain_in_valid && $stable({chain_in_kind, chain_in_last, chain_in_data}))
    else fail("bench: chain beat changed before it moved");

  // MISSION MODE
  // The timing constraints cut the scan inputs out of mission mode, which holds only while scan_en and
  // test_mode are low. Test mode is allowed in the reset check alone, where no beat moves.
  assert property (@(posedge core_clk) !scan_en && (!test_mode || test_phase))
    else fail($sformatf("scan_en %b, test_mode %b in a functional run", scan_en, test_mode));
  assert property (@(posedge core_clk) test_phase |-> !(fft_tvalid || coef_tvalid || chain_in_valid))
    else fail("beat offered in the test mode reset check");

  // RESET SEQUENCES
  // The reset falls now; the next case is loaded at once, so its first lines wait at the ports and
  // move in the first cycle after the release.
  task automatic hold_reset(real length_ns, string name);
    real start;
    start = $realtime;
    core_rst_n = 1'b0;
    #0.005;
    if (reset_seen && !outputs_low)
      fail("ready or valid still high 5 ps after the reset fell");
    restart_streams();
    load_case(name);
    #(length_ns - ($realtime - start));
    core_rst_n = 1'b1;
    edges_since_release = 0;
    force_ready_cycles = 8;
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_case_done();
    while (!case_done())
      @(posedge core_clk);
    if (header[8] != 0 && out_subcarriers != int'(header[8]))
      fail($sformatf("%0d data subcarriers left, %0d expected", out_subcarriers, header[8]));
    // nothing more may leave
    wait_cycles(QUIET_CYCLES);
    $display("case %s done at cycle %0d: %0d data and %0d config beats checked",
             case_name, cycle, data_seen, config_seen);
  endtask

  // A transfer is due at the next edge when valid and ready are both high between the edges.
  function automatic bit transfer_due(int port);
    case (port)
      0: return fft_tvalid && fft_tready;
      1: return coef_tvalid && coef_tready;
      2: return chain_in_valid && chain_in_ready && !chain_offer_void;
      default: return chain_out_valid && chain_out_ready;
    endcase
  endfunction

  function automatic string port_name(int port);
    case (port)
      0: return "fft";
      1: return "coef";
      2: return "chain_in";
      default: return "chain_out";
    endcase
  endfunction

  // Assert the reset 20 ps ahead of an edge that would move a beat on the given port.
  task automatic reset_before_transfer(int port, string next_case);
    int waited;
    waited = 0;
    @(negedge core_clk);
    while (!transfer_due(port) && waited < 5000) begin
      @(negedge core_clk);
      waited++;
    end
    if (!transfer_due(port)) begin
      fail($sformatf("no %s transfer came to interrupt", port_name(port)));
      return;
    end
    #(clock_low - 0.020);
    $display("reset 20 ps before a %s transfer at cycle %0d", port_name(port), cycle);
    hold_reset(24.0 + below(16), next_case);
  endtask

  // CASE LISTS
  function automatic int list_size(string list);
    int n;
    n = 1;
    for (int i = 0; i < list.len(); i++)
      if (list.getc(i) == ",")
        n++;
    return n;
  endfunction

  function automatic string list_item(string list, int index);
    int n;
    int start;
    n = 0;
    start = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list.getc(i) == ",") begin
        if (n == index)
          return list.substr(start, i - 1);
        n++;
        start = i + 1;
      end
    return "";
  endfunction

  // RUNS
  // Each case of the list is played after a reset of its own.
  task automatic run_play();
    for (int i = 0; i < list_size(case_list); i++) begin
      #0.2;
      hold_reset(30.0, list_item(case_list, i));
      wait_case_done();
    end
  endtask

  // DR-6: the reset falls just before an accepting edge on each port in turn.
  task automatic run_reset_edge();
    int count;
    count = list_size(case_list);
    hold_reset(30.0, list_item(case_list, 0));
    for (int port = 0; port < 4; port++) begin
      wait_cycles(port == 1 ? below(20) : 100 + below(600));
      reset_before_transfer(port, list_item(case_list, (port + 1) % count));
    end
    wait_case_done();
  endtask

  // The reset at its minimum length, in the middle of traffic, at an arbitrary time within a cycle.
  // With +cut_line the first case is cut once that many of its chain lines have moved. In node_join these
  // are the first beats of a subcarrier ahead of any marker, so the reset falls while the join drops the
  // rest of it, and the next case's first packet must still pass.
  task automatic run_reset_mid();
    int count;
    count = list_size(case_list);
    hold_reset(24.0, list_item(case_list, 0));
    for (int i = 1; i < count; i++) begin
      if (i == 1 && cut_line > 0) begin
        while (chain_next < cut_line)
          @(negedge core_clk);
      end else begin
        wait_cycles(200 + below(1500));
      end
      #(0.05 + below(600) / 1000.0);
      $display("reset in mid-traffic at cycle %0d, after %0d chain lines", cycle, chain_next);
      hold_reset(24.0, list_item(case_list, i));
    end
    wait_case_done();
  endtask

  // TEST MODE RESET
  // In test mode the port gates follow core_rst_n with no synchronizer edges, so a reset pulse that
  // falls and rises between two clock edges must drop and restore every ready within 5 ps. No beat is
  // offered in this phase.
  task automatic run_scan_reset();
    test_phase = 1'b1;
    test_mode = 1'b1;
    core_rst_n = 1'b0;
    #30.0;
    core_rst_n = 1'b1;
    wait_cycles(40);
    @(negedge core_clk);
    #0.1;
    if (!(fft_tready && coef_tready && chain_in_ready))
      fail($sformatf("test mode: ready low 40 cycles after the reset (fft %b, coef %b, chain_in %b)",
                     fft_tready, coef_tready, chain_in_ready));
    core_rst_n = 1'b0;
    #0.005;
    if (fft_tready || coef_tready || chain_in_ready)
      fail("test mode: ready still high 5 ps after the reset fell");
    #0.05;
    core_rst_n = 1'b1;
    #0.005;
    if (!(fft_tready && coef_tready && chain_in_ready))
      fail($sformatf("test mode: ready did not follow the reset release (fft %b, coef %b, chain_in %b)",
                     fft_tready, coef_tready, chain_in_ready));
    else
      $display("test mode: every ready followed a reset pulse between two edges");

    // leave test mode once the synchronizer has released too, so the internal reset does not pulse
    wait_cycles(4);
    @(negedge core_clk);
    test_mode = 1'b0;
    @(negedge core_clk);
    test_phase = 1'b0;
  endtask

  // MAIN
  initial begin : main
    // every bench variable is set here, since a random start also fills them
    cycle = 0;
    prng = 1;
    epoch = 0;
    driver_epoch = -1;
    error_count = 0;
    reset_seen = 1'b0;
    test_phase = 1'b0;
    edges_since_release = 1000;
    force_ready = 1'b0;
    force_ready_cycles = 0;
    chain_offer_void = 1'b0;
    fft_offer_stray = 1'b0;
    stray_count = 0;
    hop_count = 0;
    hop_max = 0;
    transfers_fft = 0;
    transfers_coef = 0;
    transfers_chain = 0;
    transfers_void = 0;
    transfers_out = 0;
    coef_stalls = 0;
    fft_count = 0;
    coef_count = 0;
    chain_count = 0;
    data_count = 0;
    config_count = 0;
    workload = 1'b0;
    steady_first = 0;
    steady_last = 0;
    case_name = "";
    restart_streams();

    core_rst_n = 1'b1;
    node_id = 3'd0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    fft_tvalid = 1'b0;
    fft_tdata = '0;
    fft_tlast = 1'b0;
    fft_tuser = '0;
    coef_tvalid = 1'b0;
    coef_tdata = '0;
    coef_tlast = 1'b0;
    chain_in_valid = 1'b0;
    chain_in_data = '0;
    chain_in_kind = '0;
    chain_in_last = 1'b0;
    chain_out_ready = 1'b0;

    test_name = "play";
    case_list = "node_short";
    seed = 1;
    busy_percent = 70;
    gaps = 1'b0;
    max_cycles = 400000;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_list));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("busy=%d", busy_percent));
    gaps = $test$plusargs("gaps");
    ready_percent = busy_percent;
    stray_count = 0;
    void'($value$plusargs("stray=%d", stray_count));
    cut_line = 0;
    void'($value$plusargs("cut_line=%d", cut_line));
    void'($value$plusargs("ready=%d", ready_percent));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    prng = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'h0000_0100_0000_01B3);
    if (prng == 0)
      prng = 1;
    $display("test %s, cases %s, seed %0d, busy %0d%%, LANES %0d", test_name, case_list, seed, busy_percent, LANES);

    // the reset falls after time 0, so its edge reaches the asynchronous flops
    #0.1;
    if ($test$plusargs("scan_reset"))
      run_scan_reset();
    case (test_name)
      "play": run_play();
      "reset_edge": run_reset_edge();
      "reset_mid": run_reset_mid();
      default: fail({"unknown test ", test_name});
    endcase

    $display("transfers: %0d fft, %0d coef (%0d cycles held), %0d chain lines, %0d voids, %0d chain_out",
             transfers_fft, transfers_coef, coef_stalls, transfers_chain, transfers_void, transfers_out);
    if (workload) begin
      if (steady_first_cycle < 0 || steady_last_cycle < 0 || steady_last <= steady_first)
        fail("the steady-state window of the workload was not seen");
      else
        $display("FIGURE subcarrier_cycles %0.2f",
                 real'(steady_last_cycle - steady_first_cycle) / real'(steady_last - steady_first));
      if (hop_count == 0)
        fail("no chain hop was measured");
      else
        $display("FIGURE chain_hop_cycles %0d", hop_max);
    end
    if (error_count > 0)
      $display("BENCH FAIL: %0d errors", error_count);
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule
