// ----------------------------------------------------------------------
// rxb_allocator.sv
// Packet grants and cell moves, escape channel first
// ----------------------------------------------------------------------

module rxb_allocator
  import rxb_pkg::*;
#(
  parameter int PREFETCH_DEPTH = PREFETCH_DEPTH_DEFAULT
) (
  // Index p is pipe p and output p, which share a clock and a reset
  input  logic [PIPES-1:0]          clk,
  input  logic [PIPES-1:0]          rst,
  // Each reset one cycle ahead, registered here on every clock
  input  logic [PIPES-1:0]          rst_next,
  input  logic [PIPES-1:0]          output_live,
  input  logic [CHANNELS-1:0]       credit_ready [PIPES],

  // Head prefetch of every pipe, and the refill landing in it this cycle
  input  logic [PREFETCH_DEPTH-1:0] pf_valid     [PIPES][CHANNELS],
  /* verilator lint_off UNUSEDSIGNAL */
  input  cell_t                     pf_cell      [PIPES][CHANNELS][PREFETCH_DEPTH],
  input  cell_t                     landing_cell [PIPES],
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [CHANNELS-1:0]       landing      [PIPES],
  // Order of each pair of channel heads, one bit for each pop outcome
  input  logic [2:0][2:0]           arrival_order [PIPES],
  output logic [CHANNELS-1:0]       pop          [PIPES],

  // Move of each output, executed in the following cycle
  output logic [PIPES-1:0]          move_valid,
  output logic [PIPES-1:0]          move_close,
  output logic [PIPES-1:0]          move_source  [PIPES],
  output logic [CHANNELS-1:0]       move_channel [PIPES]
);

  // ====================================================================
  // State
  // ====================================================================

  // Packet owned by each output and channel, and the packet granted next
  logic                   owner_valid    [PIPES][CHANNELS];
  logic [PIPES-1:0]       owner_source   [PIPES][CHANNELS];
  logic                   owner_started  [PIPES][CHANNELS];
  logic                   owner_closing  [PIPES][CHANNELS];
  logic [PIPES-1:0]       engaged        [PIPES][CHANNELS];
  logic                   next_valid     [PIPES][CHANNELS];
  logic [PIPES-1:0]       next_source    [PIPES][CHANNELS];
  logic [PIPES-1:0]       grant_priority [PIPES][CHANNELS];
  logic [PIPES-1:0]       prefer_second;

  // Input side
  logic [CHANNELS-1:0]    pop_reg        [PIPES];
  logic [CHANNELS-1:0]    discard        [PIPES];

  // ====================================================================
  // Resets of the other pipes
  // ====================================================================

  // Each pipe keeps its own copy of every reset, taken from the
  // synchroniser's stage one cycle ahead, so that the copy equals rst in
  // every cycle. An output reads its sources' resets, and an input its
  // outputs' resets, from the copy on its own clock; one register a
  // domain would otherwise fan out across the block. seen_rst[k][j] is
  // reset j as seen on clock k.
  logic [PIPES-1:0]       seen_rst       [PIPES];

  for (genvar k = 0; k < PIPES; k++) begin : g_reset_copy
    logic [PIPES-1:0] copy_reg;

    always_ff @(posedge clk[k]) begin
      copy_reg <= rst_next;
    end

    assign seen_rst[k] = copy_reg;
  end

  // ====================================================================
  // Effective heads
  // ====================================================================

  // The decisions of this cycle act on the prefetch as it stands after the
  // next edge. The pop under way removes entry 0, and a refill landing now
  // is written behind the last entry that stays, so it is the head when no
  // entry stays. Both views come from registers, and the pop picks one.
  logic                   head_usable    [PIPES][CHANNELS];
  logic                   head_start     [PIPES][CHANNELS];
  logic                   head_last      [PIPES][CHANNELS];
  logic [1:0]             head_dest      [PIPES][CHANNELS];
  logic [PIPES-1:0]       startable      [PIPES][CHANNELS];
  logic [1:0]             view_usable    [PIPES][CHANNELS];
  logic [1:0]             view_start     [PIPES][CHANNELS];
  logic [1:0]             view_last      [PIPES][CHANNELS];
  logic [1:0]             view_dest      [PIPES][CHANNELS][2];

  always_comb begin
    for (int p = 0; p < PIPES; p++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        for (int k = 0; k < 2; k++) begin
          view_usable[p][c][k] = pf_valid[p][c][k] || landing[p][c];
          view_start[p][c][k]  = pf_valid[p][c][k] ? pf_cell[p][c][k].start : landing_cell[p].start;
          view_last[p][c][k]   = pf_valid[p][c][k] ? pf_cell[p][c][k].last : landing_cell[p].last;
          view_dest[p][c][k]   = pf_valid[p][c][k] ? pf_cell[p][c][k].dest : landing_cell[p].dest;
        end

        head_usable[p][c] = view_usable[p][c][pop_reg[p][c]];
        head_start[p][c]  = view_start[p][c][pop_reg[p][c]];
        head_last[p][c]   = view_last[p][c][pop_reg[p][c]];
        head_dest[p][c]   = view_dest[p][c][pop_reg[p][c]];

        // Start cell waiting for output q
        for (int q = 0; q < PIPES; q++) begin
          startable[p][c][q] = head_usable[p][c] && head_start[p][c] && (head_dest[p][c] == 2'(q));
        end
      end
    end
  end

  // ====================================================================
  // Owners seen from the inputs
  // ====================================================================

  // Each input has at most one packet per channel open on the outputs, so
  // these views need no arbitration and depend on registers alone.
  logic [PIPES-1:0]       owned_by       [PIPES][CHANNELS];
  logic                   bound          [PIPES][CHANNELS];
  logic                   lane_favoured  [PIPES][CHANNELS];

  always_comb begin
    for (int p = 0; p < PIPES; p++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        bound[p][c]         = 1'b0;
        lane_favoured[p][c] = 1'b0;
        for (int q = 0; q < PIPES; q++) begin
          owned_by[p][c][q] = owner_valid[q][c] && owner_source[q][c][p];
          if (owned_by[p][c][q] || (next_valid[q][c] && next_source[q][c][p])) begin
            bound[p][c] = 1'b1;
          end
          if (owned_by[p][c][q]) begin
            lane_favoured[p][c] = (c == 2) || (prefer_second[q] == (c == 1));
          end
        end
      end
    end
  end

  // ====================================================================
  // Candidates
  // ====================================================================

  // A packet that has not started moves only from a start cell for its
  // output
  logic [CHANNELS-1:0]    can_send       [PIPES];
  logic [CHANNELS-1:0]    close          [PIPES];
  logic [CHANNELS-1:0]    follow         [PIPES];
  logic [CHANNELS-1:0]    wanted         [PIPES];
  logic [PIPES-1:0]       edge_ready     [PIPES][CHANNELS];

  // No move or grant is decided in the cycle before the output's reset,
  // because its move register would be cleared with the cell already
  // taken from the source.
  always_comb begin
    for (int q = 0; q < PIPES; q++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        can_send[q][c] = output_live[q] && credit_ready[q][c] && !rst_next[q];
        close[q][c]    = owner_valid[q][c] && owner_closing[q][c] && can_send[q][c];
      end
    end

    // Edge from input p to output q on channel c
    for (int q = 0; q < PIPES; q++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        wanted[q][c] = close[q][c];
        for (int p = 0; p < PIPES; p++) begin
          logic ready_now;
          logic ready_after_pop;

          ready_now       = view_usable[p][c][0] && (owner_started[q][c] || (view_start[p][c][0] && (view_dest[p][c][0] == 2'(q))));
          ready_after_pop = view_usable[p][c][1] && (owner_started[q][c] || (view_start[p][c][1] && (view_dest[p][c][1] == 2'(q))));
          edge_ready[q][c][p] = engaged[q][c][p] && can_send[q][c] && !seen_rst[q][p] && (pop_reg[p][c] ? ready_after_pop : ready_now);
          if (edge_ready[q][c][p]) begin
            wanted[q][c] = 1'b1;
          end
        end
      end
    end

    for (int p = 0; p < PIPES; p++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        follow[p][c] = 1'b0;
        for (int q = 0; q < PIPES; q++) begin
          if (edge_ready[q][c][p]) begin
            follow[p][c] = 1'b1;
          end
        end
      end
    end
  end

  // ====================================================================
  // Moves
  // ====================================================================

  // Every move is ranked once, the same way at its input and at its output,
  // so both sides decide in parallel. A move goes when no candidate of a
  // higher rank shares its input or its output.
  //
  // The moves of one input to one output form a group, ranked at its
  // highest channel, and go in arrival order within it. Between groups,
  // channel 2 ranks first, then the channel that the output favours, then
  // channel 1 before channel 0. No two groups at one input or one output
  // share a rank, so the ranks form one order over all moves and the
  // highest candidate always goes.
  logic [CHANNELS-1:0]    older          [PIPES][CHANNELS];
  logic [CHANNELS-1:0][CHANNELS-1:0] input_over  [PIPES];
  logic [CHANNELS-1:0][CHANNELS-1:0] output_over [PIPES];
  logic [CHANNELS-1:0]    input_block    [PIPES];
  logic [CHANNELS-1:0]    output_block   [PIPES];
  logic [CHANNELS-1:0]    take           [PIPES];
  logic [CHANNELS-1:0]    moved          [PIPES];
  logic [PIPES-1:0]       move_from      [PIPES];

  // Rank of channel a over channel b, from the channels grouped with each
  // other and their arrival order
  function automatic logic [CHANNELS-1:0][CHANNELS-1:0] move_over(input logic [CHANNELS-1:0][CHANNELS-1:0] paired,
                                                                  input logic [CHANNELS-1:0][CHANNELS-1:0] first,
                                                                  input logic                              zero_first);
    move_over = '0;
    for (int c = 0; c < 2; c++) begin
      move_over[2][c] = !paired[2][c] || first[2][c];
      move_over[c][2] = paired[2][c] && first[c][2];
    end
    move_over[0][1] = paired[0][1] ? first[0][1] : (paired[0][2] || (!paired[1][2] && zero_first));
    move_over[1][0] = paired[0][1] ? first[1][0] : (!paired[0][2] && (paired[1][2] || !zero_first));
  endfunction

  // Channels with a candidate of a higher rank
  function automatic logic [CHANNELS-1:0] outranked(input logic [CHANNELS-1:0]               candidate,
                                                    input logic [CHANNELS-1:0][CHANNELS-1:0] over);
    outranked = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      for (int b = 0; b < CHANNELS; b++) begin
        if (b != c && candidate[b] && over[b][c]) begin
          outranked[c] = 1'b1;
        end
      end
    end
  endfunction

  always_comb begin
    // Arrival order of the heads after the next edge
    for (int p = 0; p < PIPES; p++) begin
      for (int pair = 0; pair < 3; pair++) begin
        logic [1:0] low;
        logic [1:0] high;
        logic       low_first;

        low  = (pair == 2) ? 2'd1 : 2'd0;
        high = (pair == 0) ? 2'd1 : 2'd2;
        if (pop_reg[p][low]) begin
          low_first = arrival_order[p][pair][1];
        end else if (pop_reg[p][high]) begin
          low_first = arrival_order[p][pair][2];
        end else begin
          low_first = arrival_order[p][pair][0];
        end
        older[p][low][high] = low_first;
        older[p][high][low] = !low_first;
      end
      for (int c = 0; c < CHANNELS; c++) begin
        older[p][c][c] = 1'b0;
      end
    end

    for (int p = 0; p < PIPES; p++) begin
      logic [CHANNELS-1:0][CHANNELS-1:0] paired;

      for (int a = 0; a < CHANNELS; a++) begin
        for (int b = 0; b < CHANNELS; b++) begin
          paired[a][b] = 1'b0;
          for (int q = 0; q < PIPES; q++) begin
            if (engaged[q][a][p] && engaged[q][b][p]) begin
              paired[a][b] = 1'b1;
            end
          end
        end
      end
      input_over[p] = move_over(paired, {older[p][2], older[p][1], older[p][0]}, lane_favoured[p][0] && !lane_favoured[p][1]);
    end

    for (int q = 0; q < PIPES; q++) begin
      logic [CHANNELS-1:0][CHANNELS-1:0] paired;
      logic [CHANNELS-1:0][CHANNELS-1:0] first;

      for (int a = 0; a < CHANNELS; a++) begin
        for (int b = 0; b < CHANNELS; b++) begin
          paired[a][b] = 1'b0;
          first[a][b]  = 1'b0;
          for (int p = 0; p < PIPES; p++) begin
            if (engaged[q][a][p] && engaged[q][b][p]) begin
              paired[a][b] = 1'b1;
              first[a][b]  = older[p][a][b];
            end
          end
        end
      end
      output_over[q] = move_over(paired, first, !prefer_second[q]);
    end

    for (int k = 0; k < PIPES; k++) begin
      input_block[k]  = outranked(follow[k], input_over[k]);
      output_block[k] = outranked(wanted[k], output_over[k]);
    end

    for (int p = 0; p < PIPES; p++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        take[p][c] = 1'b0;
        for (int q = 0; q < PIPES; q++) begin
          if (edge_ready[q][c][p] && !output_block[q][c]) begin
            take[p][c] = !input_block[p][c];
          end
        end
      end
    end

    for (int q = 0; q < PIPES; q++) begin
      move_from[q] = '0;
      for (int c = 0; c < CHANNELS; c++) begin
        moved[q][c] = close[q][c] && !output_block[q][c];
        for (int p = 0; p < PIPES; p++) begin
          if (edge_ready[q][c][p] && !input_block[p][c] && !output_block[q][c]) begin
            moved[q][c]     = 1'b1;
            move_from[q][p] = 1'b1;
          end
        end
      end
    end
  end

  // Discards use cycles in which the input has no candidate
  logic [CHANNELS-1:0]    drop           [PIPES];
  logic [CHANNELS-1:0]    pop_next       [PIPES];

  always_comb begin
    for (int p = 0; p < PIPES; p++) begin
      logic [CHANNELS-1:0] drop_request;
      logic                idle;

      // A start cell belongs to a later packet and is never dropped
      for (int c = 0; c < CHANNELS; c++) begin
        drop_request[c] = discard[p][c] && head_usable[p][c] && !head_start[p][c] && !rst[p];
      end
      idle       = (follow[p] == '0);
      drop[p][2] = idle && drop_request[2];
      drop[p][1] = idle && drop_request[1] && !drop_request[2];
      drop[p][0] = idle && drop_request[0] && !drop_request[2] && !drop_request[1];

      pop_next[p] = take[p] | drop[p];
    end
  end

  // ====================================================================
  // Grants
  // ====================================================================

  // A grant fills the owner when it is free and otherwise the next slot,
  // so that the next packet is ready when the current end cell leaves.
  logic [PIPES-1:0]       winner         [PIPES][CHANNELS];
  logic                   grant          [PIPES][CHANNELS];

  always_comb begin
    for (int q = 0; q < PIPES; q++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        logic [PIPES-1:0] request;
        logic [PIPES-1:0] masked;

        for (int p = 0; p < PIPES; p++) begin
          request[p] = startable[p][c][q] && !bound[p][c] && !seen_rst[q][p];
        end

        // Round robin, starting after the last winner
        masked = request & grant_priority[q][c];
        if (masked == '0) begin
          masked = request;
        end
        winner[q][c] = masked & ~(masked - 1'b1);
        grant[q][c]  = !next_valid[q][c] && can_send[q][c] && (request != '0);
      end
    end
  end

  // ====================================================================
  // Owner sources
  // ====================================================================

  logic                   source_reset   [PIPES][CHANNELS];
  logic                   source_usable  [PIPES][CHANNELS];
  logic                   source_fits    [PIPES][CHANNELS];
  logic                   source_last    [PIPES][CHANNELS];
  logic [PIPES-1:0]       accepted;
  logic [PIPES-1:0]       accepted_close;

  always_comb begin
    for (int q = 0; q < PIPES; q++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        source_reset[q][c]  = 1'b0;
        source_usable[q][c] = 1'b0;
        source_fits[q][c]   = 1'b0;
        source_last[q][c]   = 1'b0;
        for (int p = 0; p < PIPES; p++) begin
          if (owner_source[q][c][p]) begin
            source_reset[q][c]  = source_reset[q][c] | seen_rst[q][p];
            source_usable[q][c] = source_usable[q][c] | head_usable[p][c];
            source_fits[q][c]   = source_fits[q][c] | startable[p][c][q];
            source_last[q][c]   = source_last[q][c] | head_last[p][c];
          end
        end
      end

      accepted[q]       = (moved[q] != '0);
      accepted_close[q] = ((moved[q] & close[q]) != '0);
    end
  end

  // ====================================================================
  // Output registers, on the output's clock
  // ====================================================================

  for (genvar q = 0; q < PIPES; q++) begin : g_output
    logic                valid_reg;
    logic                close_reg;
    logic [PIPES-1:0]    input_reg;
    logic [CHANNELS-1:0] channel_reg;
    logic                second_reg;

    // Move register
    always_ff @(posedge clk[q]) begin
      if (rst[q]) begin
        valid_reg <= 1'b0;
      end else begin
        valid_reg <= accepted[q];
      end
    end

    always_ff @(posedge clk[q]) begin
      close_reg   <= accepted_close[q];
      input_reg   <= move_from[q];
      channel_reg <= moved[q];
    end

    assign move_valid[q]   = valid_reg;
    assign move_close[q]   = close_reg;
    assign move_source[q]  = input_reg;
    assign move_channel[q] = channel_reg;

    // Channel alternation
    always_ff @(posedge clk[q]) begin
      if (rst[q]) begin
        second_reg <= 1'b0;
      end else if (moved[q][0]) begin
        second_reg <= 1'b1;
      end else if (moved[q][1]) begin
        second_reg <= 1'b0;
      end
    end

    assign prefer_second[q] = second_reg;

    for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
      logic             open_reg;
      logic [PIPES-1:0] source_reg;
      logic             started_reg;
      logic             closing_reg;
      logic             held_reg;
      logic             next_reg;
      logic [PIPES-1:0] next_source_reg;
      logic [PIPES-1:0] priority_reg;
      logic             next_reset;
      logic             finish_moved;
      logic             finish_still;
      logic             promote_moved;
      logic             promote_still;
      logic             still_open;
      logic [PIPES-1:0] still_source;
      logic             still_started;
      logic             still_closing;
      logic             still_held;
      logic             moved_open;
      logic [PIPES-1:0] moved_source;
      logic             moved_started;
      logic             moved_held;
      logic             next_if_moved;
      logic             next_if_still;
      logic [PIPES-1:0] engaged_reg;
      logic [PIPES-1:0] engaged_moved;
      logic [PIPES-1:0] engaged_still;

      // The owner finishes with its end cell or its closing cell, or gives
      // up a packet that had not started when the source resets. A held
      // owner lets go when a grant waits or its source turns elsewhere.
      // Both outcomes are prepared, so that the move selects late.
      assign finish_moved = closing_reg || source_last[q][c];
      assign finish_still = (source_reset[q][c] && !started_reg && !closing_reg)
                            || (held_reg && (next_reg || (source_usable[q][c] && !source_fits[q][c])));

      assign next_reset    = |(next_source_reg & seen_rst[q]);
      assign promote_moved = next_reg && !next_reset && finish_moved;
      assign promote_still = next_reg && !next_reset && (finish_still || !open_reg);

      // Outcome without a move
      always_comb begin
        still_open    = open_reg;
        still_source  = source_reg;
        still_started = started_reg;
        still_closing = closing_reg;
        still_held    = held_reg;
        if (promote_still) begin
          still_open    = 1'b1;
          still_source  = next_source_reg;
          still_started = 1'b0;
          still_closing = 1'b0;
          still_held    = 1'b0;
        end else if (!open_reg) begin
          // A grant into a free owner
          still_open    = grant[q][c];
          still_source  = winner[q][c];
          still_started = 1'b0;
          still_closing = 1'b0;
          still_held    = 1'b0;
        end else if (finish_still) begin
          still_open    = 1'b0;
          still_started = 1'b0;
          still_held    = 1'b0;
        end else if (source_reset[q][c]) begin
          // Once a cell has left, the output owes the ingress pipe an end
          // cell for the packet that the source reset cut.
          still_closing = 1'b1;
        end
      end

      // Outcome with a move
      always_comb begin
        moved_open    = open_reg;
        moved_source  = source_reg;
        moved_started = 1'b1;
        moved_held    = 1'b0;
        if (promote_moved) begin
          moved_source  = next_source_reg;
          moved_started = 1'b0;
        end else if (finish_moved) begin
          // After an end cell with no grant waiting, the owner stays on
          // its source, so that the source's next packet to this output
          // follows without a gap.
          moved_open    = !closing_reg;
          moved_started = 1'b0;
          moved_held    = !closing_reg;
        end
      end

      always_ff @(posedge clk[q]) begin
        if (rst[q]) begin
          open_reg    <= 1'b0;
          started_reg <= 1'b0;
          closing_reg <= 1'b0;
          held_reg    <= 1'b0;
        end else if (moved[q][c]) begin
          open_reg    <= moved_open;
          started_reg <= moved_started;
          closing_reg <= 1'b0;
          held_reg    <= moved_held;
        end else begin
          open_reg    <= still_open;
          started_reg <= still_started;
          closing_reg <= still_closing;
          held_reg    <= still_held;
        end
      end

      always_ff @(posedge clk[q]) begin
        source_reg <= moved[q][c] ? moved_source : still_source;
      end

      // Owner that follows its source in the next cycle, kept as a one-hot
      // source so that the move decision starts from a register. A held
      // owner gives way to a waiting grant.
      assign engaged_moved = (moved_open && !(moved_held && next_if_moved)) ? moved_source : '0;
      assign engaged_still = (still_open && !still_closing && !(still_held && next_if_still)) ? still_source : '0;

      always_ff @(posedge clk[q]) begin
        if (rst[q]) begin
          engaged_reg <= '0;
        end else begin
          engaged_reg <= moved[q][c] ? engaged_moved : engaged_still;
        end
      end

      always_ff @(posedge clk[q]) begin
        if (rst[q]) begin
          next_reg <= 1'b0;
        end else begin
          next_reg <= moved[q][c] ? next_if_moved : next_if_still;
        end
      end

      always_ff @(posedge clk[q]) begin
        if (open_reg && grant[q][c] && !next_reg) begin
          next_source_reg <= winner[q][c];
        end
      end

      // A waiting grant leaves the next slot when it is promoted or when
      // its source resets
      assign next_if_moved = next_reg ? !(promote_moved || next_reset) : (open_reg && grant[q][c]);
      assign next_if_still = next_reg ? !(promote_still || next_reset) : (open_reg && grant[q][c]);

      // Round robin pointer, as a mask of the inputs after the last winner
      always_ff @(posedge clk[q]) begin
        if (rst[q]) begin
          priority_reg <= '1;
        end else if (grant[q][c]) begin
          priority_reg <= ~((winner[q][c] << 1) - 1'b1);
        end
      end

      assign owner_valid[q][c]    = open_reg;
      assign owner_source[q][c]   = source_reg;
      assign owner_started[q][c]  = started_reg;
      assign owner_closing[q][c]  = closing_reg;
      assign engaged[q][c]        = engaged_reg;
      assign next_valid[q][c]     = next_reg;
      assign next_source[q][c]    = next_source_reg;
      assign grant_priority[q][c] = priority_reg;
    end
  end

  // ====================================================================
  // Input registers, on the pipe's clock
  // ====================================================================

  for (genvar p = 0; p < PIPES; p++) begin : g_input
    logic [CHANNELS-1:0] pop_flops;
    logic [CHANNELS-1:0] pop_copy;

    // The pop leaves on its own copy, because it fans out to every prefetch
    // entry and to the crossbar, while the decisions here need it early.
    always_ff @(posedge clk[p]) begin
      if (rst[p]) begin
        pop_flops <= '0;
        pop_copy  <= '0;
      end else begin
        pop_flops <= pop_next[p];
        pop_copy  <= pop_next[p];
      end
    end

    assign pop_reg[p] = pop_copy;
    assign pop[p]     = pop_flops;

    // Discard of a started packet whose output went into reset. An owner
    // that is closing holds no cell of this input any more.
    for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
      logic cut_by_output;
      logic discard_reg;

      always_comb begin
        cut_by_output = 1'b0;
        for (int q = 0; q < PIPES; q++) begin
          if (seen_rst[p][q] && owner_valid[q][c] && owner_started[q][c] && !owner_closing[q][c]
              && owner_source[q][c][p]) begin
            cut_by_output = 1'b1;
          end
        end
      end

      always_ff @(posedge clk[p]) begin
        if (rst[p]) begin
          discard_reg <= 1'b0;
        end else if (cut_by_output) begin
          discard_reg <= 1'b1;
        end else if ((drop[p][c] && head_last[p][c]) || (head_usable[p][c] && head_start[p][c])) begin
          discard_reg <= 1'b0;
        end
      end

      assign discard[p][c] = discard_reg;
    end
  end

endmodule
