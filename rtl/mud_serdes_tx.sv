// SerDes transmit FIFO: chain beats in the core clock, 128-bit words out in the link transmit clock.
module mud_serdes_tx
  import mud_pkg::*;
(
  // CORE SIDE
  input  logic         core_clk,
  input  logic         core_rst_n,     // core and link_tx resets together
  input  logic         scan_en,
  input  logic         beat_valid,
  input  logic [63:0]  beat_data,
  input  logic [2:0]   beat_index,
  input  logic         beat_sos,
  input  logic [SLOT_BITS-1:0] beat_slot,
  output logic         overflow,       // one cycle per subcarrier dropped for lack of room

  // LINK SIDE
  input  logic         link_clk,
  input  logic         link_rst_n,     // link_tx and core resets together
  output logic         serdes_valid,
  output logic         serdes_sop,
  output logic         serdes_sos,
  output logic [127:0] serdes_data
);

  localparam int DEPTH = 16;

  function automatic logic [4:0] to_gray(input logic [4:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [4:0] from_gray(input logic [4:0] gray);
    logic [4:0] value;
    value[4] = gray[4];
    for (int i = 3; i >= 0; i--) begin
      value[i] = value[i+1] ^ gray[i];
    end
    return value;
  endfunction

  // STORAGE
  // Written in the core clock and read in the link clock only behind the synchronized write pointer.
  logic [129:0] storage [DEPTH];    // {sos, sop, data}

  // ---------------------------------------------------------------- CORE SIDE

  // READ POINTER FROM THE LINK SIDE
  logic [4:0] read_gray;
  logic [4:0] read_gray_core;
  logic [4:0] read_pointer_core;

  mud_sync #(
    .WIDTH(5)
  ) u_read_gray_sync (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .async_in(read_gray),
    .sync_out(read_gray_core)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      read_pointer_core <= '0;
    end else begin
      read_pointer_core <= from_gray(read_gray_core);
    end
  end

  // ROOM CHECK
  // A subcarrier is taken only if all its words fit, header included, so the link carries whole subcarriers.
  // The fill count is one cycle old, so it is taken as one word fuller than it was.
  logic [4:0] write_pointer;
  logic [4:0] used;
  logic       room;
  logic       start;
  logic       discard;       // dropping subcarriers until the next slot start
  logic       taking;        // the current subcarrier is being written
  logic       accept;
  logic [63:0] low_half;

  assign room = beat_sos ? (used <= 5'(DEPTH - 6)) : (used <= 5'(DEPTH - 5));
  assign start = beat_valid && beat_index == 3'd0;
  assign accept = start && room && (!discard || beat_sos);

  // WRITE CONTROL
  logic         write;
  logic [129:0] write_word;

  assign write = (accept && beat_sos) || (beat_valid && taking && beat_index[0]);
  assign write_word = beat_index[0] ? {1'b0, beat_index == 3'd1, beat_data, low_half} : {1'b1, 1'b0, 120'd0, beat_slot};

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      write_pointer <= '0;
      used <= '0;
      discard <= 1'b1;
      taking <= 1'b0;
      overflow <= 1'b0;
    end else begin
      used <= write_pointer - read_pointer_core;
      overflow <= start && !room && !discard;
      if (start) begin
        taking <= accept;
        if (accept) begin
          discard <= 1'b0;
        end else if (!room) begin
          discard <= 1'b1;
        end
      end
      if (write) begin
        write_pointer <= write_pointer + 5'd1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (beat_valid && !beat_index[0]) begin
      low_half <= beat_data;
    end
  end

  // WRITE REGISTER
  // The storage is written one cycle after the word is formed, at the same edge that publishes the pointer.
  logic         stored_write;
  logic [3:0]   stored_address;
  logic [129:0] stored_word;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      stored_write <= 1'b0;
    end else begin
      stored_write <= write;
    end
  end

  always_ff @(posedge core_clk) begin
    stored_address <= write_pointer[3:0];
    stored_word <= write_word;
  end

  // Each storage word has its own clock gate in place of a hold mux; the enables are forced on in reset.
  for (genvar k = 0; k < DEPTH; k++) begin : g_storage
    logic         word_clk;
    logic [129:0] word;

    mud_clock_gate u_gate (
      .clk      (core_clk),
      .enable   ((stored_write && stored_address == k[3:0]) || !core_rst_n),
      .scan_en  (scan_en),
      .gated_clk(word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= stored_word;
    end

    assign storage[k] = word;
  end

  // PUBLISHED WRITE POINTER
  logic [4:0] write_gray;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      write_gray <= '0;
    end else begin
      write_gray <= to_gray(write_pointer);
    end
  end

  // ---------------------------------------------------------------- LINK SIDE

  // WRITE POINTER FROM THE CORE SIDE
  logic [4:0] write_gray_link;
  logic [4:0] write_pointer_link;

  mud_sync #(
    .WIDTH(5)
  ) u_write_gray_sync (
    .clk     (link_clk),
    .rst_n   (link_rst_n),
    .async_in(write_gray),
    .sync_out(write_gray_link)
  );

  always_ff @(posedge link_clk) begin
    if (!link_rst_n) begin
      write_pointer_link <= '0;
    end else begin
      write_pointer_link <= from_gray(write_gray_link);
    end
  end

  // READ AND OUTPUT REGISTER
  logic [4:0]   read_pointer;
  logic         available;
  logic [129:0] read_word;

  assign available = write_pointer_link != read_pointer;
  assign read_word = storage[read_pointer[3:0]];

  always_ff @(posedge link_clk) begin
    if (!link_rst_n) begin
      read_pointer <= '0;
      serdes_valid <= 1'b0;
    end else begin
      serdes_valid <= available;
      if (available) begin
        read_pointer <= read_pointer + 5'd1;
      end
    end
  end

  always_ff @(posedge link_clk) begin
    if (available) begin
      serdes_data <= read_word[127:0];
    end
  end

  always_ff @(posedge link_clk) begin
    if (!link_rst_n) begin
      serdes_sop <= 1'b0;
      serdes_sos <= 1'b0;
    end else if (available) begin
      serdes_sop <= read_word[128];
      serdes_sos <= read_word[129];
    end
  end

  always_ff @(posedge link_clk) begin
    if (!link_rst_n) begin
      read_gray <= '0;
    end else begin
      read_gray <= to_gray(read_pointer);
    end
  end

endmodule
