// ----------------------------------------------------------------------
// rxb_config_port.sv
// Configuration copy in one core domain
// ----------------------------------------------------------------------

module rxb_config_port
  import rxb_pkg::*;
(
  input  logic       clk,
  input  logic       rst,

  // Held values and update flag from the register file
  input  logic       busy,
  input  logic [9:0] region_held  [CHANNELS],
  input  logic [6:0] desc_held    [CHANNELS],
  input  logic [4:0] credit_held  [CHANNELS],
  output logic       busy_seen,

  // Copy used by the domain
  output logic [9:0] region_size  [CHANNELS],
  output logic [6:0] desc_size    [CHANNELS],
  output logic [4:0] credit_limit [CHANNELS]
);

  logic busy_sync;

  rxb_sync u_busy_sync (
    .clk (clk),
    .d   (busy),
    .q   (busy_sync)
  );

  assign busy_seen = busy_sync;

  // The copy changes only while the domain is in reset, so the running
  // configuration stays fixed between resets. It has no reset of its own,
  // because the domain fills it in every reset cycle.
  always_ff @(posedge clk) begin
    if (rst && !busy_sync) begin
      region_size  <= region_held;
      desc_size    <= desc_held;
      credit_limit <= credit_held;
    end
  end

endmodule
