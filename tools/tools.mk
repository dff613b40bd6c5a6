SYNTHESIS = gatesyn
LAYOUT = laypnr
EQUIVALENCE = eqcheck
SIMULATION = poppy

# synthesis: sources in $(1)
define synthesize
SYNTH_RTL="$(1)" SYNTH_SDC=$(SDC_FUNC) $(SYNTHESIS) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
  || (tail -30 $(SYNTH_DIR)/synth.log; exit 1)
endef

# one layout stage: flow/$(1).tcl, in mode $(2) where it is given
define layout
@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
REPORT_MODE=$(2) $(LAYOUT) -exit -no_init -no_splash -threads $(THREADS) flow/$(1).tcl \
  > $(FLOW_DIR)/logs/$(1)$(2).log 2>&1 || (tail -30 $(FLOW_DIR)/logs/$(1)$(2).log; exit 1)
endef

# equivalence of the flow's last netlist with the sources, scan held off and scan_out left out
EQUIVALENCE_DIR = $(shell realpath -m $(BUILD))/equivalence
define equivalence
rm -rf $(EQUIVALENCE_DIR) && mkdir -p $(EQUIVALENCE_DIR)/inputs
$(SYNTHESIS) ref --top $(DESIGN) $(foreach file,$(LIBERTY),--lib $(file)) --remove-port scan_out \
  --findings $(EQUIVALENCE_DIR)/ref.findings -o $(EQUIVALENCE_DIR)/inputs/ref.v $(1) > $(EQUIVALENCE_DIR)/ref.log 2>&1 || (tail -20 $(EQUIVALENCE_DIR)/ref.log; exit 1)
$(PYTHON) tools/eqcheck_inputs.py --work $(EQUIVALENCE_DIR) --netlist $(2) --stages $(SYNTH_DIR)/stages \
  --template tools/eqcheck.yaml --findings $(EQUIVALENCE_DIR)/ref.findings --top $(DESIGN) --liberty "$(LIBERTY)" --clocks "$(EQUIVALENCE_CLOCKS)" \
  --remove-port scan_out --threads $(THREADS) --budget $(EQUIVALENCE_BUDGET)
cd $(EQUIVALENCE_DIR) && $(EQUIVALENCE) --config job.yaml > run.log 2>&1; status=$$?; tail -5 run.log; \
  echo "equivalence: exit $$status"; test $$status -eq 0
endef

# four-state simulation of the testbench $(1) on the sources $(2), log in $(3)
define fourstate_sim
$(SIMULATION) sim --timescale 1ns/1fs --threads $(THREADS) --top $(basename $(notdir $(1))) $(2) $(1) > $(3) 2>&1
endef

# every run of the bench in four states; a run passes on its verdict alone, since the line pool's
# assertions fire in the start reset from an unknown state and the simulator then exits with 1
.PHONY: bench-fourstate
bench-fourstate:
	@rm -rf $(BENCH_FOURSTATE_DIR) && mkdir -p $(BENCH_FOURSTATE_DIR)
	@failed=0; for run in $(BENCH_RUNS); do \
	  log=$(BENCH_FOURSTATE_DIR)/$$run.log; \
	  $(SIMULATION) sim --timescale 1ns/1fs --threads $(THREADS) --top $(BENCH_TOP) $(BENCH_SOURCES) \
	    +test=$$run +seed=1 +period_ns=$(BENCH_PERIOD) > $$log 2>&1; status=$$?; \
	  verdict=$$(grep "^BENCH" $$log | tail -1); \
	  errors=$$(awk '/^ERROR/ { count++; getline; last = $$2 } \
	    END { if (count) printf "%d errors, the last at %.3f ns", count, last / 1e6; else printf "no errors" }' $$log); \
	  echo "$$run: $${verdict:-no verdict}, exit $$status, $$errors"; \
	  test "$$verdict" = "BENCH PASS" || failed=1; \
	done; test $$failed -eq 0

# gate-level simulation of the testbench $(1) on the netlist and cell models $(2), includes from $(3), log in $(4)
define netlist_sim
$(SIMULATION) sim --timescale 1ns/1ps -nospecify --threads $(THREADS) --top $(basename $(notdir $(1))) -I $(3) $(2) $(1) > $(4) 2>&1
endef

# synthesis with the hierarchy kept, cells, registers and area by unit
.PHONY: unit-report
unit-report: $(SYNTH_DIR)/units.rpt

$(SYNTH_DIR)/units.rpt: $(RTL) $(SDC_FUNC) tools/synth_units.tcl
	@rm -rf $(SYNTH_DIR)/units && mkdir -p $(SYNTH_DIR)/units
	SYNTH_RTL="$(RTL)" SYNTH_SDC=$(SDC_FUNC) $(SYNTHESIS) tools/synth_units.tcl > $(SYNTH_DIR)/units/synth.log 2>&1 \
	  || (tail -30 $(SYNTH_DIR)/units/synth.log; exit 1)
