# Not included in the build or CI, since rtl/ and tb/ now hold release 1.3's sources and bench.
# These targets run at commit 3aa58f2, where the Makefile includes this file and rtl/ and tb/ hold
# release 1.1's sources and bench.
# release 1.3: release 1.1's locked sources and bench with this folder's patches applied; the flow,
# the sign-off configuration and the own checks take the patched copy
PATCHED_DIR = $(BUILD)/patched
PATCHES = patch/rtl.patch patch/line_cap.patch patch/tb.patch
DESIGN_JSON = patch/design.json

.PHONY: patched bench-before mend-tests misses

patched: $(PATCHED_DIR)/copy.done

$(STAMPS)/patched.sha: FORCE
	$(call stamp,$(wildcard rtl/*.sv rtl/macros/*.sv tb/*.sv) $(PATCHES) patch/patch.mk,)

$(PATCHED_DIR)/copy.done: $(STAMPS)/patched.sha
	@rm -rf $(PATCHED_DIR) && mkdir -p $(PATCHED_DIR)
	cp -r rtl tb $(PATCHED_DIR)/
	for patch in $(PATCHES); do patch -p1 --no-backup-if-mismatch -d $(PATCHED_DIR) < $$patch || exit 1; done
	cd $(PATCHED_DIR) && sha256sum rtl/*.sv tb/*.sv > copy.done

# the sources before the mends of release 1.2 (the close-out patch alone) with release 1.2's bench
BEFORE_DIR = $(BUILD)/before
BEFORE_PATCH = eco/eco1_rtl.patch

$(STAMPS)/before.sha: FORCE
	$(call stamp,$(wildcard rtl/*.sv rtl/macros/*.sv) $(BEFORE_PATCH) patch/patch.mk,)

$(BEFORE_DIR)/copy.done: $(STAMPS)/before.sha
	@rm -rf $(BEFORE_DIR) && mkdir -p $(BEFORE_DIR)
	cp -r rtl $(BEFORE_DIR)/
	patch -p1 --no-backup-if-mismatch -d $(BEFORE_DIR) < $(BEFORE_PATCH)
	cd $(BEFORE_DIR) && sha256sum rtl/*.sv > copy.done

# release 1.2's sources as laid out in run 26, before the line cap mend (review row F8)
RELEASE_DIR = $(BUILD)/release_1_2
RELEASE_PATCH = patch/rtl.patch

$(STAMPS)/release_1_2.sha: FORCE
	$(call stamp,$(wildcard rtl/*.sv rtl/macros/*.sv) $(RELEASE_PATCH) patch/patch.mk,)

$(RELEASE_DIR)/copy.done: $(STAMPS)/release_1_2.sha
	@rm -rf $(RELEASE_DIR) && mkdir -p $(RELEASE_DIR)
	cp -r rtl $(RELEASE_DIR)/
	patch -p1 --no-backup-if-mismatch -d $(RELEASE_DIR) < $(RELEASE_PATCH)
	cd $(RELEASE_DIR) && sha256sum rtl/*.sv > copy.done

$(RELEASE_DIR)/design.json: $(RELEASE_DIR)/copy.done $(DESIGN_JSON)
	sed 's#"build/patched/rtl/#"build/release_1_2/rtl/#' $(DESIGN_JSON) > $@
	grep -q '"build/release_1_2/rtl/ilrx_line_pool.sv"' $@

# runs of chosen tests alone: $(1) design file, $(2) tests, $(3) name; leaves $(3).log
define bench_alone
$(PYTHON) -c "import json, sys; d = json.load(open(sys.argv[1])); d['bench']['plusargs'] = ['+test=' + t for t in sys.argv[3:]]; \
  json.dump(d, open(sys.argv[2], 'w'), indent=2)" $(1) $(PATCHED_DIR)/$(3).json $(2)
signoff run signoff/ilrx.toml -D design=$(PATCHED_DIR)/$(3).json --only bench --out $(BUILD)/signoff/$(3) \
  > $(PATCHED_DIR)/$(3).log 2>&1; cat $(PATCHED_DIR)/$(3).log
endef

# each test of a mend fails on the sources before the mend and passes on the patched copy
MEND_TESTS = flush_two_lines abort_second_reset reset_overlap spare_rank align_halted
# the line cap mend's test, against release 1.2 before that mend
CAP_TESTS = cap_lowered
mend-tests: $(PATCHED_DIR)/copy.done $(BEFORE_DIR)/copy.done $(RELEASE_DIR)/design.json
	$(call bench_alone,patch/design_before.json,$(MEND_TESTS),mend_before)
	$(call bench_alone,$(DESIGN_JSON),$(MEND_TESTS),mend_after)
	$(PYTHON) scripts/bench_items.py $(BUILD)/signoff/mend_before/report.json fail $(MEND_TESTS)
	$(PYTHON) scripts/bench_items.py $(BUILD)/signoff/mend_after/report.json pass $(MEND_TESTS)
	@echo "each mend's test fails before and passes after: $(MEND_TESTS)"
	$(call bench_alone,$(RELEASE_DIR)/design.json,$(CAP_TESTS),cap_before)
	$(call bench_alone,$(DESIGN_JSON),$(CAP_TESTS),cap_after)
	$(PYTHON) scripts/bench_items.py $(BUILD)/signoff/cap_before/report.json fail $(CAP_TESTS)
	$(PYTHON) scripts/bench_items.py $(BUILD)/signoff/cap_after/report.json pass $(CAP_TESTS)
	@echo "the line cap mend's test fails on release 1.2 as laid out in run 26 and passes after: $(CAP_TESTS)"

# cases that release 1.3 does not meet, run alone on the patched copy; the target fails when one
# of them passes, so that the list is kept
MISSES = open_starts
misses: $(PATCHED_DIR)/copy.done
	$(call bench_alone,$(DESIGN_JSON),$(MISSES),misses)
	$(PYTHON) scripts/bench_items.py $(BUILD)/signoff/misses/report.json fail $(MISSES)
	@echo "listed misses fail: $(MISSES)"
