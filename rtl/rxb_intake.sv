// ----------------------------------------------------------------------
// rxb_intake.sv
// Intake port: pin register, packet checks, credit return
// ----------------------------------------------------------------------

module rxb_intake
  import rxb_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst,

  // Cell pins
  input  logic                                in_cell_valid,
  input  logic                                in_cell_start,
  input  logic                                in_cell_end,
  input  logic [3:0]                          in_cell_empty,
  input  logic [1:0]                          in_cell_dest,
  input  logic [1:0]                          in_cell_pass,
  input  logic [DATA_BITS-1:0]                in_cell_data,
  output logic [CHANNELS-1:0]                 in_credit,

  // Cell buffer
  output logic                                buffer_valid,
  output logic [1:0]                          buffer_channel,
  output cell_t                               buffer_cell,
  output logic                                buffer_close,
  input  logic [CHANNELS-1:0][SLOT_BITS:0]    free_slots,
  input  logic [CHANNELS-1:0][DESC_BITS:0]    free_descriptors,
  input  logic                                descriptor_queue_high,

  // Events
  output logic                                evt_orphan,
  output logic                                evt_cut,
  output logic                                evt_illegal,
  output logic                                evt_overflow
);

  localparam int          COUNT_BITS = LENGTH_BITS;
  localparam logic [COUNT_BITS-1:0] LAST_COUNT = '1;

  // ====================================================================
  // Pin register
  // ====================================================================

  logic                 pin_valid;
  logic                 pin_start;
  logic                 pin_end;
  logic [3:0]           pin_empty;
  logic [1:0]           pin_dest;
  logic [1:0]           pin_pass;
  logic [DATA_BITS-1:0] pin_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= in_cell_valid;
    end
  end

  always_ff @(posedge clk) begin
    pin_start <= in_cell_start;
    pin_end   <= in_cell_end;
    pin_empty <= in_cell_empty;
    pin_dest  <= in_cell_dest;
    pin_pass  <= in_cell_pass;
    pin_data  <= in_cell_data;
  end

  // ====================================================================
  // Packet checks
  // ====================================================================

  logic [CHANNELS-1:0]                 open_packet;
  logic [CHANNELS-1:0][COUNT_BITS-1:0] open_count;
  logic [CHANNELS-1:0][1:0]            open_dest;
  logic                                illegal_open;

  logic                  legal;
  logic                  channel_open;
  logic [COUNT_BITS-1:0] channel_count;
  logic [1:0]            channel_dest;
  logic                  slot_free;
  logic                  descriptor_free;
  logic                  length_limit;
  logic                  take_start;
  logic                  take_middle;
  logic                  drop_orphan;
  logic                  drop_illegal;
  logic                  drop_overflow;
  logic                  cut_by_start;
  logic                  cut_by_length;
  logic                  cell_last;

  // Channel lookups
  assign legal           = pin_pass != 2'd3;
  assign channel_open    = legal && open_packet[pin_pass];
  assign channel_count   = legal ? open_count[pin_pass] : '0;
  assign channel_dest    = legal ? open_dest[pin_pass] : 2'd0;
  assign slot_free       = legal && (free_slots[pin_pass] != '0);
  assign descriptor_free = legal && (free_descriptors[pin_pass] != '0);
  assign length_limit    = channel_count == LAST_COUNT;

  // Start cells need a slot and a descriptor entry, later cells a slot
  assign take_start    = pin_valid && legal && pin_start && slot_free && descriptor_free;
  assign take_middle   = pin_valid && legal && !pin_start && channel_open && slot_free;
  assign drop_overflow = pin_valid && legal && (pin_start || channel_open) && !(take_start || take_middle);

  // Cells that never reach the buffer
  assign drop_illegal = pin_valid && !legal && pin_start;
  assign drop_orphan  = pin_valid && !pin_start && (legal ? !channel_open : !illegal_open);

  // Cuts
  assign cut_by_start  = pin_valid && legal && pin_start && channel_open;
  assign cut_by_length = take_middle && length_limit && !pin_end;
  assign cell_last     = pin_end || (take_middle && length_limit);

  // ====================================================================
  // Open packets
  // ====================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      open_packet  <= '0;
      illegal_open <= 1'b0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (pin_valid && legal && (pin_pass == 2'(c))) begin
          if (take_start || take_middle) begin
            open_packet[c] <= !cell_last;
          end else if (pin_start) begin
            open_packet[c] <= 1'b0;
          end
        end
      end
      if (pin_valid && !legal && (pin_start || pin_end)) begin
        illegal_open <= pin_start && !pin_end;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (pin_pass == 2'(c)) begin
        if (take_start) begin
          open_count[c] <= 'd1;
          open_dest[c]  <= pin_dest;
        end else if (take_middle) begin
          open_count[c] <= open_count[c] + 1'b1;
        end
      end
    end
  end

  // ====================================================================
  // Cell to the buffer
  // ====================================================================

  // Empty bytes count on the end cell alone, and every cell carries the
  // packet's destination from its start cell
  assign buffer_valid       = take_start || take_middle;
  assign buffer_channel     = pin_pass;
  assign buffer_close       = cut_by_start;
  assign buffer_cell.start  = pin_start;
  assign buffer_cell.last   = cell_last;
  assign buffer_cell.error  = cut_by_length;
  assign buffer_cell.empty  = pin_end ? pin_empty : 4'd0;
  assign buffer_cell.dest   = pin_start ? pin_dest : channel_dest;
  assign buffer_cell.pass   = pin_pass;
  assign buffer_cell.data   = pin_data;

  // ====================================================================
  // Events
  // ====================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      evt_orphan   <= 1'b0;
      evt_cut      <= 1'b0;
      evt_illegal  <= 1'b0;
      evt_overflow <= 1'b0;
    end else begin
      evt_orphan   <= drop_orphan;
      evt_cut      <= cut_by_start || cut_by_length;
      evt_illegal  <= drop_illegal;
      evt_overflow <= drop_overflow;
    end
  end

  // ====================================================================
  // Credit return
  // ====================================================================

  // held counts the credits that the egress pipe holds plus its cells not
  // yet through the pin register. The buffer's free counts fall at the same
  // edge at which a cell leaves held, so the comparison is exact.
  logic [$clog2(QUIET_CYCLES+1)-1:0] quiet_count;
  logic                              live;
  logic [CHANNELS-1:0][SLOT_BITS:0]  held;
  logic [CHANNELS-1:0]               credit_room;
  logic [CHANNELS-1:0]               credit_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      quiet_count <= '0;
    end else if (!live) begin
      quiet_count <= quiet_count + 1'b1;
    end
  end

  assign live = quiet_count == ($bits(quiet_count))'(QUIET_CYCLES);

  for (genvar c = 0; c < CHANNELS; c++) begin : g_credit
    logic arrival;
    logic descriptor_room;
    logic slot_room;

    assign arrival         = pin_valid && (pin_pass == 2'(c));
    assign slot_room       = held[c] < free_slots[c];
    assign descriptor_room = held[c] < (SLOT_BITS+1)'(free_descriptors[c]);
    assign credit_room[c]  = slot_room && descriptor_room;
    assign credit_next[c]  = live && !descriptor_queue_high && credit_room[c];

    // A cell sent without a credit leaves held at zero
    always_ff @(posedge clk) begin
      if (rst) begin
        held[c] <= '0;
      end else if (credit_next[c] && !(arrival && (held[c] != '0))) begin
        held[c] <= held[c] + 1'b1;
      end else if (!credit_next[c] && arrival && (held[c] != '0)) begin
        held[c] <= held[c] - 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        in_credit[c] <= 1'b0;
      end else begin
        in_credit[c] <= credit_next[c];
      end
    end
  end

endmodule
