# layout reports: hold buffers by cause, clock trees, cell mix and utilization
REPORT_DB ?= $(FLOW_DIR)/final.odb
REPORT_DEF ?= $(FLOW_DIR)/final.def
REPORT_DIR ?= $(FLOW_DIR)/reports
REPORT_CORNERS = SS TT FF
REPORT_THREADS ?= 4

# spef reads SPEF_DIR/CORNER.spef as the sign-off run extracts it, estimate is for a dry run only
REPORT_PARASITICS ?= spef
SPEF_DIR ?= $(BUILD)/signoff/$(DESIGN)/parasitics

# the cells added for hold, ORIGIN=PATTERN by instance name: the flow's hold repairs name theirs
# hold<N>, its one buffer on each dequeue output path output_hold<N>, the buffers that take scan
# links off those paths scan_link<N>, and an ECO stage its delay cells <ECO>_delay<N> (eco1_delay<N>;
# the sw_clk root stages are sw_clk_delay<N> and no hold cells)
HOLD_BUFFER_PATTERN ?= hold[0-9]*
HOLD_CELL_PATTERNS ?= repair=$(HOLD_BUFFER_PATTERN) output=output_hold[0-9]* link=scan_link[0-9]* eco=eco[0-9]*_delay[0-9]*
# the hold cells on a dequeue path in the port report: the repairs' and the output hold buffer
PORT_HOLD_PATTERN ?= *hold[0-9]*

# limits of the specification
HOLD_AREA_MAX ?= 0.08
CLOCK_SKEW_MAX ?= 80
CLOCK_INSERTION_MAX ?= 350
SLVT_SHARE_MAX ?= 0.28
FINAL_UTILIZATION_MAX ?= 0.60

# the scan swap puts scan flops, which synthesis may not use, in place of the registers
SCAN_FLOP_MASTERS ?= SDFH*_ASAP7* SDFL*_ASAP7*

export REPORT_DB REPORT_DIR REPORT_PARASITICS SPEF_DIR HOLD_BUFFER_PATTERN HOLD_CELL_PATTERNS

HOLD_RAW = $(foreach corner,$(REPORT_CORNERS),$(REPORT_DIR)/hold_$(corner).raw)
CLOCK_RAW = $(foreach corner,$(REPORT_CORNERS),$(REPORT_DIR)/clock_$(corner).raw)
REPORT_SPEF = $(if $(filter spef,$(REPORT_PARASITICS)),$(SPEF_DIR)/%.spef)

# the database is a prerequisite only once it exists, so that a missing one stops the router
# session with its own message instead of a make error about the raw report
REPORT_INPUTS = $(wildcard $(REPORT_DB)) flow/lib.tcl flow/reports.mk $(SDC_FUNC) $(SDC_SHIFT) $(REPORT_SPEF) \
  $(SIGNOFF_TIMING_HOOK)

.PHONY: hold-report clock-report cell-report port-report test-reports

# one router session a corner, one at a time, since the sessions of a report share a log name
.NOTPARALLEL: hold-report clock-report port-report

$(REPORT_DIR)/hold_%.raw $(REPORT_DIR)/clock_%.raw: THREADS = $(REPORT_THREADS)
$(REPORT_DIR)/hold_%.raw $(REPORT_DIR)/clock_%.raw: export REPORT_CORNER = $*

$(REPORT_DIR)/hold_%.raw: flow/hold_report.tcl $(REPORT_INPUTS)
	@rm -f $@ && mkdir -p $(REPORT_DIR)
	$(call layout,hold_report)
	cp $(FLOW_DIR)/logs/hold_report.log $(REPORT_DIR)/hold_$*.log

$(REPORT_DIR)/clock_%.raw: flow/clock_report.tcl $(REPORT_INPUTS)
	@rm -f $@ && mkdir -p $(REPORT_DIR)
	$(call layout,clock_report)
	cp $(FLOW_DIR)/logs/clock_report.log $(REPORT_DIR)/clock_$*.log

# the sign-off run extracts the parasitics, the flow has no rule for them
$(SPEF_DIR)/%.spef:
	@echo "no parasitics $@: run the sign-off timing first, or set SPEF_DIR"; exit 1

hold-report: $(HOLD_RAW)
	$(PYTHON) scripts/hold_report.py --parasitics $(REPORT_PARASITICS) --database $(REPORT_DB) \
	  --area-max $(HOLD_AREA_MAX) --out $(REPORT_DIR)/hold.rpt $(HOLD_RAW)

clock-report: $(CLOCK_RAW)
	$(PYTHON) scripts/clock_report.py --trees $(SCAN_CLOCKS) --parasitics $(REPORT_PARASITICS) \
	  --database $(REPORT_DB) --skew-max $(CLOCK_SKEW_MAX) --insertion-max $(CLOCK_INSERTION_MAX) \
	  --out $(REPORT_DIR)/clock.rpt $(CLOCK_RAW)

cell-report: $(REPORT_DEF)
	@mkdir -p $(REPORT_DIR)
	$(PYTHON) scripts/cell_report.py --def $(REPORT_DEF) --lef $(LEFS) --core-margin $(CORE_MARGIN) \
	  --slvt-max $(SLVT_SHARE_MAX) --utilization-max $(FINAL_UTILIZATION_MAX) \
	  --utilization-target $(CORE_UTILIZATION) --dont-use "$(SYNTH_DONT_USE)" \
	  --allow "$(SCAN_FLOP_MASTERS)" --out $(REPORT_DIR)/cells.rpt

# the dequeue port's worst paths at SS and FF, in both modes, as sign-off and as the hand-off views
# time them; PORT_LEAST is the least slack that the views must give each dequeue input and output
PORT_DIR ?= $(REPORT_DIR)/port
PORT_CORNERS = SS FF
PORT_LEAST ?= 10
PORT_RAW = $(foreach kind,signoff view,$(foreach mode,func shift,$(foreach corner,$(PORT_CORNERS),$(PORT_DIR)/$(kind)_$(mode)_$(corner).paths)))

$(PORT_DIR)/%.paths: THREADS = $(REPORT_THREADS)
$(PORT_DIR)/%.paths: export PORT_DIR := $(PORT_DIR)
$(PORT_DIR)/%.paths: export PYTHON := $(PYTHON)
$(PORT_DIR)/%.paths: export PORT_KIND = $(word 1,$(subst _, ,$*))
$(PORT_DIR)/%.paths: export PORT_MODE = $(word 2,$(subst _, ,$*))
$(PORT_DIR)/%.paths: export REPORT_CORNER = $(word 3,$(subst _, ,$*))
$(PORT_DIR)/%.paths: flow/port_report.tcl scripts/handoff_sdc.py $(wildcard $(REPORT_DB)) flow/lib.tcl flow/reports.mk \
  $(SDC_FUNC) $(SDC_SHIFT) $(SIGNOFF_TIMING_HOOK)
	@rm -f $@ && mkdir -p $(PORT_DIR)
	$(call layout,port_report)
	cp $(FLOW_DIR)/logs/port_report.log $(PORT_DIR)/$*.log

port-report: $(PORT_RAW)
	$(PYTHON) scripts/port_report.py --hold-pattern '$(PORT_HOLD_PATTERN)' --least $(PORT_LEAST) \
	  --out $(REPORT_DIR)/port.rpt $(PORT_RAW)

test-reports:
	$(PYTHON) -m pytest -q tests/test_reports.py
