// ----------------------------------------------------------------------
// rxb_write_stage.sv
// Four-entry write staging buffer in front of the banks
// ----------------------------------------------------------------------

module rxb_write_stage
  import rxb_pkg::*;
#(
  parameter int ENTRIES = 4
) (
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 scan_en,

  // New cell
  input  logic                                 push,
  input  logic [SLOT_BITS-1:0]                 push_slot,
  input  logic [DATA_BITS-1:0]                 push_data,

  // Lookup of the next refill slot of each channel
  input  logic [CHANNELS-1:0][SLOT_BITS-1:0]   refill_slot,
  output logic [CHANNELS-1:0]                  refill_hit,
  output logic [CHANNELS-1:0][ENTRIES-1:0]     refill_entry,

  // Entry served to a refill in this cycle
  input  logic [ENTRIES-1:0]                   forward,

  // Banks
  input  logic [1:0]                           bank_busy,
  output logic [1:0]                           bank_write,
  output logic [1:0][SLOT_BITS-2:0]            bank_row,
  output logic [1:0][DATA_BITS-1:0]            bank_data,
  output logic [1:0]                           bank_pending,
  output logic                                 one_free,

  // Data of an entry served in the previous cycle
  input  logic [ENTRIES-1:0]                   read_entry,
  output logic [DATA_BITS-1:0]                 read_data
);

  logic [ENTRIES-1:0]                valid;
  logic [ENTRIES-1:0][SLOT_BITS-1:0] slot;
  logic [ENTRIES-1:0][DATA_BITS-1:0] data;
  logic [ENTRIES-1:0][ENTRIES-1:0]   older;
  logic [ENTRIES-1:0]                allocate;
  logic [ENTRIES-1:0]                leave;
  logic [ENTRIES-1:0]                valid_next;
  logic [$clog2(ENTRIES+1)-1:0]      count_next;
  logic [1:0][ENTRIES-1:0]           oldest;
  logic [1:0][ENTRIES-1:0]           in_bank;

  // ====================================================================
  // Allocation
  // ====================================================================

  // A new cell takes the lowest entry that was free at the start of the
  // cycle. An entry that leaves in this cycle is not reused before the
  // next edge, so that a refill served from it can still read its data.
  always_comb begin
    allocate = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (!valid[e]) begin
        allocate = '0;
        allocate[e] = push;
      end
    end
  end

  // ====================================================================
  // Oldest entry of each bank
  // ====================================================================

  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
      logic [ENTRIES-1:0] blocker;

      for (genvar f = 0; f < ENTRIES; f++) begin : g_other
        assign blocker[f] = in_bank[b][f] && older[f][e];
      end

      assign oldest[b][e] = in_bank[b][e] && (blocker == '0);
    end

    always_comb begin
      bank_row[b]  = '0;
      bank_data[b] = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        bank_row[b]  = bank_row[b] | ({(SLOT_BITS-1){oldest[b][e]}} & slot[e][SLOT_BITS-1:1]);
        bank_data[b] = bank_data[b] | ({DATA_BITS{oldest[b][e]}} & data[e]);
      end
    end

    assign bank_pending[b] = in_bank[b] != '0;
    assign bank_write[b]   = bank_pending[b] && !bank_busy[b];
  end

  // ====================================================================
  // Entry state
  // ====================================================================

  for (genvar e = 0; e < ENTRIES; e++) begin : g_state
    assign leave[e] = (oldest[0][e] && bank_write[0]) || (oldest[1][e] && bank_write[1]) || forward[e];
  end

  assign valid_next = (valid & ~leave) | allocate;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= valid_next;
    end
  end

  // The refill choice needs to know early whether exactly one entry is
  // free, so that flag is registered from the next entry state
  always_comb begin
    count_next = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      count_next = count_next + ($bits(count_next))'(valid_next[e]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      one_free <= 1'b0;
    end else begin
      one_free <= count_next == ($bits(count_next))'(ENTRIES - 1);
    end
  end

  // Valid entries of each bank, kept apart from the slot so that the bank
  // choice does not wait for the slot register and its compare
  always_ff @(posedge clk) begin
    if (rst) begin
      in_bank <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        in_bank[b] <= (in_bank[b] & ~leave) | (allocate & {ENTRIES{push_slot[0] == 1'(b)}});
      end
    end
  end

  // A new entry is younger than every other
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      for (int f = 0; f < ENTRIES; f++) begin
        if (allocate[e]) begin
          older[e][f] <= 1'b0;
        end else if (allocate[f]) begin
          older[e][f] <= (e != f);
        end
      end
    end
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_data
    logic gated_clk;

    rxb_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (allocate[e]),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    logic [SLOT_BITS-1:0] slot_reg;
    logic [DATA_BITS-1:0] data_reg;

    always_ff @(posedge gated_clk) begin
      slot_reg <= push_slot;
      data_reg <= push_data;
    end

    assign slot[e] = slot_reg;
    assign data[e] = data_reg;
  end

  // ====================================================================
  // Lookups
  // ====================================================================

  for (genvar c = 0; c < CHANNELS; c++) begin : g_lookup
    for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
      assign refill_entry[c][e] = valid[e] && (slot[e] == refill_slot[c]);
    end

    assign refill_hit[c] = refill_entry[c] != '0;
  end

  always_comb begin
    read_data = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      read_data = read_data | ({DATA_BITS{read_entry[e]}} & data[e]);
    end
  end

endmodule
