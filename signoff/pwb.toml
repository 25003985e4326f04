include = "signoff/pwb.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/pwb/synth.v"
def = "build/pwb/final.def"
gds = "build/pwb/final.gds"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/pwb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pwb_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/pwb_capture.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# PORT BUDGETS BEYOND THE SPECIFICATION'S
# The tester drives and strobes the scan ports 40% of the core period from the edge.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.72]
output_ns = [0.0, 3.72]

# In the test modes every port is driven and strobed 40% of the 40 ns period from the edge.
[[timing.port]]
name = ["prx_*", "ptx_*", "fkey_*", "fres_*", "tdm_*", "apb_*", "scan_*"]
modes = ["shift", "capture"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# DIRECTED BENCH
[[extra_bench]]
top = "pwb_directed_tb"
files = ["tb/pwb_tb_pkg.sv", "tb/pwb_directed_tb.sv"]
plusargs = ["+test=member_flush", "+test=late_limit", "+test=slots", "+test=lead", "+test=test_mode", "+test=model_cases"]
