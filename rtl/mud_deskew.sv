// Deskew buffer: SerDes words in the link receive clock, whole subcarriers out as chain beats in the core clock.
module mud_deskew
  import mud_pkg::*;
(
  // LINK SIDE
  input  logic         link_clk,
  input  logic         link_rst_n,     // link_rx and core resets together
  input  logic         serdes_valid,
  input  logic         serdes_sop,
  input  logic         serdes_sos,
  input  logic [127:0] serdes_data,

  // CORE SIDE
  input  logic         core_clk,
  input  logic         core_rst_n,     // core and link_rx resets together
  input  logic         scan_en,
  output logic         beat_valid,
  input  logic         beat_ready,
  output logic [63:0]  beat_data,
  output logic         beat_first,
  output logic         beat_last,
  output logic         beat_sos,
  output logic         beat_gap,       // a subcarrier before this one was cut short
  output logic         beat_stale,     // written before the latest overflow
  output logic [SLOT_BITS-1:0] beat_slot,
  output logic         overflow        // one cycle per lost subcarrier start
);

  function automatic logic [7:0] to_gray(input logic [7:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [7:0] from_gray(input logic [7:0] gray);
    logic [7:0] value;
    value[7] = gray[7];
    for (int i = 6; i >= 0; i--) begin
      value[i] = value[i+1] ^ gray[i];
    end
    return value;
  endfunction

  // MEMORY PORTS
  logic [7:0]        memory_write;
  logic [6:0]        memory_write_address;
  logic [127:0]      memory_write_data;
  logic [7:0]        memory_read;
  logic [6:0]        memory_read_address;
  logic [7:0][63:0]  memory_read_data;

  for (genvar b = 0; b < 8; b++) begin : g_memory
    mud_sram_2c_128x64 u_memory (
      .write_clk    (link_clk),
      .write_enable (memory_write[b]),
      .write_address(memory_write_address),
      .write_data   (memory_write_data[64*(b%2) +: 64]),
      .read_clk     (core_clk),
      .read_enable  (memory_read[b]),
      .read_address (memory_read_address),
      .read_data    (memory_read_data[b])
    );
  end

  // FLAG ARRAY
  // Written in the link clock and read in the core clock only once the published write pointer covers the entry.
  logic [SLOT_BITS+1:0] flags [128];    // {gap, sos, slot}

  // ---------------------------------------------------------------- LINK SIDE

  // INPUT REGISTER
  logic         rx_valid;
  logic         rx_sop;
  logic         rx_sos;
  logic [127:0] rx_data;

  always_ff @(posedge link_clk) begin
    if (!link_rst_n) begin
      rx_valid <= 1'b0;
    end else begin
      rx_valid <= serdes_valid;
    end
  end

  always_ff @(posedge link_clk) begin
    rx_sop <= serdes_sop;
    rx_sos <= serdes_sos;
    rx_data <= serdes_data;
  end

  // READ POINTER FROM THE CORE SIDE
  logic [7:0] read_gray;
  logic [7:0] read_gray_link;
  logic [7:0] read_pointer_link;

  mud_sync #(
    .WIDTH(8)
  ) u_read_gray_sync (
    .clk     (link_clk),
    .rst_n   (link_rst_n),
    .async_in(read_gray),
    .sync_out(read_gray_link)
  );

  always_ff @(posedge link_clk) begin
    if (!link_rst_n) begin
      read_pointer_link <= '0;
    end else begin
      read_pointer_link <= from_gray(read_gray_link);
    end
  end

  // WORD DECODE
  logic [7:0] write_pointer;     // subcarrier being filled
  logic       discard;           // dropping words until the next header
  logic       header_pending;
  logic [SLOT_BITS-1:0] slot;
  logic       filling;
  logic [1:0] word_index;
  logic       overflow_toggle;
  logic       is_header;
  logic       is_start;
  logic       is_continue;
  logic       full;
  logic       accept_start;
  logic       accept_word;
  logic       lose_start;

  assign is_header = rx_valid && rx_sos && !rx_sop;
  assign is_start = rx_valid && rx_sop;
  assign is_continue = rx_valid && !rx_sop && !rx_sos;
  assign full = (write_pointer[7] != read_pointer_link[7]) && (write_pointer[6:0] == read_pointer_link[6:0]);
  assign accept_start = is_start && !discard && !full;
  assign lose_start = is_start && !discard && full;
  assign accept_word = is_continue && filling;

  // WRITE CONTROL
  always_ff @(posedge link_clk) begin
    if (!link_rst_n) begin
      write_pointer <= '0;
      discard <= 1'b1;
      header_pending <= 1'b0;
      slot <= '0;
      filling <= 1'b0;
      word_index <= '0;
      overflow_toggle <= 1'b0;
    end else if (is_header) begin
      discard <= 1'b0;
      header_pending <= 1'b1;
      slot <= rx_data[SLOT_BITS-1:0];
      filling <= 1'b0;
    end else if (lose_start) begin
      discard <= 1'b1;
      header_pending <= 1'b0;
      filling <= 1'b0;
      overflow_toggle <= !overflow_toggle;
    end else if (accept_start) begin
      header_pending <= 1'b0;
      filling <= 1'b1;
      word_index <= 2'd1;
    end else if (accept_word) begin
      word_index <= word_index + 2'd1;
      if (word_index == 2'd3) begin
        filling <= 1'b0;
        write_pointer <= write_pointer + 8'd1;
      end
    end
  end

  // A subcarrier whose first word went missing leaves its other words outside a subcarrier. They are
  // ignored, and the next subcarrier of the same slot is flagged as following a gap.
  logic gap_pending;

  always_ff @(posedge link_clk) begin
    if (!link_rst_n) begin
      gap_pending <= 1'b0;
    end else if (is_header || lose_start || accept_start) begin
      gap_pending <= 1'b0;
    end else if (is_continue && !filling && !discard) begin
      gap_pending <= 1'b1;
    end
  end

  // A first word that cuts the current subcarrier short writes its entry in the same place and flags the gap,
  // so that the chain source never pairs the entries behind it with the wrong local subcarriers.
  always_ff @(posedge link_clk) begin
    if (accept_start) begin
      flags[write_pointer[6:0]] <= {filling || gap_pending, header_pending && !gap_pending, slot};
    end
  end

  // MEMORY WRITE REGISTERS
  always_ff @(posedge link_clk) begin
    if (!link_rst_n) begin
      memory_write <= '0;
    end else begin
      for (int j = 0; j < 4; j++) begin
        memory_write[2*j] <= (accept_start && j == 0) || (accept_word && word_index == j[1:0]);
        memory_write[2*j+1] <= (accept_start && j == 0) || (accept_word && word_index == j[1:0]);
      end
    end
  end

  always_ff @(posedge link_clk) begin
    memory_write_address <= write_pointer[6:0];
    memory_write_data <= rx_data;
  end

  // PUBLISHED WRITE POINTER
  // One cycle behind write_pointer, so it moves with the memory write of the subcarrier's last word.
  logic [7:0] write_gray;

  always_ff @(posedge link_clk) begin
    if (!link_rst_n) begin
      write_gray <= '0;
    end else begin
      write_gray <= to_gray(write_pointer);
    end
  end

  // ---------------------------------------------------------------- CORE SIDE

  // WRITE POINTER FROM THE LINK SIDE
  logic [7:0] write_gray_core;
  logic [7:0] write_pointer_core;

  mud_sync #(
    .WIDTH(8)
  ) u_write_gray_sync (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .async_in(write_gray),
    .sync_out(write_gray_core)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      write_pointer_core <= '0;
    end else begin
      write_pointer_core <= from_gray(write_gray_core);
    end
  end

  // OVERFLOW EVENT
  logic overflow_core;
  logic overflow_seen;

  mud_sync #(
    .WIDTH(1)
  ) u_overflow_sync (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .async_in(overflow_toggle),
    .sync_out(overflow_core)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      overflow_seen <= 1'b0;
      overflow <= 1'b0;
    end else begin
      overflow_seen <= overflow_core;
      overflow <= overflow_core ^ overflow_seen;
    end
  end

  // READ ISSUE
  // One beat a cycle, beat b from memory b, while the beats in flight and in the output queue number fewer than 8.
  logic [7:0] read_pointer;
  logic [2:0] issue_beat;
  logic [3:0] outstanding;
  logic       issue;
  logic       pop;
  logic [SLOT_BITS+1:0] issue_flags;

  assign issue = (write_pointer_core != read_pointer) && !outstanding[3];
  assign pop = beat_valid && beat_ready;
  assign issue_flags = flags[read_pointer[6:0]];

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      read_pointer <= '0;
      issue_beat <= '0;
      outstanding <= '0;
    end else begin
      if (issue) begin
        issue_beat <= issue_beat + 3'd1;
        if (issue_beat == 3'd7) begin
          read_pointer <= read_pointer + 8'd1;
        end
      end
      outstanding <= outstanding + {3'd0, issue} - {3'd0, pop};
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      read_gray <= '0;
    end else begin
      read_gray <= to_gray(read_pointer);
    end
  end

  // READ PIPELINE
  logic       request_valid;
  logic [2:0] request_beat;
  logic [SLOT_BITS+1:0] request_flags;
  logic       data_valid;
  logic [2:0] data_beat;
  logic [SLOT_BITS+1:0] data_flags;
  logic       held_valid;
  logic [2:0] held_beat;
  logic [SLOT_BITS+1:0] held_flags;
  logic [7:0][63:0] memory_held;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      memory_read <= '0;
      request_valid <= 1'b0;
      data_valid <= 1'b0;
      held_valid <= 1'b0;
    end else begin
      for (int b = 0; b < 8; b++) begin
        memory_read[b] <= issue && (issue_beat == b[2:0]);
      end
      request_valid <= issue;
      data_valid <= request_valid;
      held_valid <= data_valid;
    end
  end

  // The flags are taken only when a read issues, that is, behind the synchronized write pointer.
  always_ff @(posedge core_clk) begin
    if (issue) begin
      memory_read_address <= read_pointer[6:0];
      request_beat <= issue_beat;
      request_flags <= issue_flags;
    end
    data_beat <= request_beat;
    data_flags <= request_flags;
    held_beat <= data_beat;
    held_flags <= data_flags;
  end

  // Macro outputs are registered beside the macros. Each register, and each queue entry below, has its own
  // clock gate in place of a hold mux; the enables are forced on in reset.
  for (genvar b = 0; b < 8; b++) begin : g_held
    logic        held_clk;
    logic [63:0] held;

    mud_clock_gate u_gate (
      .clk      (core_clk),
      .enable   ((data_valid && data_beat == b[2:0]) || !core_rst_n),
      .scan_en  (scan_en),
      .gated_clk(held_clk)
    );

    always_ff @(posedge held_clk) begin
      held <= memory_read_data[b];
    end

    assign memory_held[b] = held;
  end

  // OUTPUT QUEUE AND HEAD REGISTER
  // The beat offered to the chain source sits in its own register, filled from the queue or straight from
  // the held word, so the chain source's decisions start at flops.
  localparam int HEAD_BITS = SLOT_BITS + 69;

  logic [HEAD_BITS-1:0] queue [8];    // {beat, gap, sos, slot, data}
  logic [3:0]  queue_write;
  logic [3:0]  queue_read;
  logic        queue_empty;
  logic [HEAD_BITS-1:0] held_word;
  logic        head_valid;
  logic [HEAD_BITS-1:0] head;
  logic        head_load;
  logic        take_queue;
  logic        take_held;

  assign held_word = {held_beat, held_flags, memory_held[held_beat]};
  assign queue_empty = queue_write == queue_read;
  assign head_load = !head_valid || pop;
  assign take_queue = head_load && !queue_empty;
  assign take_held = head_load && queue_empty && held_valid;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
      head_valid <= 1'b0;
    end else begin
      if (held_valid && !take_held) begin
        queue_write <= queue_write + 4'd1;
      end
      if (take_queue) begin
        queue_read <= queue_read + 4'd1;
      end
      if (head_load) begin
        head_valid <= take_queue || take_held;
      end
    end
  end

  // The head has a clock gate too, and its source is chosen by the queue alone, so that the chain source's
  // pop reaches one gate enable rather than all of its data inputs.
  logic head_clk;

  mud_clock_gate u_head_gate (
    .clk      (core_clk),
    .enable   (take_queue || take_held || !core_rst_n),
    .scan_en  (scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= queue_empty ? held_word : queue[queue_read[2:0]];
  end

  for (genvar k = 0; k < 8; k++) begin : g_queue
    logic        entry_clk;
    logic [HEAD_BITS-1:0] entry;

    mud_clock_gate u_gate (
      .clk      (core_clk),
      .enable   ((held_valid && !take_held && queue_write[2:0] == k[2:0]) || !core_rst_n),
      .scan_en  (scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= held_word;
    end

    assign queue[k] = entry;
  end

  assign beat_valid = head_valid;
  assign beat_data = head[63:0];
  assign beat_slot = head[64 +: SLOT_BITS];
  assign beat_sos = head[SLOT_BITS+64];
  assign beat_gap = head[SLOT_BITS+65];
  assign beat_first = head[HEAD_BITS-1 -: 3] == 3'd0;
  assign beat_last = head[HEAD_BITS-1 -: 3] == 3'd7;

  // LOSS BOUNDARY
  // Entries below the write pointer that stood at the overflow are stale. The pointer is taken three cycles
  // after the overflow pulse, when it has crossed even a cycle behind the toggle, and before the next entry
  // can have, since that needs five more link words. The head entry is the read pointer's, or the one before
  // it while beats of that entry are still outstanding.
  logic [1:0] capture_delay;
  logic [7:0] head_entry;
  logic [7:0] stale_entries;    // stale entries still to leave the head, the head entry included
  logic [7:0] boundary_distance;
  logic       head_done;

  assign head_entry = read_pointer - 8'(outstanding > {1'b0, issue_beat});
  assign boundary_distance = write_pointer_core - head_entry;
  assign head_done = pop && beat_last;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      capture_delay <= '0;
      stale_entries <= '0;
      beat_stale <= 1'b0;
    end else begin
      capture_delay <= {capture_delay[0], overflow};
      if (overflow || capture_delay[0]) begin
        beat_stale <= 1'b1;
      end else if (capture_delay[1]) begin
        stale_entries <= boundary_distance - 8'(head_done);
        beat_stale <= boundary_distance != 8'(head_done);
      end else if (head_done && beat_stale) begin
        stale_entries <= stale_entries - 8'd1;
        beat_stale <= stale_entries != 8'd1;
      end
    end
  end

endmodule
