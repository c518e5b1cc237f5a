# Francolin-XSP build

SHELL := /bin/bash
.DEFAULT_GOAL := all
.DELETE_ON_ERROR:

ROOT := $(CURDIR)
BUILD := $(ROOT)/build
include tools/tools.mk

# Create the build folder, also where build is a link to a missing folder
BUILD_REAL := $(shell mkdir -p "$$(readlink -m build)" && readlink -m build)

# Time a step into its log
TIMED := /usr/bin/time -f 'Elapsed %e s'

.PHONY: all slice top FORCE
all: slice top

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

SLICE := $(BUILD)/xsp_slice
SLICE_FLOW := $(ROOT)/flow/slice
SLICE_CONSTRAINTS := $(sort $(wildcard flow/constraints/xsp_slice/*))
SLICE_SDC := $(firstword $(wildcard flow/constraints/xsp_slice/func.sdc flow/constraints/xsp_slice.sdc) \
                         $(SLICE)/synth/fallback.sdc)
SLICE_RTL := rtl/common/xsp_pkg.sv $(filter-out rtl/common/xsp_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
             $(sort $(wildcard rtl/slice/*.sv))
SLICE_VT := $(shell sed -n 's/^export ASAP7_USE_VT *= *//p' flow/slice/config.mk)
SLICE_PLATFORM := $(FLOW_HOME)/platforms/asap7
SLICE_KIT_FILES := $(sort $(foreach vt,$(SLICE_VT),$(wildcard $(SLICE_PLATFORM)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*))) \
                   $(addprefix $(SLICE_PLATFORM)/lib/NLDM/,fakeram7_256x32.lib fakeram_256x64.lib) \
                   $(addprefix $(SLICE_PLATFORM)/lef/,fakeram7_256x32.lef fakeram_256x64.lef) \
                   $(SLICE_PLATFORM)/config.mk $(SLICE_PLATFORM)/setRC.tcl
SLICE_VIEWS := $(SLICE)/views

# Every step of the slice runs on eight threads, also when a top target needs
# it, since the top's targets set their own thread count for their prerequisites
SLICE_THREADS := 8
$(SLICE)/%: PNR_THREADS := $(SLICE_THREADS)
$(SLICE)/%: SYNTH_THREADS := $(SLICE_THREADS)

# The flow runs from the stock ORFS makefile, with every result under build/xsp_slice.
SLICE_FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(SLICE_FLOW)/config.mk \
  RESULTS_DIR=$(SLICE) LOG_DIR=$(SLICE)/logs REPORTS_DIR=$(SLICE)/reports OBJECTS_DIR=$(SLICE)/objects \
  $(PNR_FLOW_VARS)

.PHONY: slice slice-synth slice-floorplan slice-place slice-cts slice-grt slice-route slice-final slice-views \
        slice-check slice-picture slice-check-test slice-equiv
slice: slice-final slice-views slice-check slice-picture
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
slice-equiv: $(SLICE)/reports/equiv.txt

# Stage inputs
$(SLICE)/synth.stamp: FORCE
	$(call stamp,$(SLICE_RTL) $(SLICE_CONSTRAINTS) $(SYNTH_TCL) $(SLICE_KIT_FILES),$(SLICE_SDC) $(SLICE_VT) $(SYNTH_THREADS))

$(SLICE)/floorplan.stamp: FORCE
	$(call stamp,$(SLICE)/synth.stamp flow/slice/config.mk \
	  $(addprefix flow/slice/,die.tcl pins.tcl scan_swap.tcl macros.tcl taps.tcl pdn.tcl parasitics.tcl),$(PNR_THREADS))

$(SLICE)/place.stamp: FORCE
	$(call stamp,$(SLICE)/floorplan.stamp flow/slice/scan_stitch.tcl flow/slice/report_place.tcl,)

$(SLICE)/cts.stamp: FORCE
	$(call stamp,$(SLICE)/place.stamp $(SLICE_CONSTRAINTS) \
	  $(addprefix flow/slice/,clock_post.tcl constraints.tcl),)

$(SLICE)/grt.stamp: FORCE
	$(call stamp,$(SLICE)/cts.stamp flow/slice/report_route.tcl,)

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
	$(SYNTH_ENV) SYNTH_SOURCES="$(SLICE_RTL)" SYNTH_SDC=$(SLICE_SDC) SYNTH_VT="$(SLICE_VT)" \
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

$(SLICE)/xsp_slice_route.png: $(SLICE)/6_final.odb $(SLICE)/route_picture.stamp
	$(SLICE_FLOW_MAKE) DEF_FILE=$(SLICE)/6_final.def PICTURE=$@ PICTURE_RESOLUTION=0.2 do-slice-picture \
	  > $(SLICE)/logs/route_picture.log 2>&1 || { tail -20 $(SLICE)/logs/route_picture.log; exit 1; }

# ---------------------------------------------------------------------------
# Top (xsp_top)
# ---------------------------------------------------------------------------

include flow/top/top.mk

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
# Hand-off
# ---------------------------------------------------------------------------

# Sign-off's views of the RAMs: the kit's with zero internal power, so that a
# RAM counts with the power that the specification gives it
RAM_VIEWS := $(BUILD)/ram_views
RAM_KIT_LIBS := $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/,fakeram7_256x32.lib fakeram_256x64.lib fakeram_256x128.lib)
ram-views:
	python3 flow/power/ram_views.py $(RAM_VIEWS) $(RAM_KIT_LIBS)

# The views for chip integration, gathered from the routed levels: GDS, LEF,
# Liberty at SS, TT and FF, netlists, parasitics, constraints, power intent and
# the pin order for both neighbours.
HANDOFF := $(BUILD)/handoff
NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
handoff_libs = $(wildcard $(addprefix $(NLDM)/asap7sc7p5t_*_,$(addsuffix _$(1)_nldm_2*,RVT LVT))) \
  $(addprefix $(NLDM)/,fakeram7_256x32.lib fakeram_256x128.lib) $(SLICE_VIEWS)/xsp_slice_$(2).lib

.PHONY: handoff ir-maps
# IR maps of both levels' rails, from their last whole sign-off runs. The top's
# VDD_SW reaches only the slices' pins, so each slice is drawn as one box.
SLICE_OUTLINE = $(shell sed -n 's/^ *SIZE \([0-9.]*\) BY \([0-9.]*\) ;/\1 \2/p' $(SLICE_VIEWS)/xsp_slice.lef 2>/dev/null)
ir-maps:
	python3 flow/ir_map.py $(BUILD)/signoff/xsp_slice/ir/VDD.voltage.csv 0.7 runs/ir_xsp_slice_VDD.png
	python3 flow/ir_map.py $(BUILD)/signoff/xsp_slice/ir/VSS.voltage.csv 0 runs/ir_xsp_slice_VSS.png
	python3 flow/ir_map.py $(BUILD)/signoff/xsp_top/ir/VDD.voltage.csv 0.7 runs/ir_xsp_top_VDD.png --pixels 1
	python3 flow/ir_map.py $(BUILD)/signoff/xsp_top/ir/VSS.voltage.csv 0 runs/ir_xsp_top_VSS.png --pixels 1
	python3 flow/ir_map.py $(BUILD)/signoff/xsp_top/ir/VDD_SW.voltage.csv 0.7 runs/ir_xsp_top_VDD_SW.png --pixels 1 \
	  --box $(SLICE_OUTLINE)

handoff: slice top-final
	@mkdir -p $(HANDOFF)
	LIBS="$(call handoff_libs,SS,ss)" VIEW_CORNER=ss ODB_FILE=$(TOP_BUILD)/6_final.odb SPEF_FILE=$(TOP_BUILD)/6_final.spef \
	  VIEWS=$(HANDOFF) $(PNR_CMD) flow/top/views.tcl > $(HANDOFF)/views_ss.log 2>&1 || { tail -20 $(HANDOFF)/views_ss.log; exit 1; }
	LIBS="$(call handoff_libs,TT,tt)" VIEW_CORNER=tt ODB_FILE=$(TOP_BUILD)/6_final.odb SPEF_FILE=$(TOP_BUILD)/6_final.spef \
	  VIEWS=$(HANDOFF) $(PNR_CMD) flow/top/views.tcl > $(HANDOFF)/views_tt.log 2>&1 || { tail -20 $(HANDOFF)/views_tt.log; exit 1; }
	LIBS="$(call handoff_libs,FF,ff)" VIEW_CORNER=ff ODB_FILE=$(TOP_BUILD)/6_final.odb SPEF_FILE=$(TOP_BUILD)/6_final.spef \
	  VIEWS=$(HANDOFF) $(PNR_CMD) flow/top/views.tcl > $(HANDOFF)/views_ff.log 2>&1 || { tail -20 $(HANDOFF)/views_ff.log; exit 1; }
	cp $(TOP_BUILD)/6_final.gds $(HANDOFF)/xsp_top.gds
	cp $(TOP_BUILD)/6_final.v $(HANDOFF)/xsp_top.v
	cp $(TOP_BUILD)/6_final.spef $(HANDOFF)/xsp_top.spef
	cp $(SLICE)/6_final.gds $(HANDOFF)/xsp_slice.gds
	cp $(SLICE)/6_final.v $(HANDOFF)/xsp_slice.v
	cp $(SLICE)/6_final.spef $(HANDOFF)/xsp_slice.spef
	cp $(SLICE_VIEWS)/xsp_slice.lef $(SLICE_VIEWS)/xsp_slice_ss.lib $(SLICE_VIEWS)/xsp_slice_tt.lib $(SLICE_VIEWS)/xsp_slice_ff.lib $(HANDOFF)/
	mkdir -p $(HANDOFF)/constraints
	cp -r flow/constraints/xsp_top flow/constraints/xsp_slice $(HANDOFF)/constraints/
	cp flow/power/xsp_top.upf $(HANDOFF)/
	python3 flow/top/pin_order.py $(TOP_BUILD)/6_final.def $(HANDOFF)/xsp_top_pin_order.csv
	@ls $(HANDOFF)

# ---------------------------------------------------------------------------
# Tests
# ---------------------------------------------------------------------------

# The whole sign-off: every level to GDS, the sign-off command at each level,
# then the project's own scripts
.PHONY: signoff ram-views
signoff: slice top-final top-sources ram-views
	tests/run_signoff.sh

.PHONY: ci test-model test-ram-models test-bench test-pcycle test-slice-unit test-slice-bench test-top-unit
ci:
	tests/run_ci.sh

test-model:
	python3 model/test_model.py

test-ram-models:
	SIM_CMD="$(SIM_CMD)" tests/models/run.sh

test-bench:
	tb/run_bench.sh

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
