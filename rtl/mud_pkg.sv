// Shared sizes and codes of the detector.
package mud_pkg;

  // SIZING
  // The lane count is set at elaboration by the define MUD_LANES: 6 for the release, 10 for the 100 MHz
  // derivative.
`ifdef MUD_LANES
  localparam int LANES = `MUD_LANES;                  // complex MAC lanes per node
`else
  localparam int LANES = 6;                           // complex MAC lanes per node
`endif
  localparam int OPS = 128;                           // complex MACs per subcarrier
  localparam int WINDOW = (OPS + LANES - 1) / LANES;  // cycles per subcarrier window
  localparam int USERS = 8;
  localparam int ANTENNAS = 8;
  localparam int LOCAL_DEPTH = 4;                     // local estimate FIFO, in subcarriers
  localparam int SLOT_BITS = 8;                       // slot number, counted modulo 256

  // COEFFICIENT ENTRY
  localparam int PAIRS = 137;
  localparam int ENTRY_WORDS = 44;
  localparam int ENTRY_BITS = ENTRY_WORDS * 64;
  localparam int H_BASE = 0;
  localparam int G_BASE = 1536;
  localparam int W_BASE = 2688;
  localparam int STORE_MACROS = 24;

  // CHAIN BEAT KINDS
  localparam logic [1:0] KIND_DATA = 2'd0;
  localparam logic [1:0] KIND_SOS = 2'd1;
  localparam logic [1:0] KIND_CONFIG = 2'd2;
  localparam logic [1:0] KIND_VOID = 2'd3;

  // CONFIGURATION BEAT TYPES
  localparam logic [1:0] CFG_NODE = 2'd0;
  localparam logic [1:0] CFG_MARKER = 2'd1;

endpackage
