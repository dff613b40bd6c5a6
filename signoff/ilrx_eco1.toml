include = "signoff/ilrx.limits.toml"
design = "$design"
patience = 3
# not run by the build or CI: this configuration is run at commit 1aa8ed4

# release 1.2: functional ECO 1 on release 1.1's routed layout (build/flow/final), with the patched
# sources and bench that make eco1-copy writes into build/eco1; -D design=eco/design_base.json runs
# the patched bench on release 1.1's sources
[vars]
design = "eco/design.json"
layout = "build/eco1/layout/final"
start = "build/flow/final"

# the outline is release 1.1's; hold at FF at least +10 ps, setup no worse than release 1.1's, and
# the ECO adds at most 0.2% of the block's cells
[[goal]]
figure = "core_area_um2"
max = 35445

[[goal]]
figure = "hold_slack_ns"
min = 0.010

[[goal]]
figure = "setup_slack_ns"
min = 0.004

[[goal]]
figure = "cells_added"
max = 200

# the ECO keeps release 1.1's ports, pins, outline, placement and clock tree
[frozen]
start = "$start.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# the gates that fed only the second pick's registers, which the patch holds at 0 from one tie cell,
# as build/eco1/layout/patch.txt lists them
except = [
  "_181263_", "_179926_", "_181264_", "_181265_", "_179940_", "_181267_", "_181261_", "_181268_",
  "_179394_", "_181266_", "_181244_", "_181240_", "_179927_", "_179924_", "_179925_", "_180034_",
  "_175903_", "_179939_", "_144953_", "_181259_", "_179369_", "_179368_", "_162844_", "_181801_",
  "_181066_", "_181075_", "_181067_", "_181068_", "_175229_", "_181069_", "_175750_", "_175961_",
  "_181262_", "_179997_", "_175749_", "_166199_", "_175751_", "_175228_", "_175454_", "_175748_",
  "_175225_", "_175224_", "_175343_", "_175342_", "_175901_", "_175900_", "_179923_"
]
reason = "a functional ECO on release 1.1's routed layout: the second pick's registers are held at 0 by one new tie cell and the gates that fed only them are removed; delay cells are added at scan inputs; no other cell moves"

[files]
synth = "build/eco1/synth/ilrx.v"
def = "$layout.def"
gds = "$layout.gds"

[[mode]]
name = "func"
sdc = ["constraints/ilrx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ilrx_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

# scan enable and chains exist only in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"

# clock-domain crossings and asynchronous inputs
[[crossing]]
scheme = "synchroniser"
from = ["u_free_fifo.read_gray", "u_free_fifo.write_gray", "u_write.u_line_pool.gray_q", "u_cfg_sync.request", "u_cfg_sync.acknowledge", "u_cfg_sync.need", "u_stat_sync.request", "u_stat_sync.acknowledge", "u_reset_ctrl.core_request", "u_reset_ctrl.core_acknowledge", "u_reset_ctrl.sw_request", "u_reset_ctrl.sw_acknowledge"]
reason = "Gray-coded pointers of the free-line FIFO and the commit counts, and the request and acknowledge levels of the configuration, statistics and reset handshakes, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_reset_ctrl.u_core_reset_sync.stage"]
modes = ["func"]
reason = "core_rst_n is asynchronous; it is asserted at once and released through a two-flop synchronizer on core_clk"

[[crossing]]
scheme = "reset"
from = ["sw_rst_n"]
to = ["u_reset_ctrl.u_sw_reset_sync.stage"]
modes = ["func"]
reason = "sw_rst_n is asynchronous; it is asserted at once and released through a two-flop synchronizer on sw_clk"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_reset_ctrl.u_ring_reset_sync.stage"]
modes = ["func"]
reason = "ring_rst_n is asynchronous; it is asserted at once and released through a two-flop synchronizer on ring_clk"

[[crossing]]
scheme = "qualified"
from = ["u_free_fifo.entry"]
to = ["u_write.u_line_pool.returned_channel_q", "u_write.u_line_pool.returned_line_q"]
reason = "free-line FIFO words, read on core_clk only below the synchronized Gray write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_write.u_line_pool.next_q", "u_write.u_line_pool.ends_q", "u_write.u_line_pool.cont_q"]
to = ["u_read.head_line", "u_read.ends_r1", "u_read.cont_r1"]
reason = "line table entries of committed lines, read on sw_clk only below the synchronized Gray commit count, and not written again until the line is freed"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_sync.held"]
to = ["u_cfg_sync.core_config"]
reason = "configuration held on ring_clk from the request until the acknowledge returns, and taken on core_clk on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_stat_sync.held"]
to = ["u_stat_sync.ring_counters"]
reason = "counters copied on core_clk on the synchronized request, held until the next request, and taken on ring_clk on the synchronized acknowledge"
