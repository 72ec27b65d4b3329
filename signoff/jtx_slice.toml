include = ["signoff/jtx_slice.limits.toml", "signoff/feed_points.toml"]
design = "design.json"
patience = 8

[files]
synth = "build/flow/synth/jtx_slice.v"
def = "build/flow/orfs/results/asap7/jtx_slice/base/6_final.def"
gds = "build/flow/orfs/results/asap7/jtx_slice/base/6_final.gds"

# hand-off views of make views, committed in views/
[[rebuilt]]
committed = "views/jtx_slice.lef"
built = "build/views/jtx_slice.lef"

[[rebuilt]]
committed = "views/jtx_slice_*.lib"
built = "build/views/jtx_slice_*.lib"

# the workload's activity with clk_ring at its own period; the bench runs it faster elsewhere
[power]
workload = "+test=workload +ring_ns=5"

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
scheme = "synchroniser"
from = ["u_ring*.request", "u_ring*.core_acknowledge", "u_ring*.core_abort", "u_ring*.core_engaged"]
reason = "ring access request and core state flags, four-phase handshake through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_ring*.held_*", "u_ring*.core_result_*"]
reason = "the held access is copied into the core on the synchronized request, and the held result is read into the ring once the synchronized acknowledge has set result_done; neither changes while the other side reads it"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

# coverage points that no input reaches
[[coverage.exclude]]
module = "jtx_assemble"
text = ["depth + skip_depth >= 6'(MAX_DEPTH)", "!drop && !skipping && !string_open && depth_full"]
reason = "the tokenizer's grammar check drops a message at its 33rd open level and passes none of its later items, so no open item reaches a full stack, skipped levels included"

[[coverage.exclude]]
module = "jtx_assemble"
text = ["end else if (item.kind == ITEM_OBJ_CLOSE) begin"]
reason = "the grammar check ends a message at a close of the wrong kind, so no object close reaches an array level"

[[coverage.exclude]]
module = "jtx_assemble"
text = ["item.keyed && !skipping && (string_open || !in_object)", "record_detail = depth_zero ? BAD_BARE_VALUE : BAD_SYNTAX",
        "end else if (!root_done) begin"]
reason = "the grammar check marks the end item of a message that ends after a key or before its root object has opened, so such an end item takes the malformed arm ahead of these"

[[coverage.exclude]]
module = "jtx_ring_node"
text = ["default: begin"]
reason = "the state register is loaded with five codes only, so codes 5 to 7 never occur"

[[coverage.exclude]]
module = "jtx_token_scan"
text = ["default: result = CODE_OTHER;"]
reason = "word_code is called only after the rank has been found at or below the word's last letter, so no index past the word reaches the defaults"
