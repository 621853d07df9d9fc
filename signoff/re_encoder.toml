include = ["signoff/re_encoder.limits.toml", "signoff/re_encoder_bumps.toml"]
design = "designs/re_encoder.json"

[files]
synth = "build/flow/re_encoder/synth/re_encoder.v"
def = "build/flow/re_encoder/final/re_encoder.def"
gds = "build/flow/re_encoder/final/re_encoder.gds"

# The top bench again, at more seeds. The design file keeps its twelve runs,
# the most that the bench check takes. The first two seeds caught two mutants of
# release 1.2 (runs/mutants.rst). The next three are the runs that failed on the
# RTL of release 1.2 in run m1 (rows D7 and D8 of the design review), kept as a
# regression. They count for coverage and mutants, and not at a release.
[[extra_bench]]
top = "re_encoder_tb"
files = ["tb/re_tb_pkg.sv", "tb/re_encoder_tb.sv"]
defines = { RE_EXT_BYTES = 16 }
plusargs = ["+test=apb_reset +seed=5", "+test=partitions +seed=7",
            "+test=workload +seed=20", "+test=workload +seed=47", "+test=long +seed=22"]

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

# The memories inside the partitions also name their LEF, as a memory inside a
# hardened block needs its entry at both levels.
[[macro]]
name = "fakeram7_256x34"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_256x34.lef"
model = ["rtl/models/fakeram7_256x34.v"]

[[macro]]
name = "fakeram_256x128"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
model = ["rtl/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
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

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[1]", "apb_pwdata[2]", "apb_pwdata[3]", "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "registers are 32-bit words, so the byte address bits are ignored, and the writable registers (CTRL, CLEAR) use only data bit 0"

[[crossing]]
scheme = "synchroniser"
from = ["u_spine.u_apb.request_q", "u_spine.u_apb.acknowledge_q", "u_spine.u_apb.ctrl_match_q", "u_spine.u_core_reset_sync.stage2"]
reason = "the APB request and acknowledge, CTRL's match enable and the core reset state each cross through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_spine.u_apb.index_q", "u_spine.u_apb.clear_q"]
to = ["u_spine.u_apb.core_data_q", "u_spine.u_apb.clear_pulse_q"]
reason = "the register index and clear flag are held in pclk from the request's rise until its acknowledge, and clk samples them only once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_spine.u_apb.core_data_q"]
to = ["u_spine.u_apb.rdata_q"]
reason = "the read word is held in clk from the acknowledge's rise until the request falls, and pclk samples it only once the synchronized acknowledge is seen"
