# Settings of the two-slice derivative (xsp_duo)

# Lay out the derivative's own top module from the full size's scripts
TOP_MODULE := xsp_duo
export DESIGN_NAME := xsp_duo
export DESIGN_NICKNAME := xsp_duo

# Place the 1.0 GHz grade's hardened slice as the checkout's build folder holds
# it. The derivative never builds it, and its sign-off reads that slice's run.
SLICE_BUILT := $(BUILD)/grade-1000/xsp_slice
RELEASE_BUILD := $(BUILD)/grade-1000

# Run every step of the top on eight threads
TOP_THREADS := 8

# Size the top region from its content at about 50% of the area between the
# channels, which are as high as the slice (117.990 um):
#   four snapshot RAMs of 16.72 x 84 um      5,617.9 um2
#   the window RAM of 8.36 x 42 um              351.1 um2
#   cells with spares, about                  3,200.0 um2
#   content                                   9,169.0 um2
#   9,169.0 / (0.50 x 117.990) = 155.4 um, rounded up to the 0.432 um step
# The full size's region of 196.236 um holds its 9,811 um2 (3,842 um2 of
# cells) at 42% by the same measure. With gaps of at least 4.32 um and the
# edges rounded up to 0.432 um, the die is
#   153.576 + 4.536 + 155.52 + 4.32 + 153.576 = 471.528 um
# wide, 65,057 um2 at the strip's height of 137.970 um, or 3.4:1. The goal of
# 69,000 um2 allows a region of at most about 183 um. A die over 466 um wide
# has ten bump columns, which gives the slices five VDD_SW sites, not four.
export TOP_REGION_WIDTH := 155.52

# Take the pins from the derivative's own pin order page
TOP_PIN_PAGE := doc/pin_order_duo.rst
export TOP_PIN_ORDER := $(ROOT)/$(TOP_PIN_PAGE)

# Estimate the static drop before the first layout
# Each rail's M8 and M9 mesh is solved under the bump points, with each slice
# drawing the 25.71 mW of its own run along its centre line, the RAMs their
# estimates and the top's cells the full size's 6.46 mW scaled by the
# synthesized cell area (2,289 of 2,559 um2). The mesh is scaled so that the
# full size's floorplan gives what sign-off measured on it in release 1.5.
# On the first floorplan this gave 0.72% (VDD), 1.62% (VDD_SW, at u_slice0,
# whose two sites lie 16 and 66 um off its centre line) and 1.21% (VSS) at
# peak, within the top's 2.0%, so the grid keeps the full size's pattern over
# each slice and the middle. A die of 456 um, with four VDD_SW sites,
# estimated 1.46%, since its sites fall nearer the slices' centre lines.
IR_SLICE_MW := 25.71
IR_CELLS_MW := 5.78
IR_MACRO_MW := fakeram7_256x32=0.9 fakeram_256x128=2.4
IR_REFERENCE := $(RELEASE_BUILD)/xsp_top/2_floorplan.def signoff/xsp_top.sources.toml 6.46
IR_REFERENCE_MEASURED := VDD=0.53 VDD_SW=1.28 VSS=1.22
