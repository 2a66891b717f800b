// ----------------------------------------------------------------------
// rxb_probe.sv
// Queue occupancy probe with threshold compare
// ----------------------------------------------------------------------

module rxb_probe (
  input  logic        clk,
  input  logic        rst,

  input  logic        enable,
  input  logic [1:0]  compare,
  input  logic [15:0] interval,
  input  logic [9:0]  threshold,
  input  logic [9:0]  occupancy,
  input  logic        occupancy_known,

  output logic [9:0]  sample,
  output logic        sample_valid,
  output logic        hit
);

  localparam logic [1:0] ABOVE = 2'd0;
  localparam logic [1:0] EQUAL = 2'd1;
  localparam logic [1:0] BELOW = 2'd2;

  // ====================================================================
  // Sampling interval
  // ====================================================================

  logic [15:0] remaining;
  logic        due;

  assign due = enable && occupancy_known && (remaining == '0);

  always_ff @(posedge clk) begin
    if (rst || !enable) begin
      remaining <= '0;
    end else if (remaining != '0) begin
      remaining <= remaining - 1'b1;
    end else if (due) begin
      // An interval of 0 counts as 1
      remaining <= (interval == '0) ? '0 : interval - 1'b1;
    end
  end

  // ====================================================================
  // Sample and compare
  // ====================================================================

  logic holds;

  always_comb begin
    case (compare)
      ABOVE:   holds = (occupancy > threshold);
      EQUAL:   holds = (occupancy == threshold);
      BELOW:   holds = (occupancy < threshold);
      default: holds = 1'b0;
    endcase
  end

  assign hit = due && holds;

  always_ff @(posedge clk) begin
    if (rst) begin
      sample       <= '0;
      sample_valid <= 1'b0;
    end else if (due) begin
      sample       <= occupancy;
      sample_valid <= 1'b1;
    end
  end

endmodule
