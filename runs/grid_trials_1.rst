.. ----------------------------------------------------------------------
.. grid_trials_1.rst
.. Power-grid trials on the descriptor memories' drop
.. ----------------------------------------------------------------------

=======================================================
Grid trials 1: the drop at the descriptor memories
=======================================================

1 Purpose
=========

Sign-off's static drop of run backend_2 (make signoff at 00e7134) read
3.55% on VDD and 3.31% on VSS against 3%, worst at the descriptor memory
of pipe 0 at the south edge (24.8 mV at (82.861, 5.28)). The cells beside
it read 14.8 mV (2.1%), and no cell further than 30 um from a descriptor
memory read more than 14.5 mV. Sign-off's power table gives each
descriptor memory about 3.0 mW from its Liberty view, to which the
limits add 1 mW, over a macro of 14.63 x 6.00 um: some 30 times the
core's mean density. These trials look for the grid change that takes
that point down.

2 Method
========

Each variant of ``flow/pdn.tcl`` was built with ``pdngen`` on the tapcell
database of the frozen floorplan (no standard cells), and OpenROAD's
``analyze_power_grid`` solved VDD with each descriptor memory at 4 mW and
each bank at 8 mW, the layer and via resistances set to the kit's values
and fed over the M9 pins. VSS was not solved; its straps are the same.
Cells draw nothing here, so the figures show
the macros' own share of the drop. The scripts lived in a scratch folder
and are not in the project; these are own estimates, not sign-off's.

3 Results
=========

The worst drop at a descriptor memory for each variant:

====================================================== ============ ==========
Variant                                                Memory, mV   Note
====================================================== ============ ==========
base: the grid of backend_2                            24.1         sign-off read 24.8 with cells
M5 at 2.7 um pitch, M6 and M7 at 5.4 um, whole core    14.5         routing cost on M3 to M7
six more M5 straps, two M7, two M6 at each memory      11.4         chosen
twelve more M5 straps, two M7, two M6 at each memory   10.8
three more M5 straps, two M7, two M6 at each memory    12.8
====================================================== ============ ==========

A macro grid of its own over each memory, with M5, M6 or M7 stripes,
took the core grid's straps off those layers over the macro, and left the
south memories' grid an island without a path to M8 (PSM-0069 with M7
stripes); it was dropped.

A second estimate took the cells too: OpenROAD's drop analysis on the
clock-tree database, with placement parasitics, the typical corner and
the timer's power at an input activity of 0.05 (113 mW with the macros
at 8 and 4 mW, against sign-off's 111.0 mW). On backend_2's tree, with
the old grid, it read 32.9 mV (4.7%) at the memory of pipe 0, where
sign-off read 24.8 mV on the routed database, so this estimate runs about
a third high. On the tree of run backend_3 (run a), with the new grid, it
read 15.7 mV (2.2%), still at that memory.

4 Outcome
=========

``flow/pdn.tcl`` adds, at each descriptor memory, six M5 straps of each
net interleaved with the 5.4 um mesh (at 1.35 and 4.05 um from it), two
M7 straps between the 10.8 um ones and two M6 straps across its rows.
They run the core's full height or width. The memory's own drop fell
from 24.1 to 11.4 mV in these estimates. What sign-off reads with the
cells and the routed layout is not known until the next sign-off run.
