// ----------------------------------------------------------------------
// rxb_descriptor_queue.sv
// Eight-entry descriptor write queue
// ----------------------------------------------------------------------

module rxb_descriptor_queue
  import rxb_pkg::*;
#(
  parameter int ENTRIES = 8
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,

  // Per channel, the closing packet first, then a one-cell packet
  input  logic [CHANNELS-1:0]           push_open,
  input  descriptor_t [CHANNELS-1:0]    open_word,
  input  logic [CHANNELS-1:0]           push_single,
  input  descriptor_t [CHANNELS-1:0]    single_word,

  // Head, written to the memory when pop is high
  input  logic                          pop,
  output logic                          head_valid,
  output descriptor_t                   head_word,
  output logic                          high
);

  localparam int INDEX_BITS = $clog2(ENTRIES);

  descriptor_t [ENTRIES-1:0]         word;
  logic [INDEX_BITS-1:0]             head;
  logic [ENTRIES-1:0]                tail;
  logic [INDEX_BITS:0]               count;
  logic                              push_first;
  logic                              push_second;

  // Only one channel pushes in a cycle
  assign push_first  = (push_open | push_single) != '0;
  assign push_second = (push_open & push_single) != '0;

  // ====================================================================
  // Pointers
  // ====================================================================

  // The count after the pop is formed for each number of pushes, which
  // the late push flags pick
  logic [INDEX_BITS:0]               count_none;
  logic [INDEX_BITS:0]               count_one;
  logic [INDEX_BITS:0]               count_two;

  assign count_none = count - (INDEX_BITS+1)'(pop);
  assign count_one  = count_none + 1'b1;
  assign count_two  = count_none + (INDEX_BITS+1)'(2);

  always_ff @(posedge clk) begin
    if (rst) begin
      head  <= '0;
      count <= '0;
    end else begin
      head  <= head + INDEX_BITS'(pop);
      count <= push_second ? count_two : (push_first ? count_one : count_none);
    end
  end

  // The tail is one-hot, so that the late push flags meet no compare
  always_ff @(posedge clk) begin
    if (rst) begin
      tail <= ENTRIES'(1);
    end else if (push_second) begin
      tail <= {tail[ENTRIES-3:0], tail[ENTRIES-1:ENTRIES-2]};
    end else if (push_first) begin
      tail <= {tail[ENTRIES-2:0], tail[ENTRIES-1]};
    end
  end

  // ====================================================================
  // Entries
  // ====================================================================

  // The late push flags select among words formed early, so that they
  // pass through one AND-OR level only
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic                at_tail;
    logic                at_tail_plus;
    logic [CHANNELS-1:0] take_open;
    logic [CHANNELS-1:0] take_single;
    logic                gated_clk;
    descriptor_t         word_next;
    descriptor_t         word_reg;

    assign at_tail      = tail[e];
    assign at_tail_plus = tail[(e + ENTRIES - 1) % ENTRIES];

    for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
      assign take_open[c]   = push_open[c] && at_tail;
      assign take_single[c] = push_single[c] && (push_open[c] ? at_tail_plus : at_tail);
    end

    always_comb begin
      word_next = '0;
      for (int c = 0; c < CHANNELS; c++) begin
        word_next = word_next | ({$bits(descriptor_t){take_open[c]}} & open_word[c])
                              | ({$bits(descriptor_t){take_single[c]}} & single_word[c]);
      end
    end

    rxb_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    ((take_open | take_single) != '0),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      word_reg <= word_next;
    end

    assign word[e] = word_reg;
  end

  assign head_valid   = count != '0;
  assign head_word    = word[head];
  assign high         = count > (INDEX_BITS+1)'(ENTRIES / 2);

endmodule
