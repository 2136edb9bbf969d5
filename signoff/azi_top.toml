include = "signoff/azi_top.limits.toml"
design = "designs/azi_top.json"

# the top holds about 120,000 placed instances besides the partitions, so
# every tool of a whole run gets more than its time-out. At three times it,
# the rtl check's proof of the run-33 netlist against the RTL as written
# stopped after about 13 minutes in two runs, and the check fell back to a
# reading of the RTL whose memory registers are named flat, which then
# paired none of the solver's registers.
patience = 6

[files]
synth = "build/azi_top/synth.v"
def = "build/azi_top/final.def"
gds = "build/azi_top/final.gds"

# weight table
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# kernel table
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# the four partitions, u_part0 to u_part3
[[macro]]
name = "azi_part"
lef = "build/azi_part/views/azi_part.lef"
gds = "build/azi_part/final.gds"
lib = { slow = "build/azi_part/views/azi_part_slow.lib", typical = "build/azi_part/views/azi_part_typ.lib", fast = "build/azi_part/views/azi_part_fast.lib" }

# outline of release 1.4, 5% under release 1.3's 6,817,330 um2 at 1.30:1,
# each side cut by at least 2.53% (specification, section Die)
[[goal]]
figure = "die_area_um2"
max = 6476463

# power budget from release 1.3, 10% under release 1.1's 259.88 mW, with
# each partition counted at its own run's figure (specification, section
# Power budget)
[[goal]]
figure = "power_mw"
max = 233.89

[[mode]]
name = "func"
sdc = ["constraints/azi_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/azi_top.shift.sdc"]

# functional paths stay live through the scan flip-flops' data pins in shift
[[timing.port]]
name = ["ingest_t*"]
modes = ["shift"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

[[timing.port]]
name = ["out_t*"]
modes = ["shift"]
input_ns = [0.0, 2.6]
output_ns = [0.0, 2.6]

[[timing.port]]
name = ["status_*"]
modes = ["shift"]
output_ns = [0.0, 3.5]

# chain pins reach the chip's test access
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# a neighbour's pin buffer drives each input, and each output drives one within 120 um
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 25

# clock crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ingest_fifo.write_gray", "u_ingest_fifo.read_gray", "u_reset_ctrl.core_up", "u_reset_ctrl.core_cleared", "u_reset_ctrl.ingest_up", "u_reset_ctrl.ingest_cleared"]
reason = "Gray-coded FIFO pointers and the flags of the reset handshake, each through a two-stage azi_sync in the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_ingest_fifo.storage"]
reason = "FIFO words, read only at entries that the synchronized write pointer shows as written"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ingest_rst_n"]
modes = ["func"]
reason = "outside resets, asserted asynchronously and released through azi_reset_sync in their own domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ingest_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, and the tester must change the resets only while the clocks are stopped"

# scan is stitched after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flip-flops and stitches the chains after placement; the top's own scan_out bits are tied low in the RTL"

# faults in the project's own checks
# Each command names the routed databases and the kit to make with -o, so
# that make takes the built files as they are and rebuilds no stage in the
# copy. RC correlation and stage margins have no fault here, because they read
# sign-off's extraction and endpoint table, and a fault's copy holds only
# report.json of each sign-off folder.

# flat timing, one clock leaf of the partition cut
[[fault]]
name = "flat_timing_clock_leaf_cut"
build = "sed -i -f tests/cases/flat_timing_cut_clock_fault.sed build/azi_part/final.v"
command = "make flat-timing -o build/kit/kit.done -o build/azi_part/final.odb -o build/azi_top/final.odb FLAT_MODES=func FLAT_CORNERS=slow FLAT_DIR=build/faults/flat"
says = "register clock pins reached by no clock"
needs = ["build/azi_part/final.v", "build/azi_part/final_slow.spef", "build/azi_top/final.v", "build/azi_top/final_slow.spef"]

# broadcast stages, one branch register of u_part2 bypassed
[[fault]]
name = "broadcast_register_bypassed"
build = "python3 tests/cases/broadcast_bypass_fault.py build/azi_top/final.v 'u_broadcast.wt_data[197]'"
command = "make broadcast-stages -o build/kit/kit.done -o build/azi_part/final.odb -o build/azi_top/final.odb"
says = "limit=5 result=FAIL"
needs = ["build/azi_part/final.v", "build/azi_top/final.v"]

# routed floorplan, u_part2 off the partition column
[[fault]]
name = "routed_partition_off_column"
build = "sed -i -f tests/cases/routed_partition_off_column_fault.sed build/azi_top/final.def"
command = "make check-routed -o build/kit/kit.done -o build/azi_part/final.odb -o build/azi_top/final.odb"
says = "is off the column"
needs = ["build/azi_part/final.def", "build/azi_top/final.def"]
