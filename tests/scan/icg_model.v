// ======================================================================
// icg_model.v
// Behavioural model of the ASAP7 clock gates
// ======================================================================

// Liberty describes the ICG cells by a statetable, which yosys does not
// import. scan_shift_sim.py copies this module under the name of every ICG
// cell that the netlist uses.

module ICG_MODEL (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA;
  input  SE;
  input  CLK;

  reg enable_latch;

  always @(CLK or ENA or SE)
    if (!CLK) enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;
endmodule
