# Top level (xsp_top, or a derivative's top module): synthesis to GDS

TOP_MODULE ?= xsp_top
TOP_BUILD := $(BUILD)/$(TOP_MODULE)
TOP_FLOW := $(ROOT)/flow/top
TOP_THREADS ?= 4
TOP_CONSTRAINTS := $(sort $(wildcard flow/constraints/xsp_top/*))
TOP_SDC := flow/constraints/xsp_top/func.sdc
TOP_PIN_PAGE ?= doc/pin_order.rst

# The units of rtl/top with this design's own top module, and no other
TOP_MODULES := xsp_top xsp_duo
TOP_UNITS := $(filter-out $(addprefix rtl/top/,$(addsuffix .sv,$(TOP_MODULES))),$(wildcard rtl/top/*.sv))
TOP_RTL := rtl/common/xsp_pkg.sv $(filter-out rtl/common/xsp_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
           $(sort $(TOP_UNITS) rtl/top/$(TOP_MODULE).sv) rtl/slice/xsp_slice.sv
TOP_SYNTH_VT := $(shell sed -n 's/^export ASAP7_USE_VT *= *//p' flow/top/config.mk)
TOP_VT := $(TOP_SYNTH_VT) $(GRADE_VT)
TOP_SLICE_VIEWS := $(SLICE_VIEWS)/xsp_slice.lef $(SLICE_VIEWS)/xsp_slice_ss.lib
TOP_KIT_FILES := $(sort $(foreach vt,$(TOP_VT),$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*))) \
                 $(addprefix $(FLOW_HOME)/platforms/asap7/,lib/NLDM/fakeram7_256x32.lib lib/NLDM/fakeram_256x128.lib \
                   lef/fakeram7_256x32.lef lef/fakeram_256x128.lef config.mk setRC.tcl)

# The flow runs from the stock ORFS makefile, with every result under the top's build folder.
TOP_FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_FLOW)/config.mk SLICE_VIEWS=$(SLICE_VIEWS) \
  RESULTS_DIR=$(TOP_BUILD) LOG_DIR=$(TOP_BUILD)/logs REPORTS_DIR=$(TOP_BUILD)/reports OBJECTS_DIR=$(TOP_BUILD)/objects \
  $(PNR_FLOW_VARS)

# Placement times the slow corner alone, the stages after it both corners.
TOP_CORNERS := slow fast
TOP_LATE_FLOW_MAKE = $(TOP_FLOW_MAKE) CORNERS="$(TOP_CORNERS)"
TOP_BUILT_SDC = printf 'set ::clock_tree_built 1\nsource %s\n' $(abspath $(TOP_SDC))
TOP_SLICE_GDS = $(wildcard $(SLICE)/6_final.gds)

.PHONY: top-synth top-floorplan top-place top-picture top-sources top-cts top-grt top-route top-final top-route-picture \
        top-band-picture top-spare-picture
top-synth: $(TOP_BUILD)/1_synth.odb
top-floorplan: $(TOP_BUILD)/2_floorplan.odb
top-place: $(TOP_BUILD)/3_place.odb top-picture
top-picture: $(TOP_BUILD)/$(TOP_MODULE)_place.png
top-cts: $(TOP_BUILD)/4_cts.odb
top-grt: $(TOP_BUILD)/5_1_grt.odb
top-route: $(TOP_BUILD)/5_route.odb
top-final: $(TOP_BUILD)/6_final.gds top-route-picture top-band-picture top-spare-picture
top-spare-picture: $(TOP_BUILD)/$(TOP_MODULE)_spares.png
top-route-picture: $(TOP_BUILD)/$(TOP_MODULE)_route.png
top-band-picture: $(TOP_BUILD)/$(TOP_MODULE)_band.png
ifeq ($(GRADE),1000)
top-sources: signoff/$(TOP_MODULE).sources.toml
else
top-sources: $(TOP_BUILD)/sources.toml
endif

