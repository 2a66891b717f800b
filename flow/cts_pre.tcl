# ----------------------------------------------------------------------
# cts_pre.tcl
# Clock wire model and macro clock pins before the tree
# ----------------------------------------------------------------------

# Clock wires on M5
set_wire_rc -clock -layer $::env(RXB_CLOCK_LAYER)

# ======================================================================
# Macro clock pins
# ======================================================================

# The tree builder puts every macro on a macro tree of its own, which
# clocks the banks well ahead of the registers around them. The pins are
# taken off the clock net here and hung on the register tree once it is
# built (cts_post.tcl).
set ::rxb_macro_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set master [[$inst getMaster] getName]
  foreach iterm [$inst getITerms] {
    set lib_pin [get_lib_pins -quiet */$master/[[$iterm getMTerm] getName]]
    if {$lib_pin eq "" || ![get_property [lindex $lib_pin 0] is_clock]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend ::rxb_macro_clocks [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
utl::report "cts_pre: [llength $::rxb_macro_clocks] macro clock pins taken off their nets"
