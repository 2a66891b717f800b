# ----------------------------------------------------------------------
# bench.mk
# Bench runs at prefetch depths 2, 3 and 4
# ----------------------------------------------------------------------

# The bench under sign-off builds at the default depth of 3 only, since it
# may not override parameters. These targets build it at each depth
# through the define that sets the default, once per depth, and run the
# tests whose outcome depends on the depth from that build.

BENCH_DEPTHS  ?= 2 4
BENCH_MINIMUM ?= 544
BENCH_SECONDS ?= 40
BENCH_TESTS   ?= latency errors reset_grant reset_closing reset_config stream_rate mixed_latency interleave held_port
BENCH_ALL     ?= 2 3 4
# Power-up states for reset_config, each a Verilator seed with random
# initial values and its own clk_apb phase
BENCH_STATES  ?= 1 2 3 4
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

BENCH_RUNS = $(foreach depth,$(BENCH_DEPTHS),$(BENCH_BUILD)/depth$(depth)/workload.run) \
             $(foreach depth,$(BENCH_ALL),$(foreach test,$(BENCH_TESTS),$(BENCH_BUILD)/depth$(depth)/$(test).run) \
               $(foreach state,$(BENCH_STATES),$(BENCH_BUILD)/depth$(depth)/reset_config_state$(state).run))

.PHONY: bench-depths
.SECONDARY:

# Every run is kept with its verdict, so one failure does not hide the rest
bench-depths: $(BENCH_RUNS)
	@cat $^
	@if grep -q ' FAIL ' $^; then \
	  echo "bench-depths: $$(grep -l ' FAIL ' $^ | wc -l) of $(words $^) runs failed"; exit 1; \
	fi
	@echo "bench-depths: $(words $^) runs passed, workload at depths $(BENCH_DEPTHS) at $(BENCH_MINIMUM) Gb/s or more"

$(BENCH_BUILD)/depth%/obj/bench: $(BENCH_SOURCES) tb/bench.mk
	rm -rf $(@D)
	mkdir -p $(@D)
	$(BENCH_VERILATOR) +define+RXB_PREFETCH_DEPTH=$* --Mdir $(@D) \
	  $(BENCH_SOURCES) > $(@D)/../verilator.log 2>&1
	$(MAKE) -s -C $(@D) -f Vbench.mk -j $(BENCH_THREADS) \
	  OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0 > $(@D)/../compile.log 2>&1

# A run passes on exit status 0 with BENCH PASS as its last verdict, and
# the workload also needs its throughput figure at the bar. A time-out, a
# crash or a missing verdict fails.
define bench_depth_runs
$(BENCH_BUILD)/depth$(1)/%.run: $(BENCH_BUILD)/depth$(1)/obj/bench
	@name=$$*; test=$$$${name%_state*}; state=$$$${name##*_state}; \
	if [ "$$$$state" = "$$$$name" ]; then \
	  arguments="+verilator+seed+1"; \
	else \
	  arguments="+verilator+rand+reset+2 +verilator+seed+$$$$state +apb_phase_ns=$$$$(awk -v s=$$$$state 'BEGIN { printf "%.1f", (s * 2.9) % 10 }')"; \
	fi; \
	start=$$$$(date +%s); \
	status=0; \
	timeout $(BENCH_SECONDS) $$< +test=$$$$test $$$$arguments +period_ns=0.941 > $$(@:.run=.log) 2>&1 || status=$$$$?; \
	seconds=$$$$(( $$$$(date +%s) - start )); \
	last=$$$$(grep '^BENCH ' $$(@:.run=.log) | tail -1 || true); \
	verdict=FAIL; \
	if [ $$$$status -eq 0 ] && [ "$$$$last" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' $$(@:.run=.log); then verdict=PASS; fi; \
	figures=$$$$(awk '/^FIGURE/ && $$$$2 != "cycles" { printf "%s %s, ", $$$$2, $$$$3 }' $$(@:.run=.log)); \
	if [ "$$$$test" = workload ] && ! awk -v bar=$(BENCH_MINIMUM) '/^FIGURE throughput_gbps/ { seen = 1; ok = $$$$3 >= bar } END { exit !(seen && ok) }' $$(@:.run=.log); then \
	  verdict=FAIL; \
	fi; \
	printf "depth $(1)  %-26s %s  %3d s  exit %d  %s\n" "$$$$name" $$$$verdict $$$$seconds $$$$status "$$$${figures%, }" > $$@
endef

$(foreach depth,$(sort $(BENCH_DEPTHS) $(BENCH_ALL)),$(eval $(call bench_depth_runs,$(depth))))
