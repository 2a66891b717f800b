# ======================================================================
# scan_shift_sim.mk
# Scan shift simulation targets
# ======================================================================

SCAN_RESULTS ?= $(CURDIR)/build/orfs/results/asap7/rxb/base
SCAN_NETLIST ?= $(SCAN_RESULTS)/3_scan.v
SCAN_CHAINS  ?= $(SCAN_RESULTS)/3_scan_chains.json
SCAN_SIM_DIR ?= $(CURDIR)/build/scan/sim

# One link of chain 7 is cut: the run must fail on that chain alone
SCAN_CUT     ?= 7:100

.PHONY: scan-sim scan-sim-cut

scan-sim:
	$(PYTHON) scripts/scan_shift_sim.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
	  --work $(SCAN_SIM_DIR)/pass

scan-sim-cut:
	$(PYTHON) scripts/scan_shift_sim.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
	  --work $(SCAN_SIM_DIR)/cut --cut $(SCAN_CUT)
