include = "signoff/re_match.limits.toml"
design = "designs/re_match.json"

[files]
synth = "build/flow/re_match/synth/re_match.v"
def = "build/flow/re_match/final/re_match.def"
gds = "build/flow/re_match/final/re_match.gds"

[[mode]]
name = "func"
sdc = ["constraints/re_match_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/re_match_shift.sdc"]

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
