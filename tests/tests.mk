# Project sign-off scripts

VERIF := $(BUILD)/verif
ASAP7_LEF := $(FLOW_HOME)/platforms/asap7/lef
UTIL_LEFS := $(addprefix $(ASAP7_LEF)/,asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
               asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_256x32.lef fakeram_256x64.lef)

# The design under test: the top's name and build folder, the folder of the
# slice that it places, and the folder of the top's constraints. The scripts
# read them from the environment.
CHECK_DESIGN := $(or $(TOP_MODULE),xsp_top)
CHECK_TOP := $(patsubst $(ROOT)/%,%,$(TOP_BUILD))
CHECK_SLICE := $(patsubst $(ROOT)/%,%,$(SLICE))
CHECK_SLICE_LEF := $(SLICE_VIEWS)/xsp_slice.lef

# The sign-off runs of the top and of the slice, which lies beside the slice's
# build folder, in the 1.0 GHz grade's build for a derivative
TOP_SIGNOFF_REPORT := build/signoff/$(CHECK_DESIGN)$(SIGNOFF_SUFFIX)/report.json
SLICE_SIGNOFF_REPORT := $(dir $(CHECK_SLICE))signoff/xsp_slice$(SIGNOFF_SUFFIX)/report.json

# Newest DEF of a level, top or slice: the routed one once it is newer than the placement
# $(call newest_def,LEVEL)
# The top's final layout is the one in TOP_FINAL_DIR, which may be an ECO's folder
level_dir = $(if $(filter top,$(1)),$(CHECK_TOP),$(CHECK_SLICE))
final_dir = $(if $(filter top,$(1)),$(TOP_FINAL_DIR),$(CHECK_SLICE))
newest_def = $$(if [ -f $(final_dir)/6_final.def ] && { [ $(final_dir) != $(level_dir) ] || [ $(final_dir)/6_final.def -nt $(level_dir)/3_place.def ]; }; \
  then echo $(final_dir)/6_final.def; else echo $(level_dir)/3_place.def; fi)

# Run a check that must fail, and pass when it does
# $(call must_fail,NAME,COMMAND)
define must_fail
	@if $(2) > $(VERIF)/$(1).log 2>&1; then \
	  cat $(VERIF)/$(1).log; echo "FAIL $(1): the check passed on a bad input"; echo "0 passed, 1 failed"; exit 1; \
	else \
	  grep -m3 '^FAIL\|ERROR' $(VERIF)/$(1).log; echo "PASS $(1): the check fails on a bad input"; echo "1 passed, 0 failed"; \
	fi
endef

OWN_CHECKS := check-ir check-clock-slew check-scan check-reset4 check-reset4-netlist check-pcycle-netlist check-power-on check-slvt check-util check-channels check-die check-flat \
              check-clamps check-xprop check-dump-loss check-frame-loss check-test-clamps check-spares check-region \
              check-reset-edges
OWN_TESTS := check-ir-test check-clock-slew-test check-scan-test check-reset4-test check-power-on-test check-slvt-test check-util-test check-channels-test check-die-test \
             check-flat-test check-clamps-test check-xprop-test check-dump-loss-test check-frame-loss-test check-test-clamps-test \
             check-iso-mutants check-spares-test check-region-test check-reset-edges-test

.PHONY: signoff-own $(OWN_CHECKS) $(OWN_TESTS)

$(OWN_CHECKS) $(OWN_TESTS) check-spares-unused-test: PNR_THREADS := 4
$(OWN_CHECKS) $(OWN_TESTS) check-spares-unused-test: export DESIGN_NAME := $(CHECK_DESIGN)
$(OWN_CHECKS) $(OWN_TESTS) check-spares-unused-test: export TOP_BUILD_DIR := $(CHECK_TOP)
$(OWN_CHECKS) $(OWN_TESTS) check-spares-unused-test: export SLICE_DIR := $(CHECK_SLICE)
$(OWN_CHECKS) $(OWN_TESTS) check-spares-unused-test: export SLICE_VIEWS := $(SLICE_VIEWS)
$(OWN_CHECKS) $(OWN_TESTS) check-spares-unused-test: export TOP_CONSTRAINTS_DIR := $(patsubst %/,%,$(dir $(TOP_SDC)))

