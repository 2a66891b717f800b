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

  // Per channel, the closing packet first, then a one-cell packet. Each
  // push flag comes for both outcomes of the late refill choice, and
  // choice picks one for each channel.
  input  logic [1:0][CHANNELS-1:0]      push_open,
  input  descriptor_t [CHANNELS-1:0]    open_word,
  input  logic [1:0][CHANNELS-1:0]      push_single,
  input  descriptor_t [CHANNELS-1:0]    single_word,
  input  logic [CHANNELS-1:0]           choice,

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
  logic [CHANNELS-1:0]               push_open_chosen;
  logic [CHANNELS-1:0]               push_single_chosen;
  logic [CHANNELS-1:0]               pushing;
  (* keep *) logic                   pick;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_chosen
    assign push_open_chosen[c]   = choice[c] ? push_open[1][c] : push_open[0][c];
    assign push_single_chosen[c] = choice[c] ? push_single[1][c] : push_single[0][c];
  end

  // Only one channel pushes in a cycle, in either outcome, so the choice
  // of that channel alone settles the number of pushes
  assign pushing = push_open[0] | push_open[1] | push_single[0] | push_single[1];
  assign pick    = (choice & pushing) != '0;

  // ====================================================================
  // Pointers
  // ====================================================================

  // Count and tail are formed for both outcomes of the choice, and for
  // each number of pushes within an outcome, so that the late choice
  // meets one AND-OR and the last mux only. The pick and both outcomes
  // are kept as nets: without that, synthesis merged them and left eight
  // gates behind the choice (815 ps into count[2] at SS before placement,
  // 759 ps with the nets kept).
  logic [INDEX_BITS:0]               count_none;
  logic [INDEX_BITS:0]               count_one;
  logic [INDEX_BITS:0]               count_two;
  (* keep *) logic [INDEX_BITS:0]    count_after [2];
  (* keep *) logic [ENTRIES-1:0]     tail_after  [2];

  assign count_none = count - (INDEX_BITS+1)'(pop);
  assign count_one  = count_none + 1'b1;
  assign count_two  = count_none + (INDEX_BITS+1)'(2);

  for (genvar s = 0; s < 2; s++) begin : g_outcome
    logic push_first;
    logic push_second;

    assign push_first  = (push_open[s] | push_single[s]) != '0;
    assign push_second = (push_open[s] & push_single[s]) != '0;

    // Written as AND-OR: in mux form, synthesis rebuilt these selects
    // into a deeper path behind the late choice. The tail is one-hot, so
    // that the push flags meet no compare.
    assign count_after[s] = ({(INDEX_BITS+1){push_second}} & count_two)
                          | ({(INDEX_BITS+1){push_first && !push_second}} & count_one)
                          | ({(INDEX_BITS+1){!push_first}} & count_none);
    assign tail_after[s]  = ({ENTRIES{push_second}} & {tail[ENTRIES-3:0], tail[ENTRIES-1:ENTRIES-2]})
                          | ({ENTRIES{push_first && !push_second}} & {tail[ENTRIES-2:0], tail[ENTRIES-1]})
                          | ({ENTRIES{!push_first}} & tail);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head  <= '0;
      count <= '0;
      tail  <= ENTRIES'(1);
    end else begin
      head  <= head + INDEX_BITS'(pop);
      count <= ({(INDEX_BITS+1){pick}} & count_after[1]) | ({(INDEX_BITS+1){!pick}} & count_after[0]);
      tail  <= ({ENTRIES{pick}} & tail_after[1]) | ({ENTRIES{!pick}} & tail_after[0]);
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
      assign take_open[c]   = push_open_chosen[c] && at_tail;
      assign take_single[c] = push_single_chosen[c] && (push_open_chosen[c] ? at_tail_plus : at_tail);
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
