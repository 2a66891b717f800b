# ----------------------------------------------------------------------
# config.mk
# ORFS settings of the rxb block
# ----------------------------------------------------------------------

export RXB_ROOT               := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export RXB_FLOW               := $(RXB_ROOT)/flow

export DESIGN_NAME             = rxb
export DESIGN_NICKNAME         = rxb
export PLATFORM                = asap7

# ======================================================================
# Libraries and corners
# ======================================================================

# The first flavour gives the flops and the clock buffers.
export ASAP7_USE_VT            = LVT RVT SLVT

export ADDITIONAL_LEFS         = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                                 $(PLATFORM_DIR)/lef/fakeram7_64x28.lef
export ADDITIONAL_LIBS         = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                                 $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib

# Synthesis maps at SS; the later stages load all three corners. The
# macros have one typical view, which serves every corner.
export CORNER                  = WC
export CORNERS                 = WC TC BC
export WC_LIB_FILES            = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TC_LIB_FILES            = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export BC_LIB_FILES            = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The platform's *xp* pattern bars the HB delay cells everywhere. Hold
# repair frees them around its own run (unset_dont_use, repair_timing
# -hold, set_dont_use), so no other step can use them.
export HOLD_DELAY_CELLS        = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R \
                                 HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R

# ======================================================================
# Synthesis
# ======================================================================

