include = "signoff/ilrx.limits.toml"
design = "$design"
patience = 3

# the sources and bench in rtl/ and tb/ and their routed layout; another stage's DEF can be judged
# with -D layout=build/flow/placed
[vars]
design = "design.json"
layout = "build/flow/final"

# the core outline is frozen with the RTL: 153.36 by 231.12 um inside a 2.16 um margin; the die goal is in the limits
[[goal]]
figure = "core_area_um2"
max = 35445

[files]
synth = "build/synth/ilrx.v"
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
from = ["u_free_fifo.read_gray", "u_free_fifo.write_gray", "u_write.u_line_pool.gray_q", "u_cfg_sync.request", "u_cfg_sync.acknowledge", "u_cfg_sync.need", "u_stat_sync.request", "u_stat_sync.acknowledge", "u_reset_ctrl.core_cleared", "u_reset_ctrl.sw_cleared"]
reason = "Gray-coded pointers of the free-line FIFO and the commit counts, and the request and acknowledge levels of the configuration and statistics handshakes, and the cleared levels of the queue reset handshake, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_reset_ctrl.u_core_reset_sync.stage", "u_reset_ctrl.u_core_queue_reset_sync.stage", "u_reset_ctrl.u_sw_queue_reset_sync.stage"]
modes = ["func"]
reason = "core_rst_n is asynchronous; it is asserted at once and released through a two-flop synchronizer on core_clk, and, ANDed with sw_rst_n, through the queue reset synchronizers on core_clk and sw_clk"

[[crossing]]
scheme = "reset"
from = ["sw_rst_n"]
to = ["u_reset_ctrl.u_sw_reset_sync.stage", "u_reset_ctrl.u_core_queue_reset_sync.stage", "u_reset_ctrl.u_sw_queue_reset_sync.stage"]
modes = ["func"]
reason = "sw_rst_n is asynchronous; it is asserted at once and released through a two-flop synchronizer on sw_clk, and, ANDed with core_rst_n, through the queue reset synchronizers on core_clk and sw_clk"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "sw_rst_n"]
to = ["u_reset_ctrl.core_cleared", "u_reset_ctrl.core_running", "u_reset_ctrl.sw_cleared", "u_reset_ctrl.sw_running"]
modes = ["func"]
reason = "the queue reset handshake's levels are reset asynchronously by the output of their domain's queue reset synchronizer on the AND of both reset pins (asserted at once, released after two edges), so both sides' levels fall together and then only rise; the scheme is the one the line pool protocol model checks, and the bench's reset_overlap case watches the crossings' Gray steps around it"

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
