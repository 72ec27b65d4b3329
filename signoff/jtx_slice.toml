include = "signoff/jtx_slice.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/jtx_slice.v"
def = "build/flow/place/jtx_slice.def"

[[mode]]
name = "func"
sdc = ["constraints/jtx_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jtx_slice_shift.sdc"]

# seven-layer stack built by the stack script
[platform]
lef = [
  "build/kit/asap7/lef/asap7_tech_1x_201209.lef",
  "build/kit/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
  "build/kit/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
  "build/kit/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
]

[[corner]]
name = "SS"
rcx = "build/kit/asap7/rcx_patterns.rules"

[[corner]]
name = "TT"
rcx = "build/kit/asap7/rcx_patterns.rules"

[[corner]]
name = "FF"
rcx = "build/kit/asap7/rcx_patterns.rules"

# own models: the kit's ORs writes, and its register file model has the wrong ports
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# crossings
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ring_n"]
modes = ["func"]
reason = "asynchronous reset pins, each into its own two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_ring_n"]
modes = ["shift"]
reason = "in test mode the reset synchronizers pass the pins straight through, so the tester controls reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring0.*", "u_ring1.*", "u_ring2.*"]
reason = "ring access request and core state flags, four-phase handshake through two-flop synchronizers"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"
