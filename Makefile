# Francolin-XSP build

SHELL := /bin/bash
.DEFAULT_GOAL := all
.DELETE_ON_ERROR:

ROOT := $(CURDIR)
BUILD := $(ROOT)/build
include tools/tools.mk

# Speed grade: 1000 (release 1.4) by default, or 1100, whose settings are in
# flow/grade_1100.mk and whose build runs in a folder of its own
GRADE ?= 1000
ifneq ($(GRADE),1000)
include flow/grade_$(GRADE).mk
endif

# Derivative: none by default, or duo, the two-slice top of flow/duo.mk, whose
# build runs in a folder of its own and reads the 1.0 GHz grade's slice
ifdef DERIVATIVE
include flow/$(DERIVATIVE).mk
endif

# Hold the clock pins to the sign-off slew bar at SS too, and build the top's
# tree to 50 ps for it. A tree built to 60 ps left clock pins of port
# registers at up to 64.4 ps at SS.
export SINK_CORNERS ?= SS TT FF
export TOP_TREE_SLEW_PS ?= 50

# Create the build folder, also where build is a link to a missing folder
BUILD_REAL := $(shell mkdir -p "$$(readlink -m build)" && readlink -m build)

# Time a step into its log
TIMED := /usr/bin/time -f 'Elapsed %e s'

.PHONY: all slice top FORCE
ifdef DERIVATIVE
all: top
else
all: slice top
endif

FORCE:

# ---------------------------------------------------------------------------
# Stamps
# ---------------------------------------------------------------------------

# A stage's stamp holds the hash of what it reads: files, tool versions and the
# words given. It is rewritten only when that hash changes, so a stage reruns
# after an edit of content and never for a date alone.
# $(call stamp,FILES,WORDS)
define stamp
	@mkdir -p $(@D)
	@{ echo '$(TOOL_VERSIONS)'; echo '$(strip $(2))'; sha256sum $(1) | sed 's|$(ROOT)/||'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $(@D)): $(notdir $@) changed"; fi
endef

# Write the DEF of a database for the open tools and sign-off
# $(call write_def,ODB,DEF)
define write_def
	ODB_FILE=$(1) DEF_FILE=$(2) $(PNR_CMD) $(FLOW_HOME)/scripts/write_def.tcl > $(2).log 2>&1 || { cat $(2).log; exit 1; }
	rm -f $(2).log
endef

# ---------------------------------------------------------------------------
# Slice (xsp_slice)
# ---------------------------------------------------------------------------

