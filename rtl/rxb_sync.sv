// ----------------------------------------------------------------------
// rxb_sync.sv
// Two-flop synchroniser
// ----------------------------------------------------------------------

module rxb_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] first_stage;

  // No reset, both stages settle within two edges
  always_ff @(posedge clk) begin
    first_stage <= d;
    q           <= first_stage;
  end

endmodule
