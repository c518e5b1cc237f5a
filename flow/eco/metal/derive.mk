# Release 1.4: the metal-only patch of the routed release 1.3 top

# The patch is derived from the rebuilt release 1.3 unless METAL_FROM names
# another copy of that routed top, and everything it makes goes to METAL.
# The checker refuses paths through links, so METAL must be a real path.
METAL_FROM ?= $(R13_TOP)
METAL ?= $(BUILD_REAL)/xsp_top_metal
METAL_LOGS = $(METAL)/logs
METAL_PATCH = $(METAL)/patch.tcl
METAL_NETLIST = $(METAL)/xsp_top_patched.v
METAL_SLICE_VIEWS = $(METAL_FROM)/../xsp_slice/views
METAL_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_R_1x_220121a.lef \
  asap7sc7p5t_28_L_1x_220121a.lef fakeram7_256x32.lef fakeram_256x128.lef) $(METAL_SLICE_VIEWS)/xsp_slice.lef

# Libraries of one corner, with the views of the slice that the routed top was built on
# $(call metal_libs,CORNER,corner)
metal_libs = $(call kit_libs,$(1),$(TOP_VT)) $(addprefix $(NLDM)/,fakeram7_256x32.lib fakeram_256x128.lib) \
  $(METAL_SLICE_VIEWS)/xsp_slice_$(2).lib
METAL_DERIVE = python3 flow/eco/metal/derive.py
METAL_APPLY = python3 flow/eco/metal/apply_netlist.py

.PHONY: metal metal-patch metal-netlist metal-proof metal-control metal-control-rtl metal-timing metal-test

# The proofs run on eight threads, the timing sessions on the top's four
metal-proof metal-control metal-control-rtl: EQUIV_THREADS := 8
metal-timing: PNR_THREADS = $(TOP_THREADS)
metal: metal-patch metal-netlist metal-proof metal-control metal-timing metal-test
metal-patch: $(METAL_PATCH)
metal-netlist: $(METAL_NETLIST)

