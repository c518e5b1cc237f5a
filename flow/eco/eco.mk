# Releases 1.0 to 1.3, rebuilt from their commits

# The releases build under RELEASE_BUILD, which a faster grade's tree points at
# the 1.0 GHz grade's build folder.
RELEASE_BUILD ?= $(BUILD)

# Release 1.0 is rebuilt from its own commit in a folder of its own, with the
# flow and thread counts of that commit, and must give the released layouts.
RELEASE_1_0 := 466e18a
R10 := $(RELEASE_BUILD)/release-1.0
R10_SRC := $(R10)/src
R10_TOP := $(R10)/build/xsp_top
R10_SLICE := $(R10)/build/xsp_slice
R10_DIGESTS := flow/eco/release-1.0.sha256

.PHONY: release-1.0 release-1.0-check release-1.1 release-1.2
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

# Release 1.1 is a functional ECO of the routed 1.0 top. It is rebuilt by its
# own commit's make eco, in a folder of its own whose release-1.0 is the one
# above, so that 1.0 is built once. The ECO's scripts there must be the ones in
# flow/eco, and both GDS must equal the released ones. The export has no git
# folder, so its make finds release 1.0's commit through this checkout's.
RELEASE_1_1 := 738c24d
R11 := $(RELEASE_BUILD)/release-1.1
R11_SRC := $(R11)/src
R11_DIGESTS := flow/eco/release-1.1.sha256

$(R11)/commit.txt: FORCE
	@mkdir -p $(R11)
	@commit=$$(git -C $(ROOT) rev-parse --verify $(RELEASE_1_1)^{commit}) || { echo "FAIL no commit $(RELEASE_1_1)"; exit 1; }; \
	if [ "$$(cat $@ 2>/dev/null)" != "$$commit" ]; then \
	  echo "== release 1.1: export of $$commit"; \
	  rm -rf $(R11_SRC) $(R11)/build; \
	  mkdir -p $(R11_SRC) $(R11)/build; \
	  git -C $(ROOT) archive $$commit | tar -x -C $(R11_SRC) || exit 1; \
	  ln -s ../build $(R11_SRC)/build; \
	  ln -s $(R10) $(R11)/build/release-1.0; \
	  echo $$commit > $@; \
	fi