# Combined static drop of both levels per rail, from the sign-off runs' reports,
# scaled to 1.25 times peak
check-ir:
	python3 tests/ir/combined_ir.py $(SLICE_SIGNOFF_REPORT) $(TOP_SIGNOFF_REPORT)

# Its tests: drops over the limit together, and a slice judged at another
# share than its 0.4% with the top's drops lowered so that the sum passes
check-ir-test:
	@mkdir -p $(VERIF)
	$(call must_fail,check_ir_test,python3 tests/ir/combined_ir.py tests/cases/ir_over_slice.json tests/cases/ir_over_top.json)
	sed 's/(at most 0.4)/(at most 0.5)/' tests/cases/ir_over_slice.json > $(VERIF)/ir_share_slice.json
	sed 's/"fail", "text": "2.30 %/"pass", "text": "1.90 %/' tests/cases/ir_over_top.json > $(VERIF)/ir_share_top.json
	$(call must_fail,check_ir_share_test,python3 tests/ir/combined_ir.py $(VERIF)/ir_share_slice.json $(VERIF)/ir_share_top.json \
	  > $(VERIF)/ir_share.log || ! grep '^FAIL slice VDD: ' $(VERIF)/ir_share.log || grep '^FAIL [A-Z_]*:' $(VERIF)/ir_share.log)

# Clock-path slew at every pin of both levels' trees, in every mode at SS, TT
# and FF, and its test with the sinks held to 20 ps
check-clock-slew:
	PNR_CMD="$(PNR_CMD)" tests/clocks/run_clock_slew.sh

check-clock-slew-test:
	@mkdir -p $(VERIF)
	$(call must_fail,check_clock_slew_test,PNR_CMD="$(PNR_CMD)" tests/clocks/run_clock_slew.sh --bad)

# Flat timing of both routed netlists, every slice copy annotated, in every
# mode at SS and FF
check-flat:
	PNR_CMD="$(PNR_CMD)" tests/flat/run_flat.sh

check-flat-test:
	@mkdir -p $(VERIF)
	$(call must_fail,check_flat_test,PNR_CMD="$(PNR_CMD)" tests/flat/run_flat.sh --bad)

# Scan shift through every chain of the placed netlists, or of the newest,
# whose top keeps release 1.0's chains and their logged lengths
check-scan:
	SCAN_STAGE="$(SCAN_STAGE)" TOP_SCAN_LOGS="$(if $(filter newest,$(SCAN_STAGE)),$(TOP_SCAN_LOGS),$(CHECK_TOP)/logs)" PNR_CMD="$(PNR_CMD)" SIM_CMD="$(SIM_CMD)" tests/scan/run_scan.sh

check-scan-test:
	@mkdir -p $(VERIF)
	$(call must_fail,check_scan_test,PNR_CMD="$(PNR_CMD)" SIM_CMD="$(SIM_CMD)" tests/scan/run_scan.sh --cut)
	$(call must_fail,check_scan_plain_test,SCAN_STAGE="$(SCAN_STAGE)" PNR_CMD="$(PNR_CMD)" SIM_CMD="$(SIM_CMD)" \
	  tests/scan/run_scan.sh --plain)

# No control output unknown after reset, in four states, on the RTL
check-reset4:
	SIM_CMD="$(SIM_CMD)" tests/reset4/run_reset4.sh

# The same on the newest netlists, from random starts of the top's flops
check-reset4-netlist:
	SIM_CMD="$(SIM_CMD)" PNR_CMD="$(PNR_CMD)" tests/reset4/run_reset4.sh --netlist

