# ----------------------------------------------------------------------
# Makefile
# Implementation flow of the rxb block
# ----------------------------------------------------------------------

SHELL          := /bin/bash
PYTHON         ?= /usr/bin/python3
.SHELLFLAGS    := -eo pipefail -c

FLOW_HOME      ?= /opt/orfs/flow
NUM_CORES      ?= 8
FLOW_VARIANT   ?= base
RTL_FILES      ?= rtl/rxb_pkg.sv $(filter-out rtl/rxb_pkg.sv,$(sort $(wildcard rtl/*.sv)))

WORK_HOME      := $(CURDIR)/build/orfs
RESULTS        := $(WORK_HOME)/results/asap7/rxb/$(FLOW_VARIANT)
LOGS           := $(WORK_HOME)/logs/asap7/rxb/$(FLOW_VARIANT)
FLOW_BUILD     := $(CURDIR)/build/flow/$(FLOW_VARIANT)
STAMPS         := $(FLOW_BUILD)/stamps
BACKEND        := $(CURDIR)/build/backend/$(FLOW_VARIANT)

# The platform sets DONT_USE_CELLS itself, so the full list goes on the
# command line. DFFHQx4 has no scan twin.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
         DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
         WORK_HOME=$(WORK_HOME) \
         FLOW_VARIANT=$(FLOW_VARIANT) \
         NUM_CORES=$(NUM_CORES) \
         RTL_FILES="$(abspath $(RTL_FILES))" \
         DONT_USE_CELLS="$(DONT_USE_CELLS)"

# ======================================================================
# Stage inputs
# ======================================================================

SETTINGS       = $(FLOW_VARIANT) $(NUM_CORES) $(DONT_USE_CELLS) $(RTL_FILES)
# The early stages hash config.mk only up to the later-stage settings,
# so that editing those redoes no synthesis.
EARLY_CONFIG   = <(sed '/^\# Settings below this line/,$$d' flow/config.mk)
SYNTH_INPUTS   = $(RTL_FILES) $(EARLY_CONFIG) flow/rxb_flow.sdc constraints/rxb_func.sdc
FLOOR_INPUTS   = flow/floorplan_size.tcl flow/floorplan.tcl flow/pins.tcl \
                 flow/floorplan_post.tcl flow/floorplan_report.tcl flow/pdn.tcl $(wildcard flow/scan_replace.tcl)
PLACE_INPUTS   = flow/place_skip_io_post.tcl flow/place_report.tcl flow/place_repair.tcl \
                 flow/cts_repair.tcl $(wildcard flow/scan_stitch.tcl)
# The clock tree hashes config.mk up to the routing settings, which it
# does not read.
CTS_CONFIG     = <(sed '/^\# Settings below this line are read by routing/,$$d' flow/config.mk)
CTS_INPUTS     = $(CTS_CONFIG) flow/rxb_flow.sdc constraints/rxb_func.sdc \
                 flow/cts_pre.tcl flow/cts_post.tcl flow/cts_repair.tcl flow/clock_trunk.tcl \
                 flow/clock_balance.tcl flow/scan_reorder.tcl
ROUTE_INPUTS   = flow/config.mk flow/route_pre_grt.tcl flow/route_post_grt.tcl
# The detailed route reads these as well; the global route does not.
DRT_INPUTS     = $(ROUTE_INPUTS) flow/detail_route.tcl
FINAL_INPUTS   = flow/config.mk flow/final_pre.tcl flow/final_post.tcl

# A stage redoes when the hash of its inputs, and of the stage before,
# differs from its stamp. File dates play no part. The hash is taken
# before the stage runs, so an input edited meanwhile makes it redo.
inputs_hash    = hash=$$( { echo "$(SETTINGS)"; cat $(1); } | sha256sum | cut -c1-64 )
stamp_current  = [ -f $(1) ] && [ "$$hash" = "$$(cat $(STAMPS)/$(2) 2>/dev/null)" ]
stamp_write    = mkdir -p $(STAMPS) && echo $$hash > $(STAMPS)/$(1)

.PHONY: synth floorplan place adopt-place cts grt route eco final gds views picture \
        report signoff check-floorplan check-floorplan-selftest early clean-flow

# ======================================================================
# Synthesis
# ======================================================================

synth:
	@$(call inputs_hash,$(SYNTH_INPUTS)); \
	if $(call stamp_current,$(RESULTS)/1_synth.odb,synth); then \
	  echo "synth: up to date"; \
	else \
	  rm -f $(STAMPS)/synth $(STAMPS)/floorplan $(STAMPS)/place; \
	  $(ORFS) clean_synth; \
	  $(ORFS) synth; \
	  $(call stamp_write,synth); \
	fi

# ======================================================================
# Floorplan
# ======================================================================

floorplan: synth
	@$(call inputs_hash,$(STAMPS)/synth $(FLOOR_INPUTS)); \
	if $(call stamp_current,$(RESULTS)/2_floorplan.odb,floorplan); then \
	  echo "floorplan: up to date"; \
	else \
	  rm -f $(STAMPS)/floorplan $(STAMPS)/place; \
	  mkdir -p $(FLOW_BUILD); \
	  $(ORFS) RXB_SIZE_OUT=$(FLOW_BUILD)/floorplan_size run \
	    RUN_SCRIPT=$(CURDIR)/flow/floorplan_size.tcl > $(FLOW_BUILD)/floorplan_size.log 2>&1; \
	  $(ORFS) clean_floorplan; \
	  $(ORFS) do-floorplan; \
	  $(ORFS) RXB_REPORT_OUT=$(FLOW_BUILD)/floorplan run \
	    RUN_SCRIPT=$(CURDIR)/flow/floorplan_report.tcl > $(FLOW_BUILD)/floorplan_report.log 2>&1; \
	  $(call stamp_write,floorplan); \
	fi

# ======================================================================
# Placement
# ======================================================================

place: floorplan
	@$(call inputs_hash,$(STAMPS)/floorplan $(PLACE_INPUTS)); \
	if $(call stamp_current,$(RESULTS)/3_place.odb,place); then \
	  echo "place: up to date"; \
	else \
	  rm -f $(STAMPS)/place; \
	  $(ORFS) clean_place; \
	  $(ORFS) do-place; \
	  $(ORFS) RXB_REPORT_OUT=$(FLOW_BUILD)/place_before run \
	    RUN_SCRIPT=$(CURDIR)/flow/place_report.tcl > $(FLOW_BUILD)/place_before_report.log 2>&1; \
	  $(ORFS) RUN_LOG_NAME_STEM=3_6_place_repair run \
	    RUN_SCRIPT=$(CURDIR)/flow/place_repair.tcl > $(FLOW_BUILD)/place_repair.log 2>&1 || exit 1; \
	  $(ORFS) RXB_REPORT_OUT=$(FLOW_BUILD)/place run \
	    RUN_SCRIPT=$(CURDIR)/flow/place_report.tcl > $(FLOW_BUILD)/place_report.log 2>&1; \
	  $(call stamp_write,place); \
	fi

# ======================================================================
# Clock tree
# ======================================================================

# A placement copied in from elsewhere has no stamps of its own.
# adopt-place stamps it from the database itself, and the later stages
# then start from it without rebuilding the earlier ones.
PLACED         = $(if $(wildcard $(STAMPS)/adopted),,place)

adopt-place:
	@test -f $(RESULTS)/3_place.odb
	mkdir -p $(STAMPS)
	sha256sum $(RESULTS)/3_place.odb | cut -c1-64 > $(STAMPS)/place
	touch $(STAMPS)/adopted

cts: $(PLACED)
	@$(call inputs_hash,$(STAMPS)/place $(CTS_INPUTS)); \
	if $(call stamp_current,$(RESULTS)/4_cts.odb,cts); then \
	  echo "cts: up to date"; \
	else \
	  rm -f $(STAMPS)/cts $(STAMPS)/route $(STAMPS)/final $(STAMPS)/views; \
	  $(ORFS) clean_cts; \
	  $(ORFS) do-cts; \
	  $(call stamp_write,cts); \
	  $(MAKE) --no-print-directory report STAGE=cts; \
	fi

# ======================================================================
# Global and detailed route
# ======================================================================

# Detailed routing starts only once setup at SS is within this slack
# after the global-route repair (ps). A trial that routes only to find
# pin access and DRC problems sets it lower on the command line, and can
# leave out the repair there with SKIP_INCREMENTAL_REPAIR=1.
ROUTE_WNS_LIMIT ?= -50

# The detailed router runs alone and scales with threads, so it takes
# all cores but one. Its count is pinned in the stage's hash.
ROUTE_CORES    ?= 14

grt: cts
	@$(call inputs_hash,$(STAMPS)/cts $(ROUTE_INPUTS)); \
	if $(call stamp_current,$(RESULTS)/5_1_grt.odb,grt); then \
	  echo "grt: up to date"; \
	else \
	  rm -f $(STAMPS)/grt $(STAMPS)/route $(STAMPS)/final $(STAMPS)/views; \
	  $(ORFS) clean_route; \
	  $(ORFS) RXB_REPORT_OUT=$(BACKEND)/grt do-5_1_grt; \
	  $(call stamp_write,grt); \
	  $(MAKE) --no-print-directory report STAGE=grt; \
	fi

route: grt
	@$(call inputs_hash,$(STAMPS)/grt $(DRT_INPUTS) <(echo $(ROUTE_CORES))); \
	if $(call stamp_current,$(RESULTS)/5_route.odb,route); then \
	  echo "route: up to date"; \
	else \
	  worst=$$(awk '$$1 == "setup_WC_worst_ps" { print $$2 }' $(BACKEND)/grt/gate.rpt); \
	  if [ -z "$$worst" ] || awk -v w="$$worst" -v l="$(ROUTE_WNS_LIMIT)" 'BEGIN { exit !(w < l) }'; then \
	    echo "route: setup at SS is '$$worst' ps after global route, below $(ROUTE_WNS_LIMIT) ps" >&2; \
	    exit 1; \
	  fi; \
	  rm -f $(STAMPS)/route $(STAMPS)/eco $(STAMPS)/final $(STAMPS)/views; \
	  rm -f $(RESULTS)/5_2_route.odb; \
	  $(ORFS) NUM_CORES=$(ROUTE_CORES) RUN_LOG_NAME_STEM=5_2_route run \
	    RUN_SCRIPT=$(CURDIR)/flow/detail_route.tcl; \
	  test -f $(RESULTS)/5_2_route.odb; \
	  $(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc; \
	  $(call stamp_write,route); \
	fi

# ======================================================================
# Post-route ECO
# ======================================================================

# The ECO (flow/eco.tcl) runs in three sessions. The functional session
# reads the routed database and writes 5_eco_func.odb, repaired on
# extracted parasitics, with the nets that its edits changed left to
# route, a list of the nets to route again and its functional slack lists
# (flow/eco_slack.tcl). The shift session repairs that database's
# shift-mode hold and routes both sessions' nets in one detailed route
# into 5_eco_shift.odb. The mend session mends the shift-mode hold left
# on that routed database's extraction and routes its edits into
# 5_eco.odb. A session with no slack missed and nothing to route passes
# its database on unchanged. The detailed route runs on ROUTE_CORES
# threads, like the routing stage. A routing session whose router lost a
# pin's access point (DRT-1231) has listed the pin and runs again from
# its input, at most three times.
ECO_INPUTS     = flow/config.mk flow/eco.tcl flow/eco_slack.tcl flow/cts_repair.tcl constraints/rxb_shift.sdc

eco: route
	@$(call inputs_hash,$(STAMPS)/route $(ECO_INPUTS) <(echo $(ROUTE_CORES))); \
	if $(call stamp_current,$(RESULTS)/5_eco.odb,eco); then \
	  echo "eco: up to date"; \
	else \
	  rm -f $(STAMPS)/eco $(STAMPS)/final $(STAMPS)/views $(RESULTS)/5_eco_func.odb $(RESULTS)/5_eco_shift.odb \
	    $(RESULTS)/5_eco.odb $(RESULTS)/5_eco_func_reroute.txt $(RESULTS)/5_eco_func_slack.txt \
	    $(RESULTS)/5_eco_func_pin_slack.txt $(RESULTS)/5_eco_mend_func_*slack.txt $(RESULTS)/5_eco_*noaccess.txt; \
	  $(ORFS) NUM_CORES=$(ROUTE_CORES) RXB_ECO_MODE=func \
	    RUN_LOG_NAME_STEM=5_4_eco_func run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl; \
	  for file in 5_eco_func.odb 5_eco_func_reroute.txt 5_eco_func_slack.txt 5_eco_func_pin_slack.txt; do \
	    test -f $(RESULTS)/$$file || exit 1; \
	  done; \
	  for step in 5_5_shift:5_eco_shift.odb:5_eco_noaccess.txt 5_6_mend:5_eco.odb:5_eco_mend_noaccess.txt; do \
	    IFS=: read stem result list <<< "$$step"; mode=$${stem#*_*_}; \
	    for try in 1 2 3; do \
	      before=$$(if [ -f $(RESULTS)/$$list ]; then wc -l < $(RESULTS)/$$list; else echo 0; fi); \
	      $(ORFS) NUM_CORES=$(ROUTE_CORES) RXB_ECO_CORES=$(ROUTE_CORES) RXB_ECO_MODE=$$mode \
	        RUN_LOG_NAME_STEM=$${stem%_*}_eco_$${mode}_$$try run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl && break; \
	      after=$$(if [ -f $(RESULTS)/$$list ]; then wc -l < $(RESULTS)/$$list; else echo 0; fi); \
	      if [ "$$after" -le "$$before" ] || [ $$try = 3 ]; then exit 1; fi; \
	      echo "eco: $$mode session again, $$after pins without access listed"; \
	    done; \
	    test -f $(RESULTS)/$$result || exit 1; \
	  done; \
	  $(call stamp_write,eco); \
	fi

# ======================================================================
# Final database, GDS and views
# ======================================================================

# The stock fill step would copy 5_route.odb over the ECO's database, so
# the final stage starts from 5_eco.odb and runs the steps after it.
final: eco
	@$(call inputs_hash,$(STAMPS)/eco $(FINAL_INPUTS)); \
	if $(call stamp_current,$(RESULTS)/6_final.odb,final); then \
	  echo "final: up to date"; \
	else \
	  rm -f $(STAMPS)/final $(STAMPS)/views; \
	  mkdir -p $(BACKEND)/final; \
	  cp $(RESULTS)/5_eco.odb $(RESULTS)/6_1_fill.odb; \
	  $(ORFS) KEEP_VARS=1 RXB_REPORT_OUT=$(BACKEND)/final do-6_1_fill.sdc do-6_final.sdc do-6_report elapsed; \
	  $(ORFS) do-gds; \
	  $(call stamp_write,final); \
	fi

gds: final

VIEWS          := $(CURDIR)/build/views
VIEW_CORNERS   := WC TC BC

# Shift mode binds in hold, at SS in run signoff_1 and at FF on backend_9's
# final database, so its model is written at every corner as well.
# check-views fails when the model of the corner where the database's
# shift hold binds is missing.

# One session a corner: with several corners loaded, every view gets the
# slow corner's clock-to-output. The mode SDCs are written first, from
# the sign-off SDCs on the final database, and the models read them
# without their driving cells, which write_timing_model would count into
# every arc. The platform's extraction rules are for one corner, so there
# is one SPEF, rxb.spef, for all three.
VIEW_SESSIONS   = lef:func: sdc:func: sdc:shift: $(addprefix model:func:,$(VIEW_CORNERS)) \
                  $(addprefix model:shift:,$(VIEW_CORNERS))

views: final
	@$(call inputs_hash,$(STAMPS)/final flow/views.tcl constraints/rxb_func.sdc constraints/rxb_shift.sdc \
	    <(echo $(VIEW_SESSIONS))); \
	if $(call stamp_current,$(VIEWS)/rxb.lef,views); then \
	  echo "views: up to date"; \
	else \
	  rm -f $(STAMPS)/views $(VIEWS)/rxb.* $(VIEWS)/rxb_*.lib $(VIEWS)/rxb_*.sdc; \
	  mkdir -p $(VIEWS) $(BACKEND)/views; \
	  for session in $(VIEW_SESSIONS); do \
	    IFS=: read -r step mode corner <<< "$$session"; \
	    name=views_$${step}_$${mode}$${corner:+_$$corner}; \
	    $(ORFS) $${corner:+CORNERS=$$corner} RXB_VIEW_STEP=$$step RXB_VIEW_MODE=$$mode RXB_VIEW_CORNER=$$corner \
	      RXB_VIEWS=$(VIEWS) RXB_VIEW_WORK=$(BACKEND)/views RXB_VIEW_SDC=$(BACKEND)/views/rxb_$${mode}_model.sdc \
	      RUN_LOG_NAME_STEM=$$name run RUN_SCRIPT=$(CURDIR)/flow/views.tcl > $(BACKEND)/views/$$name.log 2>&1 \
	      || { echo "views: session $$name failed, see $(BACKEND)/views/$$name.log" >&2; exit 1; }; \
	    if [ $$step = sdc ]; then \
	      grep -v '^set_driving_cell' $(VIEWS)/rxb_$$mode.sdc > $(BACKEND)/views/rxb_$${mode}_model.sdc; \
	    fi; \
	  done; \
	  cp $(RESULTS)/6_final.spef $(VIEWS)/rxb.spef; \
	  cp $(RESULTS)/6_final.gds $(VIEWS)/rxb.gds; \
	  cp $(RESULTS)/6_final.v $(VIEWS)/rxb.v; \
	  $(call stamp_write,views); \
	fi

# Drawn from a DEF and the LEFs, since the SRAMs have no GDS in the kit.
# PICTURE_DEF and PICTURE pick another database, the placed one say.
PICTURE_LEFS   = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/, asap7_tech_1x_201209.lef \
                   asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef \
                   asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef fakeram7_64x28.lef)
PICTURE_DEF   ?= $(RESULTS)/6_final.def
PICTURE       ?= $(VIEWS)/rxb_layout.png

picture:
	@test -f $(PICTURE_DEF) || { echo "picture: no $(PICTURE_DEF); run make final first" >&2; exit 1; }
	mkdir -p $(dir $(PICTURE))
	klayout -zz -rd input=$(PICTURE_DEF) -rd lefs="$(PICTURE_LEFS)" -rd output=$(PICTURE) \
	  -r scripts/layout_picture.py 2>&1 | grep -v '^Warning'

# ======================================================================
# Reports
# ======================================================================

# The clock tree and global route reports run in a session of their own
# on the saved database, so that they can be redone without the stage.
# The final stage reports from its own session, on extracted parasitics.
STAGE          ?= cts
report:
	mkdir -p $(BACKEND)/$(STAGE)
	$(ORFS) RXB_REPORT_OUT=$(BACKEND)/$(STAGE) RXB_STAGE=$(STAGE) \
	  RUN_LOG_NAME_STEM=$(STAGE)_report run \
	  RUN_SCRIPT=$(CURDIR)/flow/cts_report.tcl > $(BACKEND)/$(STAGE)_report.log 2>&1

# Every stage from the committed files, the project's own checks on the
# final database, and sign-off in both modes at every corner
signoff:
	bash scripts/signoff.sh

# ======================================================================
# Checks
# ======================================================================

# An adopted placement is checked as it stands: building the placement
# here would stamp it anew and make the clock tree and every later stage
# redo (on backend_14 it rebuilt synthesis to placement in the sign-off
# run, at the thread count of that run).
check-floorplan: $(PLACED)
	$(PYTHON) scripts/check_floorplan.py --config flow/config.mk \
	  --floorplan $(FLOW_BUILD)/floorplan/rxb_floorplan.def \
	  --placed $(FLOW_BUILD)/place/rxb_placed.def

check-floorplan-selftest:
	$(PYTHON) scripts/check_floorplan.py --selftest tests/cases/floorplan

early: $(PLACED)
	signoff run signoff/rxb.toml --early $(RESULTS)/3_place.odb

clean-flow:
	rm -rf $(WORK_HOME)/*/asap7/rxb/$(FLOW_VARIANT) $(FLOW_BUILD)

# ======================================================================
# Continuous integration and fragments
# ======================================================================

.PHONY: ci
ci:
	bash scripts/ci.sh

include scripts/scan_shift_sim.mk
include flow/model.mk
include scripts/checks.mk
include scripts/views.mk
include tb/bench.mk
