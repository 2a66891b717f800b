// ======================================================================
// xcheck_sim.sv
// Four-state reset and traffic bench for rxb
// ======================================================================

`timescale 1ps / 1ps

// Counts the samples of one output at which any bit is X or Z
module xcheck_port #(
  parameter string PREFIX = "",
  parameter int    INDEX  = -1,
  parameter string SUFFIX = "",
  parameter int    WIDTH  = 1,
  parameter bit    JUDGED = 1
) (
  input logic             clk,
  input logic             armed,
  input logic             qualify,
  input logic [WIDTH-1:0] value
);

  longint samples = 0;
  longint unknown = 0;
  longint first   = -1;

  always @(negedge clk) begin
    if (armed && qualify === 1'b1) begin
      samples = samples + 1;
      if ($isunknown(value)) begin
        unknown = unknown + 1;
        if (first < 0) begin
          first = $time;
        end
      end
    end
  end

  final begin
    if (INDEX < 0) begin
      $display("XCHECK %s%s %0d %0d %0d %0d", PREFIX, SUFFIX, JUDGED, samples, unknown, first);
    end else begin
      $display("XCHECK %s%0d%s %0d %0d %0d %0d", PREFIX, INDEX, SUFFIX, JUDGED, samples, unknown, first);
    end
  end

endmodule

module xcheck_sim_tb;

  localparam int PIPES = 4;

  // ====================================================================
  // Clocks
  // ====================================================================

  // clk_s runs 20 ps behind clk_n, inside the specified pin offset
  logic clk_n    = 1'b0;
  logic clk_s    = 1'b0;
  logic clk_apb  = 1'b0;
  logic scan_clk = 1'b0;

  always begin
    #470 clk_n = 1'b1;
    #471 clk_n = 1'b0;
  end

  initial begin
    #20;
    forever begin
      #470 clk_s = 1'b1;
      #471 clk_s = 1'b0;
    end
  end

  always #5000 clk_apb = ~clk_apb;

  initial begin
    #2500;
    forever #5000 scan_clk = ~scan_clk;
  end

  logic [PIPES-1:0] pipe_clk;
  assign pipe_clk = {clk_s, clk_s, clk_n, clk_n};

  // ====================================================================
  // Inputs, all known from time zero
  // ====================================================================

  logic rst_north_n = 1'b0;
  logic rst_south_n = 1'b0;
  logic rst_apb_n   = 1'b0;

  logic [PIPES-1:0] pipe_rst_n;
  assign pipe_rst_n = {rst_south_n, rst_south_n, rst_north_n, rst_north_n};

  logic         cell_valid [PIPES];
  logic         cell_start [PIPES];
  logic         cell_end   [PIPES];
  logic [3:0]   cell_empty [PIPES];
  logic [1:0]   cell_dest  [PIPES];
  logic [1:0]   cell_pass  [PIPES];
  logic [127:0] cell_data  [PIPES];
  logic [2:0]   out_credit [PIPES];

  logic         apb_psel    = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite  = 1'b0;
  logic [11:0]  apb_paddr   = '0;
  logic [31:0]  apb_pwdata  = '0;
  logic [3:0]   apb_pstrb   = '0;
  logic [2:0]   apb_pprot   = '0;

  logic         scan_en   = 1'b0;
  logic         scan_mode = 1'b0;
  logic [15:0]  scan_in   = '0;

  // Outputs
  logic [2:0]   in_credit      [PIPES];
  logic         out_cell_valid [PIPES];
  logic         out_cell_start [PIPES];
  logic         out_cell_end   [PIPES];
  logic         out_cell_error [PIPES];
  logic [3:0]   out_cell_empty [PIPES];
  logic [1:0]   out_cell_pass  [PIPES];
  logic [127:0] out_cell_data  [PIPES];
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         apb_irq;
  logic [15:0]  scan_out;

  // ====================================================================
  // Design
  // ====================================================================

  rxb dut (
    .clk_n           (clk_n),
    .clk_s           (clk_s),
    .clk_apb         (clk_apb),
    .scan_clk        (scan_clk),
    .rst_north_n     (rst_north_n),
    .rst_south_n     (rst_south_n),
    .rst_apb_n       (rst_apb_n),
    .in0_cell_valid  (cell_valid[0]),
    .in0_cell_start  (cell_start[0]),
    .in0_cell_end    (cell_end[0]),
    .in0_cell_empty  (cell_empty[0]),
    .in0_cell_dest   (cell_dest[0]),
    .in0_cell_pass   (cell_pass[0]),
    .in0_cell_data   (cell_data[0]),
    .in0_credit      (in_credit[0]),
    .in1_cell_valid  (cell_valid[1]),
    .in1_cell_start  (cell_start[1]),
    .in1_cell_end    (cell_end[1]),
    .in1_cell_empty  (cell_empty[1]),
    .in1_cell_dest   (cell_dest[1]),
    .in1_cell_pass   (cell_pass[1]),
    .in1_cell_data   (cell_data[1]),
    .in1_credit      (in_credit[1]),
    .in2_cell_valid  (cell_valid[2]),
    .in2_cell_start  (cell_start[2]),
    .in2_cell_end    (cell_end[2]),
    .in2_cell_empty  (cell_empty[2]),
    .in2_cell_dest   (cell_dest[2]),
    .in2_cell_pass   (cell_pass[2]),
    .in2_cell_data   (cell_data[2]),
    .in2_credit      (in_credit[2]),
    .in3_cell_valid  (cell_valid[3]),
    .in3_cell_start  (cell_start[3]),
    .in3_cell_end    (cell_end[3]),
    .in3_cell_empty  (cell_empty[3]),
    .in3_cell_dest   (cell_dest[3]),
    .in3_cell_pass   (cell_pass[3]),
    .in3_cell_data   (cell_data[3]),
    .in3_credit      (in_credit[3]),
    .out0_cell_valid (out_cell_valid[0]),
    .out0_cell_start (out_cell_start[0]),
    .out0_cell_end   (out_cell_end[0]),
    .out0_cell_error (out_cell_error[0]),
    .out0_cell_empty (out_cell_empty[0]),
    .out0_cell_pass  (out_cell_pass[0]),
    .out0_cell_data  (out_cell_data[0]),
    .out0_credit     (out_credit[0]),
    .out1_cell_valid (out_cell_valid[1]),
    .out1_cell_start (out_cell_start[1]),
    .out1_cell_end   (out_cell_end[1]),
    .out1_cell_error (out_cell_error[1]),
    .out1_cell_empty (out_cell_empty[1]),
    .out1_cell_pass  (out_cell_pass[1]),
    .out1_cell_data  (out_cell_data[1]),
    .out1_credit     (out_credit[1]),
    .out2_cell_valid (out_cell_valid[2]),
    .out2_cell_start (out_cell_start[2]),
    .out2_cell_end   (out_cell_end[2]),
    .out2_cell_error (out_cell_error[2]),
    .out2_cell_empty (out_cell_empty[2]),
    .out2_cell_pass  (out_cell_pass[2]),
    .out2_cell_data  (out_cell_data[2]),
    .out2_credit     (out_credit[2]),
    .out3_cell_valid (out_cell_valid[3]),
    .out3_cell_start (out_cell_start[3]),
    .out3_cell_end   (out_cell_end[3]),
    .out3_cell_error (out_cell_error[3]),
    .out3_cell_empty (out_cell_empty[3]),
    .out3_cell_pass  (out_cell_pass[3]),
    .out3_cell_data  (out_cell_data[3]),
    .out3_credit     (out_credit[3]),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_pstrb       (apb_pstrb),
    .apb_pprot       (apb_pprot),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .apb_irq         (apb_irq),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // ====================================================================
  // Reset sequence
  // ====================================================================

  // Checking starts once every synchronised reset has reached its
  // domain, while the reset pins are still low.
  localparam longint ARM_PS  = 150_000;
  localparam longint STOP_PS = 4_000_000;

  logic armed = 1'b0;

  initial begin
    #ARM_PS armed = 1'b1;
  end

  // Initial release, one domain after the other, away from clock edges
  initial begin
    #300_250 rst_apb_n   = 1'b1;
    #10_000  rst_north_n = 1'b1;
    #5_000   rst_south_n = 1'b1;

    // Each domain alone, in mid-traffic, for 40 core or 5 APB cycles
    #1_000_000 rst_north_n = 1'b0;
    #37_640    rst_north_n = 1'b1;
    #600_000   rst_south_n = 1'b0;
    #37_640    rst_south_n = 1'b1;
    #600_000   rst_apb_n   = 1'b0;
    #50_000    rst_apb_n   = 1'b1;
  end

  // ====================================================================
  // Egress pipes
  // ====================================================================

  // Each pipe sends packets of 1 to 4 cells, channel and destination in
  // rotation, and spends one credit of the channel per cell. A reset of
  // the pipe's side clears its credits and drops the packet in progress,
  // as the egress pipe shares that reset.
  int cells_sent     [PIPES];
  int credits_seen   [PIPES];

  for (genvar p = 0; p < PIPES; p++) begin : g_egress
    int   credits [3];
    int   remaining;
    int   packet;
    logic [1:0] channel;

    initial begin
      cell_valid[p]   = 1'b0;
      cell_start[p]   = 1'b0;
      cell_end[p]     = 1'b0;
      cell_empty[p]   = '0;
      cell_dest[p]    = '0;
      cell_pass[p]    = '0;
      cell_data[p]    = '0;
      cells_sent[p]   = 0;
      credits_seen[p] = 0;
      credits         = '{0, 0, 0};
      remaining       = 0;
      packet          = 0;
      channel         = '0;
    end

    always @(posedge pipe_clk[p]) begin
      if (!pipe_rst_n[p]) begin
        credits       = '{0, 0, 0};
        remaining     = 0;
        cell_valid[p] <= 1'b0;
        cell_start[p] <= 1'b0;
        cell_end[p]   <= 1'b0;
      end else begin
        for (int c = 0; c < 3; c++) begin
          if (in_credit[p][c] === 1'b1) begin
            credits[c]      = credits[c] + 1;
            credits_seen[p] = credits_seen[p] + 1;
          end
        end

        if (remaining == 0) begin
          packet    = packet + 1;
          channel   = 2'((packet + p) % 3);
          remaining = 1 + (packet + 2 * p) % 4;
        end

        if (credits[channel] > 0) begin
          credits[channel] = credits[channel] - 1;
          cell_valid[p] <= 1'b1;
          cell_start[p] <= (remaining == 1 + (packet + 2 * p) % 4);
          cell_end[p]   <= (remaining == 1);
          cell_empty[p] <= 4'(packet);
          cell_dest[p]  <= 2'((p + packet) % PIPES);
          cell_pass[p]  <= channel;
          cell_data[p]  <= {4{8'(p), 8'(packet), 16'(remaining)}};
          remaining     = remaining - 1;
          cells_sent[p] = cells_sent[p] + 1;
        end else begin
          cell_valid[p] <= 1'b0;
          cell_start[p] <= 1'b0;
          cell_end[p]   <= 1'b0;
        end
      end
    end
  end

  // ====================================================================
  // Ingress pipes
  // ====================================================================

  // Each delivered cell is returned as a credit of its channel on the
  // next free cycle of that channel.
  int cells_received [PIPES];

  for (genvar q = 0; q < PIPES; q++) begin : g_ingress
    int due [3];

    initial begin
      out_credit[q]     = '0;
      cells_received[q] = 0;
      due               = '{0, 0, 0};
    end

    always @(posedge pipe_clk[q]) begin
      if (!pipe_rst_n[q]) begin
        due           = '{0, 0, 0};
        out_credit[q] <= '0;
      end else begin
        if (out_cell_valid[q] === 1'b1) begin
          cells_received[q] = cells_received[q] + 1;
          if (!$isunknown(out_cell_pass[q]) && out_cell_pass[q] < 3) begin
            due[out_cell_pass[q]] = due[out_cell_pass[q]] + 1;
          end
        end
        for (int c = 0; c < 3; c++) begin
          if (due[c] > 0) begin
            due[c]           = due[c] - 1;
            out_credit[q][c] <= 1'b1;
          end else begin
            out_credit[q][c] <= 1'b0;
          end
        end
      end
    end
  end

  // ====================================================================
  // APB master
  // ====================================================================

  int apb_done     = 0;
  int apb_errors   = 0;
  int apb_timeouts = 0;

  task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data);
    int waited;
    @(posedge clk_apb);
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite  <= write;
    apb_paddr   <= address;
    apb_pwdata  <= data;
    apb_pstrb   <= 4'hf;
    @(posedge clk_apb);
    apb_penable <= 1'b1;
    waited = 0;
    do begin
      @(posedge clk_apb);
      waited = waited + 1;
    end while (apb_pready !== 1'b1 && waited < 64);
    if (apb_pready === 1'b1) begin
      apb_done = apb_done + 1;
      if (apb_pslverr === 1'b1) begin
        apb_errors = apb_errors + 1;
      end
    end else begin
      apb_timeouts = apb_timeouts + 1;
    end
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite  <= 1'b0;
  endtask

  // Reads, writes, an illegal write, an unlisted address and a probe
  // that raises the interrupt, over and over, through the APB reset too
  initial begin
    #320_000;
    forever begin
      apb_transfer(1'b0, 12'h000, 32'h0);
      apb_transfer(1'b1, 12'h044, 32'h0000_0fff);
      apb_transfer(1'b1, 12'h104, 32'h0000_0000);
      apb_transfer(1'b1, 12'h100, 32'h0004_0001);
      apb_transfer(1'b1, 12'h010, 32'h0000_0003);
      apb_transfer(1'b0, 12'h108, 32'h0);
      apb_transfer(1'b0, 12'hffc, 32'h0);
      apb_transfer(1'b0, 12'h040, 32'h0);
      apb_transfer(1'b1, 12'h040, 32'h0000_0fff);
      apb_transfer(1'b0, 12'h080, 32'h0);
      repeat (4) @(posedge clk_apb);
    end
  end

  // ====================================================================
  // Checks
  // ====================================================================

  // Control outputs must never be unknown. Sideband and data are only
  // counted while their valid or ready is high, and are not judged.
  for (genvar p = 0; p < PIPES; p++) begin : g_check
    xcheck_port #(.PREFIX("in"), .INDEX(p), .SUFFIX("_credit"), .WIDTH(3)) u_credit (
      .clk (pipe_clk[p]), .armed (armed), .qualify (1'b1), .value (in_credit[p]));
    xcheck_port #(.PREFIX("out"), .INDEX(p), .SUFFIX("_cell_valid")) u_valid (
      .clk (pipe_clk[p]), .armed (armed), .qualify (1'b1), .value (out_cell_valid[p]));
    xcheck_port #(.PREFIX("out"), .INDEX(p), .SUFFIX("_cell_start")) u_start (
      .clk (pipe_clk[p]), .armed (armed), .qualify (1'b1), .value (out_cell_start[p]));
    xcheck_port #(.PREFIX("out"), .INDEX(p), .SUFFIX("_cell_end")) u_end (
      .clk (pipe_clk[p]), .armed (armed), .qualify (1'b1), .value (out_cell_end[p]));
    xcheck_port #(.PREFIX("out"), .INDEX(p), .SUFFIX("_cell_error")) u_error (
      .clk (pipe_clk[p]), .armed (armed), .qualify (1'b1), .value (out_cell_error[p]));
    xcheck_port #(.PREFIX("out"), .INDEX(p), .SUFFIX("_cell_empty"), .WIDTH(4), .JUDGED(0)) u_empty (
      .clk (pipe_clk[p]), .armed (armed), .qualify (out_cell_valid[p]), .value (out_cell_empty[p]));
    xcheck_port #(.PREFIX("out"), .INDEX(p), .SUFFIX("_cell_pass"), .WIDTH(2), .JUDGED(0)) u_pass (
      .clk (pipe_clk[p]), .armed (armed), .qualify (out_cell_valid[p]), .value (out_cell_pass[p]));
    xcheck_port #(.PREFIX("out"), .INDEX(p), .SUFFIX("_cell_data"), .WIDTH(128), .JUDGED(0)) u_data (
      .clk (pipe_clk[p]), .armed (armed), .qualify (out_cell_valid[p]), .value (out_cell_data[p]));
  end

  xcheck_port #(.PREFIX("apb_pready")) u_pready (
    .clk (clk_apb), .armed (armed), .qualify (1'b1), .value (apb_pready));
  xcheck_port #(.PREFIX("apb_pslverr")) u_pslverr (
    .clk (clk_apb), .armed (armed), .qualify (1'b1), .value (apb_pslverr));
  xcheck_port #(.PREFIX("apb_irq")) u_irq (
    .clk (clk_apb), .armed (armed), .qualify (1'b1), .value (apb_irq));
  xcheck_port #(.PREFIX("apb_prdata"), .WIDTH(32), .JUDGED(0)) u_prdata (
    .clk (clk_apb), .armed (armed), .qualify (apb_pready & ~apb_pwrite), .value (apb_prdata));
  xcheck_port #(.PREFIX("scan_out"), .WIDTH(16)) u_scan_out (
    .clk (clk_n), .armed (armed), .qualify (1'b1), .value (scan_out));

  initial begin
    #STOP_PS;
    for (int p = 0; p < PIPES; p++) begin
      $display("ACTIVITY in%0d cells_sent %0d credits_returned %0d", p, cells_sent[p], credits_seen[p]);
      $display("ACTIVITY out%0d cells_delivered %0d", p, cells_received[p]);
    end
    $display("ACTIVITY apb transfers %0d errors %0d timeouts %0d", apb_done, apb_errors, apb_timeouts);
    $display("XCHECK_END %0d", $time);
    $finish;
  end

endmodule
