// ----------------------------------------------------------------------
// rxb_delivery.sv
// Delivery port credit counters and quiet period
// ----------------------------------------------------------------------

module rxb_delivery
  import rxb_pkg::*;
(
  input  logic                clk,
  input  logic                rst,

  input  logic [4:0]          credit_limit [CHANNELS],
  input  logic [CHANNELS-1:0] credit_pin,
  input  logic [CHANNELS-1:0] send,

  output logic                live,
  output logic [CHANNELS-1:0] credit_ready
);

  // ====================================================================
  // Quiet period
  // ====================================================================

  // A move decided in cycle n reaches the pins in cycle n + 2, so the
  // allocator may start two cycles before the quiet period ends.
  localparam int QUIET_START = QUIET_CYCLES - 2;

  logic [4:0] quiet_left;
  logic       quiet_over;

  always_ff @(posedge clk) begin
    if (rst) begin
      quiet_left <= 5'(QUIET_START);
    end else if (quiet_left != '0) begin
      quiet_left <= quiet_left - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      quiet_over <= 1'b0;
    end else if (quiet_left == 5'd1) begin
      quiet_over <= 1'b1;
    end
  end

  assign live = quiet_over && !rst;

  // ====================================================================
  // Credit counters
  // ====================================================================

  // Pulses that reach the pin register in reset are cleared with it
  logic [CHANNELS-1:0] credit_reg;

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_reg <= '0;
    end else begin
      credit_reg <= credit_pin;
    end
  end

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    logic [4:0] count;
    logic       has_one;
    logic       has_two;

    always_ff @(posedge clk) begin
      if (rst) begin
        count <= credit_limit[c];
      end else if (credit_reg[c] && !send[c]) begin
        count <= count + 1'b1;
      end else if (!credit_reg[c] && send[c]) begin
        count <= count - 1'b1;
      end
    end

    // Credit left for the next move, counting the pulse in the register
    // and the cell being sent now
    assign has_one = (count != '0);
    assign has_two = (count > 5'd1);

    always_comb begin
      case ({credit_reg[c], send[c]})
        2'b10:   credit_ready[c] = 1'b1;
        2'b01:   credit_ready[c] = has_two;
        default: credit_ready[c] = has_one;
      endcase
    end
  end

endmodule
