// ----------------------------------------------------------------------
// rxb_crossbar.sv
// Registered 4x4 cell crossbar with sideband
// ----------------------------------------------------------------------

module rxb_crossbar
  import rxb_pkg::*;
(
  // Index p is pipe p and output p, which share a clock and a reset
  input  logic [PIPES-1:0]     clk,
  input  logic [PIPES-1:0]     rst,
  input  logic                 scan_en,

  // Heads of the prefetches and the pops of this cycle
  /* verilator lint_off UNUSEDSIGNAL */
  input  cell_t                head_cell    [PIPES][CHANNELS],
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [CHANNELS-1:0]  pop          [PIPES],

  // Moves from the allocator
  input  logic [PIPES-1:0]     move_valid,
  input  logic [PIPES-1:0]     move_close,
  input  logic [PIPES-1:0]     move_source  [PIPES],
  input  logic [CHANNELS-1:0]  move_channel [PIPES],

  // Delivery pins
  output logic [PIPES-1:0]     out_valid,
  output logic [PIPES-1:0]     out_start,
  output logic [PIPES-1:0]     out_last,
  output logic [PIPES-1:0]     out_error,
  output logic [3:0]           out_empty    [PIPES],
  output logic [1:0]           out_pass     [PIPES],
  output logic [DATA_BITS-1:0] out_data     [PIPES]
);

  // ====================================================================
  // Input stage
  // ====================================================================

  // Each pipe pops at most one channel a cycle, so the pop selects the
  // cell that leaves the pipe before the buses cross the die. Only four
  // buses then run to the outputs instead of twelve.
  cell_t sent [PIPES];

  always_comb begin
    for (int p = 0; p < PIPES; p++) begin
      sent[p] = '0;
      for (int c = 0; c < CHANNELS; c++) begin
        if (pop[p][c]) begin
          sent[p] = sent[p] | head_cell[p][c];
        end
      end
    end
  end

  // ====================================================================
  // Output stage
  // ====================================================================

  for (genvar q = 0; q < PIPES; q++) begin : g_output
    cell_t      selected;
    logic [1:0] channel;
    logic       load;
    logic       gated_clk;

    always_comb begin
      selected = '0;
      for (int p = 0; p < PIPES; p++) begin
        if (move_source[q][p]) begin
          selected = selected | sent[p];
        end
      end
    end

    always_comb begin
      channel = 2'd0;
      if (move_channel[q][1]) begin
        channel = 2'd1;
      end
      if (move_channel[q][2]) begin
        channel = 2'd2;
      end
    end

    // Reset also opens the gate, so that the sideband clears
    assign load = move_valid[q] || rst[q];

    rxb_clock_gate u_clock_gate (
      .clk       (clk[q]),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    logic                 valid_reg;
    logic                 start_reg;
    logic                 last_reg;
    logic                 error_reg;
    logic [3:0]           empty_reg;
    logic [1:0]           pass_reg;
    logic [DATA_BITS-1:0] data_reg;

    always_ff @(posedge clk[q]) begin
      if (rst[q]) begin
        valid_reg <= 1'b0;
      end else begin
        valid_reg <= move_valid[q];
      end
    end

    // A closing cell carries end and error, with zero data and empty
    always_ff @(posedge gated_clk) begin
      if (rst[q]) begin
        start_reg <= 1'b0;
        last_reg  <= 1'b0;
        error_reg <= 1'b0;
        empty_reg <= '0;
        pass_reg  <= '0;
      end else if (move_close[q]) begin
        start_reg <= 1'b0;
        last_reg  <= 1'b1;
        error_reg <= 1'b1;
        empty_reg <= '0;
        pass_reg  <= channel;
      end else begin
        start_reg <= selected.start;
        last_reg  <= selected.last;
        error_reg <= selected.error;
        empty_reg <= selected.last ? selected.empty : 4'd0;
        pass_reg  <= channel;
      end
    end

    always_ff @(posedge gated_clk) begin
      if (move_close[q]) begin
        data_reg <= '0;
      end else begin
        data_reg <= selected.data;
      end
    end

    assign out_valid[q] = valid_reg;
    assign out_start[q] = start_reg;
    assign out_last[q]  = last_reg;
    assign out_error[q] = error_reg;
    assign out_empty[q] = empty_reg;
    assign out_pass[q]  = pass_reg;
    assign out_data[q]  = data_reg;
  end

endmodule
