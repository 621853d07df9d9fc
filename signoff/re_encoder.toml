include = "signoff/re_encoder.limits.toml"
design = "designs/re_encoder.json"

[files]
synth = "build/flow/re_encoder/synth/re_encoder.v"
def = "build/flow/re_encoder/final/re_encoder.def"
gds = "build/flow/re_encoder/final/re_encoder.gds"

# Ports the specification gives no figure for (scan), and the drive and load of all
[[timing.port]]
name = "*"
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[mode]]
name = "func"
sdc = ["constraints/re_encoder_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/re_encoder_shift.sdc"]

[[macro]]
name = "re_match"
lef = "build/flow/re_match/views/re_match.lef"
gds = "build/flow/re_match/final/re_match.gds"
lib = { slow = "build/flow/re_match/views/re_match_SS.lib", typical = "build/flow/re_match/views/re_match_TT.lib", fast = "build/flow/re_match/views/re_match_FF.lib" }

[[macro]]
name = "fakeram7_256x34"
model = ["rtl/models/fakeram7_256x34.v"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "both resets assert asynchronously and release through their own two-flop synchronizers"