# Derive the patch from the routed netlist, its DEF and its spare record
$(METAL_PATCH): $(METAL_FROM)/6_final.v flow/eco/metal/derive.py flow/eco/netlist.py
	@echo "== release 1.4: patch of $(METAL_FROM)"
	@mkdir -p $(METAL_LOGS)
	$(METAL_DERIVE) $(METAL_FROM) --lef $(METAL_LEFS) --lib $(call metal_libs,SS,ss) --out $@.new \
	  > $(METAL)/patch.txt 2>&1 || { cat $(METAL)/patch.txt; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@sed -n '/^Spares used/,$$p' $(METAL)/patch.txt

# Apply it to a copy of the routed netlist
$(METAL_NETLIST): $(METAL_PATCH) flow/eco/metal/apply_netlist.py
	$(METAL_APPLY) $< $(METAL_FROM)/6_final.v $@ --lef $(METAL_LEFS)

# Equivalence with the RTL of the working tree, with scan held off and test_mode
# and pwr_ack free. The patched netlist must pass, and the routed one, the
# control, must not, so that the proof is seen to tell the two apart.
METAL_EQUIV_LIBS = $(addprefix lib/,$(patsubst %.gz,%,$(notdir $(call metal_libs,SS,ss))))

# $(call metal_equiv,NAME,NETLIST,SECONDS)
define metal_equiv
	rm -rf $(METAL)/$(1)
	mkdir -p $(METAL)/$(1)/lib $(METAL)/inputs
	@for lib in $(call metal_libs,SS,ss); do zcat -f $$lib > $(METAL)/$(1)/lib/$$(basename $$lib .gz); done
	$(SYNTH_REF_CMD) --top xsp_top $(addprefix --lib $(METAL)/$(1)/,$(METAL_EQUIV_LIBS)) \
	  --remove-port scan_out --findings $(METAL)/inputs/findings_$(1).txt \
	  -o $(METAL)/inputs/xsp_top_$(1).v $(TOP_RTL) > $(METAL_LOGS)/$(1)_ref.log 2>&1 \
	  || { tail -20 $(METAL_LOGS)/$(1)_ref.log; exit 1; }
	EQUIV_THREADS=$(EQUIV_THREADS) tclsh $(TOOLS_DIR)/equiv_top.tcl $(METAL)/$(1) xsp_top $(2) \
	  $(METAL)/inputs/xsp_top_$(1).v "" "$(METAL_EQUIV_LIBS)" "clk_core clk_reg" scan_en=0 scan_out \
	  "rst_core_n=0 rst_reg_n=0" $(3) > $(METAL_LOGS)/$(1)_job.log
endef

metal-proof: $(METAL_NETLIST)
	@echo "== release 1.4: patched netlist against the RTL"
	$(call metal_equiv,proof,$(METAL_NETLIST))
	cd $(METAL)/proof && $(TIMED) $(EQUIV_CMD) job.yaml > $(METAL_LOGS)/proof.log 2>&1 \
	  || { grep -v 'at work' $(METAL_LOGS)/proof.log | tail -20; echo "FAIL the patched netlist is not proved equal to the RTL"; exit 1; }
	@grep -h 'Verdict\|^Elapsed' $(METAL_LOGS)/proof.log | tee $(METAL)/proof.txt
	@echo "PASS the patched netlist equals the RTL"

# Controls, which must each fail. The routed netlist against the RTL needs a
# loss after a whole power-up to show the difference, deeper than the search
# reaches, so it ends without an answer and counts as not proved, never as the
# expected failure. The routed netlist against the patched one is compared
# register by register from matching states, where the checker must find a
# difference at exactly the inputs that derive.py says the patch changes.
METAL_CONTROL_SECONDS := 600
metal-control-rtl: $(METAL_FROM)/6_final.v $(METAL_PATCH)
	@echo "== release 1.4: routed release 1.3 netlist against the RTL, expected to differ"
	$(call metal_equiv,control_rtl,$(METAL_FROM)/6_final.v,$(METAL_CONTROL_SECONDS))
	@cd $(METAL)/control_rtl && $(TIMED) $(EQUIV_CMD) job.yaml > $(METAL_LOGS)/control_rtl.log 2>&1; \
	status=$$?; grep -h 'Verdict\|^Elapsed' $(METAL_LOGS)/control_rtl.log | cut -c1-300 > $(METAL)/control_rtl.txt; \
	cat $(METAL)/control_rtl.txt; verdict=$$(tclsh $(TOOLS_DIR)/equiv_status.tcl $$status); \
	if [ $$status -eq 1 ]; then echo "PASS the control is $$verdict, as expected"; \
	else echo "FAIL the control is $$verdict, where a difference was expected"; exit 1; fi

metal-control: $(METAL_FROM)/6_final.v $(METAL_NETLIST) metal-proof
	@echo "== release 1.4: routed release 1.3 netlist against the patched one, expected to differ"
	rm -rf $(METAL)/control
	EQUIV_THREADS=$(EQUIV_THREADS) tclsh $(TOOLS_DIR)/equiv_pair.tcl $(METAL)/control xsp_top $(METAL_NETLIST) \
	  $(METAL_FROM)/6_final.v $(METAL)/inputs/xsp_top_proof.v.boxes "$(METAL_EQUIV_LIBS)" "clk_core clk_reg" \
	  scan_en=0 scan_out $(METAL_CONTROL_SECONDS) > $(METAL_LOGS)/control_job.log
	cp -r $(METAL)/proof/lib $(METAL)/control/
	@cd $(METAL)/control && $(TIMED) $(EQUIV_CMD) job.yaml > $(METAL_LOGS)/control.log 2>&1; \
	status=$$?; grep -h 'Verdict\|^Elapsed' $(METAL_LOGS)/control.log | cut -c1-300 > $(METAL)/control.txt; \
	cat $(METAL)/control.txt; [ $$status -eq 1 ] || { echo "FAIL the control is $$(tclsh $(TOOLS_DIR)/equiv_status.tcl $$status), where a difference was expected"; exit 1; }
	@python3 $(TOOLS_DIR)/equiv_points.py $(METAL)/control/report.json > $(METAL)/control_points.txt \
	  || { echo "FAIL no list of the control's failing points"; exit 1; }
	@found=$$(wc -l < $(METAL)/control_points.txt); \
	expected=$$(sed -n 's/^Patch: \([0-9]*\) register and macro inputs change.*/\1/p' $(METAL)/patch.txt); \
	sed 's/\[[0-9]*\]//g' $(METAL)/control_points.txt | sort | uniq -c; \
	if [ -n "$$expected" ] && [ "$$found" -eq "$$expected" ]; then \
	  echo "PASS the control differs at $$found points, the $$expected inputs that the patch changes"; \
	else \
	  echo "FAIL the control differs at $$found points, where the patch changes $${expected:-an unknown number of} inputs"; exit 1; \
	fi

# Worst slack through the patched points, routed and with the patch made in
# memory, at each corner in each mode
METAL_TIMING = $(METAL)/timing.txt
METAL_MODES := func slices_off scan_shift

# $(call metal_corner,CORNER,corner)
define metal_corner
	for mode in $(METAL_MODES); do \
	  LIBS="$(call metal_libs,$(1),$(2))" ODB_FILE=$(METAL_FROM)/6_final.odb SPEF_FILE=$(METAL_FROM)/6_final.spef \
	    CORNER=$(1) MODE=$$mode MODE_SDC=flow/constraints/xsp_top/$$mode.sdc ECO_PATCH=$(METAL_PATCH) \
	    REPORT_SLEW=$$([ $$mode = $(firstword $(METAL_MODES)) ] && echo 1 || echo 0) \
	    PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 WORK_DIR=$(METAL)/timing_$(1)_$$mode TIMING_ROWS=$(METAL)/timing_rows.txt \
	    $(PNR_CMD) flow/eco/metal/patch_timing.tcl > $(METAL_LOGS)/timing_$(1)_$$mode.log 2>&1 \
	    || { tail -20 $(METAL_LOGS)/timing_$(1)_$$mode.log; exit 1; }; \
	  grep -h '^$(1) ' $(METAL_LOGS)/timing_$(1)_$$mode.log; \
	done
endef

metal-timing: $(METAL_PATCH) flow/eco/metal/patch_timing.tcl
	@echo "== release 1.4: timing through the patch"
	@rm -f $(METAL)/timing_rows.txt
	@$(call metal_corner,SS,ss)
	@$(call metal_corner,FF,ff)
	@{ echo "Worst slack in ps through the points of the release 1.4 patch, routed and patched (new wires estimated"; \
	  echo "from the placement, the rest as extracted; none where the mode times no path through the point), and"; \
	  echo "the worst slew on the nets that the spares join, with the case analysis lifted."; \
	  echo; printf '%-3s %-11s %-34s %8s %8s %8s %8s\n' Crn Mode Point Setup Patched Hold Patched; \
	  cat $(METAL)/timing_rows.txt; } > $(METAL_TIMING)
	@cat $(METAL_TIMING)

# Tests of the scripts on bad inputs: the patch derived again from the patched
# netlist, which no longer has the old enables, and a patch that names an
# instance that the netlist lacks
metal-test: $(METAL_NETLIST)
	@rm -rf $(METAL)/test && mkdir -p $(METAL)/test
	@cp $(METAL_FROM)/6_final.def $(METAL_FROM)/spares.csv $(METAL_FROM)/spare_clusters.csv $(METAL)/test/
	@cp $(METAL_NETLIST) $(METAL)/test/6_final.v
	@if $(METAL_DERIVE) $(METAL)/test --lef $(METAL_LEFS) --lib $(call metal_libs,SS,ss) --out $(METAL)/test/patch.tcl \
	    > $(METAL)/test/derive.log 2>&1; then \
	  echo "FAIL derive.py derived a patch from the patched netlist"; exit 1; \
	else \
	  echo "PASS derive.py fails on the patched netlist: $$(grep -m1 '^FAIL' $(METAL)/test/derive.log)"; \
	fi
	@sed 's/{spare_frame_timer_\([0-9]*\)}/{spare_frame_timer_\1_missing}/' $(METAL_PATCH) > $(METAL)/test/bad_patch.tcl
	@if $(METAL_APPLY) $(METAL)/test/bad_patch.tcl $(METAL_FROM)/6_final.v $(METAL)/test/bad.v --lef $(METAL_LEFS) \
	    > $(METAL)/test/apply.log 2>&1; then \
	  echo "FAIL apply_netlist.py applied a patch with a missing instance"; exit 1; \
	else \
	  echo "PASS apply_netlist.py fails on a missing instance: $$(grep -m1 '^FAIL' $(METAL)/test/apply.log)"; \
	fi
