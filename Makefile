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

# Create the build folder, also where build is a link to a missing folder
BUILD_REAL := $(shell mkdir -p "$$(readlink -m build)" && readlink -m build)

# Time a step into its log
TIMED := /usr/bin/time -f 'Elapsed %e s'

.PHONY: all slice top FORCE
ifdef DERIVATIVE
all: top
else ifeq ($(GRADE),1000)
all: slice top eco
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
# hand-off read. In the 1.0 GHz grade, release 1.4, it is the metal-only ECO
# of the routed 1.3 top, which keeps the 1.3 top's scan chains, whose lengths
# its placement logged, and whose new gate of each band must drive that
# slice's clamp enable. The 1.1 GHz grade's top and a derivative's top are
# their own full layouts.
ifeq ($(GRADE)$(DERIVATIVE),1000)
TOP_FINAL := $(ECO)
export TOP_SCAN_LOGS := $(patsubst $(ROOT)/%,%,$(R13_TOP))/logs
export TOP_ENABLE_DRIVER := spare_band{index}_
else
TOP_FINAL := $(TOP_BUILD)
export TOP_SCAN_LOGS :=
export TOP_ENABLE_DRIVER :=
endif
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
	  TOP_NETLIST=$(RELEASE_BUILD)/xsp_top_eco/6_final.v TOP_SPEF=$(RELEASE_BUILD)/xsp_top_eco/6_final.spef \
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

# The views for chip integration, gathered from the routed levels and their
# last whole sign-off runs. The hand-off never runs the flow: a missing database
# or sign-off result stops it, and make signoff builds them.
HANDOFF := $(BUILD)/handoff
HANDOFF_LOGS = $(HANDOFF)/logs
HANDOFF_INPUTS = $(foreach level,$(SLICE) $(TOP_FINAL),$(addprefix $(level)/6_final.,odb def v spef gds)) \
  $(SLICE_VIEWS)/xsp_slice.lef $(foreach corner,ss tt ff,$(SLICE_VIEWS)/xsp_slice_$(corner).lib)

# Libraries of one corner, for each level
# $(call top_libs,CORNER,corner), $(call slice_libs,CORNER)
NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
# The kit's later SIMPLE RVT FF library is left out, as in the platform, because
# it would replace the cells of the first.
kit_libs = $(filter-out %_250407.lib.gz,$(wildcard $(addprefix $(NLDM)/asap7sc7p5t_*_,$(addsuffix _$(1)_nldm_2*,$(2)))))
top_libs = $(call kit_libs,$(1),$(TOP_VT)) $(addprefix $(NLDM)/,fakeram7_256x32.lib fakeram_256x128.lib) \
  $(SLICE_VIEWS)/xsp_slice_$(2).lib
slice_libs = $(call kit_libs,$(1),$(SLICE_VT)) $(addprefix $(NLDM)/,fakeram7_256x32.lib fakeram_256x64.lib)

# Every hand-off session runs on four threads
handoff handoff-%: PNR_THREADS := 4

.PHONY: handoff handoff-grade handoff-inputs handoff-copy handoff-views handoff-sdc handoff-sdc-test handoff-pin-order-test handoff-ir \
        handoff-upf handoff-upf-test handoff-clamps handoff-clamps-test pin-order ir-maps

# Check the inputs and clear what an earlier hand-off wrote
handoff-inputs:
	@echo "== hand-off into $(HANDOFF)"
	@missing=0; \
	for file in $(HANDOFF_INPUTS); do \
	  [ -f $$file ] || { echo "FAIL $$file is missing"; missing=1; }; \
	done; \
	[ $$missing -eq 0 ] || { echo "The hand-off reads the final databases: make signoff builds them"; exit 1; }
	python3 flow/handoff/check_runs.py $(BUILD) xsp_slice$(SIGNOFF_SUFFIX) xsp_top$(SIGNOFF_SUFFIX)
	rm -rf $(addprefix $(HANDOFF)/,xsp_top* xsp_slice* pin_order.rst logs ir)
	@mkdir -p $(HANDOFF_LOGS)

# Layouts, netlists, parasitics, the slice's views and the power intent
handoff-copy: handoff-inputs
	cp $(TOP_FINAL)/6_final.gds $(HANDOFF)/xsp_top.gds
	cp $(TOP_FINAL)/6_final.v $(HANDOFF)/xsp_top.v
	cp $(TOP_FINAL)/6_final.spef $(HANDOFF)/xsp_top.spef
	cp $(SLICE)/6_final.gds $(HANDOFF)/xsp_slice.gds
	cp $(SLICE)/6_final.v $(HANDOFF)/xsp_slice.v
	cp $(SLICE)/6_final.spef $(HANDOFF)/xsp_slice.spef
	cp $(SLICE_VIEWS)/xsp_slice.lef $(foreach corner,ss tt ff,$(SLICE_VIEWS)/xsp_slice_$(corner).lib) $(HANDOFF)/

