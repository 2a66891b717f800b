// ----------------------------------------------------------------------
// rxb_cell_buffer.sv
// Cell buffer of one pipe: banks, descriptors, head prefetch
// ----------------------------------------------------------------------

module rxb_cell_buffer
  import rxb_pkg::*;
#(
  parameter int PREFETCH_DEPTH = PREFETCH_DEPTH_DEFAULT
) (
  input  logic                                        clk,
  input  logic                                        rst,
  input  logic                                        scan_en,

  // Configuration, taken while in reset
  input  logic [CHANNELS-1:0][SLOT_BITS:0]            region_size,
  input  logic [CHANNELS-1:0][DESC_BITS:0]            desc_size,

  // Intake
  input  logic [CHANNELS-1:0]                         intake_valid,
  input  logic [CHANNELS-1:0]                         intake_start,
  input  cell_t                                       intake_cell,
  input  logic [CHANNELS-1:0]                         intake_close,
  output logic [CHANNELS-1:0][SLOT_BITS:0]            free_slots,
  output logic [CHANNELS-1:0][DESC_BITS:0]            free_descriptors,
  output logic [CHANNELS-1:0]                         slot_available_next,
  output logic [CHANNELS-1:0]                         descriptor_available_next,
  output logic                                        descriptor_queue_high,

  // Switch side
  output logic [CHANNELS-1:0][PREFETCH_DEPTH-1:0]     pf_valid,
  output cell_t [CHANNELS-1:0][PREFETCH_DEPTH-1:0]    pf_cell,
  output logic [CHANNELS-1:0]                         pf_landing,
  output cell_t                                       pf_landing_cell,
  input  logic [CHANNELS-1:0]                         pop,
  output logic [2:0][2:0]                             arrival_order,
  output logic [CHANNELS-1:0][SLOT_BITS:0]            occupancy
);

  localparam int DEPTH         = PREFETCH_DEPTH;
  localparam int STAGE_ENTRIES = 4;
  localparam int ROW_BITS      = SLOT_BITS - 1;
  localparam int PENDING_BITS  = SLOT_BITS + 1;

  // State of the packet at a channel's refill point
  typedef struct packed {
    logic                   valid;
    logic                   marker_now;
    logic                   open;
    logic                   first;
    logic                   marker;
    logic [LENGTH_BITS-1:0] remaining;
    logic [1:0]             dest;
    logic [3:0]             empty;
    logic                   error;
  } packet_state_t;

  // ====================================================================
  // Declarations
  // ====================================================================

  // Configuration
  logic [CHANNELS-1:0][SLOT_BITS:0]     region_base;
  logic [CHANNELS-1:0][DESC_BITS:0]     desc_base;
  logic [CHANNELS-1:0][SLOT_BITS-1:0]   region_first;
  logic [CHANNELS-1:0][SLOT_BITS-1:0]   region_last;
  logic [CHANNELS-1:0][DESC_BITS-1:0]   desc_first;
  logic [CHANNELS-1:0][DESC_BITS-1:0]   desc_last;

  // Slots
  logic [CHANNELS-1:0][SLOT_BITS-1:0]   tail;
  logic [CHANNELS-1:0][SLOT_BITS-1:0]   refill;
  logic [CHANNELS-1:0][PENDING_BITS-1:0] pending;
  logic [CHANNELS-1:0][SLOT_BITS:0]     free_slot_count;

  // Open packet of each channel
  logic [CHANNELS-1:0]                  open_valid;
  logic [CHANNELS-1:0][LENGTH_BITS-1:0] open_count;
  logic [CHANNELS-1:0][1:0]             open_dest;
  logic [CHANNELS-1:0][SLOT_BITS-1:0]   open_head;

  // Packet at the refill point
  logic [CHANNELS-1:0]                  current_valid;
  logic [CHANNELS-1:0]                  current_open;
  logic [CHANNELS-1:0]                  current_first;
  logic [CHANNELS-1:0]                  current_marker;
  logic [CHANNELS-1:0]                  current_marker_now;
  logic [CHANNELS-1:0][LENGTH_BITS-1:0] current_remaining;
  logic [CHANNELS-1:0][1:0]             current_dest;
  logic [CHANNELS-1:0][3:0]             current_empty;
  logic [CHANNELS-1:0]                  current_error;

  // Next closed packet
  logic [CHANNELS-1:0]                  next_valid;
  logic [CHANNELS-1:0]                  next_busy;
  logic [CHANNELS-1:0][LENGTH_BITS-1:0] next_length;
  logic [CHANNELS-1:0][1:0]             next_dest;
  logic [CHANNELS-1:0][3:0]             next_empty;
  logic [CHANNELS-1:0]                  next_error;

  // Descriptor store
  logic [CHANNELS-1:0][DESC_BITS:0]     queued;
  logic [CHANNELS-1:0][DESC_BITS:0]     ready;
  logic [CHANNELS-1:0][DESC_BITS:0]     free_desc_count;
  logic [CHANNELS-1:0][DESC_BITS-1:0]   write_pointer;
  logic [CHANNELS-1:0][DESC_BITS-1:0]   read_pointer;
  logic [CHANNELS-1:0][2:0]             desc_release;

  // Per-channel decisions
  logic [CHANNELS-1:0]                  inflight;
  logic [CHANNELS-1:0]                  bypass;
  logic [CHANNELS-1:0]                  staged;
  logic [CHANNELS-1:0]                  pending_any;
  logic [CHANNELS-1:0]                  pending_one;
  logic [CHANNELS-1:0]                  eligible_loose;
  logic [CHANNELS-1:0]                  eligible_tight;
  logic [CHANNELS-1:0]                  urgent_loose;
  logic [CHANNELS-1:0]                  urgent_tight;
  logic [CHANNELS-1:0]                  select_loose;
  logic [CHANNELS-1:0]                  select_tight;
  logic [CHANNELS-1:0]                  select;
  logic [CHANNELS-1:0]                  refill_cell;
  logic [CHANNELS-1:0]                  uses_bank;
  logic [CHANNELS-1:0]                  reads_bank0;
  logic [CHANNELS-1:0]                  reads_bank1;
  logic [CHANNELS-1:0]                  pop_slot;
  logic [CHANNELS-1:0]                  read_request;
  logic [CHANNELS-1:0]                  read_issue;
  logic [CHANNELS-1:0]                  head_written;
  logic [CHANNELS-1:0]                  open_to_queue;
  logic [CHANNELS-1:0]                  single_to_queue;
  logic [1:0][CHANNELS-1:0]             open_to_queue_outcome;
  logic [1:0][CHANNELS-1:0]             single_to_queue_outcome;
  descriptor_t [CHANNELS-1:0]           open_word;
  descriptor_t [CHANNELS-1:0]           single_word;

  // Op sideband of each channel
  logic [CHANNELS-1:0]                  op_start;
  logic [CHANNELS-1:0]                  op_last;
  logic [CHANNELS-1:0]                  op_error;
  logic [CHANNELS-1:0][3:0]             op_empty;

  // Staging buffer
  logic [CHANNELS-1:0]                  refill_hit;
  logic [CHANNELS-1:0][STAGE_ENTRIES-1:0] refill_entry;
  logic [STAGE_ENTRIES-1:0]             forward;
  logic [1:0]                           bank_busy;
  logic [1:0]                           stage_write;
  logic [1:0][ROW_BITS-1:0]             stage_row;
  logic [1:0][DATA_BITS-1:0]            stage_data;
  logic [1:0]                           stage_pending;
  logic                                 stage_full;
  logic                                 stage_tight;
  logic [DATA_BITS-1:0]                 stage_read_data;

  // Refill landing, one cycle after the decision
  logic [CHANNELS-1:0]                  land_select;
  logic [1:0]                           land_read;
  logic                                 land_marker;
  logic [STAGE_ENTRIES-1:0]             land_entry;
  logic                                 land_start;
  logic                                 land_last;
  logic                                 land_error;
  logic [3:0]                           land_empty;
  logic [1:0]                           land_dest;
  cell_t                                land_cell;

  // Banks and descriptor memory
  logic [1:0][ROW_BITS-1:0]             bank_address;
  logic [1:0][DATA_BITS-1:0]            bank_read_data;
  logic                                 queue_head_valid;
  logic [DESC_BITS-1:0]                 memory_write_address;
  descriptor_t                          queue_head_word;
  logic                                 queue_high;
  logic                                 memory_write;
  logic                                 memory_read;
  logic [DESC_BITS-1:0]                 memory_read_address;
  // Head and channel are read back but the refill follows its own pointers
  /* verilator lint_off UNUSEDSIGNAL */
  descriptor_t                          memory_read_word;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [27:0]                          memory_read_data;

  // Prefetch
  logic [CHANNELS-1:0][DEPTH-1:0]       prefetch_valid;
  logic [CHANNELS-1:0]                  head_slot;

  // Highest requesting channel
  function automatic logic [CHANNELS-1:0] first_channel(input logic [CHANNELS-1:0] request);
    first_channel = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (request[c]) begin
        first_channel    = '0;
        first_channel[c] = 1'b1;
      end
    end
  endfunction

  // Counter step: hold, up or down, from neighbours formed ahead of the
  // late step signals
  function automatic logic [SLOT_BITS:0] step(input logic [SLOT_BITS:0] hold, input logic [SLOT_BITS:0] up,
                                              input logic [SLOT_BITS:0] down, input logic increment, input logic decrement);
    logic go_up;
    logic go_down;
    go_up   = increment && !decrement;
    go_down = decrement && !increment;
    step    = ({(SLOT_BITS+1){go_up}} & up) | ({(SLOT_BITS+1){go_down}} & down) | ({(SLOT_BITS+1){!go_up && !go_down}} & hold);
  endfunction

  // ====================================================================
  // Configuration
  // ====================================================================

  // Regions and descriptor shares lie one after another from zero
  assign region_base[0] = '0;
  assign region_base[1] = region_size[0];
  assign region_base[2] = region_size[0] + region_size[1];
  assign desc_base[0]   = '0;
  assign desc_base[1]   = desc_size[0];
  assign desc_base[2]   = desc_size[0] + desc_size[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int c = 0; c < CHANNELS; c++) begin
        region_first[c] <= region_base[c][SLOT_BITS-1:0];
        region_last[c]  <= SLOT_BITS'(region_base[c] + region_size[c] - 1'b1);
        desc_first[c]   <= desc_base[c][DESC_BITS-1:0];
        desc_last[c]    <= DESC_BITS'(desc_base[c] + desc_size[c] - 1'b1);
      end
    end
  end

  // ====================================================================
  // Refill choice
  // ====================================================================

  // A bank read must leave room in the staging buffer for a cell that
  // arrives now, so with three entries held it needs an entry to write in
  // the other bank. A refill served from the stage is treated as a bank
  // read here, which keeps the staging lookup off the refill choice.
  assign stage_tight = (intake_valid != '0) && stage_full;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_candidate
    logic waiting;
    logic room_hold;
    logic room_pop;
    logic bank_free;

    assign inflight[c] = land_select[c];

    // Depth 2 refills behind the pop of the same cycle, deeper prefetches
    // decide from registers alone
    if (DEPTH == 2) begin : g_same_cycle
      assign room_hold = inflight[c] ? !prefetch_valid[c][0] : !prefetch_valid[c][1];
      assign room_pop  = !inflight[c] || !prefetch_valid[c][1];
    end else begin : g_registered
      assign room_hold = inflight[c] ? !prefetch_valid[c][DEPTH-2] : !prefetch_valid[c][DEPTH-1];
      assign room_pop  = room_hold;
    end

    assign uses_bank[c]      = !current_marker_now[c] && !refill_hit[c];
    assign waiting           = current_marker_now[c] || (current_valid[c] && pending_any[c]);
    assign bank_free         = current_marker_now[c] || stage_pending[!refill[c][0]];
    assign eligible_loose[c] = waiting && (pop[c] ? room_pop : room_hold);
    assign eligible_tight[c] = eligible_loose[c] && bank_free;
    assign urgent_loose[c]   = waiting && !prefetch_valid[c][0] && !inflight[c];
    assign urgent_tight[c]   = urgent_loose[c] && bank_free;
  end

  // A channel with an empty prefetch goes first, then channel 2, 1, 0.
  // The choice is made for both states of the staging buffer, and the
  // late intake valid picks one.
  assign select_loose = (urgent_loose != '0) ? first_channel(urgent_loose) : first_channel(eligible_loose);
  assign select_tight = (urgent_tight != '0) ? first_channel(urgent_tight) : first_channel(eligible_tight);
  assign select       = stage_tight ? select_tight : select_loose;

  assign refill_cell   = select & ~current_marker_now;
  assign reads_bank0   = refill_cell & uses_bank & ~{refill[2][0], refill[1][0], refill[0][0]};
  assign reads_bank1   = refill_cell & uses_bank & {refill[2][0], refill[1][0], refill[0][0]};
  assign bank_busy     = {reads_bank1 != '0, reads_bank0 != '0};

  always_comb begin
    forward = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      forward = forward | ({STAGE_ENTRIES{refill_cell[c] && refill_hit[c]}} & refill_entry[c]);
    end
  end

  // ====================================================================
  // Channels
  // ====================================================================

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    logic                    accept;
    logic                    accept_start;
    logic                    close_cut;
    logic                    start;
    logic                    last;
    logic [SLOT_BITS-1:0]    tail_next;
    logic [SLOT_BITS-1:0]    refill_next;
    logic [PENDING_BITS-1:0] pending_less_one;
    logic [PENDING_BITS-1:0] pending_less_two;

    // A start cell comes as the intake's own flag of the channel. Formed
    // here from accept and the shared start bit, the load of the open
    // count met its hold and increment in one gate, and in four-state
    // simulation of the netlist an unknown count never loaded.
    assign accept       = intake_valid[c];
    assign accept_start = intake_start[c];
    assign close_cut    = intake_close[c];
    assign start        = intake_cell.start;
    assign last         = intake_cell.last;

    // Bypass only when nothing of the channel is staged, banked or on its
    // way, so that the cell cannot overtake an earlier one
    assign bypass[c] = accept && !close_cut && !pending_any[c] && !current_marker_now[c] && !inflight[c] && !prefetch_valid[c][DEPTH-1];
    assign staged[c] = accept && !bypass[c];

    assign tail_next        = (tail[c] == region_last[c]) ? region_first[c] : tail[c] + 1'b1;
    assign refill_next      = (refill[c] == region_last[c]) ? region_first[c] : refill[c] + 1'b1;
    assign pending_less_one = pending[c] - 1'b1;
    assign pending_less_two = pending[c] - PENDING_BITS'(2);
    assign pop_slot[c]      = pop[c] && head_slot[c];

    // ------------------------------------------------------------------
    // Sideband of the refill op
    // ------------------------------------------------------------------

    logic last_real;

    assign last_real   = !current_open[c] && (current_remaining[c] == '0);
    assign op_start[c] = !current_marker_now[c] && current_first[c];
    assign op_last[c]  = current_marker_now[c] || (last_real && !current_marker[c]);
    assign op_error[c] = current_marker_now[c] || (last_real && !current_marker[c] && current_error[c]);
    assign op_empty[c] = (!current_marker_now[c] && last_real && !current_marker[c]) ? current_empty[c] : 4'd0;

    // ------------------------------------------------------------------
    // Packet at the refill point, after this cycle's cell
    // ------------------------------------------------------------------

    // Packets in order: current, next, queued descriptors, open packet.
    // A packet that closes goes to the first free place of that order.
    // The refill choice settles late, so every decision is formed for
    // both of its outcomes and the choice picks one at the end.
    logic                   close_open;
    logic                   single;
    logic                   opens_new;
    logic                   nothing_between;
    logic                   release_open;
    logic                   to_next_open;
    logic                   to_next_single;
    logic                   next_valid_after;
    packet_state_t          current_after;

    assign close_open      = close_cut || (staged[c] && last && !start);
    assign single          = staged[c] && start && last;
    assign opens_new       = staged[c] && start && !last;
    assign nothing_between = !next_valid[c] && (queued[c] == '0);

    for (genvar s = 0; s < 2; s++) begin : g_outcome
      logic                   cell_read;
      logic                   marker_read;
      logic                   finish;
      logic                   to_marker;
      logic                   after_valid;
      logic                   after_open;
      logic                   after_first;
      logic                   after_marker_now;
      logic [LENGTH_BITS-1:0] after_remaining;
      logic [1:0]             after_dest;
      logic                   takes_next;
      logic                   on_open;
      logic                   gets_open;
      logic                   next_free;
      logic                   open_to_next;
      logic                   queue_open;
      logic                   gets_single;
      logic                   single_to_next;
      logic                   queue_single;
      logic                   gets_new;
      logic                   gets_waiting;
      logic [LENGTH_BITS-1:0] remaining_open;
      logic [LENGTH_BITS-1:0] remaining_cut;
      logic                   cut_drained;
      logic                   next_stays;
      packet_state_t          state;

      assign cell_read   = (s == 1) && !current_marker_now[c];
      assign marker_read = (s == 1) && current_marker_now[c];

      assign finish           = marker_read || (cell_read && last_real && !current_marker[c]) || (bypass[c] && last);
      assign to_marker        = cell_read && last_real && current_marker[c];
      assign after_valid      = bypass[c] ? !last : (current_valid[c] && !finish);
      assign after_open       = bypass[c] || current_open[c];
      assign after_first      = current_first[c] && !cell_read && !bypass[c];
      assign after_marker_now = to_marker || (current_marker_now[c] && !marker_read);
      assign after_remaining  = (cell_read && !current_open[c]) ? current_remaining[c] - 1'b1 : current_remaining[c];
      assign after_dest       = (bypass[c] && start) ? intake_cell.dest : current_dest[c];

      assign takes_next      = !after_valid && next_valid[c];
      assign on_open         = after_valid && after_open;
      assign gets_open       = close_open && (on_open || (!after_valid && nothing_between));
      assign next_free       = !next_valid[c] || takes_next;
      assign open_to_next    = close_open && !gets_open && next_free && (queued[c] == '0);
      assign queue_open      = close_open && !gets_open && !open_to_next;
      assign gets_single     = single && !close_cut && !after_valid && nothing_between;
      assign single_to_next  = single && !gets_single && next_free && !open_to_next && (queued[c] == '0);
      assign queue_single    = single && !gets_single && !single_to_next;
      assign gets_new        = opens_new && !close_cut && !after_valid && nothing_between;
      assign gets_waiting    = !after_valid && nothing_between && open_valid[c] && !close_open && !bypass[c];

      // Cells of the closing packet still to be read after this edge
      assign remaining_open = LENGTH_BITS'(cell_read ? pending_less_one : pending[c]);
      assign remaining_cut  = LENGTH_BITS'(cell_read ? pending_less_two : pending_less_one);
      assign cut_drained    = cell_read ? pending_one[c] : !pending_any[c];

      assign next_stays = (next_valid[c] && !takes_next) || open_to_next || single_to_next || next_busy[c];

      always_comb begin
        state.valid      = after_valid;
        state.marker_now = after_marker_now;
        state.open       = after_open;
        state.first      = after_first;
        state.marker     = current_marker[c] && !(bypass[c] && start);
        state.remaining  = after_remaining;
        state.dest       = after_dest;
        state.empty      = current_empty[c];
        state.error      = current_error[c];
        if (takes_next || gets_open || gets_single || gets_new || gets_waiting) begin
          state.valid      = 1'b1;
          state.marker_now = gets_open && close_cut && cut_drained;
        end
        if (takes_next) begin
          state.open      = 1'b0;
          state.first     = 1'b1;
          state.marker    = next_error[c];
          state.remaining = next_length[c];
          state.dest      = next_dest[c];
          state.empty     = next_empty[c];
          state.error     = next_error[c];
        end else if (gets_open) begin
          state.open      = 1'b0;
          state.first     = on_open ? after_first : 1'b1;
          state.marker    = close_cut;
          state.remaining = close_cut ? remaining_cut : remaining_open;
          state.dest      = on_open ? after_dest : open_dest[c];
          state.empty     = close_cut ? 4'd0 : intake_cell.empty;
          state.error     = close_cut || intake_cell.error;
        end else if (gets_single) begin
          state.open      = 1'b0;
          state.first     = 1'b1;
          state.marker    = 1'b0;
          state.remaining = '0;
          state.dest      = intake_cell.dest;
          state.empty     = intake_cell.empty;
          state.error     = 1'b0;
        end else if (gets_new || gets_waiting) begin
          state.open      = 1'b1;
          state.first     = 1'b1;
          state.marker    = 1'b0;
          state.remaining = current_remaining[c];
          state.dest      = gets_new ? intake_cell.dest : open_dest[c];
        end
      end
    end

    assign current_after      = select[c] ? g_outcome[1].state : g_outcome[0].state;
    assign next_valid_after   = select[c] ? g_outcome[1].next_stays : g_outcome[0].next_stays;
    assign to_next_open       = select[c] ? g_outcome[1].open_to_next : g_outcome[0].open_to_next;
    assign to_next_single     = select[c] ? g_outcome[1].single_to_next : g_outcome[0].single_to_next;
    assign open_to_queue[c]   = select[c] ? g_outcome[1].queue_open : g_outcome[0].queue_open;
    assign single_to_queue[c] = select[c] ? g_outcome[1].queue_single : g_outcome[0].queue_single;
    assign release_open       = close_open && !open_to_queue[c];

    // Queue pushes of both outcomes
    for (genvar s = 0; s < 2; s++) begin : g_to_queue
      assign open_to_queue_outcome[s][c]   = g_outcome[s].queue_open;
      assign single_to_queue_outcome[s][c] = g_outcome[s].queue_single;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        current_valid[c]      <= 1'b0;
        current_marker_now[c] <= 1'b0;
      end else begin
        current_valid[c]      <= current_after.valid;
        current_marker_now[c] <= current_after.marker_now;
      end
    end

    always_ff @(posedge clk) begin
      current_open[c]      <= current_after.open;
      current_first[c]     <= current_after.first;
      current_marker[c]    <= current_after.marker;
      current_remaining[c] <= current_after.remaining;
      current_dest[c]      <= current_after.dest;
      current_empty[c]     <= current_after.empty;
      current_error[c]     <= current_after.error;
    end

    // ------------------------------------------------------------------
    // Next closed packet
    // ------------------------------------------------------------------

    // A descriptor with error set ends in a close marker. A packet cut by
    // the length limit never gets here, because all of its cells would
    // have to be held at once.
    always_ff @(posedge clk) begin
      if (rst) begin
        next_valid[c] <= 1'b0;
      end else begin
        next_valid[c] <= next_valid_after;
      end
    end

    always_ff @(posedge clk) begin
      if (to_next_open) begin
        next_length[c] <= close_cut ? open_count[c] - 1'b1 : open_count[c];
        next_dest[c]   <= open_dest[c];
        next_empty[c]  <= close_cut ? 4'd0 : intake_cell.empty;
        next_error[c]  <= close_cut;
      end else if (to_next_single) begin
        next_length[c] <= '0;
        next_dest[c]   <= intake_cell.dest;
        next_empty[c]  <= intake_cell.empty;
        next_error[c]  <= 1'b0;
      end else if (next_busy[c]) begin
        next_length[c] <= memory_read_word.length;
        next_dest[c]   <= memory_read_word.dest;
        next_empty[c]  <= memory_read_word.empty;
        next_error[c]  <= memory_read_word.error;
      end
    end

    // ------------------------------------------------------------------
    // Open packet
    // ------------------------------------------------------------------

    always_ff @(posedge clk) begin
      if (rst) begin
        open_valid[c] <= 1'b0;
      end else if (accept) begin
        open_valid[c] <= !last;
      end else if (close_cut) begin
        open_valid[c] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (accept_start) begin
        open_count[c] <= LENGTH_BITS'(1);
        open_dest[c]  <= intake_cell.dest;
        open_head[c]  <= tail[c];
      end else if (accept) begin
        open_count[c] <= open_count[c] + 1'b1;
      end
    end

    // ------------------------------------------------------------------
    // Descriptors leaving through the queue
    // ------------------------------------------------------------------

    assign open_word[c].error    = close_cut;
    assign open_word[c].empty    = close_cut ? 4'd0 : intake_cell.empty;
    assign open_word[c].channel  = 2'(c);
    assign open_word[c].dest     = open_dest[c];
    assign open_word[c].length   = close_cut ? open_count[c] - 1'b1 : open_count[c];
    assign open_word[c].head     = open_head[c];

    assign single_word[c].error   = 1'b0;
    assign single_word[c].empty   = intake_cell.empty;
    assign single_word[c].channel = 2'(c);
    assign single_word[c].dest    = intake_cell.dest;
    assign single_word[c].length  = '0;
    assign single_word[c].head    = tail[c];

    // Descriptors of one channel leave the queue in order, so the memory
    // address is taken when a descriptor is written, not when it is queued
    always_ff @(posedge clk) begin
      if (rst) begin
        write_pointer[c] <= desc_base[c][DESC_BITS-1:0];
      end else if (head_written[c]) begin
        write_pointer[c] <= (write_pointer[c] == desc_last[c]) ? desc_first[c] : write_pointer[c] + 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        read_pointer[c] <= desc_base[c][DESC_BITS-1:0];
      end else if (read_issue[c]) begin
        read_pointer[c] <= (read_pointer[c] == desc_last[c]) ? desc_first[c] : read_pointer[c] + 1'b1;
      end
    end

    assign read_request[c] = !next_valid[c] && !next_busy[c] && (ready[c] != '0);

    // ------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------

    // Released descriptor entries count one cycle late, which only holds
    // a credit back for that cycle and keeps the release sum off the
    // refill path

    // Each counter moves by a small step, so its neighbours are formed
    // from the register and the late step signals only pick one
    logic [PENDING_BITS-1:0] pending_up;
    logic                    pending_two;
    logic [SLOT_BITS:0]      free_accept;
    logic [SLOT_BITS:0]      free_down;
    logic [DESC_BITS:0]      queued_up;
    logic [DESC_BITS:0]      queued_up_two;
    logic [DESC_BITS:0]      queued_down;
    logic [DESC_BITS:0]      ready_up;
    logic [DESC_BITS:0]      ready_down;
    logic [DESC_BITS:0]      free_desc_gain;
    logic [DESC_BITS:0]      free_desc_start;

    assign pending_up      = pending[c] + 1'b1;
    assign pending_two     = pending[c] == PENDING_BITS'(2);
    assign free_down       = free_slot_count[c] - 1'b1;
    assign free_accept     = accept ? free_down : free_slot_count[c];
    assign queued_up       = queued[c] + 1'b1;
    assign queued_up_two   = queued[c] + (DESC_BITS+1)'(2);
    assign queued_down     = queued[c] - 1'b1;
    // The queued count is formed for both outcomes of the refill choice,
    // which picks one at the end
    logic [DESC_BITS:0]      queued_after   [2];

    for (genvar s = 0; s < 2; s++) begin : g_queued
      logic [1:0]         pushes;
      logic [DESC_BITS:0] queued_hold;
      logic [DESC_BITS:0] queued_raise;

      assign pushes          = 2'(g_outcome[s].queue_open) + 2'(g_outcome[s].queue_single);
      assign queued_hold     = pushes[1] ? queued_up : queued[c];
      assign queued_raise    = pushes[1] ? queued_up_two : queued_up;
      assign queued_after[s] = (DESC_BITS+1)'(step(queued_hold, queued_raise, queued_down, pushes != '0, next_busy[c]));
    end
    assign ready_up        = ready[c] + 1'b1;
    assign ready_down      = ready[c] - 1'b1;
    assign free_desc_gain  = free_desc_count[c] + (DESC_BITS+1)'(desc_release[c]);
    assign free_desc_start = free_desc_count[c] + (DESC_BITS+1)'(desc_release[c]) - 1'b1;

    // Whether the free counts stay above zero after this edge, for the
    // intake's accept register. Only the late pop comes in at the end.
    logic slot_many;
    logic slot_some;
    logic desc_start_some;
    logic desc_gain_some;

    assign slot_many       = free_slot_count[c] > (SLOT_BITS+1)'(1);
    assign slot_some       = free_slot_count[c] != '0;
    assign desc_start_some = free_desc_start != '0;
    assign desc_gain_some  = free_desc_gain != '0;

    assign slot_available_next[c]       = pop_slot[c] || (accept ? slot_many : slot_some);
    assign descriptor_available_next[c] = accept_start ? desc_start_some : desc_gain_some;

    always_ff @(posedge clk) begin
      if (rst) begin
        tail[c]            <= region_base[c][SLOT_BITS-1:0];
        refill[c]          <= region_base[c][SLOT_BITS-1:0];
        pending[c]         <= '0;
        pending_any[c]     <= 1'b0;
        pending_one[c]     <= 1'b0;
        free_slot_count[c] <= region_size[c];
        free_desc_count[c] <= desc_size[c];
        desc_release[c]    <= '0;
        queued[c]          <= '0;
        ready[c]           <= '0;
        next_busy[c]       <= 1'b0;
      end else begin
        if (accept) begin
          tail[c] <= tail_next;
        end
        if (refill_cell[c] || bypass[c]) begin
          refill[c] <= refill_next;
        end

        pending[c]         <= PENDING_BITS'(step(pending[c], pending_up, pending_less_one, staged[c], refill_cell[c]));
        pending_any[c]     <= 1'(step(pending_any[c], 1'b1, !pending_one[c], staged[c], refill_cell[c]));
        pending_one[c]     <= 1'(step(pending_one[c], !pending_any[c], pending_two, staged[c], refill_cell[c]));
        free_slot_count[c] <= free_accept + (SLOT_BITS+1)'(pop_slot[c]);
        ready[c]           <= (DESC_BITS+1)'(step(ready[c], ready_up, ready_down, head_written[c], read_issue[c]));
        queued[c]          <= select[c] ? queued_after[1] : queued_after[0];
        desc_release[c]    <= 3'(release_open) + 3'(single && !single_to_queue[c]) + 3'(bypass[c] && last) + 3'(read_issue[c]);
        free_desc_count[c] <= ({(DESC_BITS+1){accept_start}} & free_desc_start) | ({(DESC_BITS+1){!accept_start}} & free_desc_gain);
        next_busy[c]       <= read_issue[c];
      end
    end
  end

  assign free_slots       = free_slot_count;
  assign free_descriptors = free_desc_count;

  // Occupancy is the region size less the free slots, which keeps the
  // late pop off a second counter
  for (genvar c = 0; c < CHANNELS; c++) begin : g_occupancy
    assign occupancy[c] = (SLOT_BITS+1)'(region_last[c]) - (SLOT_BITS+1)'(region_first[c]) + 1'b1 - free_slot_count[c];
  end

  // ====================================================================
  // Descriptor queue and memory
  // ====================================================================

  rxb_descriptor_queue u_descriptor_queue (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .push_open      (open_to_queue_outcome),
    .open_word      (open_word),
    .push_single    (single_to_queue_outcome),
    .single_word    (single_word),
    .choice         (select),
    .pop            (memory_write),
    .head_valid     (queue_head_valid),
    .head_word      (queue_head_word),
    .high           (queue_high)
  );

  assign descriptor_queue_high = queue_high;

  // Refill reads go first unless the queue holds more than half its
  // entries; a read that nobody asks for leaves the port to the queue
  assign memory_write = queue_head_valid && (queue_high || (read_request == '0));
  assign memory_read  = !memory_write && (read_request != '0);

  always_comb begin
    read_issue = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (read_request[c]) begin
        read_issue    = '0;
        read_issue[c] = memory_read;
      end
    end
  end

  always_comb begin
    memory_read_address = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      memory_read_address = memory_read_address | ({DESC_BITS{read_issue[c]}} & read_pointer[c]);
    end
  end

  for (genvar c = 0; c < CHANNELS; c++) begin : g_written
    assign head_written[c] = memory_write && (queue_head_word.channel == 2'(c));
  end

  always_comb begin
    memory_write_address = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      memory_write_address = memory_write_address | ({DESC_BITS{queue_head_word.channel == 2'(c)}} & write_pointer[c]);
    end
  end

  rxb_sram_64x28 u_descriptor_memory (
    .clk        (clk),
    .enable     (memory_write || memory_read),
    .write      (memory_write),
    .address    (memory_write ? memory_write_address : memory_read_address),
    .write_data (queue_head_word),
    .read_data  (memory_read_data)
  );

  assign memory_read_word = memory_read_data;

  // ====================================================================
  // Staging buffer and banks
  // ====================================================================

  logic                 stage_push;
  logic [SLOT_BITS-1:0] stage_push_slot;

  always_comb begin
    stage_push      = staged != '0;
    stage_push_slot = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      stage_push_slot = stage_push_slot | ({SLOT_BITS{intake_valid[c]}} & tail[c]);
    end
  end

  rxb_write_stage #(
    .ENTRIES (STAGE_ENTRIES)
  ) u_write_stage (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .push         (stage_push),
    .push_slot    (stage_push_slot),
    .push_data    (intake_cell.data),
    .refill_slot  (refill),
    .refill_hit   (refill_hit),
    .refill_entry (refill_entry),
    .forward      (forward),
    .bank_busy    (bank_busy),
    .bank_write   (stage_write),
    .bank_row     (stage_row),
    .bank_data    (stage_data),
    .bank_pending (stage_pending),
    .one_free     (stage_full),
    .read_entry   (land_entry),
    .read_data    (stage_read_data)
  );

  // Each bank's address is formed from its own per-channel read flags, so
  // that the late refill choice meets the row in one AND-OR level
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_address[b] = {ROW_BITS{!bank_busy[b]}} & stage_row[b];
    end
    for (int c = 0; c < CHANNELS; c++) begin
      bank_address[0] = bank_address[0] | ({ROW_BITS{reads_bank0[c]}} & refill[c][SLOT_BITS-1:1]);
      bank_address[1] = bank_address[1] | ({ROW_BITS{reads_bank1[c]}} & refill[c][SLOT_BITS-1:1]);
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    rxb_sram_256x128 u_bank (
      .clk        (clk),
      .enable     (bank_busy[b] || stage_write[b]),
      .write      (stage_write[b]),
      .address    (bank_address[b]),
      .write_data (stage_data[b]),
      .read_data  (bank_read_data[b])
    );
  end

  // ====================================================================
  // Refill landing
  // ====================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      land_select <= '0;
    end else begin
      land_select <= select;
    end
  end

  always_ff @(posedge clk) begin
    land_read    <= bank_busy;
    land_marker  <= 1'b0;
    land_entry   <= '0;
    land_start   <= 1'b0;
    land_last    <= 1'b0;
    land_error   <= 1'b0;
    land_empty   <= '0;
    land_dest    <= '0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (select[c]) begin
        land_marker  <= current_marker_now[c];
        land_entry   <= refill_cell[c] ? refill_entry[c] : '0;
        land_start   <= op_start[c];
        land_last    <= op_last[c];
        land_error   <= op_error[c];
        land_empty   <= op_empty[c];
        land_dest    <= current_dest[c];
      end
    end
  end

  // Bank data is used only in the cycle after its read. A close marker
  // reads neither a bank nor a staged entry, so its data comes out zero.
  assign land_cell.start = land_start;
  assign land_cell.last  = land_last;
  assign land_cell.error = land_error;
  assign land_cell.empty = land_empty;
  assign land_cell.dest  = land_dest;
  assign land_cell.pass  = '0;
  assign land_cell.data  = ({DATA_BITS{land_read[0]}} & bank_read_data[0]) | ({DATA_BITS{land_read[1]}} & bank_read_data[1]) | stage_read_data;

  // ====================================================================
  // Head prefetch
  // ====================================================================

  for (genvar c = 0; c < CHANNELS; c++) begin : g_prefetch
    logic  landing;

    // A bypass never meets a landing of the same channel, so the registered
    // landing flag alone selects the new cell
    assign landing = land_select[c];

    rxb_prefetch #(
      .DEPTH   (DEPTH),
      .CHANNEL (2'(c))
    ) u_prefetch (
      .clk       (clk),
      .rst       (rst),
      .scan_en   (scan_en),
      .load      (bypass[c] || landing),
      .load_cell (landing ? land_cell : intake_cell),
      .load_slot (!landing || !land_marker),
      .pop       (pop[c]),
      .valid     (prefetch_valid[c]),
      .cells     (pf_cell[c]),
      .head_slot (head_slot[c])
    );
  end

  assign pf_valid = prefetch_valid;

  // ====================================================================
  // Arrival order
  // ====================================================================

  // The window lists the channels of the pipe's newest cells, oldest
  // first, with NO_CELL above the last. A cell is entered when it is
  // accepted. An arrival at a full window pushes the first entry out, and
  // that cell counts as old for its channel from then on. Old cells are
  // older than every listed cell, and a channel's old cells are its
  // oldest, so a pop takes an old cell while the channel has one and its
  // first entry otherwise. Cells held for other ports or on stalled
  // channels therefore leave the window instead of filling it.
  localparam int         ORDER_ENTRIES = 8;
  localparam logic [1:0] NO_CELL       = 2'd3;

  typedef logic [ORDER_ENTRIES-1:0][1:0] window_t;

  window_t                          window;
  window_t                          window_kept;
  window_t                          window_next;
  logic [CHANNELS-1:0][SLOT_BITS:0] old_cells;
  logic [CHANNELS-1:0][1:0]         old_rank;

  // Channels of the cell accepted and the cell popped in this cycle
  logic [1:0]          arriving;
  logic [1:0]          leaving;
  logic                leaving_old;
  logic                evict;

  // Window without the first entry of a channel
  function automatic window_t drop_first(input window_t list, input logic [1:0] channel);
    logic found;
    found = 1'b0;
    for (int k = 0; k < ORDER_ENTRIES; k++) begin
      found = found || (list[k] == channel);
      if (found) begin
        drop_first[k] = (k == ORDER_ENTRIES - 1) ? NO_CELL : list[k+1];
      end else begin
        drop_first[k] = list[k];
      end
    end
  endfunction

  // Window with a channel behind the last entry, the first entry pushed
  // out when full
  function automatic window_t append(input window_t list, input logic [1:0] channel);
    append = list;
    if (list[ORDER_ENTRIES-1] != NO_CELL) begin
      for (int k = 0; k < ORDER_ENTRIES - 1; k++) begin
        append[k] = list[k+1];
      end
      append[ORDER_ENTRIES-1] = channel;
    end else begin
      for (int k = 0; k < ORDER_ENTRIES; k++) begin
        if ((list[k] == NO_CELL) && ((k == 0) || (list[k-1] != NO_CELL))) begin
          append[k] = channel;
        end
      end
    end
  endfunction

  // Entry low_rank of channel low was made before entry high_rank of
  // channel high, counting from the first entry of each as 1 and with the
  // cell arriving now behind the last entry
  function automatic logic earlier(input window_t list, input logic [1:0] arrival,
                                   input logic [1:0] low, input logic [1:0] low_rank,
                                   input logic [1:0] high, input logic [1:0] high_rank);
    logic [1:0] low_seen;
    logic [1:0] high_seen;
    logic       low_first;
    low_seen  = '0;
    high_seen = '0;
    low_first = 1'b0;
    for (int k = 0; k < ORDER_ENTRIES; k++) begin
      if ((list[k] == low) && (low_seen != 2'd3)) begin
        low_seen  = low_seen + 1'b1;
        low_first = low_first || ((low_seen == low_rank) && (high_seen < high_rank));
      end
      if ((list[k] == high) && (high_seen != 2'd3)) begin
        high_seen = high_seen + 1'b1;
      end
    end
    if ((arrival == high) && (high_seen == high_rank - 1'b1)) begin
      earlier = 1'b1;
    end else if ((arrival == low) && (low_seen == low_rank - 1'b1)) begin
      earlier = 1'b0;
    end else begin
      earlier = (high_seen >= high_rank) && (low_first || (low_seen < low_rank));
    end
  endfunction

  // Window ranks compared for each pair: 1 and 1, 2 and 1, 1 and 2,
  // 3 and 1, 2 and 2, 1 and 3
  localparam logic [1:0] LOW_RANK  [6] = '{2'd1, 2'd2, 2'd1, 2'd3, 2'd2, 2'd1};
  localparam logic [1:0] HIGH_RANK [6] = '{2'd1, 2'd1, 2'd2, 2'd1, 2'd2, 2'd3};

  // Cell low_rank of the lower channel goes before cell high_rank of the
  // higher one, given the window ranks compared and each channel's old
  // cells
  function automatic logic ahead(input logic [5:0] ranked, input logic [1:0] low_old,
                                 input logic [1:0] high_old, input logic [2:0] low_rank,
                                 input logic [2:0] high_rank);
    logic [2:0] low_window;
    logic [2:0] high_window;
    low_window  = low_rank - {1'b0, low_old};
    high_window = high_rank - {1'b0, high_old};
    if (low_rank <= {1'b0, low_old}) begin
      ahead = (high_rank > {1'b0, high_old});
    end else if (high_rank <= {1'b0, high_old}) begin
      ahead = 1'b0;
    end else begin
      ahead = 1'b0;
      for (int k = 0; k < 6; k++) begin
        if ((low_window == {1'b0, LOW_RANK[k]}) && (high_window == {1'b0, HIGH_RANK[k]})) begin
          ahead = ranked[k];
        end
      end
    end
  endfunction

  // Pop, then arrival
  always_comb begin
    arriving = NO_CELL;
    leaving  = NO_CELL;
    for (int c = 0; c < CHANNELS; c++) begin
      if (intake_valid[c]) begin
        arriving = 2'(c);
      end
      if (pop_slot[c]) begin
        leaving = 2'(c);
      end
    end
    leaving_old = 1'b0;
    for (int c = 0; c < CHANNELS; c++) begin
      leaving_old = leaving_old || (pop_slot[c] && (old_rank[c] != 2'd0));
    end

    window_kept = leaving_old ? window : drop_first(window, leaving);
    window_next = (arriving == NO_CELL) ? window_kept : append(window_kept, arriving);
    evict       = (arriving != NO_CELL) && (window_kept[ORDER_ENTRIES-1] != NO_CELL);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      window <= {ORDER_ENTRIES{NO_CELL}};
    end else begin
      window <= window_next;
    end
  end

  // Old cells of each channel, and their count up to 3 for the order
  for (genvar c = 0; c < CHANNELS; c++) begin : g_old
    logic gained;
    logic lost;

    assign gained      = evict && (window_kept[0] == 2'(c));
    assign lost        = pop_slot[c] && (old_rank[c] != 2'd0);
    assign old_rank[c] = (old_cells[c][SLOT_BITS:2] != '0) ? 2'd3 : old_cells[c][1:0];

    always_ff @(posedge clk) begin
      if (rst) begin
        old_cells[c] <= '0;
      end else if (gained && !lost) begin
        old_cells[c] <= old_cells[c] + 1'b1;
      end else if (lost && !gained) begin
        old_cells[c] <= old_cells[c] - 1'b1;
      end
    end
  end

  // Order of each pair of heads for the pops of the next cycle, registered
  // so that the allocator's pop only picks one. Pair 0 is channels 0 and 1,
  // pair 1 channels 0 and 2 and pair 2 channels 1 and 2. Bit 0 holds with
  // no pop of either channel, bit 1 after a pop of the lower one and bit 2
  // after a pop of the higher one. A set bit puts the lower channel first.
  //
  // The order is taken from the window before this cycle's pop and
  // arrival, comparing cells further from the head for the channel that
  // the pop leaves, so that the pop and the arrival only act at the end.
  // A cell's rank in the window is its rank in the channel less the
  // channel's old cells. An old cell goes before a listed one, and of two
  // old cells the higher channel's goes first.
  for (genvar pair = 0; pair < 3; pair++) begin : g_order
    localparam logic [1:0] LOW  = (pair == 2) ? 2'd1 : 2'd0;
    localparam logic [1:0] HIGH = (pair == 0) ? 2'd1 : 2'd2;

    logic [5:0] ranked;
    logic [2:0] after_none;
    logic [2:0] after_low;
    logic [2:0] after_high;

    always_comb begin
      for (int k = 0; k < 6; k++) begin
        ranked[k] = earlier(window, arriving, LOW, LOW_RANK[k], HIGH, HIGH_RANK[k]);
      end
      for (int k = 0; k < 3; k++) begin
        after_none[k] = ahead(ranked, old_rank[LOW], old_rank[HIGH], 3'(LOW_RANK[k]), 3'(HIGH_RANK[k]));
      end
      after_low  = {ahead(ranked, old_rank[LOW], old_rank[HIGH], 3'd2, 3'd2),
                    ahead(ranked, old_rank[LOW], old_rank[HIGH], 3'd3, 3'd1),
                    ahead(ranked, old_rank[LOW], old_rank[HIGH], 3'd2, 3'd1)};
      after_high = {ahead(ranked, old_rank[LOW], old_rank[HIGH], 3'd1, 3'd3),
                    ahead(ranked, old_rank[LOW], old_rank[HIGH], 3'd2, 3'd2),
                    ahead(ranked, old_rank[LOW], old_rank[HIGH], 3'd1, 3'd2)};
    end

    always_ff @(posedge clk) begin
      if (leaving == LOW) begin
        arrival_order[pair] <= after_low;
      end else if (leaving == HIGH) begin
        arrival_order[pair] <= after_high;
      end else begin
        arrival_order[pair] <= after_none;
      end
    end
  end

  // Landing sideband for the allocator's view of the next cycle
  assign pf_landing = land_select;

  always_comb begin
    pf_landing_cell       = '0;
    pf_landing_cell.start = land_start;
    pf_landing_cell.last  = land_last;
    pf_landing_cell.dest  = land_dest;
  end

endmodule
