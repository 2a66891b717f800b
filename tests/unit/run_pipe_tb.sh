#!/bin/sh
# ----------------------------------------------------------------------
# run_pipe_tb.sh
# Build and run the pipe unit testbench at depths 2, 3 and 4
# ----------------------------------------------------------------------
# Usage: tests/unit/run_pipe_tb.sh [build folder] [test]
# Run from the repository root. The kit cell model comes from the PDK.

out=${1:-build/rtl_pipe/unit}
test=${2:-all}
status=0
mkdir -p "$out"

for depth in 2 3 4; do
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --build-jobs 4 \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
    +define+RXB_PREFETCH_DEPTH=$depth \
    --top-module rxb_pipe_tb --Mdir "$out/depth$depth" -o bench \
    rtl/rxb_pkg.sv rtl/rxb_clock_gate.sv rtl/rxb_sram_256x128.sv rtl/rxb_sram_64x28.sv \
    rtl/rxb_prefetch.sv rtl/rxb_write_stage.sv rtl/rxb_descriptor_queue.sv \
    rtl/rxb_cell_buffer.sv rtl/rxb_intake.sv \
    model/fakeram_256x128.sv model/fakeram7_64x28.sv \
    tests/unit/icg_model.sv tests/unit/rxb_pipe_tb.sv > "$out/depth$depth.build.log" 2>&1 || {
    echo "BENCH FAIL depth $depth: build, see $out/depth$depth.build.log"
    status=1
    continue
  }
  "$out/depth$depth/bench" +test=$test > "$out/depth$depth.log" 2>&1
  grep "^RATE\|^BENCH" "$out/depth$depth.log"
  grep -q "^BENCH PASS" "$out/depth$depth.log" || status=1
  grep -q "^BENCH FAIL\|^BENCH ERROR" "$out/depth$depth.log" && status=1
done
[ $status -eq 0 ] && echo "PIPE UNIT PASS" || echo "PIPE UNIT FAIL"
exit $status