RTL_FILES                     ?= $(RXB_ROOT)/rtl/rxb_pkg.sv \
                                 $(filter-out %/rxb_pkg.sv,$(sort $(wildcard $(RXB_ROOT)/rtl/*.sv)))
export VERILOG_FILES           = $(RTL_FILES)
export SYNTH_HDL_FRONTEND      = slang
export SDC_FILE                = $(RXB_FLOW)/rxb_flow.sdc

# Yosys reads no SDC, so ABC gets the period directly.
export ABC_CLOCK_PERIOD_IN_PS  = 941

# The stock adder map (FAx1, HAxp5) is slow at this period.
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc

# ======================================================================
# Floorplan
# ======================================================================

# The outline was fixed at RTL freeze and is handed to chip integration,
# so it is a constant here and does not follow the netlist: a core of
# 409.104 x 103.680 um (7,576 sites, 384 rows) inside a 2.16 um margin.
# floorplan_size.tcl reports the utilisation that the netlist gives in it.
export DIE_AREA                = 0 0 413.424 108.000
export CORE_AREA               = 2.16 2.16 411.264 105.840
export MACRO_PLACEMENT_TCL     = $(RXB_FLOW)/floorplan.tcl
export POST_FLOORPLAN_TCL      = $(RXB_FLOW)/floorplan_post.tcl
export PDN_TCL                 = $(RXB_FLOW)/pdn.tcl

export CORE_UTILIZATION_TARGET = 0.53
export CORE_ASPECT_TARGET      = 4.0

# Every macro is placed and fixed by the floorplan script; the stock
# macro placer then only checks them against these halos.
export MACRO_PLACE_HALO        = 2 2
export MACRO_ROWS_HALO_X       = 2
export MACRO_ROWS_HALO_Y       = 2

export MIN_ROUTING_LAYER       = M2
export MAX_ROUTING_LAYER       = M7
export IO_PLACER_H             = M4 M6
export IO_PLACER_V             = M5 M7

# ======================================================================
# Placement
# ======================================================================

export PLACE_DENSITY           = 0.62
export GPL_TIMING_DRIVEN       = 1
export GPL_ROUTABILITY_DRIVEN  = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(RXB_FLOW)/place_skip_io_post.tcl

# Bounds on the setup repair of the placed design (place_repair.tcl),
# whose clocks are still ideal: iterations, and the share of violating
# endpoints beyond the worst that it repairs
export RXB_PLACE_SETUP_ITERATIONS = 400
export RXB_PLACE_TNS_PERCENT   = 5

# The placed report stands in for the stock metrics, which take about
# half a minute a stage.
export SKIP_REPORT_METRICS     = 1

# ======================================================================
# Clock tree and later stages
# ======================================================================

# Port budgets follow the built tree, so the SDC is read again after it
# and repair runs from there.
export SKIP_CTS_REPAIR_TIMING  = 1
export HOLD_SLACK_MARGIN       = 10
export SETUP_SLACK_MARGIN      = 0
# Settings below this line are read by the later stages alone, and the
# early stages leave them out of their input hash.

# ======================================================================
# Clock tree
# ======================================================================

# SDC_FILE is unset once the tree is built, so the hooks read the
# constraints under a name of their own.
export RXB_SDC_FILE            = $(RXB_FLOW)/rxb_flow.sdc

export PRE_CTS_TCL             = $(RXB_FLOW)/cts_pre.tcl
export POST_CTS_TCL            = $(RXB_FLOW)/cts_post.tcl

# The tree is estimated on M5 (19 ohm/um) rather than the platform's
# 51 ohm/um, and built from one strong buffer. In LVT the trial tree
# reached 437 ps of insertion against 350, so the buffers are SLVT. Each
# bank's own clock buffer is a size larger, since the banks were clocked
# 40 to 80 ps after the registers' median.
export RXB_CLOCK_LAYER         = M5
export CTS_BUF_LIST            = BUFx12f_ASAP7_75t_SL
export RXB_MACRO_CLOCK_BUF     = BUFx16f_ASAP7_75t_SL

# Core clock trunks (clock_trunk.tcl): one tap for each column and each
# half of the core, the columns ending at the banks' middles (channels)
# or every RXB_TAP_WIDTH um (width), the spines at RXB_SPINE_Y um (the
# taps' mean row when empty), a trunk repeater at least every
# step (um) of trunk wire, and a copy of a clock gate for each group of
# its registers wider than the gate span (um). Of steps of 30, 45, 60 and
# 100 um, 45 gave the earliest latest branch on backend_6's placement
# (trials c8d to c8g): shorter steps add stages to the far taps, longer
# ones load each stage with more cell buffers.
export RXB_CLOCK_TRUNK         = 1
export RXB_TRUNK_BUF           = BUFx16f_ASAP7_75t_SL
export RXB_TAP_BUF             = BUFx16f_ASAP7_75t_SL
export RXB_TAP_COLUMNS         = channels
export RXB_TAP_WIDTH           = 50
export RXB_SPINE_Y             =
export RXB_TRUNK_STEP          = 45
export RXB_GATE_SPAN           = 40
export RXB_GATE_GROUP_SPAN     = 15

# Take out the root buffer that the tree builder puts below each tap and
# clock gate (clock_balance.tcl)
export RXB_REMOVE_ROOT_BUFFERS ?= 0

# Delay buffer of the tap balance (clock_balance.tcl) and its delay at
# SS (ps) ahead of a tree buffer
export RXB_BALANCE_BUF         = BUFx4f_ASAP7_75t_SL
export RXB_BALANCE_STEP        = 15

# CTS_ARGS replaces the flags that the stock step builds, so they are
# repeated here. Obstruction-aware placement moved branch buffers to the
# far side of the banks, up to 85 um from their leaves. Clusters of at
# most 16 registers within 20 um give the north register tree a fourth
# level, where three levels left 90 um nets of 21 leaf buffers.
export CTS_ARGS                = -sink_clustering_enable -repair_clock_nets \
                                 -buf_list $(CTS_BUF_LIST) -no_obstruction_aware \
                                 -sink_clustering_size 16 -sink_clustering_max_diameter 20

# Repair fixes the worst paths of every group and 5% of the other
# violating endpoints. At a quarter, setup repair after the tree had not
# ended after 20 minutes at this size.
export TNS_END_PERCENT         = 5

# Bound on setup repair (repair_timing -max_iterations). Unbounded, the
# worst slack of the trial placement stopped improving after about 700
# iterations while repair went on past 1,200. With this bound it ended
# after 1,024 in 34 minutes.
export RXB_SETUP_ITERATIONS    = 800

# Settings below this line are read by routing and finishing alone, and
# the clock tree stage leaves them out of its input hash.

# ======================================================================
# Global and detailed route
# ======================================================================

export PRE_GLOBAL_ROUTE_TCL    = $(RXB_FLOW)/route_pre_grt.tcl
export POST_GLOBAL_ROUTE_TCL   = $(RXB_FLOW)/route_post_grt.tcl

# Capacity kept free for the detailed router, by layer. The placer has
# read the platform's 0.25 already; these apply to global routing alone.
# M2 carries the cells' pin access, and at 0.35 the trial's first detailed
# pass left 10,056 end-of-line and 2,745 short markers there, so M2 keeps
# 0.40. Reserves on M4 to M7 left overflowing cells at the banks' pin
# edges and under the north pins, and with none above M4 the route of
# placement_4 ended without overflow. The detailed route of backend_4 at
# 0.40 and 0.25 took 63 and 72 minutes for its first two passes, most
# markers on M2, with M5 at 12.7% and M7 at 0.8% of capacity. At 0.60 on
# M2 and 0.45 on M3 (trial l1, runs/clock_trials_2.rst) a third of M2's
# demand and a fifth of M3's moved up to M4 and M5, with no overflow; but
# the first detailed pass on that route took the same work (10.6 against
# 10.1 CPU hours) and left as many markers (35,913 against 36,765), fewer
# on M2 and more on M5 and M6 (runs/route_trials_1.rst). The reserves
# stay at 0.40 and 0.25. On the placement of backend_5 neither setting
# converged: at 0.60 and 0.45 the route was stopped after 22 extra
# iterations, and at 0.40 and 0.25 it ended after three rounds of 30 with
# an overflow of 66 tracks, 61 of them on M6 over a bank of pipe 2
# (runs/backend_5.rst).
export RXB_LAYER_ADJUSTMENT    = M2 0.40 M3 0.25 M4 0.10 M5 0.00 M6 0.00 M7 0.00

# Clock nets are routed on these layers alone
export RXB_CLOCK_ROUTING_LAYERS = M5-M7

# BUFx2 cells ahead of the clk_apb mux's scan input, which delay that
# tree in shift mode alone (route_pre_grt.tcl). Nine were set for the
# stock tree. On the trunk of backend_7, sign-off's extraction shows the
# clk_apb tree late instead: its registers capture from core registers
# with hold missed by up to 77.7/45.3/27.0 ps at SS/TT/FF (285 endpoints
# at SS), while the paths the other way keep 61.8 ps at SS and miss by
# 17.4 ps at FF on two synchroniser inputs. Each BUFx2 of the row adds
# about 25 ps at SS. Four fewer move the tree about 100 ps earlier at SS,
# which leaves about 20 ps on the core-to-clk_apb paths at every corner;
# the two synchroniser inputs at FF are left to hold repair.
export RXB_SHIFT_BALANCE       = 5

# Longest stretch along x of each net in the scan_mode root's chain of
# repeaters (route_pre_grt.tcl)
export RXB_SCAN_MODE_SPAN      = 60

# ======================================================================
# Finishing
# ======================================================================

export PRE_FINAL_REPORT_TCL    = $(RXB_FLOW)/final_pre.tcl
export POST_FINAL_REPORT_TCL   = $(RXB_FLOW)/final_post.tcl

# Extraction values for the power mesh, which the platform leaves at zero
export RXB_MESH_RC             = M8 8.4e-3 M9 8.9e-3
