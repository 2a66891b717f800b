// ----------------------------------------------------------------------
// rxb.sv
// Recirculation crossbar, top level
// ----------------------------------------------------------------------

module rxb #(
  parameter int PREFETCH_DEPTH = rxb_pkg::PREFETCH_DEPTH_DEFAULT
) (
  // Clocks and resets
  input  logic         clk_n,
  input  logic         clk_s,
  input  logic         clk_apb,
  input  logic         scan_clk,
  input  logic         rst_north_n,
  input  logic         rst_south_n,
  input  logic         rst_apb_n,

  // Cell in, pipe 0
  input  logic         in0_cell_valid,
  input  logic         in0_cell_start,
  input  logic         in0_cell_end,
  input  logic [3:0]   in0_cell_empty,
  input  logic [1:0]   in0_cell_dest,
  input  logic [1:0]   in0_cell_pass,
  input  logic [127:0] in0_cell_data,
  output logic [2:0]   in0_credit,

  // Cell in, pipe 1
  input  logic         in1_cell_valid,
  input  logic         in1_cell_start,
  input  logic         in1_cell_end,
  input  logic [3:0]   in1_cell_empty,
  input  logic [1:0]   in1_cell_dest,
  input  logic [1:0]   in1_cell_pass,
  input  logic [127:0] in1_cell_data,
  output logic [2:0]   in1_credit,

  // Cell in, pipe 2
  input  logic         in2_cell_valid,
  input  logic         in2_cell_start,
  input  logic         in2_cell_end,
  input  logic [3:0]   in2_cell_empty,
  input  logic [1:0]   in2_cell_dest,
  input  logic [1:0]   in2_cell_pass,
  input  logic [127:0] in2_cell_data,
  output logic [2:0]   in2_credit,

  // Cell in, pipe 3
  input  logic         in3_cell_valid,
  input  logic         in3_cell_start,
  input  logic         in3_cell_end,
  input  logic [3:0]   in3_cell_empty,
  input  logic [1:0]   in3_cell_dest,
  input  logic [1:0]   in3_cell_pass,
  input  logic [127:0] in3_cell_data,
  output logic [2:0]   in3_credit,

  // Cell out, pipe 0
  output logic         out0_cell_valid,
  output logic         out0_cell_start,
  output logic         out0_cell_end,
  output logic         out0_cell_error,
  output logic [3:0]   out0_cell_empty,
  output logic [1:0]   out0_cell_pass,
  output logic [127:0] out0_cell_data,
  input  logic [2:0]   out0_credit,

  // Cell out, pipe 1
  output logic         out1_cell_valid,
  output logic         out1_cell_start,
  output logic         out1_cell_end,
  output logic         out1_cell_error,
  output logic [3:0]   out1_cell_empty,
  output logic [1:0]   out1_cell_pass,
  output logic [127:0] out1_cell_data,
  input  logic [2:0]   out1_credit,

  // Cell out, pipe 2
  output logic         out2_cell_valid,
  output logic         out2_cell_start,
  output logic         out2_cell_end,
  output logic         out2_cell_error,
  output logic [3:0]   out2_cell_empty,
  output logic [1:0]   out2_cell_pass,
  output logic [127:0] out2_cell_data,
  input  logic [2:0]   out2_credit,

  // Cell out, pipe 3
  output logic         out3_cell_valid,
  output logic         out3_cell_start,
  output logic         out3_cell_end,
  output logic         out3_cell_error,
  output logic [3:0]   out3_cell_empty,
  output logic [1:0]   out3_cell_pass,
  output logic [127:0] out3_cell_data,
  input  logic [2:0]   out3_credit,

  // APB4 slave
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  input  logic [2:0]   apb_pprot,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         apb_irq,

  // Scan
  input  logic         scan_en,
  input  logic         scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  import rxb_pkg::*;

  // ====================================================================
  // Clock roots and resets
  // ====================================================================

  logic clk_north;
  logic clk_south;
  logic clk_register;
  logic rst_north;
  logic rst_south;
  logic rst_register;
  logic rst_north_next;
  logic rst_south_next;
  logic rst_register_next;
  logic rst_register_pending;
  // Configuration busy as seen in the north and south domains
  logic [1:0] config_busy;

  rxb_clock_mux u_clock_mux_n (
    .clk_functional (clk_n),
    .clk_scan       (scan_clk),
    .scan_mode      (scan_mode),
    .clk_out        (clk_north)
  );

  rxb_clock_mux u_clock_mux_s (
    .clk_functional (clk_s),
    .clk_scan       (scan_clk),
    .scan_mode      (scan_mode),
    .clk_out        (clk_south)
  );

  rxb_clock_mux u_clock_mux_apb (
    .clk_functional (clk_apb),
    .clk_scan       (scan_clk),
    .scan_mode      (scan_mode),
    .clk_out        (clk_register)
  );

  rxb_reset_sync u_reset_sync_north (
    .clk           (clk_north),
    .rst_n         (rst_north_n),
    .scan_mode     (scan_mode),
    .hold          (config_busy[0]),
    .rst           (rst_north),
    .rst_next      (rst_north_next),
    .pending       ()
  );

  rxb_reset_sync u_reset_sync_south (
    .clk           (clk_south),
    .rst_n         (rst_south_n),
    .scan_mode     (scan_mode),
    .hold          (config_busy[1]),
    .rst           (rst_south),
    .rst_next      (rst_south_next),
    .pending       ()
  );

  rxb_reset_sync u_reset_sync_apb (
    .clk           (clk_register),
    .rst_n         (rst_apb_n),
    .scan_mode     (scan_mode),
    .hold          (1'b0),
    .rst           (rst_register),
    .rst_next      (rst_register_next),
    .pending       (rst_register_pending)
  );

  // Pipe and output p share one clock and one reset
  logic [PIPES-1:0] pipe_clk;
  logic [PIPES-1:0] pipe_rst;
  logic [PIPES-1:0] pipe_rst_next;

  assign pipe_clk      = {clk_south, clk_south, clk_north, clk_north};
  assign pipe_rst      = {rst_south, rst_south, rst_north, rst_north};
  assign pipe_rst_next = {rst_south_next, rst_south_next, rst_north_next, rst_north_next};

  // ====================================================================
  // Pipes
  // ====================================================================

  logic [CHANNELS-1:0]                      intake_valid          [PIPES];
  logic [CHANNELS-1:0]                      intake_start          [PIPES];
  cell_t                                    intake_cell           [PIPES];
  logic [CHANNELS-1:0]                      intake_close          [PIPES];
  logic [CHANNELS-1:0][9:0]                 free_slots            [PIPES];
  logic [CHANNELS-1:0][6:0]                 free_descriptors      [PIPES];
  logic [CHANNELS-1:0]                      slot_available_next   [PIPES];
  logic [CHANNELS-1:0]                      descriptor_available_next [PIPES];
  logic                                     descriptor_queue_high [PIPES];
  logic [CHANNELS-1:0][9:0]                 buffer_region         [PIPES];
  logic [CHANNELS-1:0][6:0]                 buffer_desc           [PIPES];
  logic [CHANNELS-1:0][PREFETCH_DEPTH-1:0]  buffer_pf_valid       [PIPES];
  cell_t [CHANNELS-1:0][PREFETCH_DEPTH-1:0] buffer_pf_cell        [PIPES];
  logic [CHANNELS-1:0]                      buffer_landing        [PIPES];
  logic [2:0][2:0]                          arrival_order         [PIPES];
  cell_t                                    buffer_landing_cell   [PIPES];
  logic [CHANNELS-1:0][9:0]                 buffer_occupancy      [PIPES];
  logic [CHANNELS-1:0]                      pop                   [PIPES];
  logic [PIPES-1:0]                         evt_orphan;
  logic [PIPES-1:0]                         evt_cut;
  logic [PIPES-1:0]                         evt_illegal;
  logic [PIPES-1:0]                         evt_overflow;

  // Pipe 0
  rxb_intake u_intake0 (
    .clk                   (pipe_clk[0]),
    .rst                   (pipe_rst[0]),
    .in_cell_valid         (in0_cell_valid),
    .in_cell_start         (in0_cell_start),
    .in_cell_end           (in0_cell_end),
    .in_cell_empty         (in0_cell_empty),
    .in_cell_dest          (in0_cell_dest),
    .in_cell_pass          (in0_cell_pass),
    .in_cell_data          (in0_cell_data),
    .in_credit             (in0_credit),
    .buffer_valid          (intake_valid[0]),
    .buffer_start          (intake_start[0]),
    .buffer_cell           (intake_cell[0]),
    .buffer_close          (intake_close[0]),
    .free_slots            (free_slots[0]),
    .free_descriptors      (free_descriptors[0]),
    .slot_available_next       (slot_available_next[0]),
    .descriptor_available_next (descriptor_available_next[0]),
    .descriptor_queue_high (descriptor_queue_high[0]),
    .evt_orphan            (evt_orphan[0]),
    .evt_cut               (evt_cut[0]),
    .evt_illegal           (evt_illegal[0]),
    .evt_overflow          (evt_overflow[0])
  );

  rxb_cell_buffer #(
    .PREFETCH_DEPTH (PREFETCH_DEPTH)
  ) u_buffer0 (
    .clk                   (pipe_clk[0]),
    .rst                   (pipe_rst[0]),
    .scan_en               (scan_en),
    .region_size           (buffer_region[0]),
    .desc_size             (buffer_desc[0]),
    .intake_valid          (intake_valid[0]),
    .intake_start          (intake_start[0]),
    .intake_cell           (intake_cell[0]),
    .intake_close          (intake_close[0]),
    .free_slots            (free_slots[0]),
    .free_descriptors      (free_descriptors[0]),
    .slot_available_next       (slot_available_next[0]),
    .descriptor_available_next (descriptor_available_next[0]),
    .descriptor_queue_high (descriptor_queue_high[0]),
    .pf_valid              (buffer_pf_valid[0]),
    .pf_cell               (buffer_pf_cell[0]),
    .pf_landing            (buffer_landing[0]),
    .pf_landing_cell       (buffer_landing_cell[0]),
    .pop                   (pop[0]),
    .arrival_order         (arrival_order[0]),
    .occupancy             (buffer_occupancy[0])
  );

  // Pipe 1
  rxb_intake u_intake1 (
    .clk                   (pipe_clk[1]),
    .rst                   (pipe_rst[1]),
    .in_cell_valid         (in1_cell_valid),
    .in_cell_start         (in1_cell_start),
    .in_cell_end           (in1_cell_end),
    .in_cell_empty         (in1_cell_empty),
    .in_cell_dest          (in1_cell_dest),
    .in_cell_pass          (in1_cell_pass),
    .in_cell_data          (in1_cell_data),
    .in_credit             (in1_credit),
    .buffer_valid          (intake_valid[1]),
    .buffer_start          (intake_start[1]),
    .buffer_cell           (intake_cell[1]),
    .buffer_close          (intake_close[1]),
    .free_slots            (free_slots[1]),
    .free_descriptors      (free_descriptors[1]),
    .slot_available_next       (slot_available_next[1]),
    .descriptor_available_next (descriptor_available_next[1]),
    .descriptor_queue_high (descriptor_queue_high[1]),
    .evt_orphan            (evt_orphan[1]),
    .evt_cut               (evt_cut[1]),
    .evt_illegal           (evt_illegal[1]),
    .evt_overflow          (evt_overflow[1])
  );

  rxb_cell_buffer #(
    .PREFETCH_DEPTH (PREFETCH_DEPTH)
  ) u_buffer1 (
    .clk                   (pipe_clk[1]),
    .rst                   (pipe_rst[1]),
    .scan_en               (scan_en),
    .region_size           (buffer_region[1]),
    .desc_size             (buffer_desc[1]),
    .intake_valid          (intake_valid[1]),
    .intake_start          (intake_start[1]),
    .intake_cell           (intake_cell[1]),
    .intake_close          (intake_close[1]),
    .free_slots            (free_slots[1]),
    .free_descriptors      (free_descriptors[1]),
    .slot_available_next       (slot_available_next[1]),
    .descriptor_available_next (descriptor_available_next[1]),
    .descriptor_queue_high (descriptor_queue_high[1]),
    .pf_valid              (buffer_pf_valid[1]),
    .pf_cell               (buffer_pf_cell[1]),
    .pf_landing            (buffer_landing[1]),
    .pf_landing_cell       (buffer_landing_cell[1]),
    .pop                   (pop[1]),
    .arrival_order         (arrival_order[1]),
    .occupancy             (buffer_occupancy[1])
  );

  // Pipe 2
  rxb_intake u_intake2 (
    .clk                   (pipe_clk[2]),
    .rst                   (pipe_rst[2]),
    .in_cell_valid         (in2_cell_valid),
    .in_cell_start         (in2_cell_start),
    .in_cell_end           (in2_cell_end),
    .in_cell_empty         (in2_cell_empty),
    .in_cell_dest          (in2_cell_dest),
    .in_cell_pass          (in2_cell_pass),
    .in_cell_data          (in2_cell_data),
    .in_credit             (in2_credit),
    .buffer_valid          (intake_valid[2]),
    .buffer_start          (intake_start[2]),
    .buffer_cell           (intake_cell[2]),
    .buffer_close          (intake_close[2]),
    .free_slots            (free_slots[2]),
    .free_descriptors      (free_descriptors[2]),
    .slot_available_next       (slot_available_next[2]),
    .descriptor_available_next (descriptor_available_next[2]),
    .descriptor_queue_high (descriptor_queue_high[2]),
    .evt_orphan            (evt_orphan[2]),
    .evt_cut               (evt_cut[2]),
    .evt_illegal           (evt_illegal[2]),
    .evt_overflow          (evt_overflow[2])
  );

  rxb_cell_buffer #(
    .PREFETCH_DEPTH (PREFETCH_DEPTH)
  ) u_buffer2 (
    .clk                   (pipe_clk[2]),
    .rst                   (pipe_rst[2]),
    .scan_en               (scan_en),
    .region_size           (buffer_region[2]),
    .desc_size             (buffer_desc[2]),
    .intake_valid          (intake_valid[2]),
    .intake_start          (intake_start[2]),
    .intake_cell           (intake_cell[2]),
    .intake_close          (intake_close[2]),
    .free_slots            (free_slots[2]),
    .free_descriptors      (free_descriptors[2]),
    .slot_available_next       (slot_available_next[2]),
    .descriptor_available_next (descriptor_available_next[2]),
    .descriptor_queue_high (descriptor_queue_high[2]),
    .pf_valid              (buffer_pf_valid[2]),
    .pf_cell               (buffer_pf_cell[2]),
    .pf_landing            (buffer_landing[2]),
    .pf_landing_cell       (buffer_landing_cell[2]),
    .pop                   (pop[2]),
    .arrival_order         (arrival_order[2]),
    .occupancy             (buffer_occupancy[2])
  );

  // Pipe 3
  rxb_intake u_intake3 (
    .clk                   (pipe_clk[3]),
    .rst                   (pipe_rst[3]),
    .in_cell_valid         (in3_cell_valid),
    .in_cell_start         (in3_cell_start),
    .in_cell_end           (in3_cell_end),
    .in_cell_empty         (in3_cell_empty),
    .in_cell_dest          (in3_cell_dest),
    .in_cell_pass          (in3_cell_pass),
    .in_cell_data          (in3_cell_data),
    .in_credit             (in3_credit),
    .buffer_valid          (intake_valid[3]),
    .buffer_start          (intake_start[3]),
    .buffer_cell           (intake_cell[3]),
    .buffer_close          (intake_close[3]),
    .free_slots            (free_slots[3]),
    .free_descriptors      (free_descriptors[3]),
    .slot_available_next       (slot_available_next[3]),
    .descriptor_available_next (descriptor_available_next[3]),
    .descriptor_queue_high (descriptor_queue_high[3]),
    .evt_orphan            (evt_orphan[3]),
    .evt_cut               (evt_cut[3]),
    .evt_illegal           (evt_illegal[3]),
    .evt_overflow          (evt_overflow[3])
  );

  rxb_cell_buffer #(
    .PREFETCH_DEPTH (PREFETCH_DEPTH)
  ) u_buffer3 (
    .clk                   (pipe_clk[3]),
    .rst                   (pipe_rst[3]),
    .scan_en               (scan_en),
    .region_size           (buffer_region[3]),
    .desc_size             (buffer_desc[3]),
    .intake_valid          (intake_valid[3]),
    .intake_start          (intake_start[3]),
    .intake_cell           (intake_cell[3]),
    .intake_close          (intake_close[3]),
    .free_slots            (free_slots[3]),
    .free_descriptors      (free_descriptors[3]),
    .slot_available_next       (slot_available_next[3]),
    .descriptor_available_next (descriptor_available_next[3]),
    .descriptor_queue_high (descriptor_queue_high[3]),
    .pf_valid              (buffer_pf_valid[3]),
    .pf_cell               (buffer_pf_cell[3]),
    .pf_landing            (buffer_landing[3]),
    .pf_landing_cell       (buffer_landing_cell[3]),
    .pop                   (pop[3]),
    .arrival_order         (arrival_order[3]),
    .occupancy             (buffer_occupancy[3])
  );

  // Channel-indexed views for the switch side
  logic [PREFETCH_DEPTH-1:0] pf_valid     [PIPES][CHANNELS];
  cell_t                     pf_cell      [PIPES][CHANNELS][PREFETCH_DEPTH];
  cell_t                     head_cell    [PIPES][CHANNELS];
  logic [9:0]                occupancy    [PIPES][CHANNELS];
  logic [9:0]                region_size  [PIPES][CHANNELS];
  logic [6:0]                desc_size    [PIPES][CHANNELS];
  logic [4:0]                credit_limit [PIPES][CHANNELS];

  for (genvar p = 0; p < PIPES; p++) begin : g_view
    for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
      assign pf_valid[p][c]      = buffer_pf_valid[p][c];
      assign head_cell[p][c]     = buffer_pf_cell[p][c][0];
      assign occupancy[p][c]     = buffer_occupancy[p][c];
      assign buffer_region[p][c] = region_size[p][c];
      assign buffer_desc[p][c]   = desc_size[p][c];

      for (genvar k = 0; k < PREFETCH_DEPTH; k++) begin : g_entry
        assign pf_cell[p][c][k] = buffer_pf_cell[p][c][k];
      end
    end
  end

  // ====================================================================
  // Allocator
  // ====================================================================

  logic [PIPES-1:0]    output_live;
  logic [CHANNELS-1:0] credit_ready [PIPES];
  logic [PIPES-1:0]    move_valid;
  logic [PIPES-1:0]    move_close;
  logic [PIPES-1:0]    move_source  [PIPES];
  logic [CHANNELS-1:0] move_channel [PIPES];

  rxb_allocator #(
    .PREFETCH_DEPTH (PREFETCH_DEPTH)
  ) u_allocator (
    .clk           (pipe_clk),
    .rst           (pipe_rst),
    .rst_next      (pipe_rst_next),
    .output_live   (output_live),
    .credit_ready  (credit_ready),
    .pf_valid      (pf_valid),
    .pf_cell       (pf_cell),
    .landing_cell  (buffer_landing_cell),
    .landing       (buffer_landing),
    .arrival_order (arrival_order),
    .pop           (pop),
    .move_valid    (move_valid),
    .move_close    (move_close),
    .move_source   (move_source),
    .move_channel  (move_channel)
  );

  // ====================================================================
  // Crossbar and delivery
  // ====================================================================

  logic [PIPES-1:0]     out_valid;
  logic [PIPES-1:0]     out_start;
  logic [PIPES-1:0]     out_last;
  logic [PIPES-1:0]     out_error;
  logic [3:0]           out_empty [PIPES];
  logic [1:0]           out_pass  [PIPES];
  logic [DATA_BITS-1:0] out_data  [PIPES];
  logic [CHANNELS-1:0]  send      [PIPES];

  rxb_crossbar u_crossbar (
    .clk          (pipe_clk),
    .rst          (pipe_rst),
    .scan_en      (scan_en),
    .head_cell    (head_cell),
    .pop          (pop),
    .move_valid   (move_valid),
    .move_close   (move_close),
    .move_source  (move_source),
    .move_channel (move_channel),
    .out_valid    (out_valid),
    .out_start    (out_start),
    .out_last     (out_last),
    .out_error    (out_error),
    .out_empty    (out_empty),
    .out_pass     (out_pass),
    .out_data     (out_data)
  );

  // Every move spends a credit of its channel, closing cells included
  for (genvar q = 0; q < PIPES; q++) begin : g_send
    assign send[q] = move_valid[q] ? move_channel[q] : '0;
  end

  rxb_delivery u_delivery0 (
    .clk          (pipe_clk[0]),
    .rst          (pipe_rst[0]),
    .credit_limit (credit_limit[0]),
    .credit_pin   (out0_credit),
    .send         (send[0]),
    .live         (output_live[0]),
    .credit_ready (credit_ready[0])
  );

  rxb_delivery u_delivery1 (
    .clk          (pipe_clk[1]),
    .rst          (pipe_rst[1]),
    .credit_limit (credit_limit[1]),
    .credit_pin   (out1_credit),
    .send         (send[1]),
    .live         (output_live[1]),
    .credit_ready (credit_ready[1])
  );

  rxb_delivery u_delivery2 (
    .clk          (pipe_clk[2]),
    .rst          (pipe_rst[2]),
    .credit_limit (credit_limit[2]),
    .credit_pin   (out2_credit),
    .send         (send[2]),
    .live         (output_live[2]),
    .credit_ready (credit_ready[2])
  );

  rxb_delivery u_delivery3 (
    .clk          (pipe_clk[3]),
    .rst          (pipe_rst[3]),
    .credit_limit (credit_limit[3]),
    .credit_pin   (out3_credit),
    .send         (send[3]),
    .live         (output_live[3]),
    .credit_ready (credit_ready[3])
  );

  assign out0_cell_valid = out_valid[0];
  assign out0_cell_start = out_start[0];
  assign out0_cell_end   = out_last[0];
  assign out0_cell_error = out_error[0];
  assign out0_cell_empty = out_empty[0];
  assign out0_cell_pass  = out_pass[0];
  assign out0_cell_data  = out_data[0];

  assign out1_cell_valid = out_valid[1];
  assign out1_cell_start = out_start[1];
  assign out1_cell_end   = out_last[1];
  assign out1_cell_error = out_error[1];
  assign out1_cell_empty = out_empty[1];
  assign out1_cell_pass  = out_pass[1];
  assign out1_cell_data  = out_data[1];

  assign out2_cell_valid = out_valid[2];
  assign out2_cell_start = out_start[2];
  assign out2_cell_end   = out_last[2];
  assign out2_cell_error = out_error[2];
  assign out2_cell_empty = out_empty[2];
  assign out2_cell_pass  = out_pass[2];
  assign out2_cell_data  = out_data[2];

  assign out3_cell_valid = out_valid[3];
  assign out3_cell_start = out_start[3];
  assign out3_cell_end   = out_last[3];
  assign out3_cell_error = out_error[3];
  assign out3_cell_empty = out_empty[3];
  assign out3_cell_pass  = out_pass[3];
  assign out3_cell_data  = out_data[3];

  // ====================================================================
  // Register file
  // ====================================================================

  rxb_regfile u_regfile (
    .clk           (clk_register),
    .rst           (rst_register),
    .rst_next      (rst_register_next),
    .rst_pending   (rst_register_pending),
    .core_clk      (pipe_clk),
    .core_rst      (pipe_rst),
    .core_busy     (config_busy),
    .psel          (apb_psel),
    .penable       (apb_penable),
    .pwrite        (apb_pwrite),
    .paddr         (apb_paddr),
    .pwdata        (apb_pwdata),
    .pstrb         (apb_pstrb),
    .pprot         (apb_pprot),
    .prdata        (apb_prdata),
    .pready        (apb_pready),
    .pslverr       (apb_pslverr),
    .irq           (apb_irq),
    .region_size   (region_size),
    .desc_size     (desc_size),
    .credit_limit  (credit_limit),
    .occupancy     (occupancy),
    .evt_orphan    (evt_orphan),
    .evt_cut       (evt_cut),
    .evt_illegal   (evt_illegal),
    .evt_overflow  (evt_overflow)
  );

  // ====================================================================
  // Scan
  // ====================================================================

  // Chains are stitched in the flow, which drives scan_out
  assign scan_out = '0;

endmodule