SLICE := $(or $(SLICE_BUILT),$(BUILD)/xsp_slice)
SLICE_FLOW := $(ROOT)/flow/slice
SLICE_CONSTRAINTS := $(sort $(wildcard flow/constraints/xsp_slice/*))
SLICE_SDC := $(firstword $(wildcard flow/constraints/xsp_slice/func.sdc flow/constraints/xsp_slice.sdc) \
                         $(SLICE)/synth/fallback.sdc)
SLICE_RTL := rtl/common/xsp_pkg.sv $(filter-out rtl/common/xsp_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
             $(sort $(wildcard rtl/slice/*.sv))
SLICE_SYNTH_VT := $(shell sed -n 's/^export ASAP7_USE_VT *= *//p' flow/slice/config.mk)
SLICE_VT := $(SLICE_SYNTH_VT) $(GRADE_VT)
SLICE_PLATFORM := $(FLOW_HOME)/platforms/asap7
SLICE_KIT_FILES := $(sort $(foreach vt,$(SLICE_VT),$(wildcard $(SLICE_PLATFORM)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*))) \
                   $(addprefix $(SLICE_PLATFORM)/lib/NLDM/,fakeram7_256x32.lib fakeram_256x64.lib) \
                   $(addprefix $(SLICE_PLATFORM)/lef/,fakeram7_256x32.lef fakeram_256x64.lef) \
                   $(SLICE_PLATFORM)/config.mk $(SLICE_PLATFORM)/setRC.tcl
SLICE_VIEWS := $(SLICE)/views

# A derivative reads a hardened slice, which it never builds
ifdef SLICE_BUILT
SLICE_REFUSED = echo "FAIL $(TOP_MODULE) reads the hardened slice in $(SLICE), which only its own build folder makes"; exit 1
.PHONY: slice
slice:
	@$(SLICE_REFUSED)
slice-%:
	@$(SLICE_REFUSED)
$(SLICE)/%:
	@echo "FAIL $@ is missing: make slice in the checkout builds the hardened slice"; exit 1
else

# Every step of the slice runs on eight threads, also when a top target needs
# it, since the top's targets set their own thread count for their prerequisites
SLICE_THREADS := 8
$(SLICE)/%: PNR_THREADS := $(SLICE_THREADS)
$(SLICE)/%: SYNTH_THREADS := $(SLICE_THREADS)
$(SLICE)/%: export SLVT_BUDGET := $(SLICE_SLVT_BUDGET)

# The flow runs from the stock ORFS makefile, with every result under build/xsp_slice.
SLICE_FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(SLICE_FLOW)/config.mk \
  RESULTS_DIR=$(SLICE) LOG_DIR=$(SLICE)/logs REPORTS_DIR=$(SLICE)/reports OBJECTS_DIR=$(SLICE)/objects \
  $(PNR_FLOW_VARS)

.PHONY: slice slice-synth slice-floorplan slice-place slice-cts slice-grt slice-route slice-final slice-views \
        slice-check slice-picture slice-spare-picture slice-check-test slice-equiv
slice: slice-final slice-views slice-check slice-picture slice-spare-picture
slice-synth: $(SLICE)/1_synth.odb
slice-floorplan: $(SLICE)/2_floorplan.odb
slice-place: $(SLICE)/3_place.odb
slice-cts: $(SLICE)/4_cts.odb
slice-grt: $(SLICE)/5_1_grt.odb
slice-route: $(SLICE)/5_route.odb
slice-final: $(SLICE)/6_final.gds
slice-views: $(SLICE_VIEWS)/xsp_slice.lef
slice-check: $(SLICE)/reports/floorplan_check.txt
slice-picture: $(SLICE)/xsp_slice_place.png $(SLICE)/xsp_slice_route.png
slice-spare-picture: $(SLICE)/xsp_slice_spares.png
slice-equiv: $(SLICE)/reports/equiv.txt

# Stage inputs
$(SLICE)/synth.stamp: FORCE
	$(call stamp,$(SLICE_RTL) $(SLICE_CONSTRAINTS) $(SYNTH_TCL) $(SLICE_KIT_FILES),$(SLICE_SDC) $(SLICE_SYNTH_VT) $(SYNTH_THREADS))

$(SLICE)/floorplan.stamp: FORCE
	$(call stamp,$(SLICE)/synth.stamp flow/slice/config.mk \
	  $(addprefix flow/slice/,die.tcl pins.tcl scan_swap.tcl macros.tcl taps.tcl pdn.tcl parasitics.tcl),$(PNR_THREADS) \
	  $(CORE_PERIOD_PS) $(SLICE_DIE_WIDTH) $(SLVT_BUDGET) $(SLVT_MARGIN))

$(SLICE)/place.stamp: FORCE
	$(call stamp,$(SLICE)/floorplan.stamp flow/slice/scan_stitch.tcl flow/slice/report_place.tcl \
	  $(wildcard flow/spares/*.tcl flow/spares/*.py flow/spares/*.txt),)

$(SLICE)/cts.stamp: FORCE
	$(call stamp,$(SLICE)/place.stamp $(SLICE_CONSTRAINTS) \
	  $(addprefix flow/slice/,clock_post.tcl constraints.tcl) flow/timing/slvt.tcl,)

$(SLICE)/grt.stamp: FORCE
	$(call stamp,$(SLICE)/cts.stamp flow/slice/report_route.tcl flow/timing/slvt.tcl,)

$(SLICE)/route.stamp: FORCE
	$(call stamp,$(SLICE)/grt.stamp,)

$(SLICE)/final.stamp: FORCE
	$(call stamp,$(SLICE)/route.stamp,)

$(SLICE)/views.stamp: FORCE
	$(call stamp,$(SLICE)/final.stamp flow/slice/views.tcl,)

$(SLICE)/check.stamp: FORCE
	$(call stamp,$(SLICE)/place.stamp flow/check_floorplan.tcl,)

$(SLICE)/picture.stamp: FORCE
	$(call stamp,$(SLICE)/place.stamp flow/slice/picture.tcl,)

$(SLICE)/route_picture.stamp: FORCE
	$(call stamp,$(SLICE)/final.stamp flow/slice/picture.tcl,)

# Stand-in constraints while the slice has none of its own
$(SLICE)/synth/fallback.sdc:
	@mkdir -p $(@D)
	echo 'create_clock -name clk_core -period 1000 [get_ports clk_core]' > $@

# Synthesis
$(SLICE)/1_synth.odb: $(SLICE)/synth.stamp | $(SLICE_SDC)
	@echo "== xsp_slice: synthesis"
	@mkdir -p $(SLICE)/synth $(SLICE)/logs
	@echo "source $(abspath $(SLICE_SDC))" > $(SLICE)/synth/xsp_slice.sdc
	rm -rf $(SLICE)/synth/stages
	@# Synthesize at the 1.0 GHz grade's period in every grade, so that both start from one netlist
	env -u CORE_PERIOD_PS $(SYNTH_ENV) SYNTH_SOURCES="$(SLICE_RTL)" SYNTH_SDC=$(SLICE_SDC) SYNTH_VT="$(SLICE_SYNTH_VT)" \
	  SYNTH_OUT=$(SLICE)/synth/xsp_slice.v SYNTH_REPORTS=$(SLICE)/reports SYNTH_STAGES=$(SLICE)/synth/stages \
	  $(TIMED) $(SYNTH_CMD) xsp_slice > $(SLICE)/logs/1_1_synth.log 2>&1 \
	  || { tail -30 $(SLICE)/logs/1_1_synth.log; exit 1; }
	@grep -h '^Elapsed' $(SLICE)/logs/1_1_synth.log
	$(SLICE_FLOW_MAKE) do-yosys do-1_synth
	$(call write_def,$@,$(SLICE)/1_synth.def)

# Floorplan: die, pins, scan flops, macros, taps and power grid
$(SLICE)/2_floorplan.odb: $(SLICE)/1_synth.odb $(SLICE)/floorplan.stamp
	@echo "== xsp_slice: floorplan"
	$(SLICE_FLOW_MAKE) do-floorplan
	$(call write_def,$@,$(SLICE)/2_floorplan.def)

# Placement, with the scan chains stitched after a first global placement, and
# its timing (slow corner, ideal clocks)
$(SLICE)/3_place.odb: $(SLICE)/2_floorplan.odb $(SLICE)/place.stamp
	@echo "== xsp_slice: placement"
	$(SLICE_FLOW_MAKE) do-place
	$(call write_def,$@,$(SLICE)/3_place.def)
	@head -3 $(SLICE)/reports/place_timing.txt

# Clock tree, with timing repaired at both corners after it
$(SLICE)/4_cts.odb: $(SLICE)/3_place.odb $(SLICE)/cts.stamp
	@echo "== xsp_slice: clock tree"
	$(SLICE_FLOW_MAKE) do-cts
	$(call write_def,$@,$(SLICE)/4_cts.def)
	@head -3 $(SLICE)/reports/cts_timing.txt

# Global route, judged before detailed routing starts
$(SLICE)/5_1_grt.odb: $(SLICE)/4_cts.odb $(SLICE)/grt.stamp
	@echo "== xsp_slice: global route"
	$(SLICE_FLOW_MAKE) do-5_1_grt
	@head -3 $(SLICE)/reports/grt_timing.txt

# Detailed route and fill cells
$(SLICE)/5_route.odb: $(SLICE)/5_1_grt.odb $(SLICE)/route.stamp
	@echo "== xsp_slice: detailed route"
	$(SLICE_FLOW_MAKE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call write_def,$@,$(SLICE)/5_route.def)

# Final database, netlist, parasitics and GDS
$(SLICE)/6_final.odb: $(SLICE)/5_route.odb $(SLICE)/final.stamp
	@echo "== xsp_slice: final"
	$(SLICE_FLOW_MAKE) do-finish
$(SLICE)/6_final.def $(SLICE)/6_final.v: $(SLICE)/6_final.odb

$(SLICE)/6_final.gds: $(SLICE)/6_final.odb
	@echo "== xsp_slice: GDS"
	$(SLICE_FLOW_MAKE) do-gds > $(SLICE)/logs/6_gds.log 2>&1 || { tail -30 $(SLICE)/logs/6_gds.log; exit 1; }
	python3 flow/slice/gds_dates.py $@

# Abstract for the top: a LEF and a timing view for each corner, from the
# routed slice with extracted parasitics
$(SLICE_VIEWS)/xsp_slice.lef: $(SLICE)/6_final.odb $(SLICE)/views.stamp
	@echo "== xsp_slice: views"
	@mkdir -p $(SLICE_VIEWS)
	for corner in WC:ss TC:tt BC:ff; do \
	  $(SLICE_FLOW_MAKE) CORNERS= CORNER=$${corner%%:*} VIEW_CORNER=$${corner##*:} ODB_FILE=$< SPEF_FILE=$(SLICE)/6_final.spef \
	    SLICE_SDC=$(abspath $(SLICE_SDC)) VIEWS=$(SLICE_VIEWS) do-slice-views \
	    > $(SLICE)/logs/6_views_$${corner##*:}.log 2>&1 || { tail -30 $(SLICE)/logs/6_views_$${corner##*:}.log; exit 1; }; \
	done
$(SLICE_VIEWS)/xsp_slice_ss.lib $(SLICE_VIEWS)/xsp_slice_tt.lib $(SLICE_VIEWS)/xsp_slice_ff.lib: $(SLICE_VIEWS)/xsp_slice.lef

# Floorplan and scan targets
$(SLICE)/reports/floorplan_check.txt: $(SLICE)/3_place.odb $(SLICE)/check.stamp
	ODB_FILE=$< SETTINGS=flow/slice/config.mk $(PNR_CMD) flow/check_floorplan.tcl > $@.tmp 2>&1 \
	  || { cat $@.tmp; rm -f $@.tmp; exit 1; }
	@mv $@.tmp $@
	@tail -1 $@

# Equivalence of the placed netlist with the RTL, with scan held off
# The checker refuses paths through links and inputs in its own folder, so the
# job runs in the build folder's real path with its inputs one folder below.
SLICE_EQUIV := $(BUILD_REAL)/xsp_slice/equiv
SLICE_LIBS := $(filter %.lib %.lib.gz,$(SLICE_KIT_FILES))
SLICE_EQUIV_LIBS := $(addprefix lib/,$(patsubst %.gz,%,$(notdir $(SLICE_LIBS))))

$(SLICE)/equiv.stamp: FORCE
	$(call stamp,$(SLICE)/place.stamp flow/slice/netlist.tcl $(EQUIV_JOB_SCRIPT),)

$(SLICE)/reports/equiv.txt: $(SLICE)/3_place.odb $(SLICE)/equiv.stamp
	@echo "== xsp_slice: equivalence"
	rm -rf $(SLICE_EQUIV) $(SLICE)/equiv_inputs
	mkdir -p $(SLICE_EQUIV)/lib $(SLICE)/equiv_inputs
	for lib in $(SLICE_LIBS); do zcat -f $$lib > $(SLICE_EQUIV)/lib/$$(basename $$lib .gz); done
	$(SYNTH_REF_CMD) --top xsp_slice $(addprefix --lib $(SLICE_EQUIV)/,$(SLICE_EQUIV_LIBS)) \
	  --remove-port scan_out --findings $(SLICE)/equiv_inputs/findings.txt \
	  -o $(SLICE)/equiv_inputs/xsp_slice.v $(SLICE_RTL) > $(SLICE)/logs/equiv_ref.log 2>&1
	ODB_FILE=$< VERILOG_FILE=$(SLICE)/equiv_inputs/xsp_slice_placed.v $(PNR_CMD) flow/slice/netlist.tcl \
	  > $(SLICE)/logs/equiv_netlist.log 2>&1
	EQUIV_THREADS=$(EQUIV_THREADS) tclsh $(EQUIV_JOB_SCRIPT) $(SLICE_EQUIV) xsp_slice $(SLICE)/equiv_inputs/xsp_slice_placed.v \
	  $(SLICE)/equiv_inputs/xsp_slice.v $(SLICE)/synth/stages \
	  "$(SLICE_EQUIV_LIBS)" clk_core scan_en=0 scan_out
	cd $(SLICE_EQUIV) && $(TIMED) $(EQUIV_CMD) job.yaml > $(SLICE)/logs/equiv.log 2>&1 \
	  || { tail -20 $(SLICE)/logs/equiv.log; exit 1; }
	grep -h 'Verdict\|^Elapsed' $(SLICE)/logs/equiv.log > $@
	@cat $@

# Test of the check: each run changes one setting to a value that the
# specification refuses, and the check must fail on it.
.PHONY: slice-check-test
slice-check-test: $(SLICE)/3_place.odb
	@for perturb in MAX_ROUTING_LAYER=M7 SLICE_UTILIZATION=60 SLICE_SCAN_CHAINS=3; do \
	  if ODB_FILE=$< SETTINGS=flow/slice/config.mk CHECK_PERTURB=$$perturb $(PNR_CMD) flow/check_floorplan.tcl \
	       > $(SLICE)/reports/floorplan_check_test.txt 2>&1; then \
	    echo "FAIL check_floorplan passed with $$perturb"; exit 1; \
	  else \
	    echo "PASS check_floorplan fails with $$perturb: $$(grep -m1 '^FAIL' $(SLICE)/reports/floorplan_check_test.txt)"; \
	  fi; \
	done

# Pictures of the placed and the routed slice, drawn by OpenROAD from the DEF
$(SLICE)/xsp_slice_place.png: $(SLICE)/3_place.odb $(SLICE)/picture.stamp
	$(SLICE_FLOW_MAKE) DEF_FILE=$(SLICE)/3_place.def PICTURE=$@ do-slice-picture \
	  > $(SLICE)/logs/picture.log 2>&1 || { tail -20 $(SLICE)/logs/picture.log; exit 1; }

# Spare clusters of the routed slice, each with the circle that it must serve
SPARE_PICTURE = python3 flow/spares/picture.py
$(SLICE)/xsp_slice_spares.png: $(SLICE)/6_final.odb flow/spares/picture.py flow/ir_map.py
	$(SPARE_PICTURE) $(SLICE)/6_final.def $(SLICE)/spares.csv $@ \
	  $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,$(foreach vt,$(SLICE_VT),asap7sc7p5t_28_$(firstword $(subst VT, ,$(vt)))_1x_220121a.lef) \
	  fakeram7_256x32.lef fakeram_256x64.lef) --radius $(shell sed -n 's/^export SPARE_RADIUS *= *//p' flow/slice/config.mk) --pixel 0.2

$(SLICE)/xsp_slice_route.png: $(SLICE)/6_final.odb $(SLICE)/route_picture.stamp
	$(SLICE_FLOW_MAKE) DEF_FILE=$(SLICE)/6_final.def PICTURE=$@ PICTURE_RESOLUTION=0.2 do-slice-picture \
	  > $(SLICE)/logs/route_picture.log 2>&1 || { tail -20 $(SLICE)/logs/route_picture.log; exit 1; }

endif

# ---------------------------------------------------------------------------
# Top (xsp_top, or a derivative's top)
# ---------------------------------------------------------------------------

include flow/top/top.mk
include flow/eco/eco.mk

# The top's final layout, which sign-off, the project's own scripts and the
# hand-off read: the top's own full layout in every grade and derivative
TOP_FINAL := $(TOP_BUILD)
export TOP_SCAN_LOGS :=
export TOP_ENABLE_DRIVER :=
export TOP_FINAL_DIR := $(patsubst $(ROOT)/%,%,$(TOP_FINAL))

# The top's synthesis and floorplan read the slice's views. The views are built
# before the top's stamps are taken, and those stamps hash the views' content.
ifdef TOP_BUILD
$(TOP_BUILD)/synth.stamp $(TOP_BUILD)/floorplan.stamp $(TOP_BUILD)/1_synth.odb $(TOP_BUILD)/2_floorplan.odb: \
  | $(SLICE_VIEWS)/xsp_slice.lef $(SLICE_VIEWS)/xsp_slice_ss.lib
top: top-final top-sources
else
top:
	@echo "No rules for the top yet"
endif

# ---------------------------------------------------------------------------
# The 1.1 GHz grade
# ---------------------------------------------------------------------------

# The grade builds in build/grade-1100, a tree of links to this checkout's
# files with a build folder of its own, where make runs with GRADE=1100. Its
# build/grade-1000 is this checkout's build folder, which holds the 1.0 GHz
# grade that its sign-off compares with. make grade-1100-TARGET makes TARGET
# there, for instance grade-1100-slice.
GRADE_1100 := $(BUILD)/grade-1100
GRADE_ENTRIES := Makefile README.rst designs doc flow model rtl runs signoff tb tests tools

.PHONY: grade-1100-tree
grade-1100-tree:
	@mkdir -p $(GRADE_1100)/build
	@for entry in $(GRADE_ENTRIES); do ln -sfn $(ROOT)/$$entry $(GRADE_1100)/$$entry; done
	@ln -sfn $(BUILD_REAL) $(GRADE_1100)/build/grade-1000

grade-1100-%: grade-1100-tree
	$(MAKE) --no-print-directory -C $(GRADE_1100) GRADE=1100 $*

# ---------------------------------------------------------------------------
# The two-slice derivative
# ---------------------------------------------------------------------------

# The derivative xsp_duo builds in build/duo, a tree of links like the grade's,
# where make runs with DERIVATIVE=duo and the settings of flow/duo.mk. Its
# build/grade-1000 is this checkout's build folder, whose hardened slice it
# places twice. make duo-TARGET makes TARGET there, for instance duo-top-place.
DUO := $(BUILD)/duo

.PHONY: duo-tree
duo-tree:
	@mkdir -p $(DUO)/build
	@for entry in $(GRADE_ENTRIES); do ln -sfn $(ROOT)/$$entry $(DUO)/$$entry; done
	@ln -sfn $(BUILD_REAL) $(DUO)/build/grade-1000

duo-%: duo-tree
	$(MAKE) --no-print-directory -C $(DUO) DERIVATIVE=duo $*

# Setup endpoints by path class at the grade's period, on its own routed
# levels, and on the 1.0 GHz grade's (timing-classes-base in a grade's tree)
.PHONY: timing-classes timing-classes-base
timing-classes:
	OUT=$(BUILD)/verif/classes PNR_CMD="$(PNR_CMD)" flow/timing/run_endpoints.sh

timing-classes-base:
	OUT=$(BUILD)/verif/classes_base PNR_CMD="$(PNR_CMD)" SLICE_VIEWS=$(RELEASE_BUILD)/xsp_slice/views \
	  SLICE_NETLIST=$(RELEASE_BUILD)/xsp_slice/6_final.v SLICE_SPEF=$(RELEASE_BUILD)/xsp_slice/6_final.spef \
	  TOP_NETLIST=$(RELEASE_BUILD)/xsp_top/6_final.v TOP_SPEF=$(RELEASE_BUILD)/xsp_top/6_final.spef \
	  flow/timing/run_endpoints.sh

# ---------------------------------------------------------------------------
# Hand-off
# ---------------------------------------------------------------------------

# Sign-off's views of the RAMs: the kit's with zero internal power, so that a
# RAM counts with the power that the specification gives it
RAM_VIEWS := $(BUILD)/ram_views
RAM_KIT_LIBS := $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/,fakeram7_256x32.lib fakeram_256x64.lib fakeram_256x128.lib)
ram-views:
	python3 flow/power/ram_views.py $(RAM_VIEWS) $(RAM_KIT_LIBS)

include flow/handoff/handoff.mk

# ---------------------------------------------------------------------------
# Tests
# ---------------------------------------------------------------------------

# One grade's sign-off: every level to GDS, the sign-off command at each level,
# then the project's own scripts. A derivative's top is built to GDS and
# signed off against the 1.0 GHz grade's slice run.
.PHONY: signoff signoff-grade ram-views
ifdef DERIVATIVE
signoff-grade: top ram-views
	SIGNOFF_SUFFIX= SIGNOFF_LEVELS=$(TOP_MODULE) tests/run_signoff.sh
# The 1.0 GHz grade also rebuilds the released 1.3 top, whose pins its top is
# held to and whose netlist the loss and clamp tests must fail on.
else ifeq ($(GRADE),1000)
signoff-grade: slice top $(R13_TOP)/6_final.gds ram-views
	SIGNOFF_SUFFIX= tests/run_signoff.sh
else
signoff-grade: slice top ram-views
	SIGNOFF_SUFFIX=$(SIGNOFF_SUFFIX) tests/run_signoff.sh
endif

# The whole sign-off: both grades and the derivative side by side, each on a
# third of the cores
signoff: grade-1100-tree duo-tree
	tests/run_grades.sh

.PHONY: ci test-model test-ram-models test-bench test-bench-duo test-pcycle test-slice-unit test-slice-bench test-top-unit
ci:
	tests/run_ci.sh

test-model:
	python3 model/test_model.py

test-ram-models:
	SIM_CMD="$(SIM_CMD)" tests/models/run.sh

test-bench:
	tb/run_bench.sh

test-bench-duo:
	BENCH_DESIGN=duo tb/run_bench.sh

test-pcycle:
	SIM_CMD="$(SIM_CMD)" tb/run_pcycle.sh

test-slice-unit:
	tests/slice/run.sh

test-slice-bench:
	tests/slice/run_slice_bench.sh

test-top-unit:
	FOUR_STATE_SIM="$(SIM_CMD)" tests/top/run.sh

# The project's own sign-off scripts
-include tests/tests.mk

# ---------------------------------------------------------------------------
# Housekeeping
# ---------------------------------------------------------------------------

.PHONY: clean-slice
clean-slice:
	rm -rf $(SLICE)
