// ----------------------------------------------------------------------
// rxb_clock_mux.sv
// Scan clock select at a clock root
// ----------------------------------------------------------------------

module rxb_clock_mux (
  input  logic clk_functional,
  input  logic clk_scan,
  input  logic scan_mode,
  output logic clk_out
);

  logic functional_mode;

  // Kit cells, so that the constraints find the select by instance name.
  // scan_mode is static, so a plain AND-OR select cannot glitch.
  INVx1_ASAP7_75t_R u_mode_invert (
    .A (scan_mode),
    .Y (functional_mode)
  );

  AO22x2_ASAP7_75t_R u_select (
    .A1 (clk_functional),
    .A2 (functional_mode),
    .B1 (clk_scan),
    .B2 (scan_mode),
    .Y  (clk_out)
  );

endmodule
