// ----------------------------------------------------------------------
// rxb_descriptor_queue.sv
// Eight-entry descriptor write queue
// ----------------------------------------------------------------------

module rxb_descriptor_queue
  import rxb_pkg::*;
#(
  parameter int ENTRIES = 8
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  // Up to two descriptors a cycle, first then second
  input  logic                  push_first,
  input  descriptor_t           first_word,
  input  logic                  push_second,
  input  descriptor_t           second_word,

  // Head, written to the memory when pop is high
  input  logic                  pop,
  output logic                  head_valid,
  output descriptor_t           head_word,
  output logic                  high
);

  localparam int INDEX_BITS = $clog2(ENTRIES);

  descriptor_t [ENTRIES-1:0]         word;
  logic [INDEX_BITS-1:0]             head;
  logic [INDEX_BITS-1:0]             tail;
  logic [INDEX_BITS-1:0]             tail_plus;
  logic [INDEX_BITS:0]               count;

  assign tail_plus = tail + 1'b1;

  // ====================================================================
  // Pointers
  // ====================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      head  <= '0;
      tail  <= '0;
      count <= '0;
    end else begin
      head  <= head + INDEX_BITS'(pop);
      tail  <= tail + INDEX_BITS'(push_first) + INDEX_BITS'(push_second);
      count <= count + (INDEX_BITS+1)'(push_first) + (INDEX_BITS+1)'(push_second) - (INDEX_BITS+1)'(pop);
    end
  end

  // ====================================================================
  // Entries
  // ====================================================================

  // A second descriptor only comes with a first one
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic        take_first;
    logic        take_second;
    logic        gated_clk;
    descriptor_t word_reg;

    assign take_first  = push_first && (tail == INDEX_BITS'(e));
    assign take_second = push_second && (tail_plus == INDEX_BITS'(e));

    rxb_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (take_first || take_second),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      word_reg <= take_first ? first_word : second_word;
    end

    assign word[e] = word_reg;
  end

  assign head_valid   = count != '0;
  assign head_word    = word[head];
  assign high         = count > (INDEX_BITS+1)'(ENTRIES / 2);

endmodule