# Every step of the top runs on TOP_THREADS threads, four in the full size
$(TOP_BUILD)/% signoff/$(TOP_MODULE).sources.toml: PNR_THREADS := $(TOP_THREADS)
$(TOP_BUILD)/%: SYNTH_THREADS := $(TOP_THREADS)
$(TOP_BUILD)/%: export SLVT_BUDGET := $(TOP_SLVT_BUDGET)

# Stage inputs
$(TOP_BUILD)/synth.stamp: FORCE
	$(call stamp,$(TOP_RTL) $(TOP_CONSTRAINTS) $(SYNTH_TCL) $(TOP_KIT_FILES) $(SLICE_VIEWS)/xsp_slice_ss.lib,\
	  $(TOP_SDC) $(TOP_SYNTH_VT) $(TOP_THREADS))

$(TOP_BUILD)/floorplan.stamp: FORCE
	$(call stamp,$(TOP_BUILD)/synth.stamp $(TOP_SLICE_VIEWS) flow/top/config.mk \
	  flow/slice/scan_swap.tcl $(addprefix flow/top/,strip.tcl die.tcl pins.tcl macros.tcl clamps.tcl pdn.tcl) \
	  $(TOP_PIN_PAGE),$(TOP_THREADS) $(CORE_PERIOD_PS) $(SLVT_BUDGET) $(SLVT_MARGIN) $(TOP_REGION_WIDTH))