check-reset4-test:
	@mkdir -p $(VERIF)
	$(call must_fail,check_reset4_test,SIM_CMD="$(SIM_CMD)" tests/reset4/run_reset4.sh --bad)

# Power-cycle sequence on the newest netlists
check-pcycle-netlist:
	PNR_CMD="$(PNR_CMD)" SIM_CMD="$(SIM_CMD)" tests/run_pcycle_netlist.sh

# Power-on with the request register and the acknowledge synchronizer up high,
# on the newest netlists
.PHONY: check-power-on check-power-on-test

# Power-on case on the newest netlists: the power request register and the
# acknowledge synchronizer up high, and clk_reg's first edge ahead of clk_core's
check-power-on:
	PNR_CMD="$(PNR_CMD)" SIM_CMD="$(SIM_CMD)" tests/power_on/run_power_on.sh

# Its test: the request register held low through the second clk_core edge,
# as 1.0 drops it, must fail the case
check-power-on-test:
	@mkdir -p $(VERIF)
	$(call must_fail,check_power_on_test,PNR_CMD="$(PNR_CMD)" SIM_CMD="$(SIM_CMD)" tests/power_on/run_power_on.sh --bad)

# SLVT share of the instances of both levels, and of the strip with each slice
# that the top places
check-slvt:
	python3 tests/layout/check_slvt.py --strip $(call newest_def,slice) $(call newest_def,top)

check-slvt-test:
	@mkdir -p $(VERIF)/layout
	sed 's/_ASAP7_75t_R /_ASAP7_75t_SL /' $(call newest_def,slice) > $(VERIF)/layout/slvt_bad.def
	$(call must_fail,check_slvt_test,python3 tests/layout/check_slvt.py $(VERIF)/layout/slvt_bad.def)

# Utilization of the slice
check-util:
	python3 tests/layout/check_util.py $(call newest_def,slice) $(UTIL_LEFS)

check-util-test:
	@mkdir -p $(VERIF)/layout
	awk '/^ROW /{ rows++ } !/^ROW / || rows <= 300' $(call newest_def,slice) > $(VERIF)/layout/util_bad.def
	$(call must_fail,check_util_test,python3 tests/layout/check_util.py $(VERIF)/layout/util_bad.def $(UTIL_LEFS))

# Channel widths of the strip
check-channels:
	python3 tests/layout/check_channels.py $(call newest_def,top) $(CHECK_SLICE_LEF)

check-channels-test:
	@mkdir -p $(VERIF)/layout
	awk '/^DIEAREA/{ $$8 = $$8 + 2000 } { print }' $(call newest_def,top) > $(VERIF)/layout/channels_bad.def
	$(call must_fail,check_channels_test,python3 tests/layout/check_channels.py $(VERIF)/layout/channels_bad.def \
	  $(CHECK_SLICE_LEF))

# Fill of the top region between the inner slices: at most the top of the
# slices' utilization band, and where the region is sized from its content,
# TOP_REGION_WIDTH, at least 45% of it
REGION_LEFS := $(addprefix $(ASAP7_LEF)/,asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
                 asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_256x32.lef fakeram_256x128.lef) $(CHECK_SLICE_LEF)
CHECK_REGION = python3 tests/layout/check_region.py --at-most 55 \
  $(if $(TOP_REGION_WIDTH),--at-least 45 --region-width $(TOP_REGION_WIDTH))

check-region:
	$(CHECK_REGION) $(call newest_def,top) $(REGION_LEFS)

# Its test: the inner east slice moved 100 um west into the region must fail
check-region-test:
	@mkdir -p $(VERIF)/layout
	def=$(call newest_def,top); east=u_slice$$(($$(grep -c '^ *- u_slice[0-9]* xsp_slice ' $$def) / 2)); \
	awk -v name=$$east '/^UNITS DISTANCE MICRONS/ { units = $$4 } $$2 == name && $$3 == "xsp_slice" { $$7 -= 100 * units } \
	  { print }' $$def > $(VERIF)/layout/region_bad.def
	$(call must_fail,check_region_test,$(CHECK_REGION) $(VERIF)/layout/region_bad.def $(REGION_LEFS))