# The strip's timing view of one corner, and with the slow one its LEF
# $(call top_view,CORNER,corner)
define top_view
	@echo "== xsp_top: $(2) timing view"
	@LIBS="$(call top_libs,$(1),$(2))" VIEW_CORNER=$(2) ODB_FILE=$(TOP_FINAL)/6_final.odb SPEF_FILE=$(TOP_FINAL)/6_final.spef \
	  VIEWS=$(HANDOFF) $(PNR_CMD) flow/top/views.tcl > $(HANDOFF_LOGS)/views_$(2).log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/views_$(2).log; exit 1; }
	@grep -h '^no driving cell' $(HANDOFF_LOGS)/views_$(2).log
endef

# Clock insertion delay at the strip's port registers, one corner a session
# $(call port_latency,CORNER,corner)
define port_latency
	@LIBS="$(call top_libs,$(1),$(2))" VIEW_CORNER=$(2) ODB_FILE=$(TOP_FINAL)/6_final.odb SPEF_FILE=$(TOP_FINAL)/6_final.spef \
	  OUT=$(HANDOFF)/port_latency.txt $(PNR_CMD) flow/handoff/port_latency.tcl > $(HANDOFF_LOGS)/port_latency_$(2).log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/port_latency_$(2).log; exit 1; }
	@grep -h '^$(2) ' $(HANDOFF_LOGS)/port_latency_$(2).log
endef

handoff-views: handoff-inputs
	$(call top_view,SS,ss)
	$(call top_view,TT,tt)
	$(call top_view,FF,ff)
	@rm -f $(HANDOFF)/port_latency.txt
	$(call port_latency,SS,ss)
	$(call port_latency,TT,tt)
	$(call port_latency,FF,ff)

# Read an SDC back in a fresh session, where any warning or error of the read fails it
# $(call read_back,SDC,LIBS,ODB,LOG)
read_back = { LIBS="$(2)" ODB_FILE=$(3) SDC_FILE=$(1) $(PNR_CMD) flow/handoff/read_sdc.tcl > $(4) 2>&1 \
  && ! sed -n '/^checking /,/^checked /p' $(4) | grep -E '^\[(WARNING|ERROR)|^Error'; }

# One mode's constraints as a standalone SDC, and its read back
# $(call mode_sdc,LEVEL_FOLDER,LEVEL,MODE,LIBS)
define mode_sdc
	@echo "== $(2): $(3) constraints"
	@LIBS="$(4)" ODB_FILE=$(1)/6_final.odb SPEF_FILE=$(1)/6_final.spef MODE_SDC=flow/constraints/$(2)/$(3).sdc \
	  OUT_SDC=$(HANDOFF)/$(2)_$(3).sdc $(PNR_CMD) flow/handoff/write_sdc.tcl > $(HANDOFF_LOGS)/$(2)_$(3)_write.log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/$(2)_$(3)_write.log; exit 1; }
	@$(call read_back,$(HANDOFF)/$(2)_$(3).sdc,$(4),$(1)/6_final.odb,$(HANDOFF_LOGS)/$(2)_$(3)_read.log) \
	  || { echo "FAIL $(2)_$(3).sdc does not read back cleanly, see $(HANDOFF_LOGS)/$(2)_$(3)_read.log"; exit 1; }
	@grep -c '^[a-z]' $(HANDOFF)/$(2)_$(3).sdc | sed 's/$$/ commands, read back without a warning/'
endef

handoff-sdc: handoff-inputs
	$(call mode_sdc,$(TOP_FINAL),xsp_top,func,$(call top_libs,SS,ss))
	$(call mode_sdc,$(TOP_FINAL),xsp_top,slices_off,$(call top_libs,SS,ss))
	$(call mode_sdc,$(TOP_FINAL),xsp_top,scan_shift,$(call top_libs,SS,ss))
	$(call mode_sdc,$(SLICE),xsp_slice,func,$(call slice_libs,SS))
	$(call mode_sdc,$(SLICE),xsp_slice,scan_shift,$(call slice_libs,SS))

