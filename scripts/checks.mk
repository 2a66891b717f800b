# ======================================================================
# checks.mk
# Project checks of targets that signoff does not measure
# ======================================================================

PYTHON         ?= /usr/bin/python3
CHECK_DB       ?= build/orfs/results/asap7/rxb/base/6_final.odb
CHECK_SPEF     ?= $(wildcard $(dir $(CHECK_DB))6_final.spef)
CHECK_NETLIST  ?=
CHECKS_DIR     ?= $(CURDIR)/build/checks

# Bad inputs of the self-test are built from this database, which needs
# a clock tree
CHECK_CASE_DB  ?= $(CHECK_DB)

CHECK_THREADS  ?= 4
OPENROAD_CHECK  = openroad -no_init -no_splash -exit -threads $(CHECK_THREADS)
CHECK_ENV       = CHECK_ODB=$(abspath $(1)) CHECK_SPEF=$(if $(2),$(abspath $(2))) CHECK_OUT=$(CHECKS_DIR)/$(3)

# Sign-off modes of the hold-buffer report, name and SDC, the first
# classing the cells
HOLDBUF_MODES  ?= func constraints/rxb_func.sdc shift constraints/rxb_shift.sdc
HOLDBUF_ENV     = CHECK_MODES="$(1)" $(call CHECK_ENV,$(2),$(3),$(4))

.PHONY: checks check-holdbuf holdbuf-report check-clocks check-vt check-xprop checks-selftest correlation

# ======================================================================
# Checks
# ======================================================================

check-holdbuf:
	@mkdir -p $(CHECKS_DIR)/holdbuf
	$(call HOLDBUF_ENV,$(HOLDBUF_MODES),$(CHECK_DB),$(CHECK_SPEF),holdbuf) $(OPENROAD_CHECK) scripts/hold_buffers.tcl

# The same run, which writes holdbuf.rst once every corner and mode is
# measured. The report stands for hand-off even when the total misses its
# limit, so only a missing report fails here.
holdbuf-report:
	@mkdir -p $(CHECKS_DIR)/holdbuf
	-$(call HOLDBUF_ENV,$(HOLDBUF_MODES),$(CHECK_DB),$(CHECK_SPEF),holdbuf) $(OPENROAD_CHECK) scripts/hold_buffers.tcl
	@test -s $(CHECKS_DIR)/holdbuf/holdbuf.rst || { echo "holdbuf-report: no report written" >&2; exit 1; }
	@cat $(CHECKS_DIR)/holdbuf/holdbuf.rst

check-clocks:
	@mkdir -p $(CHECKS_DIR)/clocks
	$(call CHECK_ENV,$(CHECK_DB),$(CHECK_SPEF),clocks) $(OPENROAD_CHECK) scripts/clock_figures.tcl

check-vt:
	$(PYTHON) scripts/vt_share.py $(CHECK_DB)

# Wire delay by net class on the global route (CORR_GRT_DB) against the
# extracted final database: a measurement for the repair margins, not a
# check with a limit. It fails only when a table cannot be built or read.
CORR_GRT_DB    ?= $(dir $(CHECK_DB))5_1_grt.odb
correlation:
	@mkdir -p $(CHECKS_DIR)/correlation
	CHECK_ODB=$(abspath $(CORR_GRT_DB)) CHECK_OUT=$(CHECKS_DIR)/correlation/grt.tsv \
	  $(OPENROAD_CHECK) scripts/parasitic_correlation.tcl
	CHECK_ODB=$(abspath $(CHECK_DB)) CHECK_SPEF=$(abspath $(CHECK_SPEF)) CHECK_OUT=$(CHECKS_DIR)/correlation/extracted.tsv \
	  $(OPENROAD_CHECK) scripts/parasitic_correlation.tcl
	$(PYTHON) scripts/parasitic_correlation.py $(CHECKS_DIR)/correlation/grt.tsv $(CHECKS_DIR)/correlation/extracted.tsv \
	  | tee $(CHECKS_DIR)/correlation/correlation.txt

# The RTL always, and the netlist as well when CHECK_NETLIST names one
check-xprop:
	$(PYTHON) scripts/xcheck_sim.py --work $(CHECKS_DIR)/xprop/rtl
	$(if $(CHECK_NETLIST),$(PYTHON) scripts/xcheck_sim.py --netlist $(CHECK_NETLIST) --work $(CHECKS_DIR)/xprop/netlist)

# Every check runs, and the target fails after them if any failed
checks:
	@failed=0; \
	for target in check-holdbuf check-clocks check-vt check-xprop; do \
	  echo "=== $$target"; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || failed=$$((failed + 1)); \
	done; \
	echo "checks: $$failed of 4 failed"; \
	[ $$failed -eq 0 ]

# ======================================================================
# Self-test on bad inputs
# ======================================================================

# Each case must fail, and its report must hold the line named last
CASES_DIR      = tests/cases/checks
SELFTEST_DIR   = $(CHECKS_DIR)/selftest
expect_fail    = if $(1) > $(SELFTEST_DIR)/$(2).log 2>&1; then \
                   echo "selftest $(2): passed a bad input"; exit 1; \
                 fi; \
                 grep -Eq '$(3)' $(SELFTEST_DIR)/$(2).log || { echo "selftest $(2): no line '$(3)'"; exit 1; }; \
                 echo "selftest $(2): failed as expected"

