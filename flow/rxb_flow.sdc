# ----------------------------------------------------------------------
# rxb_flow.sdc
# Implementation constraints, functional with scan_en free
# ----------------------------------------------------------------------

source $::env(RXB_ROOT)/constraints/rxb_func.sdc

# The flow repairs hold in one mode only. Freeing scan_en times the shift
# paths (scan flop to scan input) on the functional clocks, so they get
# hold repair too.
unset_case_analysis [get_ports scan_en]
