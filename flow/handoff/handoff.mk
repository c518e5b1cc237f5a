# Hand-off for chip integration

# The views for chip integration, gathered from the routed levels and their
# last whole sign-off runs. The hand-off never runs the flow: a missing database
# or sign-off result stops it, and make signoff builds them. Every name follows
# the top, TOP_MODULE, whose slices are the hardened slice of SLICE. A
# derivative takes the slice and its sign-off run from the 1.0 GHz grade's build.
HANDOFF := $(BUILD)/handoff
HANDOFF_LOGS = $(HANDOFF)/logs
HANDOFF_INPUTS = $(foreach level,$(SLICE) $(TOP_FINAL),$(addprefix $(level)/6_final.,odb def v spef gds)) \
  $(SLICE_VIEWS)/xsp_slice.lef $(foreach corner,ss tt ff,$(SLICE_VIEWS)/xsp_slice_$(corner).lib)
HANDOFF_TOP := $(HANDOFF)/$(TOP_MODULE)
TOP_CONSTRAINTS_DIR := $(patsubst %/,%,$(dir $(TOP_SDC)))

# Sign-off runs of both levels: the slice's lies beside the slice's build folder
SLICE_RUN_BUILD := $(patsubst %/,%,$(dir $(SLICE)))
HANDOFF_RUNS := $(BUILD) $(SLICE_RUN_BUILD):xsp_slice$(SIGNOFF_SUFFIX) $(TOP_MODULE)$(SIGNOFF_SUFFIX)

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

.PHONY: handoff handoff-grade handoff-inputs handoff-copy handoff-gds handoff-gds-test handoff-views handoff-sdc handoff-sdc-test \
        handoff-pin-order-test handoff-ir handoff-upf handoff-upf-test handoff-clamps handoff-clamps-test pin-order ir-maps

# Check the inputs and clear what an earlier hand-off wrote
handoff-inputs:
	@echo "== hand-off into $(HANDOFF)"
	@missing=0; \
	for file in $(HANDOFF_INPUTS); do \
	  [ -f $$file ] || { echo "FAIL $$file is missing"; missing=1; }; \
	done; \
	[ $$missing -eq 0 ] || { echo "The hand-off reads the final databases: make signoff builds them"; exit 1; }
	python3 flow/handoff/check_runs.py $(HANDOFF_RUNS)
	rm -rf $(addprefix $(HANDOFF)/,$(TOP_MODULE)* xsp_slice* $(notdir $(TOP_PIN_PAGE)) logs ir)
	@mkdir -p $(HANDOFF_LOGS)

# Layouts, netlists, parasitics, the slice's views and the power intent
handoff-copy: handoff-inputs
	cp $(TOP_FINAL)/6_final.gds $(HANDOFF_TOP).gds
	cp $(TOP_FINAL)/6_final.v $(HANDOFF_TOP).v
	cp $(TOP_FINAL)/6_final.spef $(HANDOFF_TOP).spef
	cp $(SLICE)/6_final.gds $(HANDOFF)/xsp_slice.gds
	cp $(SLICE)/6_final.v $(HANDOFF)/xsp_slice.v
	cp $(SLICE)/6_final.spef $(HANDOFF)/xsp_slice.spef
	cp $(SLICE_VIEWS)/xsp_slice.lef $(foreach corner,ss tt ff,$(SLICE_VIEWS)/xsp_slice_$(corner).lib) $(HANDOFF)/

# The top's GDS with every slice merged: each slice instance placed as the
# slice's cell with the shapes of the slice's own GDS. Its test: the slice's
# cell emptied of its own shapes, as an unmerged abstract, must fail it.
CHECK_GDS = python3 flow/handoff/check_gds.py
HANDOFF_SLICES = $(shell grep -c '^ *xsp_slice ' $(TOP_FINAL)/6_final.v 2>/dev/null)

handoff-gds: handoff-copy
	@echo "== $(TOP_MODULE): slices merged into the GDS"
	@$(CHECK_GDS) $(HANDOFF_TOP).gds $(HANDOFF)/xsp_slice.gds --slices $(HANDOFF_SLICES) > $(HANDOFF_LOGS)/gds.log 2>&1 \
	  || { cat $(HANDOFF_LOGS)/gds.log; exit 1; }
	@grep '^PASS' $(HANDOFF_LOGS)/gds.log

