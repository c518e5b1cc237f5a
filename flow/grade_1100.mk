# Settings of the 1.1 GHz grade

# Time clk_core at 909 ps. The constraints read the period from the environment.
export CORE_PERIOD_PS := 909

# Keep the slice outline of the 1.0 GHz grade, so that the strip, its grid,
# bumps and macro places stay as they are
export SLICE_DIE_WIDTH := 153.576

# Read SLVT in the layout, and let only the swap step place it, within a
# budget of instances per level, on the paths under the margin
GRADE_VT := SLVT
SLICE_SLVT_BUDGET := 4000
TOP_SLVT_BUDGET := 4000
export SLVT_MARGIN := 20

# Sign-off configurations of the grade
SIGNOFF_SUFFIX := _1100

# Run the benches and the netlist cases at the grade's clk_core period
export BENCH_PERIOD_NS := 0.909

# Take releases 1.0 to 1.4, and the 1.3 top that the clamp and frame-loss
# tests read, from the 1.0 GHz grade's build
RELEASE_BUILD := $(BUILD)/grade-1000