# Every shape of both levels inside its die, on the newest database
newest_odb = $$(if [ -f $(final_dir)/6_final.odb ] && { [ $(final_dir) != $(level_dir) ] || [ $(final_dir)/6_final.odb -nt $(level_dir)/3_place.odb ]; }; \
  then echo $(final_dir)/6_final.odb; else echo $(level_dir)/3_place.odb; fi)

check-die:
	ODB_FILE=$(call newest_odb,slice) $(PNR_CMD) flow/check_die.tcl
	ODB_FILE=$(call newest_odb,top) $(PNR_CMD) flow/check_die.tcl

check-die-test:
	@mkdir -p $(VERIF)
	$(call must_fail,check_die_test,env CHECK_DIE_SHRINK=0.005 ODB_FILE=$(call newest_odb,top) $(PNR_CMD) flow/check_die.tcl)

# Slice output clamps of the final top: each output alone on the A pin of its
# own AND2 clamp, whose B pin is its own slice's enable
ISO = $(VERIF)/iso
CHECK_CLAMPS_PY = python3 flow/handoff/check_clamps.py

check-clamps:
	$(CHECK_CLAMPS_PY) $(TOP_FINAL_DIR)/6_final.v $(CHECK_SLICE_LEF) \
	  $(if $(TOP_ENABLE_DRIVER),--enable-driver '$(TOP_ENABLE_DRIVER)')

# Its test: the bad copy, with a buffer before one clamp and another clamp
# merged into an AO21, must fail it on lines that name both, and a copy whose
# band 1 enable takes test_mode in both polarities with pwr_ack at 0 must fail
# on that band. After the ECO, the start top, whose enables come from the old
# gates, must fail the driver rule.
check-clamps-test:
	@mkdir -p $(ISO)
	python3 tests/iso/make_bad_netlist.py $(TOP_FINAL_DIR)/6_final.v $(CHECK_SLICE_LEF) $(ISO)/$(CHECK_DESIGN)_bad.v
	$(call must_fail,check_clamps_test,$(CHECK_CLAMPS_PY) $(ISO)/$(CHECK_DESIGN)_bad.v $(CHECK_SLICE_LEF) > $(ISO)/clamps_bad.log \
	  || ! grep '^FAIL .*bad_buffer' $(ISO)/clamps_bad.log || ! grep '^FAIL .*bad_merged' $(ISO)/clamps_bad.log)
	python3 tests/iso/make_bad_enable.py $(TOP_FINAL_DIR)/6_final.v $(ISO)/$(CHECK_DESIGN)_bad_enable.v
	$(call must_fail,check_clamps_enable_test,$(CHECK_CLAMPS_PY) $(ISO)/$(CHECK_DESIGN)_bad_enable.v $(CHECK_SLICE_LEF) \
	  $(if $(TOP_ENABLE_DRIVER),--enable-driver '$(TOP_ENABLE_DRIVER)') > $(ISO)/clamps_bad_enable.log \
	  || ! grep '^FAIL u_slice1: test_mode reaches the enable in both polarities' $(ISO)/clamps_bad_enable.log)
	$(if $(TOP_ENABLE_DRIVER),$(call must_fail,check_clamps_driver_test,$(CHECK_CLAMPS_PY) $(TOP_ECO_RECORD)/6_final.v \
	  $(CHECK_SLICE_LEF) --enable-driver '$(TOP_ENABLE_DRIVER)' > $(ISO)/clamps_driver.log \
	  || ! grep '^FAIL u_slice0: enable net .* not by a gate spare_band0_' $(ISO)/clamps_driver.log))