handoff-gds-test: VERIF = $(HANDOFF_LOGS)
handoff-gds-test: handoff-copy
	python3 -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	  [layout.cell("xsp_slice").shapes(layer).clear() for layer in layout.layer_indexes()]; layout.write(sys.argv[2])' \
	  $(HANDOFF_TOP).gds $(HANDOFF_LOGS)/slice_empty.gds
	$(call must_fail,gds_merge_test,$(CHECK_GDS) $(HANDOFF_LOGS)/slice_empty.gds $(HANDOFF)/xsp_slice.gds \
	  --slices $(HANDOFF_SLICES))
	rm -f $(HANDOFF_LOGS)/slice_empty.gds

# The top's timing view of one corner, and with the slow one its LEF
# $(call top_view,CORNER,corner)
define top_view
	@echo "== $(TOP_MODULE): $(2) timing view"
	@LIBS="$(call top_libs,$(1),$(2))" VIEW_CORNER=$(2) ODB_FILE=$(TOP_FINAL)/6_final.odb SPEF_FILE=$(TOP_FINAL)/6_final.spef \
	  VIEWS=$(HANDOFF) $(PNR_CMD) flow/top/views.tcl > $(HANDOFF_LOGS)/views_$(2).log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/views_$(2).log; exit 1; }
	@grep -h '^no driving cell' $(HANDOFF_LOGS)/views_$(2).log
	@[ -f $(HANDOFF_TOP)_$(2).lib ] || { echo "FAIL no $(HANDOFF_TOP)_$(2).lib"; exit 1; }
endef

# Clock insertion delay at the top's port registers, one corner a session
# $(call port_latency,CORNER,corner)
define port_latency
	@LIBS="$(call top_libs,$(1),$(2))" VIEW_CORNER=$(2) ODB_FILE=$(TOP_FINAL)/6_final.odb SPEF_FILE=$(TOP_FINAL)/6_final.spef \
	  CONSTRAINTS=$(TOP_CONSTRAINTS_DIR) OUT=$(HANDOFF)/port_latency.txt $(PNR_CMD) flow/handoff/port_latency.tcl \
	  > $(HANDOFF_LOGS)/port_latency_$(2).log 2>&1 || { tail -20 $(HANDOFF_LOGS)/port_latency_$(2).log; exit 1; }
	@grep -h '^$(2) ' $(HANDOFF_LOGS)/port_latency_$(2).log
endef

handoff-views: handoff-inputs
	$(call top_view,SS,ss)
	$(call top_view,TT,tt)
	$(call top_view,FF,ff)
	@[ -f $(HANDOFF_TOP).lef ] || { echo "FAIL no $(HANDOFF_TOP).lef"; exit 1; }
	@rm -f $(HANDOFF)/port_latency.txt
	$(call port_latency,SS,ss)
	$(call port_latency,TT,tt)
	$(call port_latency,FF,ff)

# Read an SDC back in a fresh session, where any warning or error of the read fails it
# $(call read_back,SDC,LIBS,ODB,LOG)
read_back = { LIBS="$(2)" ODB_FILE=$(3) SDC_FILE=$(1) $(PNR_CMD) flow/handoff/read_sdc.tcl > $(4) 2>&1 \
  && ! sed -n '/^checking /,/^checked /p' $(4) | grep -E '^\[(WARNING|ERROR)|^Error'; }

# One mode's constraints as a standalone SDC, and its read back
# $(call mode_sdc,LEVEL_FOLDER,LEVEL,MODE,LIBS,CONSTRAINTS_FOLDER)
define mode_sdc
	@echo "== $(2): $(3) constraints"
	@LIBS="$(4)" ODB_FILE=$(1)/6_final.odb SPEF_FILE=$(1)/6_final.spef MODE_SDC=$(5)/$(3).sdc \
	  OUT_SDC=$(HANDOFF)/$(2)_$(3).sdc $(PNR_CMD) flow/handoff/write_sdc.tcl > $(HANDOFF_LOGS)/$(2)_$(3)_write.log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/$(2)_$(3)_write.log; exit 1; }
	@$(call read_back,$(HANDOFF)/$(2)_$(3).sdc,$(4),$(1)/6_final.odb,$(HANDOFF_LOGS)/$(2)_$(3)_read.log) \
	  || { echo "FAIL $(2)_$(3).sdc does not read back cleanly, see $(HANDOFF_LOGS)/$(2)_$(3)_read.log"; exit 1; }
	@grep -c '^[a-z]' $(HANDOFF)/$(2)_$(3).sdc | sed 's/$$/ commands, read back without a warning/'
