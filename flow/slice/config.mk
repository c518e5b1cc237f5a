# Slice flow settings

SLICE_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
XSP_ROOT := $(abspath $(SLICE_FLOW)/../..)
include $(XSP_ROOT)/tools/tools.mk

export DESIGN_NAME = xsp_slice
export DESIGN_NICKNAME = xsp_slice
export PLATFORM = asap7
export SLICE_FLOW
export XSP_ROOT

# Sources, package first
export VERILOG_FILES = $(XSP_ROOT)/rtl/common/xsp_pkg.sv \
                       $(filter-out %/xsp_pkg.sv,$(sort $(wildcard $(XSP_ROOT)/rtl/common/*.sv))) \
                       $(sort $(wildcard $(XSP_ROOT)/rtl/slice/*.sv))

# Synthesis
# The netlist and the constraints' entry file are written by the project's own synthesis rule.
export SYNTH_NETLIST_FILES = $(RESULTS_DIR)/synth/xsp_slice.v
export SDC_FILE = $(RESULTS_DIR)/synth/xsp_slice.sdc

# Libraries
# The slow corner is read from synthesis on. RVT comes first, so ties, taps and fill are RVT.
export CORNER = WC
export ASAP7_USE_VT = RVT LVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Cells left out of repair: the platform's own list and every flop but DFFHQNx1,
# whose scan twin SDFHx1 replaces it. The platform's config sets the variable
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
export SLICE_UTILIZATION = 53
export SLICE_HEIGHT = 118
export PRE_FLOORPLAN_TCL = $(SLICE_FLOW)/die.tcl
export FOOTPRINT_TCL = $(SLICE_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(SLICE_FLOW)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(SLICE_FLOW)/macros.tcl
export TAPCELL_TCL = $(SLICE_FLOW)/taps.tcl
export PDN_TCL = $(SLICE_FLOW)/pdn.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(SLICE_FLOW)/scan_stitch.tcl
export SLICE_SCAN_CHAINS = 4

# Spare clusters, made after the first global placement and before the scan
# chains are stitched: one at the centroid of each control unit, and more until
# every row lies within SPARE_RADIUS um of a cluster
export SPARE_UNITS = sequencer=u_sequencer.* status=u_status.* load=u_load.* readback=u_readback.* \
                     accumulate=u_accumulate.*
export SPARE_RADIUS = 40
export SPARE_MARGIN = 3
export POST_DETAIL_PLACE_TCL = $(SLICE_FLOW)/report_place.tcl

# Corners
# Repair sees the slow and the fast corner from the floorplan on, with the
# RAMs' typical view in both. The views are written one corner a session.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(SLICE_FLOW)/parasitics.tcl

# Constraints read again once the tree stands
export SLICE_SDC_FILE = $(XSP_ROOT)/flow/constraints/xsp_slice/func.sdc
export SLICE_SHIFT_SDC_FILE = $(XSP_ROOT)/flow/constraints/xsp_slice/scan_shift.sdc

# Clock tree
# One tree clocks the scan flops, the clock gates and the RAMs, whose clock
# pins the tree builder takes as sinks like any register's. Its skew is held
# under 25 ps, so that the port registers stay close to the mean arrival that
# the port budgets count from.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets $(CTS_NO_INVERTERS) $(call cts_bounds,25,) \
                  -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(SLICE_FLOW)/clock_post.tcl
export HOLD_SLACK_MARGIN = 10

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(SLICE_FLOW)/constraints.tcl
export POST_GLOBAL_ROUTE_TCL = $(SLICE_FLOW)/report_route.tcl
export PRE_FINAL_REPORT_TCL = $(SLICE_FLOW)/constraints.tcl

# Views and picture, each in a session of its own
.PHONY: do-slice-views do-slice-picture
do-slice-views:
	$(OPENROAD_CMD) $(SLICE_FLOW)/views.tcl

do-slice-picture:
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit $(SLICE_FLOW)/picture.tcl