# Test of the read back: a written SDC with one more line, on a port that the
# slice lacks, must fail it
handoff-sdc-test: VERIF = $(HANDOFF_LOGS)
handoff-sdc-test: handoff-sdc
	{ cat $(HANDOFF)/xsp_slice_func.sdc; echo 'set_load 5 [get_ports no_such_port]'; } > $(HANDOFF_LOGS)/sdc_bad.sdc
	$(call must_fail,sdc_read_test,$(call read_back,$(HANDOFF_LOGS)/sdc_bad.sdc,$(call slice_libs,SS),$(SLICE)/6_final.odb,\
	  $(HANDOFF_LOGS)/sdc_bad_read.log))

# Power intent read into the routed top by the layout tool and written back.
# Any warning of the read or write fails it, as does a name of the UPF that
# the top lacks. The written copy is the hand-off's xsp_top.upf.
# $(call upf_check,UPF,WRITTEN_UPF,LOG)
upf_check = LIBS="$(call top_libs,SS,ss)" ODB_FILE=$(TOP_FINAL)/6_final.odb UPF_FILE=$(1) OUT_UPF=$(2) \
  $(PNR_CMD) flow/handoff/upf.tcl > $(3) 2>&1

handoff-upf: handoff-inputs
	@echo "== xsp_top: power intent"
	@$(call upf_check,flow/power/xsp_top.upf,$(HANDOFF)/xsp_top.upf,$(HANDOFF_LOGS)/upf.log) \
	  || { grep '^FAIL' $(HANDOFF_LOGS)/upf.log; exit 1; }
	@grep '^PASS' $(HANDOFF_LOGS)/upf.log

# Tests of the power intent check: a domain element and an isolation signal
# that the top lacks, and a slice's strategy on another slice's enable, must
# each fail it, on a line that names them
UPF_BAD = $(HANDOFF_LOGS)/upf_bad

handoff-upf-test: VERIF = $(HANDOFF_LOGS)
handoff-upf-test: handoff-inputs
	sed 's/u_slice3}/u_slice9}/' flow/power/xsp_top.upf > $(UPF_BAD)_element.upf
	sed 's/-isolation_signal u_clamp2.enable /-isolation_signal u_clamp2.enable_missing /' flow/power/xsp_top.upf > $(UPF_BAD)_signal.upf
	sed 's/-isolation_signal u_clamp1.enable /-isolation_signal u_clamp0.enable /' flow/power/xsp_top.upf > $(UPF_BAD)_swapped.upf
	$(call must_fail,upf_element_test,$(call upf_check,$(UPF_BAD)_element.upf,$(UPF_BAD)_element_written.upf,$(UPF_BAD)_element.log) \
	  || ! grep '^FAIL .*u_slice9' $(UPF_BAD)_element.log)
	$(call must_fail,upf_signal_test,$(call upf_check,$(UPF_BAD)_signal.upf,$(UPF_BAD)_signal_written.upf,$(UPF_BAD)_signal.log) \
	  || ! grep '^FAIL .*u_clamp2\.enable_missing' $(UPF_BAD)_signal.log)
	$(call must_fail,upf_swapped_test,$(call upf_check,$(UPF_BAD)_swapped.upf,$(UPF_BAD)_swapped_written.upf,$(UPF_BAD)_swapped.log) \
	  || ! grep '^FAIL isolation iso_slice1_outputs: .*which u_clamp0\.enable does not reach' $(UPF_BAD)_swapped.log)

# Slice output clamps in the routed netlist: each output drives its own clamp
# alone, and each clamp's other input is its own slice's enable
CHECK_CLAMPS = python3 flow/handoff/check_clamps.py

CLAMP_DRIVER_OPTION = $(if $(TOP_ENABLE_DRIVER),--enable-driver '$(TOP_ENABLE_DRIVER)')

define clamp_check
	@echo "== xsp_top: slice output clamps"
	@$(CHECK_CLAMPS) $(TOP_FINAL)/6_final.v $(SLICE_VIEWS)/xsp_slice.lef $(CLAMP_DRIVER_OPTION) > $(HANDOFF_LOGS)/clamps.log 2>&1 \
	  || { grep -m20 '^FAIL' $(HANDOFF_LOGS)/clamps.log; grep '^u_slice\|passed, .* failed' $(HANDOFF_LOGS)/clamps.log; exit 1; }
	@grep '^u_slice\|^PASS u_slice\|passed, .* failed' $(HANDOFF_LOGS)/clamps.log
endef

handoff-clamps: handoff-inputs
	$(clamp_check)

