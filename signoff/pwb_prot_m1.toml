include = ["signoff/pwb.limits.toml", "signoff/pwb_power.toml"]
name = "pwb_prot_m1"
design = "design_prot_m1.json"
patience = 4

[files]
synth = "build/prot_m1/pwb/synth.v"
def = "build/prot_m1/pwb/final.def"
gds = "build/prot_m1/pwb/final.gds"

# The run-time copy of the SRAM's LEF gives its inputs an antenna gate area,
# which the kit's LEF leaves out, so that nets into the banks are checked too.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/prot/pwb/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

# The SRAM's Liberty view sets a 0.04 ns slew limit on its address and mask
# pins that no cell of the kit can drive. They are held to the SDC's limit.
[[timing.macro_pin]]
name = ["g_bank*u_macro/addr0*", "g_bank*u_macro/addr1*", "g_bank*u_macro/wmask0*"]
reason = "the typical-only SRAM view limits these pins to 0.04 ns of slew, which no sky130_fd_sc_hd driver reaches"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable"]
reason = "registers are word-aligned, so the byte offset bits are ignored, and the bridge takes each access on apb_psel in either phase and holds apb_pready low until it is done"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_apb.acknowledge"]
reason = "the APB bridge's four-phase handshake, each direction through a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_apb.held_write", "u_apb.held_addr", "u_apb.held_wdata", "u_apb.read_hold"]
reason = "held on the sending clock from before the request rises until the acknowledge falls, and taken only on the synchronised request or acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset asserts asynchronously and is released through a reset synchroniser in every domain that it resets; rst_n also clears the two synchroniser stages of the pclk side's core-reset flag at once, and a third register on pclk passes the flag to the bridge, so that its fall and its release reach every bridge register at one pclk edge; the request alone also reads the synchroniser's output, so that no request rises once the pin has fallen, and either value that it takes at an edge meeting the fall leaves the bridge idle or the core ignoring the request"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift", "capture"]
reason = "in the test modes the reset synchronisers are bypassed, so the tester's rst_n and presetn reach every reset pin directly and are held steady around the test clock's edges"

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

# FROZEN BASE LAYERS
# Metal revision 1 is made in the metal layers of the drop's tapeout
# database: every cell, fill cell and pin of that database stays as it is.
[frozen]
start = "build/prot/pwb/final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
reason = "metal revision 1 changes only the metal and via layers of the drop's tapeout database"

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
files = ["build/prot_m1/tb/pwb_tb_pkg.sv", "build/prot_m1/tb/pwb_directed_tb.sv"]
plusargs = ["+test=member_flush", "+test=late_limit", "+test=slots", "+test=lead", "+test=test_mode", "+test=model_cases",
            "+test=wake_rx_active", "+test=wake_member_move", "+test=wake_last_member", "+test=wake_protected"]

# The protection runs that do not fit in the main list's 40 seconds, in two lists
# of the same bench.
[[extra_bench]]
top = "pwb_tb"
files = ["build/prot_m1/tb/pwb_tb_pkg.sv", "build/prot_m1/tb/pwb_tb.sv"]
inc = ["build/prot_m1/tb"]
plusargs = ["+test=prot_both_ways +seed=22", "+test=prot_one_way +seed=23", "+test=prot_copy_delay_step +seed=24",
            "+test=prot_wait_pace +seed=25", "+test=prot_lop_write +seed=26", "+test=prot_copy_interval +seed=27",
            "+test=prot_copy_bit15 +seed=28", "+test=prot_far_reset +seed=29"]

[[extra_bench]]
top = "pwb_tb"
files = ["build/prot_m1/tb/pwb_tb_pkg.sv", "build/prot_m1/tb/pwb_tb.sv"]
inc = ["build/prot_m1/tb"]
plusargs = ["+test=prot_member_move +seed=30", "+test=prot_timer_gap +seed=31", "+test=prot_restore_bounds +seed=32",
            "+test=prot_tx_active_write +seed=33", "+test=prot_copy_count +seed=34", "+test=prot_orders +seed=35",
            "+test=prot_ring_fill +seed=37"]

# POWER
# Each SRAM is taken as 6 mA at 1.8 V for the drop, since its view has no power
# tables. The feed points, where the SoC's met5 trunks join the block, are in
# signoff/pwb_power.toml.
[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 10.8

# DROP TARGETS
# The drop is held to about 57% of the 1,553,928 um2 that the banks, their
# halos and the keep-out leave free, within three points.
[[goal]]
figure = "free_utilisation_pct"
value = "cell_area_um2 / 15539.28"
min = 54
max = 60