endef

handoff-sdc: handoff-inputs
	$(call mode_sdc,$(TOP_FINAL),$(TOP_MODULE),func,$(call top_libs,SS,ss),$(TOP_CONSTRAINTS_DIR))
	$(call mode_sdc,$(TOP_FINAL),$(TOP_MODULE),slices_off,$(call top_libs,SS,ss),$(TOP_CONSTRAINTS_DIR))
	$(call mode_sdc,$(TOP_FINAL),$(TOP_MODULE),scan_shift,$(call top_libs,SS,ss),$(TOP_CONSTRAINTS_DIR))
	$(call mode_sdc,$(SLICE),xsp_slice,func,$(call slice_libs,SS),flow/constraints/xsp_slice)
	$(call mode_sdc,$(SLICE),xsp_slice,scan_shift,$(call slice_libs,SS),flow/constraints/xsp_slice)

# Test of the read back: a written SDC with one more line, on a port that the
# slice lacks, must fail it
handoff-sdc-test: VERIF = $(HANDOFF_LOGS)
handoff-sdc-test: handoff-sdc
	{ cat $(HANDOFF)/xsp_slice_func.sdc; echo 'set_load 5 [get_ports no_such_port]'; } > $(HANDOFF_LOGS)/sdc_bad.sdc
	$(call must_fail,sdc_read_test,$(call read_back,$(HANDOFF_LOGS)/sdc_bad.sdc,$(call slice_libs,SS),$(SLICE)/6_final.odb,\
	  $(HANDOFF_LOGS)/sdc_bad_read.log))

# Power intent read into the routed top by the layout tool and written back.
# Any warning of the read or write fails it, as does a name of the UPF that
# the top lacks. The written copy is the hand-off's UPF of the top.
# $(call upf_check,UPF,WRITTEN_UPF,LOG)
TOP_UPF := flow/power/$(TOP_MODULE).upf
upf_check = LIBS="$(call top_libs,SS,ss)" ODB_FILE=$(TOP_FINAL)/6_final.odb UPF_FILE=$(1) OUT_UPF=$(2) \
  $(PNR_CMD) flow/handoff/upf.tcl > $(3) 2>&1

handoff-upf: handoff-inputs
	@echo "== $(TOP_MODULE): power intent"
	@$(call upf_check,$(TOP_UPF),$(HANDOFF_TOP).upf,$(HANDOFF_LOGS)/upf.log) \
	  || { grep '^FAIL' $(HANDOFF_LOGS)/upf.log; exit 1; }
	@grep '^PASS' $(HANDOFF_LOGS)/upf.log

# Tests of the power intent check: a domain element and an isolation signal
# that the top lacks, and a slice's strategy on another slice's enable, must
# each fail it, on a line that names them. The element is the last slice and
# the signal that of slice 2, or of the slice that the count wraps it to.
UPF_BAD = $(HANDOFF_LOGS)/upf_bad
UPF_SLICES = $(shell grep -c '^ *xsp_slice ' $(TOP_FINAL)/6_final.v 2>/dev/null)
UPF_LAST = $(shell expr $(UPF_SLICES) - 1)
UPF_SIGNAL = $(shell expr 2 % $(UPF_SLICES))

