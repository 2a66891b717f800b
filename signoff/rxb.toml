# ----------------------------------------------------------------------
# rxb.toml
# Sign-off configuration of the rxb block
# ----------------------------------------------------------------------

include = "signoff/rxb.limits.toml"
design  = "design.json"

[files]
synth = "build/orfs/results/asap7/rxb/base/1_2_yosys.v"
odb   = "build/orfs/results/asap7/rxb/base/6_final.odb"
gds   = "build/orfs/results/asap7/rxb/base/6_final.gds"

# ======================================================================
# Modes
# ======================================================================

[[mode]]
name = "func"
sdc  = ["constraints/rxb_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rxb_shift.sdc"]

# ======================================================================
# Macros
# ======================================================================

[[macro]]
name  = "fakeram_256x128"
model = ["model/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_64x28"
model = ["model/fakeram7_64x28.sv"]

# ======================================================================
# Scan
# ======================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops and chains are inserted after synthesis, at floorplan and after global placement"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock domain to the next"

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]", "apb_pprot[0]", "apb_pprot[1]", "apb_pprot[2]"]
reason = "registers are word-aligned, so address bits 1:0 are ignored, and the protection bits are ignored (Euphrates-RXB interface datasheet, section 2.4)"

# ======================================================================
# Faults that the bench must catch
# ======================================================================

[[fault]]
patch = "tests/faults/dropped_credit_pulse.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/reordering_bypass.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/lost_closing_cell.patch"
fails = "bench"
