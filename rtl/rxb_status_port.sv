// ----------------------------------------------------------------------
// rxb_status_port.sv
// Event counters and occupancy capture of one pipe
// ----------------------------------------------------------------------

module rxb_status_port
  import rxb_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // Pipe status
  input  logic [9:0]  occupancy      [CHANNELS],
  input  logic [3:0]  event_pulse,

  // Handshake with the register file
  input  logic        request,
  output logic        acknowledge,
  output logic [15:0] count_held     [4],
  output logic [9:0]  occupancy_held [CHANNELS]
);

  // ====================================================================
  // Event counters
  // ====================================================================

  logic [15:0] count [4];

  for (genvar k = 0; k < 4; k++) begin : g_counter
    always_ff @(posedge clk) begin
      if (rst) begin
        count[k] <= '0;
      end else if (event_pulse[k] && (count[k] != 16'hffff)) begin
        count[k] <= count[k] + 1'b1;
      end
    end
  end

  // ====================================================================
  // Capture for the register file
  // ====================================================================

  logic request_sync;
  logic capture;

  rxb_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  assign capture = request_sync && !acknowledge;

  // The handshake runs on through the domain's reset, so that the register
  // file reads the cleared counters while the pipe is held in reset.
  always_ff @(posedge clk) begin
    acknowledge <= request_sync;
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      count_held     <= count;
      occupancy_held <= occupancy;
    end
  end

endmodule