handoff-upf-test: VERIF = $(HANDOFF_LOGS)
handoff-upf-test: handoff-inputs
	@[ "$(UPF_SLICES)" -ge 2 ] || { echo "FAIL $(UPF_SLICES) slices in $(TOP_FINAL)/6_final.v"; exit 1; }
	sed 's/u_slice$(UPF_LAST)}/u_slice9}/' $(TOP_UPF) > $(UPF_BAD)_element.upf
	sed 's/-isolation_signal u_clamp$(UPF_SIGNAL).enable /-isolation_signal u_clamp$(UPF_SIGNAL).enable_missing /' \
	  $(TOP_UPF) > $(UPF_BAD)_signal.upf
	sed 's/-isolation_signal u_clamp1.enable /-isolation_signal u_clamp0.enable /' $(TOP_UPF) > $(UPF_BAD)_swapped.upf
	$(call must_fail,upf_element_test,$(call upf_check,$(UPF_BAD)_element.upf,$(UPF_BAD)_element_written.upf,$(UPF_BAD)_element.log) \
	  || ! grep '^FAIL .*u_slice9' $(UPF_BAD)_element.log)
	$(call must_fail,upf_signal_test,$(call upf_check,$(UPF_BAD)_signal.upf,$(UPF_BAD)_signal_written.upf,$(UPF_BAD)_signal.log) \
	  || ! grep '^FAIL .*u_clamp$(UPF_SIGNAL)\.enable_missing' $(UPF_BAD)_signal.log)
	$(call must_fail,upf_swapped_test,$(call upf_check,$(UPF_BAD)_swapped.upf,$(UPF_BAD)_swapped_written.upf,$(UPF_BAD)_swapped.log) \
	  || ! grep '^FAIL isolation iso_slice1_outputs: .*which u_clamp0\.enable does not reach' $(UPF_BAD)_swapped.log)

# Slice output clamps in the routed netlist: each output drives its own clamp
# alone, and each clamp's other input is its own slice's enable
CHECK_CLAMPS = python3 flow/handoff/check_clamps.py

CLAMP_DRIVER_OPTION = $(if $(TOP_ENABLE_DRIVER),--enable-driver '$(TOP_ENABLE_DRIVER)')

define clamp_check
	@echo "== $(TOP_MODULE): slice output clamps"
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

# Pin order of the top, checked against its LEF, and its test: the LEF with
# one pin moved by 2 nm must fail the check
PIN_ORDER = python3 flow/top/pin_order.py $(TOP_FINAL)/6_final.def
HANDOFF_PIN_PAGE := $(HANDOFF)/$(notdir $(TOP_PIN_PAGE))

handoff-pin-order-test: VERIF = $(HANDOFF_LOGS)
handoff-pin-order-test: handoff-views
	awk '/^ *PIN /{ pin = $$2 } pin == "clk_core" && $$1 == "RECT" && !moved { $$2 += 0.002; $$4 += 0.002; moved = 1 } { print }' \
	  $(HANDOFF_TOP).lef > $(HANDOFF_LOGS)/pin_moved.lef
	$(call must_fail,pin_order_test,$(PIN_ORDER) $(HANDOFF_LOGS)/pin_moved.lef $(HANDOFF_LOGS)/pin_moved.rst)

# Copy the hand-off's pin order page into doc/ after a change of the pins
pin-order:
	@[ -f $(HANDOFF_PIN_PAGE) ] || { echo "FAIL no $(HANDOFF_PIN_PAGE): run make handoff first"; exit 1; }
	cp $(HANDOFF_PIN_PAGE) $(TOP_PIN_PAGE)

# IR drop maps of every rail of both levels, from their last whole sign-off
# runs, at the measured peak and at 1.25 times it, on a colour scale from 0 to
# the 3% limit. The top's VDD_SW reaches only the slices' pins, so each slice
# is drawn as one box.
IR_RAIL := 0.7
IR_LIMIT := 3
SLICE_IR = $(SLICE_RUN_BUILD)/signoff/xsp_slice$(SIGNOFF_SUFFIX)/ir
TOP_IR = $(BUILD)/signoff/$(TOP_MODULE)$(SIGNOFF_SUFFIX)/ir
SLICE_OUTLINE = $(shell sed -n 's/^ *SIZE \([0-9.]*\) BY \([0-9.]*\) ;/\1 \2/p' $(SLICE_VIEWS)/xsp_slice.lef 2>/dev/null)
TOP_OUTLINE = $(shell awk '/^UNITS/{ units = $$4 } /^DIEAREA/{ print $$7 / units, $$8 / units; exit }' $(TOP_FINAL)/6_final.def)

