// Detector top: four nodes in chain order, the deskew buffer, chain source and sink, SerDes transmit and the tail demapper.
module mud_top
  import mud_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         link_rx_clk,
  input  logic         link_rx_rst_n,
  input  logic         link_tx_clk,
  input  logic         link_tx_rst_n,

  // STRAPS
  input  logic         chain_head,
  input  logic         chain_tail,
  input  logic         chip_index,

  // FFT STREAMS
  input  logic [63:0]  fft0_tdata,
  input  logic         fft0_tvalid,
  output logic         fft0_tready,
  input  logic         fft0_tlast,
  input  logic [1:0]   fft0_tuser,
  input  logic [63:0]  fft1_tdata,
  input  logic         fft1_tvalid,
  output logic         fft1_tready,
  input  logic         fft1_tlast,
  input  logic [1:0]   fft1_tuser,
  input  logic [63:0]  fft2_tdata,
  input  logic         fft2_tvalid,
  output logic         fft2_tready,
  input  logic         fft2_tlast,
  input  logic [1:0]   fft2_tuser,
  input  logic [63:0]  fft3_tdata,
  input  logic         fft3_tvalid,
  output logic         fft3_tready,
  input  logic         fft3_tlast,
  input  logic [1:0]   fft3_tuser,

  // COEFFICIENT STREAM
  input  logic [63:0]  coef_tdata,
  input  logic         coef_tvalid,
  output logic         coef_tready,
  input  logic         coef_tlast,
  input  logic [2:0]   coef_tuser,

  // SERDES
  input  logic [127:0] serdes_rx_data,
  input  logic         serdes_rx_valid,
  input  logic         serdes_rx_sop,
  input  logic         serdes_rx_sos,
  output logic [127:0] serdes_tx_data,
  output logic         serdes_tx_valid,
  output logic         serdes_tx_sop,
  output logic         serdes_tx_sos,

  // LLR STREAM
  output logic [63:0]  llr_tdata,
  output logic         llr_tvalid,
  input  logic         llr_tready,
  output logic         llr_tlast,
  output logic [2:0]   llr_tuser,

  // STATUS
  output logic         status_rx_overflow,
  output logic         status_rx_lost,
  output logic         status_cfg_dropped,
  output logic         status_tx_overflow,
  output logic         status_wsum_zero,

  // TEST
  input  logic         scan_en,
  input  logic         test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [19:0]  scan_in,         // bits 16 to 19 are stitched after placement
  // verilator lint_on UNUSEDSIGNAL
  output logic [19:0]  scan_out
);

  // ---------------------------------------------------------------- RESETS

  logic       source_sync_n;
  logic [3:0] strip_sync_n;
  logic       coef_sync_n;
  logic       east_sync_n;
  logic       source_rst_n;
  logic [3:0] strip_rst_n;
  logic       coef_rst_n;
  logic       east_rst_n;
  logic       rx_core_rst_n;
  logic       rx_link_rst_n;
  logic       tx_core_rst_n;
  logic       tx_link_rst_n;
  logic       rx_reset_raw_n;
  logic       tx_reset_raw_n;

  assign rx_reset_raw_n = core_rst_n & link_rx_rst_n;
  assign tx_reset_raw_n = core_rst_n & link_tx_rst_n;

  // Core groups
  // One reset net across the die does not fit in a core cycle, so each group of core logic has its own
  // synchronizer: the chain source, the strip under each node (its FFT slice and coefficient relay), the
  // coefficient slice and the east strip. A synchronizer gates only its group's chip ports, which must
  // close at once, and the group's logic takes a registered copy placed beside it. Groups may leave reset
  // a cycle apart without losing a word, because every receiver holds its ready low in its own reset and
  // for a cycle after. The nodes gate their own ports.
  mud_reset_sync u_source_reset (
    .clk      (core_clk),
    .arst_n   (core_rst_n),
    .test_mode(test_mode),
    .rst_n    (source_sync_n)
  );

  for (genvar k = 0; k < 4; k++) begin : g_strip_reset
    mud_reset_sync u_sync (
      .clk      (core_clk),
      .arst_n   (core_rst_n),
      .test_mode(test_mode),
      .rst_n    (strip_sync_n[k])
    );
  end

  mud_reset_sync u_coef_reset (
    .clk      (core_clk),
    .arst_n   (core_rst_n),
    .test_mode(test_mode),
    .rst_n    (coef_sync_n)
  );

  mud_reset_sync u_east_reset (
    .clk      (core_clk),
    .arst_n   (core_rst_n),
    .test_mode(test_mode),
    .rst_n    (east_sync_n)
  );

  always_ff @(posedge core_clk) begin
    source_rst_n <= source_sync_n;
    strip_rst_n <= strip_sync_n;
    coef_rst_n <= coef_sync_n;
    east_rst_n <= east_sync_n;
  end

  // Link FIFO sides
  // Each side of an asynchronous FIFO is reset by either of its two clock domains' resets.
  mud_reset_sync u_rx_core_reset (
    .clk      (core_clk),
    .arst_n   (rx_reset_raw_n),
    .test_mode(test_mode),
    .rst_n    (rx_core_rst_n)
  );

  mud_reset_sync u_rx_link_reset (
    .clk      (link_rx_clk),
    .arst_n   (rx_reset_raw_n),
    .test_mode(test_mode),
    .rst_n    (rx_link_rst_n)
  );

  mud_reset_sync u_tx_core_reset (
    .clk      (core_clk),
    .arst_n   (tx_reset_raw_n),
    .test_mode(test_mode),
    .rst_n    (tx_core_rst_n)
  );

  mud_reset_sync u_tx_link_reset (
    .clk      (link_tx_clk),
    .arst_n   (tx_reset_raw_n),
    .test_mode(test_mode),
    .rst_n    (tx_link_rst_n)
  );

  // ---------------------------------------------------------------- STRAPS

  // The straps are static, so they are sampled every cycle to keep their port timing off the core paths.
  // Each user of chip_index samples its own copy, because one register cannot reach across the die.
  logic       head;
  logic       tail;
  logic       source_chip;
  logic       sink_chip;
  logic [3:0] node_chip;

  always_ff @(posedge core_clk) begin
    head <= chain_head;
    tail <= chain_tail;
    source_chip <= chip_index;
    sink_chip <= chip_index;
    node_chip <= {4{chip_index}};
  end

  // ---------------------------------------------------------------- FFT STREAMS

  logic [3:0]       fft_port_valid;
  logic [3:0]       fft_port_ready;
  logic [3:0][66:0] fft_port_data;
  logic [3:0]       fft_slice_ready;
  logic [3:0]       fft_node_valid;
  logic [3:0]       fft_node_ready;
  logic [3:0][66:0] fft_node_data;

  assign fft_port_valid = {fft3_tvalid, fft2_tvalid, fft1_tvalid, fft0_tvalid} & strip_sync_n;
  assign fft_port_data[0] = {fft0_tuser, fft0_tlast, fft0_tdata};
  assign fft_port_data[1] = {fft1_tuser, fft1_tlast, fft1_tdata};
  assign fft_port_data[2] = {fft2_tuser, fft2_tlast, fft2_tdata};
  assign fft_port_data[3] = {fft3_tuser, fft3_tlast, fft3_tdata};
  assign fft_port_ready = fft_slice_ready & strip_sync_n;
  assign fft0_tready = fft_port_ready[0];
  assign fft1_tready = fft_port_ready[1];
  assign fft2_tready = fft_port_ready[2];
  assign fft3_tready = fft_port_ready[3];

  for (genvar k = 0; k < 4; k++) begin : g_fft
    mud_axis_slice #(
      .WIDTH(67)
    ) u_slice (
      .clk      (core_clk),
      .rst_n    (strip_rst_n[k]),
      .scan_en  (scan_en),
      .in_valid (fft_port_valid[k]),
      .in_ready (fft_slice_ready[k]),
      .in_data  (fft_port_data[k]),
      .out_valid(fft_node_valid[k]),
      .out_ready(fft_node_ready[k]),
      .out_data (fft_node_data[k])
    );
  end

  // ---------------------------------------------------------------- COEFFICIENT STREAM

  logic        coef_port_valid;
  logic        coef_slice_ready;
  logic        coef_valid;
  logic        coef_ready;
  logic [67:0] coef_word;
  logic [3:0]        coef_node_valid;
  logic [3:0]        coef_node_ready;
  logic [3:0][63:0]  coef_node_data;
  logic [3:0]        coef_node_last;
  logic        config_valid;
  logic        config_ready;
  logic [63:0] config_data;

  assign coef_port_valid = coef_tvalid && coef_sync_n;
  assign coef_tready = coef_slice_ready && coef_sync_n;

  mud_axis_slice #(
    .WIDTH(68)
  ) u_coef_slice (
    .clk      (core_clk),
    .rst_n    (coef_rst_n),
    .scan_en  (scan_en),
    .in_valid (coef_port_valid),
    .in_ready (coef_slice_ready),
    .in_data  ({coef_tuser, coef_tlast, coef_tdata}),
    .out_valid(coef_valid),
    .out_ready(coef_ready),
    .out_data (coef_word)
  );

  mud_coef_distributor u_coef_distributor (
    .clk         (core_clk),
    .node_rst_n  (strip_rst_n),
    .config_rst_n(source_rst_n),
    .scan_en     (scan_en),
    .in_valid    (coef_valid),
    .in_ready    (coef_ready),
    .in_data     (coef_word[63:0]),
    .in_last     (coef_word[64]),
    .in_user     (coef_word[67:65]),
    .node_valid  (coef_node_valid),
    .node_ready  (coef_node_ready),
    .node_data   (coef_node_data),
    .node_last   (coef_node_last),
    .config_valid(config_valid),
    .config_ready(config_ready),
    .config_data (config_data)
  );

  // ---------------------------------------------------------------- DESKEW BUFFER

  logic        rx_port_valid;
  logic        deskew_valid;
  logic        deskew_ready;
  logic [63:0] deskew_data;
  logic        deskew_first;
  logic        deskew_last;
  logic        deskew_sos;
  logic        deskew_gap;
  logic        deskew_stale;
  logic [SLOT_BITS-1:0] deskew_slot;
  logic        deskew_overflow;

  assign rx_port_valid = serdes_rx_valid && rx_link_rst_n;

  mud_deskew u_deskew (
    .link_clk    (link_rx_clk),
    .link_rst_n  (rx_link_rst_n),
    .serdes_valid(rx_port_valid),
    .serdes_sop  (serdes_rx_sop),
    .serdes_sos  (serdes_rx_sos),
    .serdes_data (serdes_rx_data),
    .core_clk    (core_clk),
    .core_rst_n  (rx_core_rst_n),
    .scan_en     (scan_en),
    .beat_valid  (deskew_valid),
    .beat_ready  (deskew_ready),
    .beat_data   (deskew_data),
    .beat_first  (deskew_first),
    .beat_last   (deskew_last),
    .beat_sos    (deskew_sos),
    .beat_gap    (deskew_gap),
    .beat_stale  (deskew_stale),
    .beat_slot   (deskew_slot),
    .overflow    (deskew_overflow)
  );

  // ---------------------------------------------------------------- CHAIN

  logic [4:0]        chain_valid;
  logic [4:0]        chain_ready;
  logic [4:0][63:0]  chain_data;
  logic [4:0][1:0]   chain_kind;
  logic [4:0]        chain_last;
  logic [4:0][15:0]  scan_chain;
  logic              rx_lost;
  logic              sink_release;
  logic [3:0]        release_relay;
  logic [3:0]        release_relay_in;

  mud_chain_source u_chain_source (
    .clk            (core_clk),
    .rst_n          (source_rst_n),
    .chain_head     (head),
    .chip_index     (source_chip),
    .beat_valid     (deskew_valid),
    .beat_ready     (deskew_ready),
    .beat_data      (deskew_data),
    .beat_first     (deskew_first),
    .beat_last      (deskew_last),
    .beat_sos       (deskew_sos),
    .beat_gap       (deskew_gap),
    .beat_stale     (deskew_stale),
    .beat_slot      (deskew_slot),
    .deskew_rst_n   (rx_core_rst_n),
    .deskew_overflow(deskew_overflow),
    .config_valid   (config_valid),
    .config_ready   (config_ready),
    .config_data    (config_data),
    .sink_release   (release_relay[0]),
    .fft_fire       (fft_port_valid[0] && fft_port_ready[0]),
    .chain_valid    (chain_valid[0]),
    .chain_ready    (chain_ready[0]),
    .chain_data     (chain_data[0]),
    .chain_kind     (chain_kind[0]),
    .chain_last     (chain_last[0]),
    .lost           (rx_lost)
  );

  assign scan_chain[0] = scan_in[15:0];

  // ---------------------------------------------------------------- NODES

  mud_node u_node0 (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .node_id        ({node_chip[0], 2'd0}),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_chain[0]),
    .scan_out       (scan_chain[1]),
    .fft_tdata      (fft_node_data[0][63:0]),
    .fft_tvalid     (fft_node_valid[0]),
    .fft_tready     (fft_node_ready[0]),
    .fft_tlast      (fft_node_data[0][64]),
    .fft_tuser      (fft_node_data[0][66:65]),
    .coef_tdata     (coef_node_data[0]),
    .coef_tvalid    (coef_node_valid[0]),
    .coef_tready    (coef_node_ready[0]),
    .coef_tlast     (coef_node_last[0]),
    .chain_in_data  (chain_data[0]),
    .chain_in_valid (chain_valid[0]),
    .chain_in_ready (chain_ready[0]),
    .chain_in_kind  (chain_kind[0]),
    .chain_in_last  (chain_last[0]),
    .chain_out_data (chain_data[1]),
    .chain_out_valid(chain_valid[1]),
    .chain_out_ready(chain_ready[1]),
    .chain_out_kind (chain_kind[1]),
    .chain_out_last (chain_last[1])
  );

  mud_node u_node1 (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .node_id        ({node_chip[1], 2'd1}),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_chain[1]),
    .scan_out       (scan_chain[2]),
    .fft_tdata      (fft_node_data[1][63:0]),
    .fft_tvalid     (fft_node_valid[1]),
    .fft_tready     (fft_node_ready[1]),
    .fft_tlast      (fft_node_data[1][64]),
    .fft_tuser      (fft_node_data[1][66:65]),
    .coef_tdata     (coef_node_data[1]),
    .coef_tvalid    (coef_node_valid[1]),
    .coef_tready    (coef_node_ready[1]),
    .coef_tlast     (coef_node_last[1]),
    .chain_in_data  (chain_data[1]),
    .chain_in_valid (chain_valid[1]),
    .chain_in_ready (chain_ready[1]),
    .chain_in_kind  (chain_kind[1]),
    .chain_in_last  (chain_last[1]),
    .chain_out_data (chain_data[2]),
    .chain_out_valid(chain_valid[2]),
    .chain_out_ready(chain_ready[2]),
    .chain_out_kind (chain_kind[2]),
    .chain_out_last (chain_last[2])
  );

  mud_node u_node2 (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .node_id        ({node_chip[2], 2'd2}),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_chain[2]),
    .scan_out       (scan_chain[3]),
    .fft_tdata      (fft_node_data[2][63:0]),
    .fft_tvalid     (fft_node_valid[2]),
    .fft_tready     (fft_node_ready[2]),
    .fft_tlast      (fft_node_data[2][64]),
    .fft_tuser      (fft_node_data[2][66:65]),
    .coef_tdata     (coef_node_data[2]),
    .coef_tvalid    (coef_node_valid[2]),
    .coef_tready    (coef_node_ready[2]),
    .coef_tlast     (coef_node_last[2]),
    .chain_in_data  (chain_data[2]),
    .chain_in_valid (chain_valid[2]),
    .chain_in_ready (chain_ready[2]),
    .chain_in_kind  (chain_kind[2]),
    .chain_in_last  (chain_last[2]),
    .chain_out_data (chain_data[3]),
    .chain_out_valid(chain_valid[3]),
    .chain_out_ready(chain_ready[3]),
    .chain_out_kind (chain_kind[3]),
    .chain_out_last (chain_last[3])
  );

  mud_node u_node3 (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .node_id        ({node_chip[3], 2'd3}),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_chain[3]),
    .scan_out       (scan_chain[4]),
    .fft_tdata      (fft_node_data[3][63:0]),
    .fft_tvalid     (fft_node_valid[3]),
    .fft_tready     (fft_node_ready[3]),
    .fft_tlast      (fft_node_data[3][64]),
    .fft_tuser      (fft_node_data[3][66:65]),
    .coef_tdata     (coef_node_data[3]),
    .coef_tvalid    (coef_node_valid[3]),
    .coef_tready    (coef_node_ready[3]),
    .coef_tlast     (coef_node_last[3]),
    .chain_in_data  (chain_data[3]),
    .chain_in_valid (chain_valid[3]),
    .chain_in_ready (chain_ready[3]),
    .chain_in_kind  (chain_kind[3]),
    .chain_in_last  (chain_last[3]),
    .chain_out_data (chain_data[4]),
    .chain_out_valid(chain_valid[4]),
    .chain_out_ready(chain_ready[4]),
    .chain_out_kind (chain_kind[4]),
    .chain_out_last (chain_last[4])
  );

  assign scan_out = {4'd0, scan_chain[4]};

  // ---------------------------------------------------------------- CHAIN SINK

  logic        tx_beat_valid;
  logic [63:0] tx_beat_data;
  logic [2:0]  tx_beat_index;
  logic        tx_beat_sos;
  logic [SLOT_BITS-1:0] tx_beat_slot;
  logic        pipe_advance;
  logic        norm_in_valid;
  logic [63:0] norm_in_data;
  logic [2:0]  norm_in_user;
  logic        norm_in_known;
  logic [1:0]  norm_in_order;
  logic        norm_in_last;
  logic        cfg_dropped_event;

  mud_chain_sink u_chain_sink (
    .clk            (core_clk),
    .rst_n          (east_rst_n),
    .scan_en        (scan_en),
    .chain_tail     (tail),
    .chip_index     (sink_chip),
    .chain_valid    (chain_valid[4]),
    .chain_ready    (chain_ready[4]),
    .chain_data     (chain_data[4]),
    .chain_kind     (chain_kind[4]),
    .chain_last     (chain_last[4]),
    .tx_valid       (tx_beat_valid),
    .tx_data        (tx_beat_data),
    .tx_index       (tx_beat_index),
    .tx_sos         (tx_beat_sos),
    .tx_slot        (tx_beat_slot),
    .norm_advance   (pipe_advance),
    .norm_valid     (norm_in_valid),
    .norm_data      (norm_in_data),
    .norm_user      (norm_in_user),
    .norm_known     (norm_in_known),
    .norm_order     (norm_in_order),
    .norm_last      (norm_in_last),
    .config_dropped (cfg_dropped_event),
    .config_release (sink_release)
  );

  // Release relay
  // A release crosses the die to the chain source through one register under each node, the way the
  // coefficient words come the other way. The delay only holds a node 3 packet a few cycles longer.
  assign release_relay_in = {sink_release, release_relay[3:1]};

  for (genvar k = 0; k < 4; k++) begin : g_release
    always_ff @(posedge core_clk) begin
      if (!strip_rst_n[k]) begin
        release_relay[k] <= 1'b0;
      end else begin
        release_relay[k] <= release_relay_in[k];
      end
    end
  end

  // ---------------------------------------------------------------- SERDES TRANSMIT

  logic tx_overflow_event;
  logic tx_valid_raw;

  mud_serdes_tx u_serdes_tx (
    .core_clk    (core_clk),
    .core_rst_n  (tx_core_rst_n),
    .scan_en     (scan_en),
    .beat_valid  (tx_beat_valid),
    .beat_data   (tx_beat_data),
    .beat_index  (tx_beat_index),
    .beat_sos    (tx_beat_sos),
    .beat_slot   (tx_beat_slot),
    .overflow    (tx_overflow_event),
    .link_clk    (link_tx_clk),
    .link_rst_n  (tx_link_rst_n),
    .serdes_valid(tx_valid_raw),
    .serdes_sop  (serdes_tx_sop),
    .serdes_sos  (serdes_tx_sos),
    .serdes_data (serdes_tx_data)
  );

  assign serdes_tx_valid = tx_valid_raw && tx_link_rst_n;

  // ---------------------------------------------------------------- NORMALIZER AND DEMAPPER

  logic        norm_out_valid;
  logic [17:0] norm_out_i;
  logic [17:0] norm_out_q;
  logic [16:0] norm_out_magnitude_i;
  logic [16:0] norm_out_magnitude_q;
  logic        norm_out_zero;
  logic [6:0]  norm_out_side;
  logic        wsum_zero_event;
  logic        demap_valid;
  logic [63:0] demap_llr;
  logic [3:0]  demap_side;
  logic        llr_slice_ready;
  logic        llr_valid_raw;
  logic [67:0] llr_word;

  // The whole tail pipeline stalls while its last stage holds a beat that the LLR slice cannot take.
  assign pipe_advance = !demap_valid || llr_slice_ready;

  mud_normalize u_normalize (
    .clk            (core_clk),
    .rst_n          (east_rst_n),
    .scan_en        (scan_en),
    .advance        (pipe_advance),
    .in_valid       (norm_in_valid),
    .in_data        (norm_in_data),
    .in_side        ({norm_in_user, norm_in_known, norm_in_order, norm_in_last}),
    .out_valid      (norm_out_valid),
    .out_i          (norm_out_i),
    .out_q          (norm_out_q),
    .out_magnitude_i(norm_out_magnitude_i),
    .out_magnitude_q(norm_out_magnitude_q),
    .out_zero       (norm_out_zero),
    .out_side       (norm_out_side),
    .wsum_zero      (wsum_zero_event)
  );

  mud_demap u_demap (
    .clk           (core_clk),
    .rst_n         (east_rst_n),
    .scan_en       (scan_en),
    .advance       (pipe_advance),
    .in_valid      (norm_out_valid),
    .in_i          (norm_out_i),
    .in_q          (norm_out_q),
    .in_magnitude_i(norm_out_magnitude_i),
    .in_magnitude_q(norm_out_magnitude_q),
    .in_zero       (norm_out_zero),
    .in_known      (norm_out_side[3]),
    .in_order      (norm_out_side[2:1]),
    .in_side       ({norm_out_side[6:4], norm_out_side[0]}),
    .out_valid     (demap_valid),
    .out_llr       (demap_llr),
    .out_side      (demap_side)
  );

  mud_axis_slice #(
    .WIDTH(68)
  ) u_llr_slice (
    .clk      (core_clk),
    .rst_n    (east_rst_n),
    .scan_en  (scan_en),
    .in_valid (demap_valid),
    .in_ready (llr_slice_ready),
    .in_data  ({demap_side, demap_llr}),
    .out_valid(llr_valid_raw),
    .out_ready(llr_tready && east_sync_n),
    .out_data (llr_word)
  );

  assign llr_tvalid = llr_valid_raw && east_sync_n;
  assign llr_tdata = llr_word[63:0];
  assign llr_tlast = llr_word[64];
  assign llr_tuser = llr_word[67:65];

  // ---------------------------------------------------------------- STATUS

  logic rx_overflow_flag;
  logic cfg_dropped_flag;
  logic tx_overflow_flag;
  logic wsum_zero_flag;

  // The receive flag sits by the deskew buffer on the west edge, so it takes the chain source's reset.
  always_ff @(posedge core_clk) begin
    if (!source_rst_n) begin
      rx_overflow_flag <= 1'b0;
    end else begin
      rx_overflow_flag <= rx_overflow_flag || deskew_overflow;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!east_rst_n) begin
      cfg_dropped_flag <= 1'b0;
      tx_overflow_flag <= 1'b0;
      wsum_zero_flag <= 1'b0;
    end else begin
      cfg_dropped_flag <= cfg_dropped_flag || cfg_dropped_event;
      tx_overflow_flag <= tx_overflow_flag || tx_overflow_event;
      wsum_zero_flag <= wsum_zero_flag || wsum_zero_event;
    end
  end

  assign status_rx_overflow = rx_overflow_flag;
  assign status_rx_lost = rx_lost;
  assign status_cfg_dropped = cfg_dropped_flag;
  assign status_tx_overflow = tx_overflow_flag;
  assign status_wsum_zero = wsum_zero_flag;

endmodule
