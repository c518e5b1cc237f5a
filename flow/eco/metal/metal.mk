# Release 1.4: metal-only ECO of the routed 1.3 top

# The patch rewires spare cells of the 1.3 clusters and nothing else: no cell
# is added, removed, moved or resized, fill and taps included, so that only the
# metal masks change. The start is release 1.3's routed top and slice.
ECO := $(BUILD)/xsp_top_eco
ECO_START := $(R13_TOP)
ECO_SLICE := $(R13)/build/xsp_slice
ECO_MODES := func slices_off scan_shift
ECO_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
  fakeram7_256x32.lef fakeram_256x128.lef) $(ECO_SLICE)/views/xsp_slice.lef
ECO_LIBS = $(call kit_libs,SS,$(TOP_VT)) $(addprefix $(NLDM)/,fakeram7_256x32.lib fakeram_256x128.lib) \
  $(ECO_SLICE)/views/xsp_slice_ss.lib
ECO_PICTURE_LEFS = $(filter-out $(SLICE_VIEWS)/xsp_slice.lef,$(TOP_PICTURE_LEFS)) $(ECO_SLICE)/views/xsp_slice.lef
ECO_FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_FLOW)/config.mk SLICE_VIEWS=$(ECO_SLICE)/views \
  ECO_PATCH=$(ECO)/patch.tcl SPARE_LIST=$(ECO_START)/spares.csv \
  RESULTS_DIR=$(ECO) LOG_DIR=$(ECO)/logs REPORTS_DIR=$(ECO)/reports OBJECTS_DIR=$(ECO)/objects \
  $(PNR_FLOW_VARS)

# Run a script of flow/eco/metal in the flow's environment, logged and timed
# $(call eco_run,SCRIPT,LOG,VARIABLES)
eco_run = /usr/bin/time -o $(ECO)/logs/$(2).time -f "$(2) %e s" \
  $(ECO_FLOW_MAKE) $(3) run RUN_SCRIPT=$(ROOT)/flow/eco/metal/$(1) RUN_LOG_NAME_STEM=$(2) > /dev/null \
  || { tail -30 $(ECO)/logs/$(2).log; exit 1; }

# Every stage of the ECO runs on the top's four threads
$(ECO)/%: PNR_THREADS := $(TOP_THREADS)

