# Brotli encoder engine, hardened partition: the specification's limits
kind = "block"
kit = "asap7"

# planned 67,000 cells; the ceiling is twice that, since synthesis settings move the count by half
cells = 134000

[limits]
# 3% per rail at 1.25 times the virus power, shared with the top (2.0%): 1.0% / 1.25
ir_drop_pct = 0.80

[routing]
# engines route on M1 to M6; M7 and above belong to the top
top_layer = "M6"
top_supply_layer = "M6"

[power]
# targets are stated at SS, 0.63 V, 100 C
corner = "SS"

# functional clock and memory BIST at 1.4 GHz
[[timing.clock]]
name = ["clk"]
modes = ["func", "mbist"]
period_ns = 0.714
uncertainty_ns = [0.010, 0.020]

# scan shift at 100 MHz, through the clk port
[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.020]

# outline at RTL freeze: 6,090 um2 of cells and 14,723 um2 of SRAM at 62% start
# utilization give a 33,570 um2 core, and the die ring brings it to about 34,500 um2
[[goal]]
figure = "die_area_um2"
max = 35000