# Unknowns at the top's cell inputs while the slices are off, on the newest
# netlists: only a clamp's data pin may be unknown with the slice outputs
# unknown and known with them at 0
check-xprop:
	SIM_CMD="$(SIM_CMD)" PNR_CMD="$(PNR_CMD)" tests/iso/run_iso.sh xprop

check-xprop-test:
	@mkdir -p $(ISO)
	$(call must_fail,check_xprop_test,SIM_CMD="$(SIM_CMD)" PNR_CMD="$(PNR_CMD)" tests/iso/run_iso.sh xprop --bad > $(ISO)/xprop_bad.log \
	  || ! grep '^FAIL bad_buffer ' $(ISO)/xprop_bad/compare.log || ! grep '^FAIL bad_merged ' $(ISO)/xprop_bad/compare.log)

# Loss of pwr_ack in mid-dump on the newest netlists, with the slice outputs
# unknown from the loss: the dump aborts, no register or control flop stays
# unknown, and the next sweep matches the model
check-dump-loss:
	SIM_CMD="$(SIM_CMD)" PNR_CMD="$(PNR_CMD)" tests/iso/run_iso.sh dump-loss

# Its test: the flops checked from the loss on, before isolation can act, must
# fail on the port registers that take the unclamped slice outputs
check-dump-loss-test:
	@mkdir -p $(ISO)
	$(call must_fail,check_dump_loss_test,SIM_CMD="$(SIM_CMD)" PNR_CMD="$(PNR_CMD)" tests/iso/run_iso.sh dump-loss --from-loss \
	  > $(ISO)/dump_loss_early.log || ! grep '^FAIL .u_port[0-9]*\.' $(ISO)/dump_loss_early/flops.log)

# Losses of pwr_ack against the frame timer on the newest netlists, with the
# slice outputs unknown from the fall: in the sixth frame of a sweep and around
# the fall of a slice's busy, with the first synchronizer stage taking the fall
# in one run and missing it in the other. The frame timer must be clear and
# known from the edge at which the loss acts, and FRAME_CYCLES must read 0
# after the loss and after the next power-up.
check-frame-loss:
	SIM_CMD="$(SIM_CMD)" PNR_CMD="$(PNR_CMD)" tests/iso/run_iso.sh frame-loss

# Its test: release 1.3's top, in which a loss leaves the frame timer as it
# was, must fail on the frame timer's checks. A derivative, which has no
# release 1.3, takes its top synthesized with release 1.3's frame timer. The
# full size reads release 1.3 as built, which this never rebuilds.
ifeq ($(CHECK_DESIGN),xsp_top)
TIMER_13_TOP := $(R13_TOP)/6_final.v
TIMER_13_BUILT :=
else
TIMER_13 := $(VERIF)/iso/timer_13
TIMER_13_TOP := $(TIMER_13)/$(CHECK_DESIGN).v

# Copy the top's sources, clear the frame timer on reset and start alone, as
# release 1.3 does, and synthesize them as the top's own rule does
$(TIMER_13_TOP): SYNTH_THREADS := 4
$(TIMER_13_TOP): $(TOP_RTL) $(SYNTH_TCL) $(SLICE_VIEWS)/xsp_slice_ss.lib
	@echo "== $(CHECK_DESIGN) with release 1.3's frame timer"
	rm -rf $(TIMER_13)
	for file in $(TOP_RTL); do mkdir -p $(TIMER_13)/$$(dirname $$file); cp $$file $(TIMER_13)/$$file; done
	sed -i 's/if (rst | start | loss) begin/if (rst | start) begin/' $(TIMER_13)/rtl/top/xsp_frame_timer.sv
	@if grep -q 'rst | start | loss' $(TIMER_13)/rtl/top/xsp_frame_timer.sv \
	    || ! grep -q 'if (rst | start) begin' $(TIMER_13)/rtl/top/xsp_frame_timer.sv; then \
	  echo "FAIL the frame timer's loss clear was not taken out"; exit 1; \
	fi
	env -u CORE_PERIOD_PS $(SYNTH_ENV) SYNTH_SOURCES="$(addprefix $(TIMER_13)/,$(TOP_RTL))" SYNTH_SDC=$(TOP_SDC) \
	  SYNTH_VT="$(TOP_SYNTH_VT)" SYNTH_LIBS=$(SLICE_VIEWS)/xsp_slice_ss.lib SYNTH_BLACKBOX=xsp_slice \
	  SYNTH_OUT=$@.tmp SYNTH_REPORTS=$(TIMER_13)/reports SYNTH_STAGES=$(TIMER_13)/stages \
	  $(TOP_SYNTH_MODULE) $(SYNTH_CMD) xsp_top > $(TIMER_13)/synth.log 2>&1 || { tail -20 $(TIMER_13)/synth.log; exit 1; }
	mv $@.tmp $@

