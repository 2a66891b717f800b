# ----------------------------------------------------------------------
# place_skip_io_post.tcl
# Scan stitching on a first placement
# ----------------------------------------------------------------------

# Chains are stitched by location, so the cells need places first. The
# pins are fixed by the floorplan, so the stock step placed nothing; a
# quick wirelength-driven placement serves, and the timing-driven one
# that follows sees the chain nets.
set scan_stitch $::env(RXB_FLOW)/scan_stitch.tcl
if {[file exists $scan_stitch]} {
  global_placement -skip_io -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
  source $scan_stitch
} else {
  utl::warn FLW 11 "no $scan_stitch: the scan chains are not stitched"
}
