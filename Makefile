BUILD ?= build
PYTHON ?= python3

export SYNTH_DIR = $(BUILD)/synth
export FLOW_DIR = $(BUILD)/flow
export NETLIST = $(SYNTH_DIR)/ilrx.v
export SDC_FUNC = constraints/ilrx_func.sdc
export SDC_SHIFT = constraints/ilrx_shift.sdc
STAMPS = $(BUILD)/stamps

DESIGN_JSON = design.json
RTL = $(sort $(wildcard rtl/*.sv))

include flow/settings.mk
include tools/tools.mk
include flow/reports.mk
include tests/scan/scan.mk
include flow/views.mk

# a stage is redone when its inputs or its sections of the settings change
stamp = @$(PYTHON) scripts/stamp.py $@ $(1) --settings flow/settings.mk $(foreach section,$(2),--section "$(section)")
FLOW_COMMON = flow/lib.tcl tools/tools.mk $(SDC_FUNC)

.PHONY: synth floorplan place cts groute route eco gds signoff own-checks reports picture ci ci-flow function misses test model check-timing check-layout test-checks equivalence signoff-early fourstate fourstate-fault bench-fourstate clean FORCE

synth: $(NETLIST)
floorplan: $(FLOW_DIR)/1_floorplan.odb
place: $(FLOW_DIR)/placed.def
reports: $(FLOW_DIR)/reports/checks.rpt
cts: $(FLOW_DIR)/5_cts.odb
groute: $(FLOW_DIR)/6_groute.odb
route: $(FLOW_DIR)/7_route.odb
eco: $(FLOW_DIR)/final.def

# synthesis
$(STAMPS)/synth.sha: FORCE
	$(call stamp,$(RTL) $(SDC_FUNC) tools/synth.tcl tools/tools.mk,every synthesis)

# the sources are copied first, so that equivalence compares with exactly what was synthesized
$(NETLIST): $(STAMPS)/synth.sha
	@test -n "$(RTL)" || (echo "no sources in rtl"; exit 1)
	@rm -rf $(SYNTH_DIR)/rtl && mkdir -p $(SYNTH_DIR)/rtl
	cp $(RTL) $(SYNTH_DIR)/rtl/
	$(call synthesize,$(addprefix $(SYNTH_DIR)/rtl/,$(notdir $(RTL))))

# floorplan: outline, srams, rows, taps, grid and pins
$(STAMPS)/floorplan.sha: FORCE | $(NETLIST)
	$(call stamp,$(NETLIST) $(FLOW_COMMON) flow/setup.tcl flow/floorplan.tcl flow/pdn.tcl,every floorplan pins power)

$(FLOW_DIR)/1_floorplan.odb: $(STAMPS)/floorplan.sha
	$(call layout,floorplan)

# scan flops
$(STAMPS)/scan.sha: FORCE | $(FLOW_DIR)/1_floorplan.odb
	$(call stamp,$(FLOW_DIR)/1_floorplan.odb $(FLOW_COMMON) flow/scan_swap.tcl,every)

$(FLOW_DIR)/2_scan.odb: $(STAMPS)/scan.sha
	$(call layout,scan_swap)

# global placement and scan chains
$(STAMPS)/global.sha: FORCE | $(FLOW_DIR)/2_scan.odb
	$(call stamp,$(FLOW_DIR)/2_scan.odb $(FLOW_COMMON) flow/global_place.tcl flow/scan_stitch.tcl,every pins scan placement)

$(FLOW_DIR)/3_global.odb: $(STAMPS)/global.sha
	$(call layout,global_place)

# repair and legal placement
$(STAMPS)/place.sha: FORCE | $(FLOW_DIR)/3_global.odb
	$(call stamp,$(FLOW_DIR)/3_global.odb $(FLOW_COMMON) flow/place.tcl,every placement)

$(FLOW_DIR)/placed.def: $(STAMPS)/place.sha
	$(call layout,place)

# clock trees, and repair in both modes at the slow and fast corners
$(STAMPS)/cts.sha: FORCE | $(FLOW_DIR)/placed.def
	$(call stamp,$(FLOW_DIR)/4_placed.odb $(FLOW_COMMON) $(SDC_SHIFT) flow/cts.tcl $(CLOCK_TREE_HOOK),every clock)

$(FLOW_DIR)/5_cts.odb: $(STAMPS)/cts.sha
	$(call layout,cts)

# global route
$(STAMPS)/groute.sha: FORCE | $(FLOW_DIR)/5_cts.odb
	$(call stamp,$(FLOW_DIR)/5_cts.odb $(FLOW_COMMON) $(SDC_SHIFT) flow/global_route.tcl,every clock global)

$(FLOW_DIR)/6_groute.odb: $(STAMPS)/groute.sha
	$(call layout,global_route)

# detailed route, repair on extracted wires and fill
$(STAMPS)/route.sha: FORCE | $(FLOW_DIR)/6_groute.odb
	$(call stamp,$(FLOW_DIR)/6_groute.odb $(FLOW_COMMON) $(SDC_SHIFT) flow/route.tcl $(ROUTE_REPAIR_HOOK) $(ROUTE_FINISH_HOOK),every clock global detailed)

$(FLOW_DIR)/7_route.odb: $(STAMPS)/route.sha
	$(call layout,route)

# repairs and named changes on the extracted routed layout, routed incrementally
$(STAMPS)/eco.sha: FORCE | $(FLOW_DIR)/7_route.odb
	$(call stamp,$(FLOW_DIR)/7_route.odb $(FLOW_COMMON) $(SDC_SHIFT) flow/eco.tcl $(ROUTE_FINISH_HOOK) $(SIGNOFF_TIMING_HOOK) $(filter-out none,$(ECO_CHANGES)),every clock global detailed eco views)

$(FLOW_DIR)/final.def: $(STAMPS)/eco.sha
	$(call layout,eco)

# reports of the placed design in both modes
$(STAMPS)/reports.sha: FORCE | $(FLOW_DIR)/placed.def
	$(call stamp,$(FLOW_DIR)/4_placed.odb $(FLOW_COMMON) $(SDC_SHIFT) flow/report.tcl,every)

$(FLOW_DIR)/reports/checks.rpt: $(STAMPS)/reports.sha
	$(call layout,report,func)
	$(call layout,report,shift)
	cat $(FLOW_DIR)/reports/checks_func.rpt $(FLOW_DIR)/reports/checks_shift.rpt > $@

# checks of the placed design
check-timing: $(FLOW_DIR)/reports/checks.rpt
	$(PYTHON) scripts/check_timing_setup.py $(FLOW_DIR)

check-layout: $(FLOW_DIR)/placed.def
	$(PYTHON) scripts/check_layout.py --def $(FLOW_DIR)/placed.def --settings flow/settings.mk

test-checks:
	$(PYTHON) -m pytest -q tests/test_checks.py

# equivalence of the placed netlist with the sources
equivalence: $(FLOW_DIR)/placed.def
	$(call equivalence,$(SYNTH_DIR)/rtl/*.sv,$(FLOW_DIR)/placed.v)

signoff-early: $(FLOW_DIR)/placed.def
	signoff run signoff/ilrx.toml --early $(FLOW_DIR)/placed.def

ci-flow: test-checks check-timing check-layout equivalence signoff-early

# lock, testbench, coverage, mutants and the reference model
function:
	signoff run signoff/ilrx.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function

# runs of chosen bench cases alone: $(1) cases, $(2) name; leaves $(BUILD)/bench_alone/$(2).log
BENCH_ALONE_DIR = $(BUILD)/bench_alone
define bench_alone
@mkdir -p $(BENCH_ALONE_DIR)
$(PYTHON) -c "import json, sys; d = json.load(open(sys.argv[1])); d['bench']['plusargs'] = ['+test=' + t for t in sys.argv[3:]]; \
  json.dump(d, open(sys.argv[2], 'w'), indent=2)" $(DESIGN_JSON) $(BENCH_ALONE_DIR)/$(2).json $(1)
signoff run signoff/ilrx.toml -D design=$(BENCH_ALONE_DIR)/$(2).json --only bench --out $(BUILD)/signoff/$(2) \
  > $(BENCH_ALONE_DIR)/$(2).log 2>&1; cat $(BENCH_ALONE_DIR)/$(2).log
endef

# cases that the design does not meet, run alone; the target fails when one of them passes, so
# that the list is kept
MISSES = open_starts
misses:
	$(call bench_alone,$(MISSES),misses)
	$(PYTHON) scripts/bench_items.py $(BUILD)/signoff/misses/report.json fail $(MISSES)
	@echo "listed misses fail: $(MISSES)"

test:
	$(PYTHON) -m pytest -q tests

# four-state reset check, and the same check on a copy with a planted reset fault
FOURSTATE_DIR = $(BUILD)/fourstate
FOURSTATE_TB = tests/fourstate/ilrx_fourstate_tb.sv
FOURSTATE_RTL = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))") rtl/macros/$(MACRO_MASTER).sv

fourstate:
	@mkdir -p $(FOURSTATE_DIR)
	$(call fourstate_sim,$(FOURSTATE_TB),$(FOURSTATE_RTL),$(FOURSTATE_DIR)/good.log); status=$$?; \
	  grep "FOURSTATE" $(FOURSTATE_DIR)/good.log; echo "fourstate: exit $$status"; \
	  test $$status -eq 0 && grep -q "^FOURSTATE PASS" $(FOURSTATE_DIR)/good.log

fourstate-fault:
	@rm -rf $(FOURSTATE_DIR)/bad && mkdir -p $(FOURSTATE_DIR)/bad
	cp --parents $(FOURSTATE_RTL) $(FOURSTATE_DIR)/bad/
	patch -p1 -d $(FOURSTATE_DIR)/bad < tests/fourstate/bad_reset.patch
	$(call fourstate_sim,$(FOURSTATE_TB),$(addprefix $(FOURSTATE_DIR)/bad/,$(FOURSTATE_RTL)),$(FOURSTATE_DIR)/bad.log); status=$$?; \
	  grep "FOURSTATE" $(FOURSTATE_DIR)/bad.log; echo "fourstate-fault: exit $$status, a failure is expected"; \
	  test $$status -ne 0 && grep -q "^FOURSTATE FAIL" $(FOURSTATE_DIR)/bad.log

# every run of the bench in four states from the sources under BENCH_ROOT, seed 1
BENCH_ROOT ?= .
BENCH_FOURSTATE_DIR ?= $(BUILD)/bench_fourstate
design_field = $(shell $(PYTHON) -c "import json; design = json.load(open('$(DESIGN_JSON)')); print($(1))")
BENCH_TOP = $(call design_field,design['bench']['top'])
BENCH_SOURCES = $(addprefix $(BENCH_ROOT)/,$(FOURSTATE_RTL) $(call design_field,' '.join(design['bench']['files'])))
BENCH_RUNS = $(patsubst +test=%,%,$(call design_field,' '.join(design['bench']['plusargs'])))
BENCH_PERIOD = $(call design_field,design['clocks'][0]['period_ns'])

# protocol models, outside CI
model:
	$(MAKE) -C formal model

ci: function test ci-flow

# gds of the routed layout, cells from the kit's libraries and the srams as empty abstracts
GDS_LIBRARIES = $(foreach flavour,$(patsubst %VT,%,$(FLAVOURS)),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
gds: $(FLOW_DIR)/final.gds

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.def scripts/merge_gds.py
	$(PYTHON) scripts/merge_gds.py --def $(FLOW_DIR)/final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --top $(DESIGN) \
	  $(addprefix --lef ,$(LEFS)) $(addprefix --gds ,$(GDS_LIBRARIES)) --empty $(MACRO_MASTER) --out $@

# the whole sign-off of the routed layout, then the project's own checks
# four cores keep a run of this size within the machine's memory
SIGNOFF_ARGS ?= -j 4
SIGNOFF_DIR = $(BUILD)/signoff/ilrx
signoff: $(FLOW_DIR)/final.gds
	signoff run signoff/ilrx.toml --out $(SIGNOFF_DIR) $(SIGNOFF_ARGS); status=$$?; \
	  echo "signoff: exit $$status"; $(MAKE) own-checks; own=$$?; test $$status -eq 0 -a $$own -eq 0

# the project's own checks of the routed layout: hold buffers by cause, clock trees, cell mix,
# scan shift and the four-state reset simulation; each runs even when an earlier one fails
OWN_CHECKS = hold-report clock-report cell-report port-report scan-shift fourstate
own-checks:
	@failed=""; for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	  if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; echo "own checks passed: $(OWN_CHECKS)"

# layout picture
picture: $(PICTURE)

$(PICTURE): $(PICTURE_DEF) flow/picture.tcl
	@mkdir -p $(FLOW_DIR)/logs $(dir $(PICTURE))
	QT_QPA_PLATFORM=offscreen openroad -gui -exit -no_init flow/picture.tcl > $(FLOW_DIR)/logs/picture.log 2>&1 \
	  || (tail -20 $(FLOW_DIR)/logs/picture.log; exit 1)
	magick $(PICTURE) -colors 16 -set comment "drawn by make picture from $(notdir $(PICTURE_DEF))" $(PICTURE)

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR) $(STAMPS) $(BUILD)/equivalence

FORCE:
