// ----------------------------------------------------------------------
// rxb_pkg.sv
// Shared sizes and cell format
// ----------------------------------------------------------------------

`ifndef RXB_PREFETCH_DEPTH
`define RXB_PREFETCH_DEPTH 3
`endif

package rxb_pkg;

  // Sizes
  localparam int PIPES                  = 4;
  localparam int CHANNELS               = 3;
  localparam int DATA_BITS              = 128;
  localparam int SLOTS                  = 512;
  localparam int SLOT_BITS              = 9;
  localparam int DESC_ENTRIES           = 64;
  localparam int DESC_BITS              = 6;
  localparam int LENGTH_BITS            = 10;
  localparam int PREFETCH_DEPTH_DEFAULT = `RXB_PREFETCH_DEPTH;
  localparam int QUIET_CYCLES           = 16;

  // Configuration defaults
  localparam logic [9:0] REGION_DEFAULT [CHANNELS] = '{10'd192, 10'd192, 10'd128};
  localparam logic [6:0] DESC_DEFAULT   [CHANNELS] = '{7'd24, 7'd24, 7'd16};
  localparam logic [4:0] CREDIT_DEFAULT            = 5'd16;

  // Cell with sideband, as carried from intake to delivery
  typedef struct packed {
    logic                 start;
    logic                 last;
    logic                 error;
    logic [3:0]           empty;
    logic [1:0]           dest;
    logic [1:0]           pass;
    logic [DATA_BITS-1:0] data;
  } cell_t;

  // Descriptor memory word
  typedef struct packed {
    logic                   error;
    logic [3:0]             empty;
    logic [1:0]             channel;
    logic [1:0]             dest;
    logic [LENGTH_BITS-1:0] length;
    logic [SLOT_BITS-1:0]   head;
  } descriptor_t;

endpackage
