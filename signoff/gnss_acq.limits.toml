# ------------------------------------------------------------------
# gnss_acq.limits.toml
# Sign-off limits of the acquisition engine
# ------------------------------------------------------------------

kind = "block"
kit = "ihp-sg13g2"
cells = 62000                     # twice the planned 31,000 cells

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"              # TopMetal2 is left to the chip
top_supply_layer = "TopMetal1"

# Clocks by mode
# clk is the 150 MHz speed grade; the 140 MHz grade of releases 1.0 to 1.4 had 7.142 ns
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 6.666
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.6]

# Front end, temperature and trim, on clk
[[timing.port]]
name = ["fe_*", "temp_*", "trim_*"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# AHB-Lite and interrupt, on hclk
[[timing.port]]
name = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hburst*", "hprot*", "hwdata*", "hready", "hreadyout", "hresp", "hrdata*", "irq"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# Every data port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Drivers and loads, every port and mode
[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 20

[[goal]]
figure = "bench_max_pass_cycles"
max = 2080

[[goal]]
figure = "bench_max_dump_cycles"
max = 20

# Outline fixed at RTL freeze: 3771.84 x 941.22 um, 4:1 at 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 3550200
