# Release 1.0, rebuilt, and the functional ECO of its routed top (release 1.1)

# Release 1.0 is rebuilt from its own commit in a folder of its own, with the
# flow and thread counts of that commit, and must give the released layouts.
RELEASE_1_0 := 466e18a
R10 := $(BUILD)/release-1.0
R10_SRC := $(R10)/src
R10_TOP := $(R10)/build/xsp_top
R10_SLICE := $(R10)/build/xsp_slice
R10_DIGESTS := flow/eco/release-1.0.sha256

.PHONY: release-1.0 release-1.0-check eco eco-patch eco-edit eco-route eco-fill eco-final eco-picture eco-slice-check
release-1.0: release-1.0-check

# Export the commit once; a folder from another commit is replaced
$(R10)/commit.txt: FORCE
	@mkdir -p $(R10)
	@commit=$$(git -C $(ROOT) rev-parse --verify $(RELEASE_1_0)^{commit}) || { echo "FAIL no commit $(RELEASE_1_0)"; exit 1; }; \
	if [ "$$(cat $@ 2>/dev/null)" != "$$commit" ]; then \
	  echo "== release 1.0: export of $$commit"; \
	  rm -rf $(R10_SRC) $(R10)/build; \
	  mkdir -p $(R10_SRC) $(R10)/build; \
	  git -C $(ROOT) archive $$commit | tar -x -C $(R10_SRC) || exit 1; \
	  ln -s ../build $(R10_SRC)/build; \
	  echo $$commit > $@; \
	fi

$(R10_TOP)/6_final.gds: $(R10)/commit.txt FORCE
	@echo "== release 1.0: slice and top"
	$(MAKE) --no-print-directory -C $(R10_SRC) slice top-final > $(R10)/make.log 2>&1 || { tail -30 $(R10)/make.log; exit 1; }
	@grep -h '^== ' $(R10)/make.log || echo "release 1.0 is up to date"
$(R10_TOP)/6_final.odb $(R10_TOP)/6_final.def $(R10_TOP)/6_final.v $(R10_TOP)/1_synth.v $(R10_SLICE)/6_final.gds: \
  $(R10_TOP)/6_final.gds

# The GDS of both levels must equal the released ones, dates aside
release-1.0-check: $(R10_TOP)/6_final.gds
	@cd $(R10)/build && python3 $(ROOT)/flow/eco/gds_digest.py xsp_slice/6_final.gds xsp_top/6_final.gds > $(R10)/digests.txt
	@if diff $(ROOT)/$(R10_DIGESTS) $(R10)/digests.txt; then \
	  echo "PASS release 1.0 rebuilt: both GDS equal the released ones"; \
	else \
	  echo "FAIL the rebuilt release 1.0 differs from the released GDS"; exit 1; \
	fi

# The slice of this checkout must be the released one
eco-slice-check: $(SLICE)/6_final.gds
	@cd $(BUILD) && python3 $(ROOT)/flow/eco/gds_digest.py xsp_slice/6_final.gds > $(SLICE)/digest.txt
	@if grep -qxF "$$(cat $(SLICE)/digest.txt)" $(R10_DIGESTS); then \
	  echo "PASS the slice's GDS equals release 1.0's"; \
	else \
	  echo "FAIL the slice's GDS differs from release 1.0's, so the ECO of the 1.0 top cannot use it"; exit 1; \
	fi

# ECO of the routed 1.0 top: the new synthesis's cone of the power request
# register replaces the released one, placed near it with every other cell
# locked, and only the changed nets are routed again.
ECO := $(BUILD)/xsp_top_eco
ECO_REGISTER := u_power\.request_q(\$$.*)?
ECO_LEFS := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_256x32.lef fakeram_256x64.lef fakeram_256x128.lef) $(SLICE_VIEWS)/xsp_slice.lef
ECO_LIBS = $(call kit_libs,SS,$(TOP_VT))
ECO_FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_FLOW)/config.mk SLICE_VIEWS=$(SLICE_VIEWS) CORNERS="$(TOP_CORNERS)" ECO_PATCH=$(ECO)/patch.tcl \
  RESULTS_DIR=$(ECO) LOG_DIR=$(ECO)/logs REPORTS_DIR=$(ECO)/reports OBJECTS_DIR=$(ECO)/objects \
  $(PNR_FLOW_VARS)

# Every step of the ECO runs on four threads, as the top did
$(ECO)/%: PNR_THREADS := $(TOP_THREADS)

eco: eco-final eco-picture $(ECO)/xsp_top_route.png
eco-patch: $(ECO)/patch.tcl
eco-edit: $(ECO)/1_eco_edit.odb
eco-route: $(ECO)/2_eco_route.odb
eco-fill: $(ECO)/5_route.odb
eco-final: $(ECO)/6_final.gds
eco-picture: $(ECO)/xsp_top_eco_area.png

# Stage inputs
$(ECO)/patch.stamp: FORCE | release-1.0-check eco-slice-check $(TOP_BUILD)/1_synth.odb
	$(call stamp,$(R10)/commit.txt $(R10_TOP)/6_final.odb $(TOP_BUILD)/synth/xsp_top.v $(ECO_LEFS) \
	  $(addprefix flow/eco/,cone.py netlist.py release-1.0.sha256),$(ECO_REGISTER) $(ECO_LIBS))

$(ECO)/edit.stamp: FORCE
	$(call stamp,$(ECO)/patch.stamp $(ECO)/patch.tcl flow/eco/edit.tcl $(TOP_FLOW)/config.mk $(TOP_SDC),$(TOP_CORNERS) $(TOP_THREADS))

