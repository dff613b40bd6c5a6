SCAN_GOAL := $(.DEFAULT_GOAL)
SCAN_DIR ?= $(BUILD)/scan
NETLIST_SCAN ?= $(FLOW_DIR)/final.v
SCAN_STITCH_REPORT ?= $(FLOW_DIR)/reports/chains.rpt
SCAN_FAULT_CHAIN ?= 5
SCAN_TIME_LIMIT ?= 600
SCAN_TB = tests/scan/ilrx_scan_tb.sv
SCAN_CELL_MODELS = $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)) \
  $(PLATFORM_DIR)/verilog/stdcell/empty.v
SCAN_MACRO_MODELS = rtl/macros/$(MACRO_MASTER).sv
SCAN_CASE = tests/cases/scan/shift_16.v

.PHONY: scan-shift scan-shift-fault scan-shift-cases

# chains of the netlist $(2) traced in the folder $(1), against the stitch report $(3) where given
define scan_trace
$(PYTHON) scripts/scan_chains.py --netlist $(2) --chains $(SCAN_CHAINS) $(if $(3),--stitch-report $(3)) \
  --json $(1)/chains.json --include $(1)/scan_chains.svh > $(1)/chains.log 2>&1
endef

# the kit's models stand in for the flavours that have none
define scan_models
$(PYTHON) tests/scan/cell_models.py --netlist $(2) --models $(SCAN_CELL_MODELS) --sources $(SCAN_MACRO_MODELS) \
  -o $(1)/flavours.v
endef

define scan_simulate
timeout $(SCAN_TIME_LIMIT) $(call netlist_sim,$(SCAN_TB),$(SCAN_CELL_MODELS) $(1)/flavours.v $(SCAN_MACRO_MODELS) $(2),$(1),$(1)/shift.log)
endef

# the netlist $(2) in the folder $(1) must trace and shift
define scan_pass
@rm -rf $(1) && mkdir -p $(1)
$(call scan_trace,$(1),$(2),$(3)); status=$$?; cat $(1)/chains.log; test $$status -eq 0
$(call scan_models,$(1),$(2))
$(call scan_simulate,$(1),$(2)); status=$$?; \
  grep -q "SCAN SHIFT" $(1)/shift.log || tail -20 $(1)/shift.log; \
  grep "^chain\|SCAN SHIFT" $(1)/shift.log; echo "scan shift: exit $$status"; \
  test $$status -eq 0 && grep -q "^SCAN SHIFT PASS" $(1)/shift.log
endef

# the netlist $(2) in the folder $(1) must trace, and then fail to shift on chain $(4) alone
define scan_fail_on_chain
@rm -rf $(1) && mkdir -p $(1)
$(call scan_trace,$(1),$(2),$(3)); status=$$?; tail -1 $(1)/chains.log; test $$status -eq 0
$(call scan_models,$(1),$(2))
$(call scan_simulate,$(1),$(2)); status=$$?; \
  grep "^chain\|SCAN SHIFT" $(1)/shift.log; echo "scan shift: exit $$status, a failure of chain $(4) alone is expected"; \
  test $$status -ne 0 && grep -q "SCAN SHIFT FAIL: 1 of" $(1)/shift.log && grep -q "^chain *$(4) .* FAIL" $(1)/shift.log
endef

scan-shift:
	$(call scan_pass,$(SCAN_DIR)/shift,$(NETLIST_SCAN),$(SCAN_STITCH_REPORT))

# a scan enable tied low is seen only by the simulation, two exchanged scan inputs by the trace
scan-shift-fault:
	@mkdir -p $(SCAN_DIR)/fault
	$(PYTHON) tests/scan/plant_fault.py --netlist $(NETLIST_SCAN) --chains $(SCAN_CHAINS) --chain $(SCAN_FAULT_CHAIN) \
	  --kind enable -o $(SCAN_DIR)/fault/enable.v
	$(call scan_fail_on_chain,$(SCAN_DIR)/fault/enable,$(SCAN_DIR)/fault/enable.v,$(SCAN_STITCH_REPORT),$(SCAN_FAULT_CHAIN))
	$(PYTHON) tests/scan/plant_fault.py --netlist $(NETLIST_SCAN) --chains $(SCAN_CHAINS) --chain $(SCAN_FAULT_CHAIN) \
	  --kind swap -o $(SCAN_DIR)/fault/swap.v
	@mkdir -p $(SCAN_DIR)/fault/swap
	$(call scan_trace,$(SCAN_DIR)/fault/swap,$(SCAN_DIR)/fault/swap.v,$(SCAN_STITCH_REPORT)); status=$$?; \
	  grep "scan_chains:" $(SCAN_DIR)/fault/swap/chains.log; echo "scan trace: exit $$status, a failure is expected"; \
	  test $$status -ne 0 && grep -q "is on no chain" $(SCAN_DIR)/fault/swap/chains.log

# a small netlist whose chains mix both edges and lockup latches, whole and with one enable tied low
scan-shift-cases:
	@mkdir -p $(SCAN_DIR)/cases
	$(call scan_pass,$(SCAN_DIR)/cases/good,$(SCAN_CASE),)
	$(PYTHON) tests/scan/plant_fault.py --netlist $(SCAN_CASE) --chains $(SCAN_CHAINS) --chain 0 \
	  --kind enable -o $(SCAN_DIR)/cases/enable.v
	$(call scan_fail_on_chain,$(SCAN_DIR)/cases/enable,$(SCAN_DIR)/cases/enable.v,,0)

# the including makefile keeps its own default goal
.DEFAULT_GOAL := $(SCAN_GOAL)