TIMER_13_BUILT := $(TIMER_13_TOP)
endif

check-frame-loss-test: $(TIMER_13_BUILT)
	@mkdir -p $(ISO)
	$(call must_fail,check_frame_loss_test,SIM_CMD="$(SIM_CMD)" PNR_CMD="$(PNR_CMD)" tests/iso/run_iso.sh frame-loss \
	  --top $(TIMER_13_TOP) > $(ISO)/frame_loss_release.log || ! grep -q 'ERROR frame timer: ' $(ISO)/frame_loss_top/frame_loss.log)

# Clamps in test_mode on the newest netlists: with pwr_ack high they pass the
# slice outputs in shift and follow the copies in capture, and with pwr_ack low
# and the slice outputs unknown every clamp output is 0 at every clk_core edge,
# through shift, capture and the edges of test_mode and scan_en, with the
# copies shifted to 0 and to 1
check-test-clamps:
	SIM_CMD="$(SIM_CMD)" PNR_CMD="$(PNR_CMD)" tests/iso/run_iso.sh test-clamps

# Its test: release 1.3's top, whose clamps follow a copy at 0 with pwr_ack
# low, must fail on clamp outputs in that state. A derivative takes its final
# top with band 1's enable rebuilt as release 1.3 had it.
check-test-clamps-test:
	@mkdir -p $(ISO)
ifeq ($(CHECK_DESIGN),xsp_top)
	$(call must_fail,check_test_clamps_test,SIM_CMD="$(SIM_CMD)" PNR_CMD="$(PNR_CMD)" tests/iso/run_iso.sh test-clamps \
	  --top $(R13_TOP)/6_final.v > $(ISO)/test_clamps_release.log \
	  || ! grep -q 'ERROR slice [0-3]: .* clamp outputs wrong.*pwr_ack 0' $(ISO)/test_clamps_top/test_clamps.log)
else
	python3 tests/iso/make_bad_enable.py --release-1.3 $(TOP_FINAL_DIR)/6_final.v $(ISO)/$(CHECK_DESIGN)_enable_13.v
	$(call must_fail,check_test_clamps_test,SIM_CMD="$(SIM_CMD)" PNR_CMD="$(PNR_CMD)" tests/iso/run_iso.sh test-clamps \
	  --top $(ISO)/$(CHECK_DESIGN)_enable_13.v > $(ISO)/test_clamps_release.log \
	  || ! grep -q 'ERROR slice 1: .* clamp outputs wrong.*pwr_ack 0' $(ISO)/test_clamps_top/test_clamps.log)
endif

# The testbench's checks against mutants of the isolation copies, their
# enables and the test term, and of the frame timer's clear by a loss, on the
# RTL
check-iso-mutants:
	tests/top/iso_mutants.sh

# Spare clusters of both levels against their records: the mix, the places,
# tied inputs and open outputs, each spare flop on a chain and on its clock, and
# the distance from every placed cell to a cluster (40 um in a slice, 60 um in the top)
CHECK_SPARES = python3 tests/spares/check_spares.py
SPARE_LEFS := $(UTIL_LEFS) $(ASAP7_LEF)/fakeram_256x128.lef
SPARES = $(VERIF)/spares