.PHONY: eco eco-patch eco-edit eco-route eco-final eco-report eco-picture
eco: eco-final eco-report eco-picture
	@cat $$(ls -tr $(ECO)/logs/*.time) > $(ECO)/reports/eco_times.txt
	@cat $(ECO)/reports/eco_times.txt
eco-patch: $(ECO)/patch.tcl
eco-edit: $(ECO)/1_eco_edit.odb
eco-route: $(ECO)/2_eco_route.odb
eco-final: $(ECO)/6_final.gds
eco-report: $(ECO)/reports/eco_timing.txt
eco-picture: $(ECO)/xsp_top_eco.png

# Stage inputs
$(ECO)/patch.stamp: FORCE | release-1.3
	$(call stamp,$(R13)/commit.txt $(addprefix $(ECO_START)/,6_final.odb 6_final.v 6_final.def spares.csv spare_clusters.csv) \
	  $(wildcard flow/eco/metal/derive.py) flow/eco/netlist.py $(ECO_LEFS) $(ECO_LIBS),)

$(ECO)/edit.stamp: FORCE
	$(call stamp,$(ECO)/patch.stamp $(ECO)/patch.tcl flow/eco/metal/cells.tcl flow/eco/metal/edit.tcl \
	  $(TOP_FLOW)/config.mk $(TOP_SDC) $(ECO_SLICE)/views/xsp_slice.lef,$(TOP_CORNERS) $(TOP_THREADS))

$(ECO)/route.stamp: FORCE
	$(call stamp,$(ECO)/edit.stamp flow/eco/metal/route.tcl,)

$(ECO)/final.stamp: FORCE
	$(call stamp,$(ECO)/route.stamp $(TOP_FLOW)/final_rc.tcl $(TOP_FLOW)/final_timing.tcl $(TOP_FLOW)/clock_report.tcl \
	  $(ECO_SLICE)/6_final.gds,)

$(ECO)/report.stamp: FORCE
	$(call stamp,$(ECO)/final.stamp flow/eco/metal/report.tcl $(TOP_CONSTRAINTS),$(ECO_MODES))

$(ECO)/picture.stamp: FORCE
	$(call stamp,$(ECO)/final.stamp flow/eco/metal/picture.tcl,)

# Patch: the spare cells and their new connections, derived from the routed 1.3
# top. A new patch clears what the folder holds from an earlier ECO.
$(ECO)/patch.tcl: $(ECO)/patch.stamp
	@echo "== xsp_top ECO: patch"
	@test -f flow/eco/metal/derive.py || { echo "FAIL flow/eco/metal/derive.py is missing, so there is no patch"; exit 1; }
	find $(ECO) -mindepth 1 -maxdepth 1 ! -name patch.stamp -exec rm -rf {} +
	@mkdir -p $(ECO)/logs $(ECO)/reports $(ECO)/objects
	/usr/bin/time -o $(ECO)/logs/eco_patch.time -f 'eco_patch %e s' \
	  python3 flow/eco/metal/derive.py $(ECO_START) --lef $(ECO_LEFS) --lib $(ECO_LIBS) --out $@ > $(ECO)/logs/patch.log 2>&1 \
	  || { cat $(ECO)/logs/patch.log; exit 1; }
	@cat $(ECO)/logs/patch.log

# Edit: the spares join their new nets, and the changed nets are routed globally
$(ECO)/1_eco_edit.odb: $(ECO)/patch.tcl $(ECO)/edit.stamp
	@echo "== xsp_top ECO: edit"
	@mkdir -p $(ECO)/logs $(ECO)/reports $(ECO)/objects
	cp $(ECO_START)/6_final.odb $(ECO)/0_start.odb
	$(TOP_BUILT_SDC) > $(ECO)/0_start.sdc
	$(call eco_run,edit.tcl,eco_edit,CORNERS="$(TOP_CORNERS)")
	@grep -h '^ECO: \([0-9]\|net \|every\|remove\)' $(ECO)/logs/eco_edit.log

# Detailed route of the changed nets, around every wire that stays
$(ECO)/2_eco_route.odb: $(ECO)/1_eco_edit.odb $(ECO)/route.stamp
	@echo "== xsp_top ECO: detailed route"
	$(call eco_run,route.tcl,eco_route,CORNERS="$(TOP_CORNERS)")
	@grep -h '^ECO: ' $(ECO)/logs/eco_route.log

# The flow's own finish and GDS, as for the top, with the slice's GDS merged
$(ECO)/6_final.gds: $(ECO)/2_eco_route.odb $(ECO)/final.stamp
	@echo "== xsp_top ECO: finish"
	cp $(ECO)/2_eco_route.odb $(ECO)/5_route.odb
	cp $(ECO)/0_start.sdc $(ECO)/5_route.sdc
	/usr/bin/time -o $(ECO)/logs/eco_finish.time -f 'eco_finish %e s' \
	  $(ECO_FLOW_MAKE) CORNERS="$(TOP_CORNERS)" do-finish > $(ECO)/logs/eco_finish.log 2>&1 \
	  || { tail -30 $(ECO)/logs/eco_finish.log; exit 1; }
	/usr/bin/time -o $(ECO)/logs/eco_gds.time -f 'eco_gds %e s' \
	  $(ECO_FLOW_MAKE) CORNERS="$(TOP_CORNERS)" do-gds > $(ECO)/logs/6_gds.log 2>&1 \
	  || { tail -30 $(ECO)/logs/6_gds.log; exit 1; }
	@grep -h 'ignored\|ERROR\|orphan' $(ECO)/logs/6_1_merge.log
	@head -3 $(ECO)/reports/6_timing.txt
$(ECO)/6_final.odb $(ECO)/6_final.def $(ECO)/6_final.v $(ECO)/6_final.spef: $(ECO)/6_final.gds

# Timing of every changed net and new gate, one corner a session, in each mode
$(ECO)/reports/eco_timing.txt: $(ECO)/6_final.gds $(ECO)/report.stamp
	@echo "== xsp_top ECO: timing"
	@rm -f $(ECO)/reports/eco_timing_*.txt $(ECO)/reports/eco_paths_*.txt
	@for mode in $(ECO_MODES); do \
	  printf 'set ::clock_tree_built 1\nsource %s\n' $(abspath flow/constraints/xsp_top)/$$mode.sdc > $(ECO)/eco_$$mode.sdc; \
	  for corner in slow fast; do \
	    echo "ECO timing: $$mode at $$corner"; \
	    $(call eco_run,report.tcl,eco_report_$${mode}_$$corner,CORNERS=$$corner ECO_MODE=$$mode); \
	  done; \
	done
	@{ printf '%-10s %-4s %-4s %-26s %-19s %8s %8s %7s %7s %7s %8s\n' mode corner kind name type setup hold \
	    slew free limit um; \
	  cat $(foreach mode,$(ECO_MODES),$(foreach corner,slow fast,$(ECO)/reports/eco_timing_$(mode)_$(corner).txt)); \
	} > $@
	@cat $@
	@echo "ECO timing: $$(grep -c ' miss$$' $@) rows with a setup, hold or slew miss"

# The whole top with the ECO's nets and spares marked, and each changed area
# The GUI exits with status 0 whatever the script says, and stays open after an
# error that the script does not catch. The rule reads the log for failures
# and times the run out instead.
$(ECO)/xsp_top_eco.png: $(ECO)/6_final.gds $(ECO)/picture.stamp
	@echo "== xsp_top ECO: pictures"
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(ECO)/6_final.def NETS=$(ECO)/reports/eco_nets.txt \
	  SPARES=$(ECO)/reports/eco_spares.txt PICTURE=$@ LEF_FILES="$(ECO_PICTURE_LEFS)" \
	  /usr/bin/time -o $(ECO)/logs/eco_picture.time -f 'eco_picture %e s' \
	  timeout 600 openroad -gui -no_init flow/eco/metal/picture.tcl > $(ECO)/logs/eco_picture.log 2>&1 \
	  || { tail -20 $(ECO)/logs/eco_picture.log; exit 1; }
	@if grep -h '^FAIL\|ERROR' $(ECO)/logs/eco_picture.log; then exit 1; fi
	@grep -h '^Picture' $(ECO)/logs/eco_picture.log
	@test -s $@ || { echo "FAIL no picture $@"; exit 1; }