# Tests of the clamp check: a second load on a slice output, and a clamp's B
# pin on another net, must each fail it, on a line that names them
handoff-clamps-test: VERIF = $(HANDOFF_LOGS)
handoff-clamps-test: handoff-inputs check-clamps-test
	awk '/^endmodule/ { print " BUFx2_ASAP7_75t_R extra_load (.A(\\u_clamp1.scan_out[3] ), .Y(extra_load_out));" } { print }' \
	  $(TOP_FINAL)/6_final.v > $(HANDOFF_LOGS)/clamps_extra_load.v
	awk '/u_clamp1\.u_and_71 / { clamp = 1 } clamp && /\.B\(/ { sub(/\.B\([^)]*\)/, ".B(test_mode)"); clamp = 0 } { print }' \
	  $(TOP_FINAL)/6_final.v > $(HANDOFF_LOGS)/clamps_enable_moved.v
	$(call must_fail,clamps_load_test,$(CHECK_CLAMPS) $(HANDOFF_LOGS)/clamps_extra_load.v $(SLICE_VIEWS)/xsp_slice.lef \
	  > $(HANDOFF_LOGS)/clamps_extra_load.log || ! grep '^FAIL u_slice1 scan_out\[3\]' $(HANDOFF_LOGS)/clamps_extra_load.log)
	$(call must_fail,clamps_enable_test,$(CHECK_CLAMPS) $(HANDOFF_LOGS)/clamps_enable_moved.v $(SLICE_VIEWS)/xsp_slice.lef \
	  > $(HANDOFF_LOGS)/clamps_enable_moved.log || ! grep '^FAIL .u_clamp1.u_and_71: B on test_mode' $(HANDOFF_LOGS)/clamps_enable_moved.log)

# Pin order of the strip, checked against its LEF, and its test: the LEF with
# one pin moved by 2 nm must fail the check
PIN_ORDER = python3 flow/top/pin_order.py $(TOP_FINAL)/6_final.def

handoff-pin-order-test: VERIF = $(HANDOFF_LOGS)
handoff-pin-order-test: handoff-views
	awk '/^ *PIN /{ pin = $$2 } pin == "clk_core" && $$1 == "RECT" && !moved { $$2 += 0.002; $$4 += 0.002; moved = 1 } { print }' \
	  $(HANDOFF)/xsp_top.lef > $(HANDOFF_LOGS)/pin_moved.lef
	$(call must_fail,pin_order_test,$(PIN_ORDER) $(HANDOFF_LOGS)/pin_moved.lef $(HANDOFF_LOGS)/pin_moved.rst)

# Copy the hand-off's pin order page into doc/ after a change of the pins
pin-order:
	@[ -f $(HANDOFF)/pin_order.rst ] || { echo "FAIL no $(HANDOFF)/pin_order.rst: run make handoff first"; exit 1; }
	cp $(HANDOFF)/pin_order.rst doc/pin_order.rst

# IR drop maps of every rail of both levels, from their last whole sign-off
# runs, at the measured peak and at 1.25 times it, on a colour scale from 0 to
# the 3% limit. The top's VDD_SW reaches only the slices' pins, so each slice
# is drawn as one box.
IR_RAIL := 0.7
IR_LIMIT := 3
SLICE_IR = $(BUILD)/signoff/xsp_slice$(SIGNOFF_SUFFIX)/ir
TOP_IR = $(BUILD)/signoff/xsp_top$(SIGNOFF_SUFFIX)/ir
SLICE_OUTLINE = $(shell sed -n 's/^ *SIZE \([0-9.]*\) BY \([0-9.]*\) ;/\1 \2/p' $(SLICE_VIEWS)/xsp_slice.lef 2>/dev/null)
TOP_OUTLINE = $(shell awk '/^UNITS/{ units = $$4 } /^DIEAREA/{ print $$7 / units, $$8 / units; exit }' $(TOP_FINAL)/6_final.def)