# The ECO of release 1.4 keeps the 1.3 top's record and lists the spares it
# used. Before the ECO is built, as in CI, the placed top is checked against
# its own record.
TOP_ECO_RECORD := $(patsubst $(ROOT)/%,%,$(R13_TOP))
TOP_SPARES_USED := $(if $(filter $(TOP_BUILD),$(TOP_FINAL)),,$(TOP_FINAL_DIR)/reports/eco_spares.txt)

check-spares:
	$(CHECK_SPARES) $(call newest_def,slice) $(CHECK_SLICE) flow/spares/mix.txt $(SPARE_LEFS) --radius 40
	@def=$(call newest_def,top); \
	if [ -n "$(TOP_SPARES_USED)" ] && [ "$$def" = "$(TOP_FINAL_DIR)/6_final.def" ]; then \
	  set -x; $(CHECK_SPARES) $$def $(TOP_ECO_RECORD) flow/spares/mix.txt $(SPARE_LEFS) $(CHECK_SLICE_LEF) \
	    --radius 60 --used $(TOP_SPARES_USED); \
	else \
	  set -x; $(CHECK_SPARES) $$def $(CHECK_TOP) flow/spares/mix.txt $(SPARE_LEFS) $(CHECK_SLICE_LEF) --radius 60; \
	fi

# Its test: three bad copies of a layout, one spare removed, one spare input
# taken off its tie net and one spare moved, must each fail on a line that
# names that spare. The full size takes the slice's layout and a derivative,
# whose slice is the full size's, its own top's. After an ECO, the start layout
# read with the ECO's list of used spares must fail too, since those spares
# drive nothing there.
ifeq ($(CHECK_DESIGN),xsp_top)
SPARE_TEST = $(call newest_def,slice) $(CHECK_SLICE)
SPARE_TEST_CHECK = $(CHECK_SLICE) flow/spares/mix.txt $(SPARE_LEFS) --radius 40
else
SPARE_TEST = $(call newest_def,top) $(CHECK_TOP)
SPARE_TEST_CHECK = $(CHECK_TOP) flow/spares/mix.txt $(SPARE_LEFS) $(CHECK_SLICE_LEF) --radius 60
endif

# $(call spare_must_fail,KIND)
spare_must_fail = $(call must_fail,check_spares_$(1),$(CHECK_SPARES) $(SPARES)/spare_$(1).def $(SPARE_TEST_CHECK) \
  > $(SPARES)/$(1).log || ! grep '^FAIL' $(SPARES)/$(1).log | grep -w $$(cat $(SPARES)/spare_$(1).name))

check-spares-test:
	@mkdir -p $(SPARES)
	python3 tests/spares/make_bad_def.py $(SPARE_TEST) $(SPARES)
	$(call spare_must_fail,removed)
	$(call spare_must_fail,open)
	$(call spare_must_fail,moved)
	@if [ -n "$(TOP_SPARES_USED)" ] && [ -f $(TOP_SPARES_USED) ]; then \
	  $(MAKE) --no-print-directory check-spares-unused-test; \
	else \
	  echo "check_spares_unused: not run, there is no ECO layout of the top"; \
	fi

check-spares-unused-test:
	$(call must_fail,check_spares_unused,$(CHECK_SPARES) $(TOP_ECO_RECORD)/6_final.def $(TOP_ECO_RECORD) \
	  flow/spares/mix.txt $(SPARE_LEFS) $(CHECK_SLICE_LEF) --radius 60 --used $(TOP_SPARES_USED) > $(SPARES)/unused.log \
	  || ! grep '^FAIL .* used: .* drives nothing' $(SPARES)/unused.log)