# $(call ir_maps,FOLDER)
define ir_maps
	@mkdir -p $(1)
	@for load in peak:1 125:1.25; do \
	  map="python3 flow/ir_map.py --rail $(IR_RAIL) --limit $(IR_LIMIT) --scale $${load##*:}"; \
	  $$map $(SLICE_IR)/VDD.voltage.csv $(IR_RAIL) $(1)/ir_xsp_slice_VDD_$${load%%:*}.png || exit 1; \
	  $$map $(SLICE_IR)/VSS.voltage.csv 0 $(1)/ir_xsp_slice_VSS_$${load%%:*}.png || exit 1; \
	  $$map $(TOP_IR)/VDD.voltage.csv $(IR_RAIL) $(1)/ir_$(TOP_MODULE)_VDD_$${load%%:*}.png --pixels 1 || exit 1; \
	  $$map $(TOP_IR)/VSS.voltage.csv 0 $(1)/ir_$(TOP_MODULE)_VSS_$${load%%:*}.png --pixels 1 || exit 1; \
	  $$map $(TOP_IR)/VDD_SW.voltage.csv $(IR_RAIL) $(1)/ir_$(TOP_MODULE)_VDD_SW_$${load%%:*}.png --pixels 1 \
	    --box $(SLICE_OUTLINE) --outline $(TOP_OUTLINE) || exit 1; \
	done
endef

ir-maps:
	python3 flow/handoff/check_runs.py $(HANDOFF_RUNS)
	$(call ir_maps,runs)

handoff-ir: handoff-inputs
	@echo "== IR drop maps"
	$(call ir_maps,$(HANDOFF)/ir)

# Everything above, then the pin order against the committed page, and the
# slice's views against flat timing, for this design. The 1.0 GHz grade's
# make handoff also makes those of the 1.1 GHz grade and of the derivative,
# each in its own tree.
ifeq ($(GRADE)$(DERIVATIVE),1000)
handoff: handoff-grade grade-1100-handoff-grade duo-handoff-grade
else
handoff: handoff-grade
endif

handoff-grade: handoff-copy handoff-gds handoff-gds-test handoff-views handoff-sdc handoff-sdc-test handoff-pin-order-test \
               handoff-ir handoff-upf handoff-upf-test handoff-clamps-test
	@echo "== pin order"
	$(PIN_ORDER) $(HANDOFF_TOP).lef $(HANDOFF_PIN_PAGE)
	@echo "== the slice's views against flat timing"
	COMPARE_OUT=$(HANDOFF)/compare SLICE_VIEWS=$(SLICE_VIEWS) SLICE_NETLIST=$(SLICE)/6_final.v SLICE_SPEF=$(SLICE)/6_final.spef \
	  TOP_NETLIST=$(TOP_FINAL)/6_final.v TOP_SPEF=$(TOP_FINAL)/6_final.spef DESIGN=$(TOP_MODULE) \
	  CONSTRAINTS=$(TOP_CONSTRAINTS_DIR) PNR_CMD="$(PNR_CMD)" \
	  flow/handoff/compare_views.sh > $(HANDOFF_LOGS)/compare_views.log 2>&1 || { tail -30 $(HANDOFF_LOGS)/compare_views.log; exit 1; }
	@grep -h "passed, .* failed" $(HANDOFF_LOGS)/compare_views.log
	@cmp -s $(HANDOFF_PIN_PAGE) $(TOP_PIN_PAGE) || { diff $(TOP_PIN_PAGE) $(HANDOFF_PIN_PAGE) | head -20; \
	  echo "FAIL $(TOP_PIN_PAGE) differs from the routed DEF: make pin-order copies the new page into doc/"; exit 1; }
	@echo "$(TOP_PIN_PAGE) matches the routed DEF"
	@echo "== wrote into $(HANDOFF)"
	@cd $(HANDOFF) && find . -path ./logs -prune -o -type f -print | sort | xargs du -h | sed 's|\./||'
	@echo "The slice output clamps are checked last, so that a fault there leaves every view written"
	$(clamp_check)