checks-selftest:
	@mkdir -p $(SELFTEST_DIR)
	@$(call expect_fail,$(PYTHON) scripts/vt_share.py $(SELFTEST_DIR)/missing.odb,vt_missing,^CHECK vt FAIL)
	@$(call expect_fail,$(PYTHON) scripts/vt_share.py $(CASES_DIR)/vt_slvt_heavy.v,vt_slvt_heavy,^slvt_pct +40.00 .*FAIL$$)
	@$(call expect_fail,$(PYTHON) scripts/xcheck_sim.py --netlist $(SELFTEST_DIR)/missing.v --work $(SELFTEST_DIR)/xprop_missing,xprop_missing,^CHECK xprop FAIL)
	@$(call expect_fail,$(PYTHON) scripts/xcheck_sim.py --patch $(CASES_DIR)/xprop_intake_no_reset.patch --work $(SELFTEST_DIR)/xprop_no_reset,xprop_no_reset,^in0_credit .*FAIL$$)
	@$(call expect_fail,$(call CHECK_ENV,$(SELFTEST_DIR)/missing.odb,,clocks_missing) $(OPENROAD_CHECK) scripts/clock_figures.tcl,clocks_missing,^CHECK clocks FAIL)
	@$(call expect_fail,$(call CHECK_ENV,$(CHECK_CASE_DB),$(SELFTEST_DIR)/missing.spef,clocks_missing_spef) $(OPENROAD_CHECK) scripts/clock_figures.tcl,clocks_missing_spef,^CHECK clocks FAIL)
	@$(call expect_fail,$(call CHECK_ENV,$(SELFTEST_DIR)/missing.odb,,holdbuf_missing) $(OPENROAD_CHECK) scripts/hold_buffers.tcl,holdbuf_missing,^CHECK holdbuf FAIL)
	@CASE_IN=$(abspath $(CHECK_CASE_DB)) CASE_OUT=$(SELFTEST_DIR)/clocks_late_leaf.odb RXB_ROOT=$(CURDIR) \
	  $(OPENROAD_CHECK) $(CASES_DIR)/clocks_late_leaf.tcl > $(SELFTEST_DIR)/clocks_late_leaf_build.log 2>&1
	@$(call expect_fail,$(call CHECK_ENV,$(SELFTEST_DIR)/clocks_late_leaf.odb,,clocks_late_leaf) $(OPENROAD_CHECK) scripts/clock_figures.tcl,clocks_late_leaf,^clk_n +FF +skew_ps .*FAIL$$)
	@CASE_IN=$(abspath $(CHECK_CASE_DB)) CASE_OUT=$(SELFTEST_DIR)/holdbuf_over_budget.odb RXB_ROOT=$(CURDIR) \
	  $(OPENROAD_CHECK) $(CASES_DIR)/holdbuf_over_budget.tcl > $(SELFTEST_DIR)/holdbuf_over_budget_build.log 2>&1
	@$(call expect_fail,CHECK_CORNERS=FF $(call HOLDBUF_ENV,$(HOLDBUF_MODES),$(SELFTEST_DIR)/holdbuf_over_budget.odb,,holdbuf_over_budget) $(OPENROAD_CHECK) scripts/hold_buffers.tcl,holdbuf_over_budget,^FF +total_pct .*FAIL$$)
	@for class in cross_domain macro scan io; do \
	  grep -Eq "^FF +$${class}_count_area_um2 +[1-9]" $(SELFTEST_DIR)/holdbuf_over_budget.log \
	    || { echo "selftest holdbuf_over_budget: no $$class cells found"; exit 1; }; \
	done; echo "selftest holdbuf_over_budget: every class found"
	@$(call expect_fail,$(call HOLDBUF_ENV,func constraints/rxb_func.sdc shift $(SELFTEST_DIR)/missing.sdc,$(CHECK_CASE_DB),,holdbuf_mode_missing) $(OPENROAD_CHECK) scripts/hold_buffers.tcl,holdbuf_mode_missing,^- +shift_sdc +missing .*FAIL$$)
	@$(call expect_fail,CHECK_CORNERS=FF $(call HOLDBUF_ENV,func constraints/rxb_func.sdc shift $(CASES_DIR)/holdbuf_no_clock.sdc,$(CHECK_CASE_DB),,holdbuf_mode_untimed) $(OPENROAD_CHECK) scripts/hold_buffers.tcl,holdbuf_mode_untimed,^FF +shift_timing +untimed .*FAIL$$)
	@$(call expect_fail,$(PYTHON) scripts/parasitic_correlation.py $(CASES_DIR)/correlation_unparsed.tsv $(CASES_DIR)/correlation_extracted.tsv,correlation_unparsed,^CHECK correlation FAIL: unparsed line 2)
	@$(call expect_fail,$(PYTHON) scripts/parasitic_correlation.py $(CASES_DIR)/correlation_extracted.tsv $(SELFTEST_DIR)/missing.tsv,correlation_missing,^CHECK correlation FAIL)
	@$(call expect_fail,CHECK_ODB=$(SELFTEST_DIR)/missing.odb CHECK_OUT=$(SELFTEST_DIR)/correlation_missing.tsv $(OPENROAD_CHECK) scripts/parasitic_correlation.tcl,correlation_missing_db,^CHECK correlation FAIL: missing)
	@echo "checks-selftest: every bad input failed"
