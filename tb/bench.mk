# ----------------------------------------------------------------------
# bench.mk
# Workload throughput at prefetch depths 2 and 4
# ----------------------------------------------------------------------

# The bench under signoff builds at the default depth of 3 only, since it
# may not override parameters. This target rebuilds it at the other two
# depths through the define that sets the default.

BENCH_BUILD   := build/bench_depths
BENCH_CELLS   := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/, \
                   asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
                   asap7sc7p5t_SEQ_RVT_TT_220101.v)
BENCH_SOURCES  = $(BENCH_CELLS) model/fakeram_256x128.sv model/fakeram7_64x28.sv \
                 $(shell $(PYTHON) -c "import json; d = json.load(open('design.json')); print(' '.join(d['files'] + d['bench']['files']))")
BENCH_DEPTHS  := 2 4
BENCH_MINIMUM := 544

.PHONY: bench-depths
.SECONDARY:
bench-depths: $(addprefix $(BENCH_BUILD)/depth,$(addsuffix .pass,$(BENCH_DEPTHS)))
	@echo "bench-depths: workload at depths $(BENCH_DEPTHS) reached $(BENCH_MINIMUM) Gb/s"

$(BENCH_BUILD)/depth%/bench: $(BENCH_SOURCES) tb/bench.mk
	@mkdir -p $(dir $@)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-MODDUP -Wno-TIMESCALEMOD -DFUNCTIONAL -DUNIT_DELAY= +define+RXB_PREFETCH_DEPTH=$* \
	  --x-initial unique --x-assign unique --build-jobs 4 --output-split-cfuncs 1000 \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	  --Mdir $(dir $@)obj --top-module rxb_tb -o ../bench $(BENCH_SOURCES) > $(dir $@)build.log 2>&1

# The run passes on its own BENCH PASS and a throughput figure at the bar
$(BENCH_BUILD)/depth%.pass: $(BENCH_BUILD)/depth%/bench
	$< +verilator+seed+1 +test=workload +period_ns=0.941 > $(BENCH_BUILD)/depth$*/workload.log 2>&1 || true
	@grep '^BENCH ' $(BENCH_BUILD)/depth$*/workload.log | tail -1 | grep -q '^BENCH PASS' || \
	  { echo "depth $*: workload did not pass"; tail -5 $(BENCH_BUILD)/depth$*/workload.log; exit 1; }
	@awk -v bar=$(BENCH_MINIMUM) '/^FIGURE throughput_gbps/ { seen = 1; value = $$3 } \
	  END { if (!seen) { print "depth $*: no throughput figure"; exit 1 } \
	        printf "depth $*: throughput %.2f Gb/s\n", value; exit !(value >= bar) }' \
	  $(BENCH_BUILD)/depth$*/workload.log
	@touch $@
