include = "signoff/re_match.limits.toml"
design = "designs/re_match.json"

[files]
synth = "build/flow/re_match/synth/re_match.v"
def = "build/flow/re_match/final/re_match.def"
gds = "build/flow/re_match/final/re_match.gds"

# Partition port budgets: the 1 ns hop between partition registers is split
# 400 ps in the sender, 200 ps of channel and 400 ps in the receiver.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4
against = "mean"

[[mode]]
name = "func"
sdc = ["constraints/re_match_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/re_match_shift.sdc"]

# Memory power beyond the Liberty's. The plan carries each memory at the larger of
# the specification's assumption and the Liberty's 2.82 mW (internal and leakage
# power as drawn in run r26). Only the 256x128's assumption of 3.0 mW is larger.
[power.macro_mw]
fakeram_256x128 = 0.18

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

[[extra_bench]]
top = "re_match_tb"
files = ["tb/re_match_tb.sv"]
defines = { RE_EXT_BYTES = 16 }
plusargs = ["+seed=1", "+seed=2"]