# $(call ir_maps,FOLDER)
define ir_maps
	@mkdir -p $(1)
	@for load in peak:1 125:1.25; do \
	  map="python3 flow/ir_map.py --rail $(IR_RAIL) --limit $(IR_LIMIT) --scale $${load##*:}"; \
	  $$map $(SLICE_IR)/VDD.voltage.csv $(IR_RAIL) $(1)/ir_xsp_slice_VDD_$${load%%:*}.png || exit 1; \
	  $$map $(SLICE_IR)/VSS.voltage.csv 0 $(1)/ir_xsp_slice_VSS_$${load%%:*}.png || exit 1; \
	  $$map $(TOP_IR)/VDD.voltage.csv $(IR_RAIL) $(1)/ir_xsp_top_VDD_$${load%%:*}.png --pixels 1 || exit 1; \
	  $$map $(TOP_IR)/VSS.voltage.csv 0 $(1)/ir_xsp_top_VSS_$${load%%:*}.png --pixels 1 || exit 1; \
	  $$map $(TOP_IR)/VDD_SW.voltage.csv $(IR_RAIL) $(1)/ir_xsp_top_VDD_SW_$${load%%:*}.png --pixels 1 \
	    --box $(SLICE_OUTLINE) --outline $(TOP_OUTLINE) || exit 1; \
	done
endef

ir-maps:
	python3 flow/handoff/check_runs.py $(BUILD) xsp_slice$(SIGNOFF_SUFFIX) xsp_top$(SIGNOFF_SUFFIX)
	$(call ir_maps,runs)

handoff-ir: handoff-inputs
	@echo "== IR drop maps"
	$(call ir_maps,$(HANDOFF)/ir)

# Everything above, then the pin order against the committed page, and the
# slice's views against flat timing, for this grade. The 1.0 GHz grade's
# make handoff also makes the 1.1 GHz grade's, in its own tree.
ifeq ($(GRADE)$(DERIVATIVE),1000)
handoff: handoff-grade grade-1100-handoff-grade
else
handoff: handoff-grade
endif

handoff-grade: handoff-copy handoff-views handoff-sdc handoff-sdc-test handoff-pin-order-test handoff-ir handoff-upf \
               handoff-upf-test handoff-clamps-test
	@echo "== pin order"
	$(PIN_ORDER) $(HANDOFF)/xsp_top.lef $(HANDOFF)/pin_order.rst
	@echo "== the slice's views against flat timing"
	COMPARE_OUT=$(HANDOFF)/compare SLICE_VIEWS=$(SLICE_VIEWS) SLICE_NETLIST=$(SLICE)/6_final.v SLICE_SPEF=$(SLICE)/6_final.spef \
	  TOP_NETLIST=$(TOP_FINAL)/6_final.v TOP_SPEF=$(TOP_FINAL)/6_final.spef PNR_CMD="$(PNR_CMD)" \
	  flow/handoff/compare_views.sh > $(HANDOFF_LOGS)/compare_views.log 2>&1 || { tail -30 $(HANDOFF_LOGS)/compare_views.log; exit 1; }
	@grep -h "passed, .* failed" $(HANDOFF_LOGS)/compare_views.log
	@cmp -s $(HANDOFF)/pin_order.rst doc/pin_order.rst || { diff doc/pin_order.rst $(HANDOFF)/pin_order.rst | head -20; \
	  echo "FAIL doc/pin_order.rst differs from the routed DEF: make pin-order copies the new page into doc/"; exit 1; }
	@echo "doc/pin_order.rst matches the routed DEF"
	@echo "== wrote into $(HANDOFF)"
	@cd $(HANDOFF) && find . -path ./logs -prune -o -type f -print | sort | xargs du -h | sed 's|\./||'
	@echo "The slice output clamps are checked last, so that a fault there leaves every view written"
	$(clamp_check)

# ---------------------------------------------------------------------------
# Tests
# ---------------------------------------------------------------------------

# One grade's sign-off: every level to GDS, the sign-off command at each level,
# then the project's own scripts. A derivative's top is built to GDS and
# signed off against the 1.0 GHz grade's slice run.
.PHONY: signoff signoff-grade ram-views
ifdef DERIVATIVE
signoff-grade: top ram-views
	@echo "== sign-off of $(TOP_MODULE)"
	signoff run signoff/$(TOP_MODULE).toml -j $(or $(SIGNOFF_CORES),8) $(SIGNOFF_FLAGS) | tee build/$(TOP_MODULE).signoff.log
	@tail -1 build/$(TOP_MODULE).signoff.log | grep -q '^SIGNOFF PASS'
else ifeq ($(GRADE),1000)
signoff-grade: slice top eco eco-slice-check ram-views
	SIGNOFF_SUFFIX= tests/run_signoff.sh
else
signoff-grade: slice top ram-views
	SIGNOFF_SUFFIX=$(SIGNOFF_SUFFIX) tests/run_signoff.sh
endif

# The whole sign-off: both grades side by side, each sign-off run on seven cores
signoff: grade-1100-tree
	SIGNOFF_CORES=7 tests/run_grades.sh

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