release-1.1: $(R11)/commit.txt release-1.0-check
	@for file in flow/eco/*.tcl flow/eco/*.py flow/eco/release-1.0.sha256; do \
	  cmp -s $$file $(R11_SRC)/$$file || { echo "FAIL $$file differs from release 1.1's"; exit 1; }; \
	done
	@echo "== release 1.1: slice and the ECO of the 1.0 top"
	GIT_DIR=$(ROOT)/.git $(MAKE) --no-print-directory -C $(R11_SRC) eco > $(R11)/make.log 2>&1 || { tail -30 $(R11)/make.log; exit 1; }
	@grep -h '^== \|^PASS' $(R11)/make.log || echo "release 1.1 is up to date"
	@cd $(R11)/build && python3 $(ROOT)/flow/eco/gds_digest.py xsp_slice/6_final.gds xsp_top_eco/6_final.gds > $(R11)/digests.txt
	@if diff $(ROOT)/$(R11_DIGESTS) $(R11)/digests.txt; then \
	  echo "PASS release 1.1 rebuilt: both GDS equal the released ones"; \
	else \
	  echo "FAIL the rebuilt release 1.1 differs from the released GDS"; exit 1; \
	fi

# Release 1.2 is rebuilt by its own commit's flow in a folder of its own, and
# both GDS must equal the released ones. Its slice is release 1.0's.
RELEASE_1_2 := 9a4a7d8
R12 := $(RELEASE_BUILD)/release-1.2
R12_SRC := $(R12)/src
R12_DIGESTS := flow/eco/release-1.2.sha256

$(R12)/commit.txt: FORCE
	@mkdir -p $(R12)
	@commit=$$(git -C $(ROOT) rev-parse --verify $(RELEASE_1_2)^{commit}) || { echo "FAIL no commit $(RELEASE_1_2)"; exit 1; }; \
	if [ "$$(cat $@ 2>/dev/null)" != "$$commit" ]; then \
	  echo "== release 1.2: export of $$commit"; \
	  rm -rf $(R12_SRC) $(R12)/build; \
	  mkdir -p $(R12_SRC) $(R12)/build; \
	  git -C $(ROOT) archive $$commit | tar -x -C $(R12_SRC) || exit 1; \
	  ln -s ../build $(R12_SRC)/build; \
	  echo $$commit > $@; \
	fi

release-1.2: $(R12)/commit.txt
	@echo "== release 1.2: slice and top"
	$(MAKE) --no-print-directory -C $(R12_SRC) slice top-final > $(R12)/make.log 2>&1 || { tail -30 $(R12)/make.log; exit 1; }
	@grep -h '^== ' $(R12)/make.log || echo "release 1.2 is up to date"
	@cd $(R12)/build && python3 $(ROOT)/flow/eco/gds_digest.py xsp_slice/6_final.gds xsp_top/6_final.gds > $(R12)/digests.txt
	@if diff $(ROOT)/$(R12_DIGESTS) $(R12)/digests.txt; then \
	  echo "PASS release 1.2 rebuilt: both GDS equal the released ones"; \
	else \
	  echo "FAIL the rebuilt release 1.2 differs from the released GDS"; exit 1; \
	fi

# Release 1.3 is rebuilt by its own commit's flow in a folder of its own, and
# both GDS must equal the released ones. The ECO of release 1.4 starts from its
# routed top.
RELEASE_1_3 := 491770e
R13 := $(RELEASE_BUILD)/release-1.3
R13_SRC := $(R13)/src
R13_TOP := $(R13)/build/xsp_top
R13_DIGESTS := flow/eco/release-1.3.sha256

$(R13)/commit.txt: FORCE
	@mkdir -p $(R13)
	@commit=$$(git -C $(ROOT) rev-parse --verify $(RELEASE_1_3)^{commit}) || { echo "FAIL no commit $(RELEASE_1_3)"; exit 1; }; \
	if [ "$$(cat $@ 2>/dev/null)" != "$$commit" ]; then \
	  echo "== release 1.3: export of $$commit"; \
	  rm -rf $(R13_SRC) $(R13)/build; \
	  mkdir -p $(R13_SRC) $(R13)/build; \
	  git -C $(ROOT) archive $$commit | tar -x -C $(R13_SRC) || exit 1; \
	  ln -s ../build $(R13_SRC)/build; \
	  echo $$commit > $@; \
	fi

$(R13_TOP)/6_final.gds: $(R13)/commit.txt FORCE
	@echo "== release 1.3: slice and top"
	$(MAKE) --no-print-directory -C $(R13_SRC) slice top-final > $(R13)/make.log 2>&1 || { tail -30 $(R13)/make.log; exit 1; }
	@grep -h '^== ' $(R13)/make.log || echo "release 1.3 is up to date"
$(R13_TOP)/6_final.odb $(R13_TOP)/6_final.def $(R13_TOP)/6_final.v $(R13_TOP)/6_final.spef: $(R13_TOP)/6_final.gds

.PHONY: release-1.3
release-1.3: $(R13_TOP)/6_final.gds
	@cd $(R13)/build && python3 $(ROOT)/flow/eco/gds_digest.py xsp_slice/6_final.gds xsp_top/6_final.gds > $(R13)/digests.txt
	@if diff $(ROOT)/$(R13_DIGESTS) $(R13)/digests.txt; then \
	  echo "PASS release 1.3 rebuilt: both GDS equal the released ones"; \
	else \
	  echo "FAIL the rebuilt release 1.3 differs from the released GDS"; exit 1; \
	fi

# Release 1.4 is rebuilt by its own commit's make, in a folder of its own whose
# release-1.3 is the one above, so that 1.3 is built once, and both GDS must
# equal the released ones. It is the 1.0 GHz grade of release 1.5.
RELEASE_1_4 := e41b5df
R14 := $(RELEASE_BUILD)/release-1.4
R14_SRC := $(R14)/src
R14_DIGESTS := flow/eco/release-1.4.sha256

$(R14)/commit.txt: FORCE
	@mkdir -p $(R14)
	@commit=$$(git -C $(ROOT) rev-parse --verify $(RELEASE_1_4)^{commit}) || { echo "FAIL no commit $(RELEASE_1_4)"; exit 1; }; \
	if [ "$$(cat $@ 2>/dev/null)" != "$$commit" ]; then \
	  echo "== release 1.4: export of $$commit"; \
	  rm -rf $(R14_SRC) $(R14)/build; \
	  mkdir -p $(R14_SRC) $(R14)/build; \
	  git -C $(ROOT) archive $$commit | tar -x -C $(R14_SRC) || exit 1; \
	  ln -s ../build $(R14_SRC)/build; \
	  ln -s $(R13) $(R14)/build/release-1.3; \
	  echo $$commit > $@; \
	fi

.PHONY: release-1.4
release-1.4: $(R14)/commit.txt $(R13_TOP)/6_final.gds
	@echo "== release 1.4: slice and the metal ECO of the 1.3 top"
	GIT_DIR=$(ROOT)/.git $(MAKE) --no-print-directory -C $(R14_SRC) slice eco > $(R14)/make.log 2>&1 \
	  || { tail -30 $(R14)/make.log; exit 1; }
	@grep -h '^== ' $(R14)/make.log || echo "release 1.4 is up to date"
	@cd $(R14)/build && python3 $(ROOT)/flow/eco/gds_digest.py xsp_slice/6_final.gds xsp_top_eco/6_final.gds > $(R14)/digests.txt
	@if diff $(ROOT)/$(R14_DIGESTS) $(R14)/digests.txt; then \
	  echo "PASS release 1.4 rebuilt: both GDS equal the released ones"; \
	else \
	  echo "FAIL the rebuilt release 1.4 differs from the released GDS"; exit 1; \
	fi

# Release 1.5 holds two grades. Its 1.0 GHz grade is release 1.4, rebuilt
# above. Its 1.1 GHz grade is rebuilt by release 1.5's own make in a folder
# of its own, and all four GDS must equal the released ones.
RELEASE_1_5 := 0e7d2e6
R15 := $(RELEASE_BUILD)/release-1.5
R15_SRC := $(R15)/src
R15_DIGESTS := flow/eco/release-1.5.sha256

$(R15)/commit.txt: FORCE
	@mkdir -p $(R15)
	@commit=$$(git -C $(ROOT) rev-parse --verify $(RELEASE_1_5)^{commit}) || { echo "FAIL no commit $(RELEASE_1_5)"; exit 1; }; \
	if [ "$$(cat $@ 2>/dev/null)" != "$$commit" ]; then \
	  echo "== release 1.5: export of $$commit"; \
	  rm -rf $(R15_SRC) $(R15)/build; \
	  mkdir -p $(R15_SRC) $(R15)/build; \
	  git -C $(ROOT) archive $$commit | tar -x -C $(R15_SRC) || exit 1; \
	  ln -s ../build $(R15_SRC)/build; \
	  echo $$commit > $@; \
	fi

.PHONY: release-1.5
release-1.5: $(R15)/commit.txt release-1.4
	@echo "== release 1.5: the 1.1 GHz grade's slice and top"
	GIT_DIR=$(ROOT)/.git $(MAKE) --no-print-directory -C $(R15_SRC) grade-1100-slice-final grade-1100-top-final \
	  > $(R15)/make.log 2>&1 || { tail -30 $(R15)/make.log; exit 1; }
	@grep -h '^== ' $(R15)/make.log || echo "release 1.5 is up to date"
	@{ cd $(R14)/build && python3 $(ROOT)/flow/eco/gds_digest.py xsp_slice/6_final.gds xsp_top_eco/6_final.gds; \
	  cd $(R15)/build/grade-1100/build && python3 $(ROOT)/flow/eco/gds_digest.py xsp_slice/6_final.gds xsp_top/6_final.gds \
	    | sed 's|  |  grade-1100/|'; } > $(R15)/digests.txt
	@if diff $(ROOT)/$(R15_DIGESTS) $(R15)/digests.txt; then \
	  echo "PASS release 1.5 rebuilt: all four GDS equal the released ones"; \
	else \
	  echo "FAIL the rebuilt release 1.5 differs from the released GDS"; exit 1; \
	fi
