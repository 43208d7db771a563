include = ["signoff/kainji_eq.limits.toml", "signoff/power_sources.toml"]
design = "design.json"

[files]
synth = "build/kainji_eq/synth.v"
odb = "build/kainji_eq/final.odb"
gds = "build/kainji_eq/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# macros: own models, since the kit's register-file model has other pins
[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

# reset pin
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asynchronous at the port and passes the two-flop reset synchronizer"

# scan added by the flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched after placement; the RTL ties scan_out low"

# Minimum resets from random register and macro contents, one seed each. The design's twelve
# runs hold the soft-scale case, so the fifth seed is here.
[[extra_bench]]
top = "kainji_eq_tb"
files = ["tb/kainji_eq_tb.sv"]
timescale = "1ns/1ps"
plusargs = [
  "+test=reset_start +verilator+rand+reset+2 +verilator+seed+1",
  "+test=reset_start +verilator+rand+reset+2 +verilator+seed+2",
  "+test=reset_start +verilator+rand+reset+2 +verilator+seed+3",
  "+test=reset_start +verilator+rand+reset+2 +verilator+seed+4",
  "+test=reset_start +verilator+rand+reset+2 +verilator+seed+5",
]

# coverage
[[coverage.exclude]]
module = "pkt_decoder"
text = ["default:"]
reason = "the decoder state has seven codes in three bits, and no input leads to the unused code"

# released views against the ones just built from the final database
[[rebuilt]]
committed = "views/kainji_eq.lef"
built = "build/kainji_eq/views/kainji_eq.lef"

[[rebuilt]]
committed = "views/kainji_eq_*.lib"
built = "build/kainji_eq/views/kainji_eq_*.lib"