$(TOP_BUILD)/place.stamp: FORCE
	$(call stamp,$(TOP_BUILD)/floorplan.stamp $(addprefix flow/top/,scan_stitch.tcl repair.tcl timing.tcl) flow/timing/slvt.tcl \
	  $(wildcard flow/spares/*.tcl flow/spares/*.py flow/spares/*.txt),)

$(TOP_BUILD)/picture.stamp: FORCE
	$(call stamp,$(TOP_BUILD)/place.stamp flow/top/picture.tcl,)

$(TOP_BUILD)/cts.stamp: FORCE
	$(call stamp,$(TOP_BUILD)/place.stamp $(SLICE_VIEWS)/xsp_slice_ff.lib \
	  $(addprefix flow/top/,clock_prepare.tcl clock_finish.tcl clock_report.tcl),$(TOP_CORNERS) $(TOP_TREE_SLEW_PS))

$(TOP_BUILD)/grt.stamp: FORCE
	$(call stamp,$(TOP_BUILD)/cts.stamp flow/top/route_timing.tcl flow/timing/slvt.tcl,)

$(TOP_BUILD)/route.stamp: FORCE
	$(call stamp,$(TOP_BUILD)/grt.stamp,)

$(TOP_BUILD)/final.stamp: FORCE
	$(call stamp,$(TOP_BUILD)/route.stamp flow/top/final_rc.tcl flow/top/final_timing.tcl flow/timing/slvt.tcl $(TOP_SLICE_GDS),\
	  $(SLVT_BUDGET) $(SLVT_MARGIN))

$(TOP_BUILD)/route_picture.stamp: FORCE
	$(call stamp,$(TOP_BUILD)/final.stamp flow/top/picture.tcl,)

# Synthesis, with the slice as a macro of its slow-corner view
# A derivative's top module is synthesized as the top level, under its own name.
TOP_SYNTH_MODULE := $(if $(filter-out xsp_top,$(TOP_MODULE)),SYNTH_TOP=$(TOP_MODULE))
# The flow writes its constraints back without case analysis and derates, so the
# stages that time read the project's own file instead (1_synth.sdc, 2_floorplan.sdc).
$(TOP_BUILD)/1_synth.odb: $(TOP_BUILD)/synth.stamp
	@echo "== $(TOP_MODULE): synthesis"
	@mkdir -p $(TOP_BUILD)/synth $(TOP_BUILD)/logs
	@echo "source $(abspath $(TOP_SDC))" > $(TOP_BUILD)/synth/$(TOP_MODULE).sdc
	rm -rf $(TOP_BUILD)/synth/stages
	@# Synthesize at the 1.0 GHz grade's period in every grade, so that both start from one netlist
	env -u CORE_PERIOD_PS $(SYNTH_ENV) SYNTH_SOURCES="$(TOP_RTL)" SYNTH_SDC=$(TOP_SDC) SYNTH_VT="$(TOP_SYNTH_VT)" \
	  SYNTH_LIBS=$(SLICE_VIEWS)/xsp_slice_ss.lib SYNTH_BLACKBOX=xsp_slice \
	  SYNTH_OUT=$(TOP_BUILD)/synth/$(TOP_MODULE).v SYNTH_REPORTS=$(TOP_BUILD)/reports SYNTH_STAGES=$(TOP_BUILD)/synth/stages \
	  $(TOP_SYNTH_MODULE) $(TIMED) $(SYNTH_CMD) xsp_top > $(TOP_BUILD)/logs/1_1_synth.log 2>&1 \
	  || { tail -30 $(TOP_BUILD)/logs/1_1_synth.log; exit 1; }
	@grep -h '^Elapsed' $(TOP_BUILD)/logs/1_1_synth.log
	cp $(TOP_BUILD)/synth/$(TOP_MODULE).v $(TOP_BUILD)/1_synth.v
	$(TOP_FLOW_MAKE) do-yosys do-1_synth
	cp $(TOP_BUILD)/synth/$(TOP_MODULE).sdc $(TOP_BUILD)/1_synth.sdc
	$(call write_def,$@,$(TOP_BUILD)/1_synth.def)

# Floorplan: strip, pins, slices and RAMs, clamp regions, taps and power grid
$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/1_synth.odb $(TOP_BUILD)/floorplan.stamp
	@echo "== $(TOP_MODULE): floorplan"
	$(TOP_FLOW_MAKE) do-floorplan
	cp $(TOP_BUILD)/synth/$(TOP_MODULE).sdc $(TOP_BUILD)/2_floorplan.sdc
	$(call write_def,$@,$(TOP_BUILD)/2_floorplan.def)

# Placement and its timing (slow corner, ideal clocks)
$(TOP_BUILD)/3_place.odb: $(TOP_BUILD)/2_floorplan.odb $(TOP_BUILD)/place.stamp
	@echo "== $(TOP_MODULE): placement"
	$(TOP_FLOW_MAKE) do-place
	$(call write_def,$@,$(TOP_BUILD)/3_place.def)
	@grep -E '^(wns|tns)' $(TOP_BUILD)/reports/3_place_timing.txt

# Clock tree, balanced against the slices' insertion delay, and repair at both corners
# The flow writes its constraints back without case analysis and derates, so the
# later stages read the project's own file with the tree marked as built.
$(TOP_BUILD)/4_cts.odb: $(TOP_BUILD)/3_place.odb $(TOP_BUILD)/cts.stamp
	@echo "== $(TOP_MODULE): clock tree"
	$(TOP_LATE_FLOW_MAKE) do-cts
	$(TOP_BUILT_SDC) > $(TOP_BUILD)/4_cts.sdc
	$(call write_def,$@,$(TOP_BUILD)/4_cts.def)
	@grep -h 'skew\|inside' $(TOP_BUILD)/reports/4_clock_tree.txt

# Global route, judged on its own before the detailed route
$(TOP_BUILD)/5_1_grt.odb: $(TOP_BUILD)/4_cts.odb $(TOP_BUILD)/grt.stamp
	@echo "== $(TOP_MODULE): global route"
	$(TOP_LATE_FLOW_MAKE) do-5_1_grt
	$(TOP_BUILT_SDC) > $(TOP_BUILD)/5_1_grt.sdc
	@grep -h '^Total \|GRT-9011' $(TOP_BUILD)/logs/5_1_grt.log | tail -2

# Detailed route and filler cells
$(TOP_BUILD)/5_route.odb: $(TOP_BUILD)/5_1_grt.odb $(TOP_BUILD)/route.stamp
	@echo "== $(TOP_MODULE): detailed route"
	$(TOP_LATE_FLOW_MAKE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call write_def,$@,$(TOP_BUILD)/5_route.def)

# Final report, and the GDS with the slices' own GDS merged in
$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/5_route.odb $(TOP_BUILD)/final.stamp $(TOP_SLICE_GDS)
	@echo "== $(TOP_MODULE): finish"
	$(TOP_LATE_FLOW_MAKE) do-finish
	$(TOP_LATE_FLOW_MAKE) do-gds > $(TOP_BUILD)/logs/6_gds.log 2>&1 || { tail -30 $(TOP_BUILD)/logs/6_gds.log; exit 1; }
	@grep -h 'ignored\|ERROR\|orphan' $(TOP_BUILD)/logs/6_1_merge.log
	@head -3 $(TOP_BUILD)/reports/6_timing.txt

# Pictures of the placed and routed top, drawn by OpenROAD from the DEF
TOP_PICTURE_LEFS := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
  $(foreach vt,$(TOP_VT),asap7sc7p5t_28_$(firstword $(subst VT, ,$(vt)))_1x_220121a.lef) \
  fakeram7_256x32.lef fakeram_256x128.lef) $(SLICE_VIEWS)/xsp_slice.lef

$(TOP_BUILD)/$(TOP_MODULE)_place.png: $(TOP_BUILD)/3_place.odb $(TOP_BUILD)/picture.stamp
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(TOP_BUILD)/3_place.def PICTURE=$@ LEF_FILES="$(TOP_PICTURE_LEFS)" \
	  openroad -no_init -exit flow/top/picture.tcl > $(TOP_BUILD)/logs/picture.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/logs/picture.log; exit 1; }

$(TOP_BUILD)/$(TOP_MODULE)_route.png: $(TOP_BUILD)/6_final.gds $(TOP_BUILD)/route_picture.stamp
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(TOP_BUILD)/6_final.def PICTURE=$@ PICTURE_RESOLUTION=0.3 LEF_FILES="$(TOP_PICTURE_LEFS)" \
	  openroad -no_init -exit flow/top/picture.tcl > $(TOP_BUILD)/logs/route_picture.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/logs/route_picture.log; exit 1; }

# The south band of u_slice1 around its isolation copy, with the clamps and
# the copy marked
$(TOP_BUILD)/$(TOP_MODULE)_band.png: $(TOP_BUILD)/6_final.gds flow/top/band_picture.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(TOP_BUILD)/6_final.def PICTURE=$@ PICTURE_RESOLUTION=0.02 BAND_SLICE=1 BAND_WIDTH=40 \
	  LEF_FILES="$(TOP_PICTURE_LEFS)" openroad -gui -no_init flow/top/band_picture.tcl > $(TOP_BUILD)/logs/band_picture.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/logs/band_picture.log; exit 1; }
	@grep -h '^Marked' $(TOP_BUILD)/logs/band_picture.log
	@test -s $@ || { echo "FAIL no picture $@"; exit 1; }

# A derivative's first pin order page: the full size's page moved onto the
# derivative's outline. The strip script gives both outlines, the full size's
# for the slices of its page and the derivative's for the slices of its netlist.
STRIP_OUTLINE = TECH_LEF=$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  SITE_LEF=$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef SLICE_LEF=$(SLICE_VIEWS)/xsp_slice.lef \
  PLACE_SITE=$(shell sed -n 's/^export PLACE_SITE *?= *//p' $(FLOW_HOME)/platforms/asap7/config.mk) \
  $(foreach name,TOP_CHANNEL_ROWS TOP_SLICE_GAP TOP_ASPECT,$(name)=$(shell sed -n 's/^export $(name) *= *//p' flow/top/config.mk)) \
  $(PNR_CMD) flow/top/outline.tcl

.PHONY: top-pin-order-derive
top-pin-order-derive: $(TOP_BUILD)/1_synth.odb
	@[ "$(TOP_PIN_PAGE)" != doc/pin_order.rst ] || { echo "FAIL the full size's pin order comes from its routed DEF"; exit 1; }
	chains=$$(grep -c '``scan_in\[' doc/pin_order.rst); \
	  SLICE_COUNT=$$(( (chains - 4) / 4 )) TOP_REGION_WIDTH= $(STRIP_OUTLINE) > $(TOP_BUILD)/logs/outline_full.log 2>&1
	SLICE_COUNT=$$(grep -c '^ *xsp_slice ' $(TOP_BUILD)/1_synth.v) $(STRIP_OUTLINE) > $(TOP_BUILD)/logs/outline.log 2>&1
	cd flow/top && python3 pin_order_derive.py $(ROOT)/doc/pin_order.rst $(TOP_BUILD)/logs/outline_full.log \
	  $(TOP_BUILD)/logs/outline.log $(TOP_MODULE) $(ROOT)/$(TOP_PIN_PAGE)

# Sign-off power sources under the bumps, from the floorplan's M9 straps. The file is
# kept in signoff/ for the configuration to include, and is rewritten with the grid.
signoff/$(TOP_MODULE).sources.toml: $(TOP_BUILD)/2_floorplan.odb flow/top/power_sources.tcl
	ODB_FILE=$< SOURCES=$@ $(PNR_CMD) flow/top/power_sources.tcl > $(TOP_BUILD)/logs/power_sources.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/logs/power_sources.log; exit 1; }
	@grep -E 'bumps' $(TOP_BUILD)/logs/power_sources.log

# Power intent for the slices of the netlist, which the committed file must equal
.PHONY: top-upf
top-upf: $(TOP_BUILD)/1_synth.odb
	python3 flow/power/write_upf.py $(TOP_MODULE) $$(grep -c '^ *xsp_slice ' $(TOP_BUILD)/1_synth.v) $(TOP_BUILD)/$(TOP_MODULE).upf
	@cmp -s $(TOP_BUILD)/$(TOP_MODULE).upf flow/power/$(TOP_MODULE).upf \
	  || { echo "FAIL flow/power/$(TOP_MODULE).upf differs from the power intent written for the netlist's slices"; exit 1; }
	@echo "PASS flow/power/$(TOP_MODULE).upf is the power intent of the netlist's slices"

# Static drop of each rail from the floorplan and bumps, before the first layout,
# with the mesh scaled by what sign-off measured on a top of the same grid
.PHONY: top-ir-estimate
top-ir-estimate: $(TOP_BUILD)/2_floorplan.odb signoff/$(TOP_MODULE).sources.toml
	python3 flow/power/ir_estimate.py $(TOP_BUILD)/2_floorplan.def signoff/$(TOP_MODULE).sources.toml \
	  --cells-mw $(IR_CELLS_MW) --slice-mw $(IR_SLICE_MW) --macro-mw $(IR_MACRO_MW) \
	  --reference $(IR_REFERENCE) --measured $(IR_REFERENCE_MEASURED) \
	  --lef $(SLICE_VIEWS)/xsp_slice.lef $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,fakeram7_256x32.lef fakeram_256x128.lef) \
	  | tee $(TOP_BUILD)/reports/ir_estimate.txt

