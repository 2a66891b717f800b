# ----------------------------------------------------------------------
# bench.mk
# Workload throughput at prefetch depths 2 and 4
# ----------------------------------------------------------------------

# The bench under sign-off builds at the default depth of 3 only, since it
# may not override parameters. This target rebuilds it at the other two
# depths through the define that sets the default.

BENCH_DEPTHS  ?= 2 4
BENCH_MINIMUM ?= 544
BENCH_THREADS ?= 4
BENCH_BUILD   ?= build/tb
FLOW_HOME     ?= /opt/orfs/flow
PYTHON        ?= python3

# Kit cells come from the kit's own models, read in place
BENCH_CELLS   := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/, \
                   asap7sc7p5t_AO_RVT_TT_201020.v \
                   asap7sc7p5t_INVBUF_RVT_TT_201020.v \
                   asap7sc7p5t_SEQ_RVT_TT_220101.v)
BENCH_SOURCES  = $(BENCH_CELLS) model/fakeram_256x128.sv model/fakeram7_64x28.sv \
                 $(shell $(PYTHON) -c "import json; d = json.load(open('design.json')); print(' '.join(d['files'] + d['bench']['files']))")

# The generated evaluation file is several megabytes, so it is compiled
# without optimisation; a workload run still takes about a second
BENCH_VERILATOR := verilator --cc --exe --main --timing --timescale 1ns/1ps \
                   -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
                   -Wno-MODDUP -Wno-TIMESCALEMOD -DFUNCTIONAL -DUNIT_DELAY= \
                   --x-initial unique --x-assign unique \
                   --output-groups $(BENCH_THREADS) --output-split-cfuncs 1000 \
                   --prefix Vbench --top-module rxb_tb -o bench

.PHONY: bench-depths
.SECONDARY:

bench-depths: $(foreach depth,$(BENCH_DEPTHS),$(BENCH_BUILD)/depth$(depth)/workload.log)
	@echo "bench-depths: workload at depths $(BENCH_DEPTHS) reached $(BENCH_MINIMUM) Gb/s"

$(BENCH_BUILD)/depth%/obj/bench: $(BENCH_SOURCES) tb/bench.mk
	rm -rf $(@D)
	mkdir -p $(@D)
	$(BENCH_VERILATOR) +define+RXB_PREFETCH_DEPTH=$* --Mdir $(@D) \
	  $(BENCH_SOURCES) > $(@D)/../verilator.log 2>&1
	$(MAKE) -s -C $(@D) -f Vbench.mk -j $(BENCH_THREADS) \
	  OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0 > $(@D)/../compile.log 2>&1

# The run passes on its own BENCH PASS and a throughput figure at the bar
$(BENCH_BUILD)/depth%/workload.log: $(BENCH_BUILD)/depth%/obj/bench
	$< +verilator+seed+1 +test=workload +period_ns=0.941 > $@.partial 2>&1 || true
	@grep '^BENCH ' $@.partial | tail -1 | grep -q '^BENCH PASS' || \
	  { echo "depth $*: workload did not pass, see $@.partial"; exit 1; }
	@awk -v bar=$(BENCH_MINIMUM) '/^FIGURE throughput_gbps/ { seen = 1; value = $$3 } \
	  END { if (!seen) { print "depth $*: no throughput figure"; exit 1 } \
	        printf "depth $*: throughput %.2f Gb/s\n", value; exit !(value >= bar) }' $@.partial
	mv $@.partial $@
