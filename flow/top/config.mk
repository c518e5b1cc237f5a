# Top level settings

TOP_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export TOP_FLOW
include $(TOP_FLOW)/../../tools/tools.mk

# The full size by default, or a derivative's top module of the same units
export DESIGN_NAME ?= xsp_top
export DESIGN_NICKNAME ?= $(DESIGN_NAME)
export PLATFORM = asap7

# Synthesis
# The netlist and the constraints' entry file are written by the project's own synthesis rule.
export SYNTH_NETLIST_FILES = $(RESULTS_DIR)/synth/$(DESIGN_NAME).v
export SDC_FILE = $(RESULTS_DIR)/synth/$(DESIGN_NAME).sdc

# Libraries: the slow corner, RVT first so that ties, taps and fill are RVT
export CORNER = WC
export ASAP7_USE_VT = RVT LVT

# The slice partition and the RAMs of the top
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(SLICE_VIEWS)/xsp_slice.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(SLICE_VIEWS)/xsp_slice_ss.lib

# Cells left out of repair, as in synthesis. The platform's config sets the variable
# after this file, so the value is held by override.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* \
                                 DFFHQx4_* DFFHQNx2_* DFFHQNx3_* DFFL* DHL* DLL* DFFASRHQN*

# SLVT in the faster grade
# Its layout reads SLVT, which only the swap step places, within the grade's
# budget, so repair keeps to RVT and LVT as in the 1.0 GHz grade. Fill takes
# SLVT fillers beside SLVT cells.
ifneq ($(SLVT_BUDGET),)
ASAP7_USE_VT += SLVT
override export DONT_USE_CELLS += *_ASAP7_75t_SL
endif

# Floorplan
# strip.tcl derives the die from the slice's size and count: channels of 37 rows
# (9.99 um) north and south of the slices, gaps of at least 4.32 um beside them,
# and a top region that gives the strip its 6:1 aspect (196.236 um wide), unless
# a derivative sets TOP_REGION_WIDTH. Each slice's port registers and clamps take
# a band of 12 rows along its pins.
export TOP_CHANNEL_ROWS = 37
export TOP_SLICE_GAP = 4.32
export TOP_ASPECT = 6
export TOP_PIN_CHANNEL = 12.096
export TOP_PORT_ROWS = 12
export PRE_FLOORPLAN_TCL = $(TOP_FLOW)/die.tcl
# The pins keep release 1.2's places, which the pin order page gives the neighbors.
# A derivative names its own page.
export FOOTPRINT_TCL = $(TOP_FLOW)/pins.tcl
export TOP_PIN_ORDER ?= $(abspath $(TOP_FLOW)/../../doc/pin_order.rst)
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/macros.tcl
# Each clamp is placed under its slice pin once the taps are in, and kept with
# its input net through every repair.
export POST_TAPCELL_TCL = $(TOP_FLOW)/clamps.tcl
export MACRO_PLACE_HALO = 2.16 2.16
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 0.54
export PDN_TCL = $(TOP_FLOW)/pdn.tcl

# Scan
# Every flop but those of the reset synchronizers becomes its scan twin after the
# floorplan, by the same script as in the slice, and the chains are stitched by
# location after the first global placement.
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/../slice/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW)/scan_stitch.tcl

# Spare clusters, made before the chains are stitched: one at the centroid of each
# control unit, one beside each slice's isolation copy in its south band, and more
# until every row lies within SPARE_RADIUS um of a cluster. The register host's
# spare flop is on clk_reg. The stitch script adds a band unit for each slice of
# the design and fixes each isolation copy where the first placement put it, so
# that its band's cluster stays beside it.
export XSP_ROOT = $(abspath $(TOP_FLOW)/../..)
export SPARE_UNITS = power=u_power.* reg_core=u_reg_core.* reg_host=u_reg_host.*=clk_reg \
                     frame_timer=u_frame_timer.* dump=u_dump.* dealer=u_dealer.* twiddle=u_twiddle_loader.* \
                     condition=u_condition.* cordic=u_cordic.*
export SPARE_RADIUS = 60
export SPARE_MARGIN = 3

# Routing layers: M7 is the only signal layer above a slice
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# Placement
# Global placement is timing driven, since the wider top region leaves the
# dump adder's pair and total registers far apart by wire length alone.
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_RESIZE_TCL = $(TOP_FLOW)/repair.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW)/timing.tcl

# Corners from the clock tree on
# top.mk sets CORNERS for the stages after placement, which read these lists.
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) \
                        $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
                        $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                        $(SLICE_VIEWS)/xsp_slice_ff.lib
export TOP_SDC_FILE = $(abspath $(TOP_FLOW)/../constraints/xsp_top/func.sdc)

# Clock tree
# The tree balances the registers against the slices' clock pins plus the
# insertion delay that the slice's timing view states. Timing repair waits for
# the project's constraints to be read again in the hook after the tree.
# A grade that holds its clock pins to 60 ps at SS builds the tree to 50 ps,
# since the builder meets its bound on its own estimate and the routed tree
# came out up to 2.6 ps over at SS with a bound of 60.
export CTS_ARGS = $(call cts_bounds,30,$(or $(TOP_TREE_SLEW_PS),60))
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(TOP_FLOW)/clock_prepare.tcl
export POST_CTS_TCL = $(TOP_FLOW)/clock_finish.tcl
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 15

# Routing and finish
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/route_timing.tcl

# M8 and M9 carry only the mesh, and the platform gives them no resistance.
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/final_rc.tcl
export POST_FINAL_REPORT_TCL = $(TOP_FLOW)/final_timing.tcl

# Merge the slice's GDS once it exists
# The platform ships no GDS for the fakeram macros, which stay empty cells.
export ADDITIONAL_GDS = $(wildcard $(SLICE_VIEWS)/../6_final.gds)
export GDS_ALLOW_EMPTY = fakeram.*$(if $(ADDITIONAL_GDS),,|xsp_slice)

# ECO stages on the routed top, run with RESULTS_DIR set to the ECO's folder
.PHONY: do-eco-edit do-eco-route do-eco-fill do-eco-report
do-eco-edit do-eco-route do-eco-fill do-eco-report: do-eco-%:
	$(OPENROAD_CMD) $(TOP_FLOW)/../eco/$*.tcl
