include = "signoff/propus_sed.limits.toml"
design = "design.json"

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

# SIZE
# The locked limits plan 100,000 cells where the requirements plan about 50,000;
# this goal holds synthesis to 1.5 times the requirements' figure.
[[goal]]
figure = "logic_cells"
max = 75000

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
