// Node partition: equalizes one 8-antenna cluster and adds its estimates to the chain.
module mud_node
  import mud_pkg::*;
(
  // FFT stream
  input  logic [63:0] fft_tdata,
  input  logic        fft_tvalid,
  output logic        fft_tready,
  input  logic        fft_tlast,
  input  logic [1:0]  fft_tuser,

  // coefficient stream
  input  logic [63:0] coef_tdata,
  input  logic        coef_tvalid,
  output logic        coef_tready,
  input  logic        coef_tlast,

  // chain from the west
  input  logic [63:0] chain_in_data,
  input  logic        chain_in_valid,
  output logic        chain_in_ready,
  input  logic [1:0]  chain_in_kind,
  input  logic        chain_in_last,

  // chain to the east
  output logic [63:0] chain_out_data,
  output logic        chain_out_valid,
  input  logic        chain_out_ready,
  output logic [1:0]  chain_out_kind,
  output logic        chain_out_last,

  // scan, stitched after placement
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0] scan_out,

  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [2:0]  node_id,
  input  logic        scan_en,
  input  logic        test_mode
);

  // RESET
  // The port gates take the synchronizer's output. The units take registered copies, one each, fed
  // through one shared register, so that neither the synchronous reset's fan-out nor the copies load
  // the port paths. The units leave reset two cycles after the ports, whose ready and valid registers
  // are still low then.
  logic rst_n;
  logic unit_rst_n;
  logic config_rst_n;
  logic ingress_rst_n;
  logic store_rst_n;
  logic bank_rst_n;
  logic sequencer_rst_n;
  logic lanes_rst_n;
  logic accumulate_rst_n;
  logic weight_rst_n;
  logic join_rst_n;

  mud_reset_sync u_reset_sync (
    .clk      (core_clk),
    .arst_n   (core_rst_n),
    .test_mode(test_mode),
    .rst_n    (rst_n)
  );

  always_ff @(posedge core_clk) begin
    unit_rst_n <= rst_n;
    config_rst_n <= unit_rst_n;
    ingress_rst_n <= unit_rst_n;
    store_rst_n <= unit_rst_n;
    bank_rst_n <= unit_rst_n;
    sequencer_rst_n <= unit_rst_n;
    lanes_rst_n <= unit_rst_n;
    accumulate_rst_n <= unit_rst_n;
    weight_rst_n <= unit_rst_n;
    join_rst_n <= unit_rst_n;
  end

  // PORT GATING
  // The synchronized reset is asserted asynchronously, so no port transfers in the cycle a reset
  // arrives, even though every register behind it still holds its state until the next edge. Each
  // chain edge gates with its own synchronizer, which is placed beside its ports, because the chain
  // ports keep only 40% of the cycle. The ready and valid registers behind those ports are still
  // reset when either synchronizer releases, so a release one cycle apart changes nothing at the ports.
  logic chain_in_rst_n;
  logic chain_out_rst_n;

  mud_reset_sync u_chain_in_reset_sync (
    .clk      (core_clk),
    .arst_n   (core_rst_n),
    .test_mode(test_mode),
    .rst_n    (chain_in_rst_n)
  );

  mud_reset_sync u_chain_out_reset_sync (
    .clk      (core_clk),
    .arst_n   (core_rst_n),
    .test_mode(test_mode),
    .rst_n    (chain_out_rst_n)
  );

  logic fft_valid;
  logic fft_ready;
  logic coef_valid;
  logic coef_ready;
  logic chain_in_gated_valid;
  logic chain_in_gated_ready;
  logic chain_out_gated_valid;
  logic chain_out_gated_ready;

  assign fft_valid = fft_tvalid && rst_n;
  assign fft_tready = fft_ready && rst_n;
  assign coef_valid = coef_tvalid && rst_n;
  assign coef_tready = coef_ready && rst_n;
  assign chain_in_gated_valid = chain_in_valid && chain_in_rst_n;
  assign chain_in_ready = chain_in_gated_ready && chain_in_rst_n;
  assign chain_out_valid = chain_out_gated_valid && chain_out_rst_n;
  assign chain_out_gated_ready = chain_out_ready && chain_out_rst_n;

  assign scan_out = '0;

  // CONFIGURATION
  logic        cfg_valid;
  logic [63:0] cfg_word;
  logic        cfg_drop;
  logic        pend_valid;
  logic [7:0]  pend_first;
  logic [7:0]  pend_last;
  logic [SLOT_BITS-1:0] pend_slot;
  logic        activate;
  logic        act_valid;
  logic [7:0]  act_first;
  logic [7:0]  act_last;
  logic [SLOT_BITS-1:0] act_slot;

  mud_node_config u_config (
    .clk       (core_clk),
    .rst_n     (config_rst_n),
    .node_id   (node_id),
    .cfg_valid (cfg_valid),
    .cfg_word  (cfg_word),
    .cfg_drop  (cfg_drop),
    .pend_valid(pend_valid),
    .pend_first(pend_first),
    .pend_last (pend_last),
    .pend_slot (pend_slot),
    .activate  (activate),
    .act_valid (act_valid),
    .act_first (act_first),
    .act_last  (act_last),
    .act_slot  (act_slot)
  );

  // FFT INGRESS
  logic         fetch_request;
  logic [7:0]   fetch_pair;
  logic         fetch_bank;
  logic [1:0]   fetch_halves;
  logic         fetch_grant;
  logic         fetch_done;
  logic         release_valid;
  logic [7:0]   release_pair;
  logic         y_valid;
  logic         y_take;
  logic [255:0] y_vector;
  logic         y_bank;
  logic         y_sos;
  logic         y_end;
  logic [SLOT_BITS-1:0] y_slot;
  logic [1:0]   h_busy;
  logic [1:0]   g_done;
  logic [1:0]   g_ready;

  mud_fft_ingress u_ingress (
    .clk          (core_clk),
    .rst_n        (ingress_rst_n),
    .scan_en      (scan_en),
    .fft_tdata    (fft_tdata),
    .fft_tvalid   (fft_valid),
    .fft_tlast    (fft_tlast),
    .fft_tuser    (fft_tuser),
    .fft_tready   (fft_ready),
    .pend_valid   (pend_valid),
    .pend_first   (pend_first),
    .pend_last    (pend_last),
    .pend_slot    (pend_slot),
    .activate     (activate),
    .act_valid    (act_valid),
    .act_first    (act_first),
    .act_last     (act_last),
    .act_slot     (act_slot),
    .fetch_request(fetch_request),
    .fetch_pair   (fetch_pair),
    .fetch_bank   (fetch_bank),
    .fetch_halves (fetch_halves),
    .fetch_grant  (fetch_grant),
    .fetch_done   (fetch_done),
    .release_valid(release_valid),
    .release_pair (release_pair),
    .y_valid      (y_valid),
    .y_take       (y_take),
    .y_vector     (y_vector),
    .y_bank       (y_bank),
    .y_sos        (y_sos),
    .y_end        (y_end),
    .y_slot       (y_slot),
    .h_busy       (h_busy),
    .g_done       (g_done),
    .g_ready      (g_ready)
  );

  // COEFFICIENT STORE AND BANKS
  logic                  load_valid;
  logic                  load_bank;
  logic                  load_half;
  logic [1535:0]         load_words;
  logic [ENTRY_BITS-1:0] bank0;
  logic [ENTRY_BITS-1:0] bank1;

  mud_coef_store u_store (
    .clk          (core_clk),
    .rst_n        (store_rst_n),
    .coef_tdata   (coef_tdata),
    .coef_tvalid  (coef_valid),
    .coef_tlast   (coef_tlast),
    .coef_tready  (coef_ready),
    .fetch_request(fetch_request),
    .fetch_pair   (fetch_pair),
    .fetch_bank   (fetch_bank),
    .fetch_halves (fetch_halves),
    .fetch_grant  (fetch_grant),
    .fetch_done   (fetch_done),
    .release_valid(release_valid),
    .release_pair (release_pair),
    .load_valid   (load_valid),
    .load_bank    (load_bank),
    .load_half    (load_half),
    .load_words   (load_words)
  );

  mud_coef_bank u_bank (
    .clk       (core_clk),
    .rst_n     (bank_rst_n),
    .scan_en   (scan_en),
    .load_valid(load_valid),
    .load_bank (load_bank),
    .load_half (load_half),
    .load_words(load_words),
    .bank0     (bank0),
    .bank1     (bank1)
  );

  // SEQUENCER
  logic              est_release;
  logic [255:0]      y_operand;
  logic [WINDOW-1:0] cycle_select;
  logic [WINDOW-1:0] h_select_bank0;
  logic [WINDOW-1:0] h_select_bank1;
  logic [WINDOW-1:0] g_select_bank0;
  logic [WINDOW-1:0] g_select_bank1;
  logic              window_parity;
  logic              inverse_valid;
  logic              inverse_bank;
  logic              inverse_sos;
  logic              inverse_end;
  logic [SLOT_BITS-1:0] inverse_slot;

  mud_sequencer u_sequencer (
    .clk                (core_clk),
    .rst_n              (sequencer_rst_n),
    .scan_en            (scan_en),
    .y_valid            (y_valid),
    .y_take             (y_take),
    .y_vector           (y_vector),
    .y_bank             (y_bank),
    .y_sos              (y_sos),
    .y_end              (y_end),
    .y_slot             (y_slot),
    .h_busy             (h_busy),
    .g_done             (g_done),
    .g_ready            (g_ready),
    .est_release        (est_release),
    .y_operand          (y_operand),
    .cycle_select       (cycle_select),
    .h_select_bank0     (h_select_bank0),
    .h_select_bank1     (h_select_bank1),
    .g_select_bank0     (g_select_bank0),
    .g_select_bank1     (g_select_bank1),
    .window_parity      (window_parity),
    .inverse_valid      (inverse_valid),
    .inverse_bank       (inverse_bank),
    .inverse_sos        (inverse_sos),
    .inverse_end        (inverse_end),
    .inverse_slot       (inverse_slot)
  );

  // LANES AND ACCUMULATORS
  logic [LANES*70-1:0] products;
  logic [WINDOW-1:0]   product_cycle;
  logic                product_parity;
  logic [287:0]        z_operand;
  logic [287:0]        x_result;
  logic                x_ready;

  mud_lane_array u_lanes (
    .clk           (core_clk),
    .rst_n         (lanes_rst_n),
    .bank0         (bank0),
    .bank1         (bank1),
    .y_operand     (y_operand),
    .z_operand     (z_operand),
    .cycle_select  (cycle_select),
    .h_select_bank0(h_select_bank0),
    .h_select_bank1(h_select_bank1),
    .g_select_bank0(g_select_bank0),
    .g_select_bank1(g_select_bank1),
    .window_parity (window_parity),
    .products      (products),
    .product_cycle (product_cycle),
    .product_parity(product_parity)
  );

  mud_accumulate u_accumulate (
    .clk           (core_clk),
    .rst_n         (accumulate_rst_n),
    .scan_en       (scan_en),
    .window_parity (window_parity),
    .products      (products),
    .product_cycle (product_cycle),
    .product_parity(product_parity),
    .z_operand     (z_operand),
    .x_result      (x_result),
    .x_ready       (x_ready)
  );

  // WEIGHTING
  logic        est_valid;
  logic [63:0] est_data;
  logic [2:0]  est_user;
  logic        est_sos;
  logic        est_end;
  logic [SLOT_BITS-1:0] est_slot;

  mud_weight u_weight (
    .clk                (core_clk),
    .rst_n              (weight_rst_n),
    .bank0              (bank0),
    .bank1              (bank1),
    .x_result           (x_result),
    .x_ready            (x_ready),
    .window_last        (cycle_select[WINDOW-1]),
    .inverse_valid      (inverse_valid),
    .inverse_bank       (inverse_bank),
    .inverse_sos        (inverse_sos),
    .inverse_end        (inverse_end),
    .inverse_slot       (inverse_slot),
    .est_valid          (est_valid),
    .est_data           (est_data),
    .est_user           (est_user),
    .est_sos            (est_sos),
    .est_end            (est_end),
    .est_slot           (est_slot)
  );

  // CHAIN JOIN
  mud_chain_join u_join (
    .clk            (core_clk),
    .rst_n          (join_rst_n),
    .chain_in_data  (chain_in_data),
    .chain_in_valid (chain_in_gated_valid),
    .chain_in_kind  (chain_in_kind),
    .chain_in_last  (chain_in_last),
    .chain_in_ready (chain_in_gated_ready),
    .chain_out_data (chain_out_data),
    .chain_out_valid(chain_out_gated_valid),
    .chain_out_kind (chain_out_kind),
    .chain_out_last (chain_out_last),
    .chain_out_ready(chain_out_gated_ready),
    .est_valid      (est_valid),
    .est_data       (est_data),
    .est_user       (est_user),
    .est_sos        (est_sos),
    .est_end        (est_end),
    .est_slot       (est_slot),
    .est_release    (est_release),
    .cfg_valid      (cfg_valid),
    .cfg_word       (cfg_word),
    .cfg_drop       (cfg_drop)
  );

endmodule
