# Not included in the build or CI. These targets run at commit 1aa8ed4, where the Makefile includes
# this file and rtl/ and tb/ hold release 1.1's sources and bench.
# functional ECO 1 on release 1.1's routed layout: the patched sources and bench, their synthesis,
# and the ECO stage; rtl/, tb/ and release 1.1's flow stay as they are
ECO_NAME = eco1
ECO_DIR = $(BUILD)/$(ECO_NAME)
ECO_PATCHES = $(wildcard eco/$(ECO_NAME)_rtl.patch eco/$(ECO_NAME)_tb.patch)
ECO_NETLIST = $(ECO_DIR)/synth/ilrx.v
ECO_LAYOUT = $(ECO_DIR)/layout
ECO_CONFIG = signoff/ilrx_$(ECO_NAME).toml

.PHONY: eco1-registers eco1-copy eco1-synth eco1-patch eco1-layout eco1-gds function-eco1 bench-eco1-base signoff-early-eco1 eco1-digests eco1-misses signoff-eco1-layout eco1-cell-report

eco1-copy: $(ECO_DIR)/copy.done
eco1-synth: $(ECO_NETLIST)

# patched copy of the sources and the bench
$(STAMPS)/$(ECO_NAME)_copy.sha: FORCE
	$(call stamp,$(RTL) $(wildcard rtl/macros/*.sv) $(wildcard tb/*.sv) $(ECO_PATCHES) eco/design.json eco/eco1.mk,)

$(ECO_DIR)/copy.done: $(STAMPS)/$(ECO_NAME)_copy.sha
	@rm -rf $(ECO_DIR)/rtl $(ECO_DIR)/tb && mkdir -p $(ECO_DIR)
	cp -r rtl tb $(ECO_DIR)/
	for patch in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO_DIR) < $$patch || exit 1; done
	cd $(ECO_DIR) && sha256sum rtl/*.sv tb/*.sv > copy.done

# synthesis of the patched sources, as release 1.1's
$(STAMPS)/$(ECO_NAME)_synth.sha: FORCE | $(ECO_DIR)/copy.done
	$(call stamp,$(or $(wildcard $(ECO_DIR)/rtl/*.sv),$(error no patched sources in $(ECO_DIR)/rtl)) $(SDC_FUNC) tools/synth.tcl tools/tools.mk,every synthesis)

$(ECO_NETLIST): SYNTH_DIR = $(ECO_DIR)/synth
$(ECO_NETLIST): $(STAMPS)/$(ECO_NAME)_synth.sha
	@rm -rf $(ECO_DIR)/synth && mkdir -p $(ECO_DIR)/synth/rtl
	cp $(ECO_DIR)/rtl/*.sv $(ECO_DIR)/synth/rtl/
	$(call synthesize,$(addprefix $(ECO_DIR)/synth/rtl/,$(notdir $(RTL))))

# the ECO configuration's function checks on the patched copy
function-eco1: $(ECO_DIR)/copy.done
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/$(ECO_NAME)_function

# the patched bench on release 1.1's sources
bench-eco1-base: $(ECO_DIR)/copy.done
	signoff run $(ECO_CONFIG) -D design=eco/design_base.json --only bench --out $(BUILD)/signoff/$(ECO_NAME)_base

signoff-early-eco1: $(ECO_NETLIST)
	signoff run $(ECO_CONFIG) --early $(ECO_NETLIST)

# registers whose next state the patch changes, added or removed, by RTL name
ECO_REGISTERS = $(ECO_DIR)/registers.txt
eco1-registers: $(ECO_REGISTERS)

$(ECO_REGISTERS): $(ECO_DIR)/copy.done scripts/eco_registers.py
	$(PYTHON) scripts/eco_registers.py --before $(RTL) --after $(addprefix $(ECO_DIR)/rtl/,$(notdir $(RTL))) \
	  --macro rtl/macros/$(MACRO_MASTER).sv --out $@

# the ECO's sign-off and the project's own checks on the ECO layout, with the chains that the ECO
# stage writes; the router's logs of the reports go to release 1.1's log folder
ECO_SIGNOFF_DIR = $(BUILD)/signoff/ilrx_$(ECO_NAME)
ECO_SOURCES = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('eco/design.json'))['files']))")

.PHONY: signoff-eco1 own-checks-eco1
signoff-eco1: $(ECO_LAYOUT)/final.gds
	signoff run $(ECO_CONFIG) --out $(ECO_SIGNOFF_DIR) $(SIGNOFF_ARGS); status=$$?; \
	  echo "signoff: exit $$status"; $(MAKE) own-checks-eco1; own=$$?; test $$status -eq 0 -a $$own -eq 0

own-checks-eco1: $(ECO_DIR)/copy.done
	$(MAKE) own-checks REPORT_DB=$(ECO_LAYOUT)/final.odb REPORT_DEF=$(ECO_LAYOUT)/final.def \
	  REPORT_DIR=$(ECO_LAYOUT)/reports SPEF_DIR=$(ECO_SIGNOFF_DIR)/parasitics \
	  NETLIST_SCAN=$(ECO_LAYOUT)/final.v SCAN_DIR=$(ECO_DIR)/scan \
	  SCAN_STITCH_REPORT=$(if $(wildcard $(ECO_LAYOUT)/reports/chains.rpt),$(ECO_LAYOUT)/reports/chains.rpt,$(FLOW_DIR)/reports/chains.rpt) \
	  FOURSTATE_DIR=$(ECO_DIR)/fourstate FOURSTATE_RTL="$(ECO_SOURCES) rtl/macros/$(MACRO_MASTER).sv"

# the locked runs with the patched bench on release 1.1's sources and on the patched copy: the
# descriptors of every run must be equal, counting each start line by its place in its channel's queue
.PHONY: eco1-digests
eco1-digests: $(ECO_DIR)/copy.done
	signoff run $(ECO_CONFIG) -D design=eco/digest_base.json --only bench --out $(BUILD)/signoff/$(ECO_NAME)_digest_base
	signoff run $(ECO_CONFIG) -D design=eco/digest.json --only bench --out $(BUILD)/signoff/$(ECO_NAME)_digest
	$(PYTHON) scripts/compare_digests.py --base $(BUILD)/signoff/$(ECO_NAME)_digest_base/bench \
	  --patched $(BUILD)/signoff/$(ECO_NAME)_digest/bench --out $(ECO_DIR)/digests.rpt

# cases that the patch does not yet meet, run alone on the patched copy and on release 1.1's sources;
# the target fails when one of them passes, so that the list is kept
ECO_MISSES = open_starts same_cycle_line
.PHONY: eco1-misses
eco1-misses: $(ECO_DIR)/copy.done
	for design in design design_base; do \
	  $(PYTHON) -c "import json, sys; d = json.load(open('eco/' + sys.argv[1] + '.json')); d['bench']['plusargs'] = ['+test=' + t for t in sys.argv[2:]]; json.dump(d, open('$(ECO_DIR)/misses_' + sys.argv[1] + '.json', 'w'), indent=2)" $$design $(ECO_MISSES); \
	  signoff run $(ECO_CONFIG) -D design=$(ECO_DIR)/misses_$$design.json --only bench \
	    --out $(BUILD)/signoff/$(ECO_NAME)_misses_$$design > $(ECO_DIR)/misses_$$design.log 2>&1; \
	  cat $(ECO_DIR)/misses_$$design.log; \
	  for test in $(ECO_MISSES); do \
	    grep -q "fail run/test=$$test:" $(ECO_DIR)/misses_$$design.log \
	      || { echo "listed miss $$test does not fail on $$design: take it off the list"; exit 1; }; \
	  done; \
	done; echo "listed misses fail on both: $(ECO_MISSES)"

# layout picture of the ECO, its cells marked
ECO_PICTURE = doc/images/ilrx_eco1.png
.PHONY: picture-eco1
picture-eco1: $(ECO_LAYOUT)/final.def flow/picture_eco1.tcl flow/picture.tcl
	@mkdir -p $(ECO_LAYOUT)/logs
	PICTURE=$(ECO_PICTURE) PICTURE_DEF=$(ECO_LAYOUT)/final.def PICTURE_ECO_CELLS='$(ECO_NAME)_*' QT_QPA_PLATFORM=offscreen \
	  openroad -gui -exit -no_init flow/picture_eco1.tcl > $(ECO_LAYOUT)/logs/picture.log 2>&1 \
	  || (tail -20 $(ECO_LAYOUT)/logs/picture.log; exit 1)
	magick $(ECO_PICTURE) -colors 32 -set comment "drawn by make picture-eco1 from the ECO layout's final.def" $(ECO_PICTURE)

# the ECO stage: the changed cones found on release 1.1's routed netlist, patched into its routed
# database, routed incrementally and streamed to GDS
include eco/$(ECO_NAME)_settings.mk

eco1-patch: $(ECO_PATCH)
eco1-layout: $(ECO_LAYOUT)/final.def
eco1-gds: $(ECO_LAYOUT)/final.gds

$(STAMPS)/$(ECO_NAME)_patch.sha: FORCE | $(ECO_NETLIST) $(FLOW_DIR)/final.def
	$(call stamp,$(ECO_START).v $(FLOW_DIR)/reports/chains.rpt $(ECO_NETLIST) scripts/eco_cones.py eco/$(ECO_NAME)_settings.mk,every synthesis scan)

# the patch also gives the chains that it leaves, as the stitching's report does
$(ECO_PATCH): $(STAMPS)/$(ECO_NAME)_patch.sha
	@mkdir -p $(ECO_LAYOUT)/reports
	$(PYTHON) scripts/eco_cones.py --old $(ECO_START).v --new $(ECO_NETLIST) $(addprefix --liberty ,$(LIBERTY)) \
	  --dont-use "$(SYNTH_DONT_USE)" --prefix $(ECO_PREFIX) --chains $(SCAN_CHAINS) \
	  --stitch-report $(FLOW_DIR)/reports/chains.rpt --stitch-out $(ECO_LAYOUT)/reports/chains.rpt \
	  --patch $@.tmp --report $(ECO_LAYOUT)/cones.rpt
	mv $@.tmp $@

$(STAMPS)/$(ECO_NAME)_layout.sha: FORCE | $(ECO_PATCH)
	$(call stamp,$(ECO_START).odb $(ECO_PATCH) $(FLOW_COMMON) $(SDC_SHIFT) flow/$(ECO_NAME).tcl $(ROUTE_FINISH_HOOK) \
	  $(SIGNOFF_TIMING_HOOK) $(ECO_REPAIR_HOOK) eco/$(ECO_NAME)_settings.mk,every clock global detailed eco views)

$(ECO_LAYOUT)/final.def: private FLOW_DIR = $(ECO_LAYOUT)
$(ECO_LAYOUT)/final.def: $(STAMPS)/$(ECO_NAME)_layout.sha
	@rm -f $(ECO_LAYOUT)/final.odb $(ECO_LAYOUT)/final.def $(ECO_LAYOUT)/final.v $(ECO_LAYOUT)/final_power.v
	$(call layout,$(ECO_NAME))

$(ECO_LAYOUT)/final.gds: $(ECO_LAYOUT)/final.def scripts/merge_gds.py
	$(PYTHON) scripts/merge_gds.py --def $< --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --top $(DESIGN) \
	  $(addprefix --lef ,$(LEFS)) $(addprefix --gds ,$(GDS_LIBRARIES)) --empty $(MACRO_MASTER) --out $@

# the ECO's layout checks against release 1.1's layout
signoff-eco1-layout: $(ECO_LAYOUT)/final.gds
	signoff run $(ECO_CONFIG) --only frozen,equiv,routing,placement --out $(BUILD)/signoff/$(ECO_NAME)_layout

eco1-cell-report: $(ECO_LAYOUT)/final.def
	$(MAKE) --no-print-directory cell-report REPORT_DEF=$(ECO_LAYOUT)/final.def REPORT_DIR=$(ECO_LAYOUT)/reports