# Reset pins of the top in functional mode: each may reach both stages of its
# own synchronizers only, through the first stage the second stage's D pin,
# and through the second stage the D pin of the edge flop and, past the hold
# select, of one flop on the synchronizer's clock. Everything behind each
# synchronizer's output must be on its own clock. Both run on the final
# netlist, or with RESET_EDGES_STAGE=synth on the synthesized one.
RESETS = $(VERIF)/resets
CHECK_RESET_EDGES = python3 tests/resets/check_reset_edges.py
RESET_EDGES_NETLIST = $(if $(filter synth,$(RESET_EDGES_STAGE)),$(CHECK_TOP)/1_synth.v,$(TOP_FINAL_DIR)/6_final.v)

check-reset-edges:
	$(CHECK_RESET_EDGES) $(RESET_EDGES_NETLIST) $(CHECK_SLICE_LEF) --top $(CHECK_DESIGN)

# Its tests: a copy in which the reset pin reaches the output of
# u_rst_core_sync past its edge flop must fail on the state behind that
# output, a copy with one flop behind u_rst_core_reg_sync moved onto clk_core
# must fail on that flop, and a copy with a second clk_core flop on the hold
# output of u_rst_core_sync must fail on the hold output, naming both flops
check-reset-edges-test:
	@mkdir -p $(RESETS)
	python3 tests/resets/make_bad_resets.py $(RESET_EDGES_NETLIST) $(CHECK_SLICE_LEF) \
	  $(RESETS)/$(CHECK_DESIGN)_async.v $(RESETS)/$(CHECK_DESIGN)_clock.v $(RESETS)/$(CHECK_DESIGN)_hold.v \
	  --top $(CHECK_DESIGN)
	$(call must_fail,check_reset_edges_async,$(CHECK_RESET_EDGES) $(RESETS)/$(CHECK_DESIGN)_async.v $(CHECK_SLICE_LEF) \
	  --top $(CHECK_DESIGN) > $(RESETS)/async.log \
	  || ! grep '^FAIL rst_core_n: reaches [a-z ]* pin .* the asynchronous arc of .u_rst_core_sync\.[^ ]*. path .* .u_rst_core_sync\.u_bypass_select B2>Y ' $(RESETS)/async.log)
	$(call must_fail,check_reset_edges_clock,$(CHECK_RESET_EDGES) $(RESETS)/$(CHECK_DESIGN)_clock.v $(CHECK_SLICE_LEF) \
	  --top $(CHECK_DESIGN) > $(RESETS)/clock.log \
	  || ! grep '^FAIL u_rst_core_reg_sync: end .* is on clk_core. not clk_reg' $(RESETS)/clock.log)
	$(call must_fail,check_reset_edges_hold,$(CHECK_RESET_EDGES) $(RESETS)/$(CHECK_DESIGN)_hold.v $(CHECK_SLICE_LEF) \
	  --top $(CHECK_DESIGN) > $(RESETS)/hold.log \
	  || ! grep '^FAIL rst_core_n: hold output of u_rst_core_sync reaches 2 flops. [^:]*: [^ ]* D .[^ ]*. on clk_core. [^ ]* D .[^ ]*. on clk_core$$' $(RESETS)/hold.log \
	  || ! grep '^FAIL rst_core_n: hold output of u_rst_core_sync reaches 2 flops. .*u_power\.request_q' $(RESETS)/hold.log)

# The survivors of the sign-off command's mutant draws, each killed by a test
# or proved invisible at the pins of its level. They run on their own, since
# their proofs take up to an hour, and are not part of signoff-own.
.PHONY: check-mutants check-duo-mutants
check-mutants:
	tests/mutants/run_mutants.sh

check-duo-mutants:
	tests/mutants/run_duo_mutants.sh

# All of them, each run whatever the others gave
signoff-own:
	@passed=0; failed=0; \
	for check in $(OWN_CHECKS) $(OWN_TESTS); do \
	  echo "== $$check"; \
	  if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "$$check FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