# A faster grade shares the grid and bumps, so its sources must equal the file
$(TOP_BUILD)/sources.toml: $(TOP_BUILD)/2_floorplan.odb flow/top/power_sources.tcl signoff/$(TOP_MODULE).sources.toml
	ODB_FILE=$< SOURCES=$@ $(PNR_CMD) flow/top/power_sources.tcl > $(TOP_BUILD)/logs/power_sources.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/logs/power_sources.log; exit 1; }
	@cmp -s $@ signoff/$(TOP_MODULE).sources.toml || { diff signoff/$(TOP_MODULE).sources.toml $@ | head; \
	  echo "FAIL the grade's power sources differ from signoff/$(TOP_MODULE).sources.toml"; rm -f $@; exit 1; }
	@echo "PASS the grade's power sources equal signoff/$(TOP_MODULE).sources.toml"

# Spare clusters of the routed top, each with the circle that it must serve
$(TOP_BUILD)/$(TOP_MODULE)_spares.png: $(TOP_BUILD)/6_final.gds flow/spares/picture.py flow/ir_map.py
	python3 flow/spares/picture.py $(TOP_BUILD)/6_final.def $(TOP_BUILD)/spares.csv $@ $(TOP_PICTURE_LEFS) \
	  --radius $(shell sed -n 's/^export SPARE_RADIUS *= *//p' flow/top/config.mk) --pixel 0.5
