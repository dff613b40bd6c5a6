# every step
export DESIGN = ilrx
export THREADS = 8
export PLATFORM_DIR ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
export FLAVOURS = LVT RVT
export MACRO_MASTER = fakeregfile_128x64
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
export LIBERTY = $(foreach flavour,$(FLAVOURS),$(LIB_DIR)/asap7sc7p5t_INVBUF_$(flavour)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(flavour)_SS_nldm_211120.lib.gz $(LIB_DIR)/asap7sc7p5t_AO_$(flavour)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(flavour)_SS_nldm_211120.lib.gz $(LIB_DIR)/asap7sc7p5t_SEQ_$(flavour)_SS_nldm_220123.lib) \
  $(LIB_DIR)/$(MACRO_MASTER).lib
export LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,$(FLAVOURS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(patsubst %VT,%,$(flavour))_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/$(MACRO_MASTER).lef
export SIGNAL_LAYERS = M2-M7
export TOP_LAYER = M7

# synthesis
export SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* SDF* ICG* DHL* DLL*

# floorplan
export CORE_UTILIZATION = 0.53
# core outline frozen with the RTL of release 1.0 (width and height in um), a goal of the sign-off
# configuration; the floorplan takes it instead of the outline derived from the utilization, and
# fails when the columns and regions do not fit in it
export CORE_OUTLINE = 153.36 231.12
export CORE_ASPECT = 1.5
export CORE_MARGIN = 2.16
export FLOORPLAN_GRID = 2.16
export MACRO_GRID_X = 0.432
export MACRO_PIN_WIDTH = 0.024
export BANK_PATTERN = bank
export DESC_PATTERN = desc
export MACRO_HALO = 2.16
export CHANNEL_MIN = 20
export COLUMN_CLEARANCE = 10.8
export ROW_MIN_WIDTH = 14
export TAP_CELL = TAPCELL_ASAP7_75t_R
export TAP_DISTANCE = 25

# pins, by the start of their names
export PIN_LAYER_HORIZONTAL = M4
export PIN_LAYER_VERTICAL = M5
export PINS_WEST = pcs_
export PINS_EAST = deq_
export PINS_SOUTH = xoff ring_in_ ring_out_
export PINS_NORTH = core_clk sw_clk ring_clk scan_clk core_rst_n sw_rst_n ring_rst_n scan_

# power grid
export GRID_PIN_LAYER = M7

# scan
export SCAN_CHAINS = 16
export SCAN_CLOCKS = core_clk sw_clk ring_clk

# placement
export PLACE_DENSITY = 0.62

# clock trees
export CLOCK_WIRE_LAYER = M5
export CLOCK_PORT_BUFFER = BUFx12f_ASAP7_75t_L
export CLOCK_BUFFERS = BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export CLOCK_TRUNK_RULE = *2
export SRAM_CLOCK_BUFFER = BUFx16f_ASAP7_75t_L
export CLOCK_TREE_HOOK = tools/clock_tree.tcl
export CLOCK_MAX_SKEW = 80
export SETUP_MARGIN = 0
export HOLD_MARGIN = 10
export CLOCK_DELAYED_TREES = sw_clk
export CLOCK_DELAY_BUFFER = BUFx12f_ASAP7_75t_L
# at most three root stages: with five, the routed sw_clk tree's sram read clocks and late dequeue
# ready registers reached 360 to 377 ps at SS, over the 350 ps insertion limit
export CLOCK_DELAY_STAGES_MAX = 3
export CLOCK_LATE_PORTS = deq_ready*
export CLOCK_LATE_BUFFER = BUFx12f_ASAP7_75t_L
export CLOCK_LATE_STAGES = 2
export CLOCK_LATE_FLAVOUR = L
export HOLD_FREE_OUTPUTS = deq_*
export OUTPUT_PULL_INSET = 2
export OUTPUT_HOLD_BUFFER = BUFx2_ASAP7_75t_R
export SCAN_LINK_BUFFER = BUFx2_ASAP7_75t_R

# global route
export ROUTE_ADJUSTMENTS = M2 0.5 M3 0.3 M4-M7 0.25

# detailed route and fill
export ROUTE_ITERATIONS = 64
export ROUTE_TIME_LIMIT = 600
export ROUTE_REPAIR_ROUNDS = 3
export ROUTE_REPAIR_HOOK = tools/route_repair.tcl
export ROUTE_FINISH_HOOK = tools/route_finish.tcl
# plain fillers only: a decap cell beside some logic cells leaves their edge's gate cut without a gate (GCUT.AUX.1)
export FILL_CELLS = $(foreach flavour,$(patsubst %VT,%,$(FLAVOURS)),FILLERxp5_ASAP7_75t_$(flavour) FILLER_ASAP7_75t_$(flavour))

# eco
export ECO_SETUP_MARGIN = 0
export ECO_HOLD_MARGIN = 0
export ECO_SETUP_TARGET = 5
export ECO_CHANGES ?= none

# views and own reports
export SIGNOFF_TIMING_HOOK = tools/signoff_timing.tcl

# checks
export CORE_ASPECT_TOLERANCE = 0.15
export PLACED_UTILIZATION_MAX = 0.60
export SCAN_ENABLE_FANOUT_MAX = 64

# equivalence
export EQUIVALENCE_CLOCKS = core_clk sw_clk ring_clk scan_clk
export EQUIVALENCE_BUDGET = 900

# picture
export PICTURE = doc/images/ilrx_routed.png
export PICTURE_DEF = $(FLOW_DIR)/final.def
export PICTURE_WIDTH = 800
export PICTURE_PORTS = deq_*
export PICTURE_LATE_PORTS = deq_ready*