$(ECO)/route.stamp: FORCE
	$(call stamp,$(ECO)/edit.stamp flow/eco/route.tcl,)

$(ECO)/fill.stamp: FORCE
	$(call stamp,$(ECO)/route.stamp flow/eco/fill.tcl,)

$(ECO)/final.stamp: FORCE
	$(call stamp,$(ECO)/fill.stamp $(TOP_FLOW)/final_rc.tcl $(TOP_FLOW)/final_timing.tcl flow/eco/report.tcl $(TOP_SLICE_GDS),)

# Patch: the register's cone in the new synthesis, against the released
# synthesis and the routed netlist
$(ECO)/patch.tcl: $(ECO)/patch.stamp
	@echo "== xsp_top ECO: patch"
	@mkdir -p $(ECO)/logs $(ECO)/reports $(ECO)/objects
	python3 flow/eco/cone.py --register '$(ECO_REGISTER)' --old $(R10_TOP)/1_synth.v --new $(TOP_BUILD)/synth/xsp_top.v \
	  --routed $(R10_TOP)/6_final.v --def $(R10_TOP)/6_final.def --lef $(ECO_LEFS) --lib $(ECO_LIBS) \
	  --out $@ > $(ECO)/logs/patch.log 2>&1 || { cat $(ECO)/logs/patch.log; exit 1; }
	@cat $(ECO)/logs/patch.log

# Edit, placement of the new gates and global route of the changed nets
$(ECO)/1_eco_edit.odb: $(ECO)/patch.tcl $(ECO)/edit.stamp
	@echo "== xsp_top ECO: edit"
	cp $(R10_TOP)/6_final.odb $(ECO)/0_start.odb
	$(TOP_BUILT_SDC) > $(ECO)/0_start.sdc
	$(ECO_FLOW_MAKE) do-eco-edit > $(ECO)/logs/eco_edit.log 2>&1 || { tail -30 $(ECO)/logs/eco_edit.log; exit 1; }
	@grep -h '^ECO: \(remove \|add \|placed\|removed\)' $(ECO)/logs/eco_edit.log

# Detailed route, around every wire that stays
$(ECO)/2_eco_route.odb: $(ECO)/1_eco_edit.odb $(ECO)/route.stamp
	@echo "== xsp_top ECO: detailed route"
	$(ECO_FLOW_MAKE) do-eco-route > $(ECO)/logs/eco_route.log 2>&1 || { tail -30 $(ECO)/logs/eco_route.log; exit 1; }
	@grep -h 'Completing 100%\|^ECO:' $(ECO)/logs/eco_route.log | tail -2

# Fillers in the freed sites and the supplies of the new gates
$(ECO)/5_route.odb: $(ECO)/2_eco_route.odb $(ECO)/fill.stamp
	@echo "== xsp_top ECO: fill"
	$(ECO_FLOW_MAKE) do-eco-fill > $(ECO)/logs/eco_fill.log 2>&1 || { tail -30 $(ECO)/logs/eco_fill.log; exit 1; }
	cp $(ECO)/0_start.sdc $(ECO)/5_route.sdc

# The flow's own finish and GDS, as for the top, and the timing of the new gates
$(ECO)/6_final.gds: $(ECO)/5_route.odb $(ECO)/final.stamp $(TOP_SLICE_GDS)
	@echo "== xsp_top ECO: finish"
	$(ECO_FLOW_MAKE) do-finish > $(ECO)/logs/eco_finish.log 2>&1 || { tail -30 $(ECO)/logs/eco_finish.log; exit 1; }
	$(ECO_FLOW_MAKE) do-gds > $(ECO)/logs/6_gds.log 2>&1 || { tail -30 $(ECO)/logs/6_gds.log; exit 1; }
	@grep -h 'ignored\|ERROR\|orphan' $(ECO)/logs/6_1_merge.log
	$(ECO_FLOW_MAKE) do-eco-report > $(ECO)/logs/eco_report.log 2>&1 || { tail -30 $(ECO)/logs/eco_report.log; exit 1; }
	@head -3 $(ECO)/reports/6_timing.txt
	@cat $(ECO)/reports/eco_timing.txt
$(ECO)/6_final.odb $(ECO)/6_final.def $(ECO)/6_final.v $(ECO)/6_final.spef: $(ECO)/6_final.gds

# Picture of the changed area, with the added gates and the rerouted nets marked
$(ECO)/xsp_top_eco_area.png: $(ECO)/6_final.gds flow/eco/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(ECO)/6_final.def CHANGES=$(ECO)/reports/eco_changes.txt PICTURE=$@ \
	  PICTURE_RESOLUTION=0.02 PICTURE_AREA="$$(cat $(ECO)/reports/eco_area.txt)" LEF_FILES="$(TOP_PICTURE_LEFS)" \
	  openroad -gui -no_init flow/eco/picture.tcl > $(ECO)/logs/area_picture.log 2>&1 \
	  || { tail -20 $(ECO)/logs/area_picture.log; exit 1; }
	@test -s $@ || { echo "FAIL no picture $@"; exit 1; }

# Picture of the whole routed strip
$(ECO)/xsp_top_route.png: $(ECO)/6_final.gds flow/top/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(ECO)/6_final.def PICTURE=$@ PICTURE_RESOLUTION=0.3 LEF_FILES="$(TOP_PICTURE_LEFS)" \
	  openroad -no_init -exit flow/top/picture.tcl > $(ECO)/logs/route_picture.log 2>&1 \
	  || { tail -20 $(ECO)/logs/route_picture.log; exit 1; }
