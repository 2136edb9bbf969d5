include = "signoff/azi_part.limits.toml"
design = "designs/azi_part.json"

[files]
synth = "build/azi_part/synth.v"
def = "build/azi_part/final.def"
gds = "build/azi_part/final.gds"

# line banks
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# the top's kernel table; no bench of the partition builds it since the
# partition's own bench is the counted one, and the entry was signed off so
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/azi_part.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/azi_part.shift.sdc"]

# Every partition input comes from a register of the top and every output
# goes to one, over links of up to 1.3 mm, as the timing constraints document
# derives in its section Partition ports.
[[timing.port]]
name = ["core_rst_n", "lb_*", "tap_*", "wt_*", "cfg_*", "res_*"]
input_ns = [0.0, 2.4]
output_ns = [0.0, 2.4]

# chain ends are timed as links in func, and as the top's scan pins in shift
[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 2.4]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 14.0]
output_ns = [0.0, 14.0]

# the last repeater of a link drives each input, and each output sees one link segment
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 50

# scan is stitched after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flip-flops and stitches the chains after placement; scan_out is tied low in the RTL"

# the partition takes the top's synchronized core reset and has no reset
# synchronizer of its own, so test_mode reaches nothing inside it; the port is
# kept so that every level has the same test ports
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition has no reset synchronizer for test_mode to bypass; the port is kept for a uniform test interface"

# The partition bench again, with the line-bank probe bound into the macros.
# The design check keeps a probe that reaches inside the design out of the
# counted bench, so the probe counts in normal runs and not at a release.
[[extra_bench]]
top = "azi_part_tb"
files = ["tb/azi_part_tb.sv"]
timescale = "1ns/1ps"
defines = ["BANK_PROBE"]
plusargs = ["+test=workload", "+test=normal", "+test=reset", "+test=shift", "+test=scan"]

# power budget from release 1.3, 10% under release 1.1's 40.97 mW
# (specification, section Power budget)
[[goal]]
figure = "power_mw"
max = 36.87
