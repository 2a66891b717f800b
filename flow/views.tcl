# ----------------------------------------------------------------------
# views.tcl
# Liberty and LEF views of the final database, one corner
# ----------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl

# The stock loader would read the final SDC, driving cells included, so
# the design is read here by hand. The Liberty reader unsets its own
# variable named corner, hence view_corner.
set view_corner $::env(RXB_VIEW_CORNER)
set views       $::env(RXB_VIEWS)
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_sdc $::env(RXB_VIEW_SDC)
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

# The model carries the block's own insertion delay, not a source
# latency.
set_clock_latency -source 0 [all_clocks]

write_timing_model -scene $view_corner -library_name rxb_$view_corner -cell_name rxb \
  $views/rxb_$view_corner.lib

if {$view_corner eq "WC"} {
  write_abstract_lef -bloat_occupied_layers $views/rxb.lef
}
