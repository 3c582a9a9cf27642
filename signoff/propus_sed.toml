include = "signoff/propus_sed.limits.toml"
design = "design.json"
# About 170,000 cells: every tool of the sign-off gets four times its usual time.
patience = 4
# pll_lo is edge-aligned with pll_hi at half its rate, and the paths between them are timed.
related_clocks = [["pll_hi", "pll_lo"]]

[files]
synth = "build/synth/propus_sed.v"
def = "build/final/propus_sed.def"
gds = "build/final/propus_sed.gds"

# MODES
[[mode]]
name = "func_hi"
sdc = ["constraints/func_hi.sdc"]

[[mode]]
name = "func_lo"
sdc = ["constraints/func_lo.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["rtl/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are swapped in and stitched after placement; the RTL holds scan_out low"

# SCAN INPUTS IN FUNCTIONAL MODES
# Each chain's input is timed with its own domain's budget: chain 14 is the es chain,
# chain 15 the AHB chain, the others the core's.
[[timing.port]]
name = ["scan_in[14]"]
modes = ["func_hi", "func_lo"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_in[15]"]
modes = ["func_hi", "func_lo"]
input_ns = [0.0, 2.75]

[[timing.port]]
name = ["scan_in*"]
modes = ["func_hi", "func_lo"]
input_pct = [0.0, 40.0]

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]"]
reason = "the slave takes word transfers only (other sizes end with ERROR), so the byte offset within a word is not decoded"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "sequential and non-sequential transfers are served alike; only htrans[1] (a transfer, not IDLE or BUSY) is decoded"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "u_clk_rst.u_core_rst_sync.q", "u_clk_rst.es_rst_launch", "u_clk_rst.ahb_rst_launch", "u_ingress.write_alive"]
reason = "every reset enters another clock only through a two-stage synchronizer that takes both edges, and core_rst_n enters the core the same way. Only the rate mux's pll_lo request and enable synchronizers take core_rst_n directly, so that a reset can restart a core clock stopped by a switch (specification, section Resets)"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.request", "u_ahb.acknowledge"]
reason = "request and acknowledge toggles of the AHB to core handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.write_gray", "u_ingress.read_gray"]
reason = "Gray-coded pointers of the stream FIFO"

[[crossing]]
scheme = "synchroniser"
from = ["u_clk_rst.u_hi_enable_sync.q", "u_clk_rst.u_lo_enable_sync.q"]
gated_by = ["u_clk_rst.select_lo"]
reason = "each branch of the glitch-free rate mux synchronizes the other branch's enable, ANDed with its own select, on its own clock's falling edge"

[[crossing]]
scheme = "qualified"
from = ["u_ingress.storage"]
reason = "FIFO words are read only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.request_write", "u_ahb.request_address", "u_ahb.request_data", "u_ahb.init_data"]
reason = "held on the AHB side from the request toggle until the acknowledge returns; the core takes them after its synchronized copy of the toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.response_data"]
reason = "held on the core side until the acknowledge toggle, which the AHB side synchronizes before it reads them"
