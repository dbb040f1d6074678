// Window sequencer of the MAC engine: window timing, subcarrier records, credits and bank use.
module mud_sequencer
  import mud_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // y vectors from the FFT ingress
  input  logic                y_valid,
  output logic                y_take,
  input  logic [255:0]        y_vector,
  input  logic                y_bank,
  input  logic                y_sos,
  input  logic                y_end,
  input  logic [SLOT_BITS-1:0] y_slot,

  // bank use
  output logic [1:0]          h_busy,
  output logic [1:0]          g_done,
  input  logic [1:0]          g_ready,

  // credits
  input  logic                est_release,

  // schedule to the lanes
  output logic [255:0]        y_operand,
  output logic [WINDOW-1:0]   cycle_select,
  output logic [WINDOW-1:0]   h_select_bank0,
  output logic [WINDOW-1:0]   h_select_bank1,
  output logic [WINDOW-1:0]   g_select_bank0,
  output logic [WINDOW-1:0]   g_select_bank1,
  output logic                window_parity,

  // record of the subcarrier whose x finishes next
  output logic                inverse_valid,
  output logic                inverse_bank,
  output logic                inverse_sos,
  output logic                inverse_end,
  output logic [SLOT_BITS-1:0] inverse_slot
);

  localparam int CREDIT_BITS = $clog2(LOCAL_DEPTH + 1);

  // SUBCARRIER RECORDS
  // Window k runs the matched filter of the current record and the inverse of the record two windows
  // back.
  logic       current_valid;
  logic       current_bank;
  logic       current_sos;
  logic       current_end;
  logic [SLOT_BITS-1:0] current_slot;
  logic       previous_valid;
  logic       previous_bank;
  logic       previous_sos;
  logic       previous_end;
  logic [SLOT_BITS-1:0] previous_slot;
  logic       oldest_valid;
  logic       oldest_bank;
  logic       oldest_sos;
  logic       oldest_end;
  logic [SLOT_BITS-1:0] oldest_slot;

  logic [CREDIT_BITS-1:0] credits;

  logic                   window_free;
  logic                   window_last;
  logic                   inverse_next;
  logic                   credit_free;
  logic                   window_start;
  logic                   credit_take;
  logic [WINDOW-1:0]      cycle_next;
  logic                   h_bank_next;
  logic                   g_bank_next;

  // WINDOW START
  // A window may start in its predecessor's last cycle or when idle. It needs a free credit only when
  // its inverse part is valid, because from there on the estimate leaves without back pressure, and
  // then also the Gram-inverse half of its record's bank. That test is registered and so follows
  // g_ready a cycle late, which the ingress allows for.
  logic inverse_clear;

  assign window_last = cycle_select[WINDOW-1];
  assign window_free = window_last | ~(|cycle_select);
  assign inverse_next = previous_valid;
  assign credit_free = credits != '0;
  assign window_start = rst_n & window_free & (credit_free | ~inverse_next) & inverse_clear & (y_valid | current_valid | previous_valid);

  always_ff @(posedge clk) begin
    if (!rst_n)
      inverse_clear <= 1'b1;
    else if (window_start)
      inverse_clear <= ~current_valid | g_ready[current_bank];
    else
      inverse_clear <= ~previous_valid | g_ready[previous_bank];
  end
  assign y_take = window_start & y_valid;
  assign credit_take = window_start & inverse_next;

  // WINDOW CYCLE
  always_comb begin
    cycle_next = cycle_select << 1;
    if (window_start)
      cycle_next = WINDOW'(1);
  end

  assign h_bank_next = window_start ? y_bank : current_bank;
  assign g_bank_next = window_start ? previous_bank : oldest_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle_select <= '0;
      h_select_bank0 <= '0;
      h_select_bank1 <= '0;
      g_select_bank0 <= '0;
      g_select_bank1 <= '0;
    end else begin
      cycle_select <= cycle_next;
      h_select_bank0 <= h_bank_next ? '0 : cycle_next;
      h_select_bank1 <= h_bank_next ? cycle_next : '0;
      g_select_bank0 <= g_bank_next ? '0 : cycle_next;
      g_select_bank1 <= g_bank_next ? cycle_next : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      window_parity <= 1'b0;
    else if (window_start)
      window_parity <= ~window_parity;
  end

  // RECORD SHIFT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      previous_valid <= 1'b0;
      oldest_valid <= 1'b0;
    end else if (window_start) begin
      current_valid <= y_valid;
      previous_valid <= current_valid;
      oldest_valid <= previous_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (window_start) begin
      current_bank <= y_bank;
      current_sos <= y_sos;
      current_end <= y_end;
      current_slot <= y_slot;
      previous_bank <= current_bank;
      previous_sos <= current_sos;
      previous_end <= current_end;
      previous_slot <= current_slot;
      oldest_bank <= previous_bank;
      oldest_sos <= previous_sos;
      oldest_end <= previous_end;
      oldest_slot <= previous_slot;
    end
  end

  // Hand the inverse record to the weighting at the end of its window, so it stays valid until the
  // x results are ready even when the next window starts at once.
  always_ff @(posedge clk) begin
    if (!rst_n)
      inverse_valid <= 1'b0;
    else if (window_last)
      inverse_valid <= oldest_valid;
  end

  always_ff @(posedge clk) begin
    if (window_last) begin
      inverse_bank <= oldest_bank;
      inverse_sos <= oldest_sos;
      inverse_end <= oldest_end;
      inverse_slot <= oldest_slot;
    end
  end

  // Y OPERAND
  logic y_clock;

  mud_clock_gate u_y_gate (
    .clk      (clk),
    .enable   (y_take | ~rst_n),
    .scan_en  (scan_en),
    .gated_clk(y_clock)
  );

  always_ff @(posedge y_clock) begin
    y_operand <= y_vector;
  end

  // CREDITS
  always_ff @(posedge clk) begin
    if (!rst_n)
      credits <= CREDIT_BITS'(LOCAL_DEPTH);
    else if (credit_take & ~est_release)
      credits <= credits - 1'b1;
    else if (est_release & ~credit_take)
      credits <= credits + 1'b1;
  end

  // BANK USE
  // A bank half counts as read until the last four cycles of its window. A load decided then lands at
  // least seven cycles later, after the window's last read and after the weighting has taken the
  // weights of the inverse record.
  localparam int READ_END = WINDOW - 4;

  assign h_busy[0] = |h_select_bank0[READ_END-1:0];
  assign h_busy[1] = |h_select_bank1[READ_END-1:0];
  assign g_done[0] = oldest_valid & g_select_bank0[READ_END];
  assign g_done[1] = oldest_valid & g_select_bank1[READ_END];

endmodule
