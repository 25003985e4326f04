kind = "block"
kit = "sky130hd"
cells = 164000                 # twice the planned 82,000

[[corner]]
name = "ss_100C_1v60"
role = "slow"
rc = "max"

[[corner]]
name = "tt_025C_1v80"
role = "typical"
rc = "nom"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"
rc = "min"

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[timing]
max_delay_ns = 9.30

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 9.30
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = "clk"
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.30]

# PORTS
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "prx_*"
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.6]

[[timing.port]]
name = "ptx_*"
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.6]

[[timing.port]]
name = "fkey_*"
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]

[[timing.port]]
name = "fres_*"
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]

[[timing.port]]
name = "tdm_*"
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]

# THROUGHPUT
[[goal]]
figure = "bench_rx_words_per_cycle"
min = 1.0

[[goal]]
figure = "bench_tx_words_per_cycle"
min = 1.0

# OUTLINE
# Frozen with the RTL: 53% utilization of the area that macros, halos and the
# keep-out leave free gives 2780 x 1983 um. Both revisions keep it.
[[goal]]
figure = "die_area_um2"
max = 5512740
