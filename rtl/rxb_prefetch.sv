// ----------------------------------------------------------------------
// rxb_prefetch.sv
// Head prefetch of one channel
// ----------------------------------------------------------------------

module rxb_prefetch
  import rxb_pkg::*;
#(
  parameter int         DEPTH   = PREFETCH_DEPTH_DEFAULT,
  parameter logic [1:0] CHANNEL = 2'd0
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  // New cell, written behind the last valid entry
  input  logic                  load,
  input  cell_t                 load_cell,
  input  logic                  load_slot,

  // Head
  input  logic                  pop,
  output logic [DEPTH-1:0]      valid,
  output cell_t [DEPTH-1:0]     cells,
  output logic                  head_slot
);

  logic [DEPTH-1:0] valid_reg;
  logic [DEPTH-1:0] slot;
  logic [DEPTH-1:0] enable;
  logic [DEPTH-1:0] valid_next;

  // ====================================================================
  // Entry selection
  // ====================================================================

  // Entries stay contiguous from 0. A pop shifts every entry down by one,
  // and the new cell lands behind the last entry that remains. Pop comes
  // late from the switch side, so each enable is formed for both of its
  // values and pop picks one at the end. An entry with a valid entry above
  // it is clocked only by a pop, so its data select needs no pop.
  for (genvar k = 0; k < DEPTH; k++) begin : g_select
    logic below_valid;
    logic above_valid;
    logic enable_pop;
    logic enable_hold;

    if (k == 0) begin : g_bottom
      assign below_valid = 1'b1;
    end else begin : g_upper
      assign below_valid = valid_reg[k-1];
    end

    if (k == DEPTH - 1) begin : g_top
      assign above_valid = 1'b0;
    end else begin : g_lower
      assign above_valid = valid_reg[k+1];
    end

    assign enable_pop    = above_valid || (load && valid_reg[k]);
    assign enable_hold   = load && !valid_reg[k] && below_valid;
    assign enable[k]     = pop ? enable_pop : enable_hold;
    assign valid_next[k] = pop ? enable_pop : (valid_reg[k] || enable_hold);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_reg <= '0;
    end else begin
      valid_reg <= valid_next;
    end
  end

  // ====================================================================
  // Entries
  // ====================================================================

  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic  gated_clk;
    // The pass field of the new cell is not stored
    /* verilator lint_off UNUSEDSIGNAL */
    cell_t entry_next;
    /* verilator lint_on UNUSEDSIGNAL */
    logic  slot_next;
    logic                 slot_reg;
    logic                 start_reg;
    logic                 last_reg;
    logic                 error_reg;
    logic [3:0]           empty_reg;
    logic [1:0]           dest_reg;
    logic [DATA_BITS-1:0] data_reg;

    rxb_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (enable[k]),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    if (k == DEPTH - 1) begin : g_top
      assign entry_next = load_cell;
      assign slot_next  = load_slot;
    end else begin : g_lower
      assign entry_next = valid_reg[k+1] ? cells[k+1] : load_cell;
      assign slot_next  = valid_reg[k+1] ? slot[k+1] : load_slot;
    end

    // The pass field is the channel itself and needs no storage
    always_ff @(posedge gated_clk) begin
      start_reg   <= entry_next.start;
      last_reg    <= entry_next.last;
      error_reg   <= entry_next.error;
      empty_reg   <= entry_next.empty;
      dest_reg    <= entry_next.dest;
      data_reg    <= entry_next.data;
      slot_reg    <= slot_next;
    end

    assign slot[k]        = slot_reg;
    assign cells[k].start = start_reg;
    assign cells[k].last  = last_reg;
    assign cells[k].error = error_reg;
    assign cells[k].empty = empty_reg;
    assign cells[k].dest  = dest_reg;
    assign cells[k].pass  = CHANNEL;
    assign cells[k].data  = data_reg;
  end

  assign valid     = valid_reg;
  assign head_slot = slot[0];

endmodule
