# Polka-VVP sign-off limits, from the block implementation specification
kind = "block"
kit = "ihp-sg13g2"
cells = 62000                     # ceiling: twice the planned 31,000 placed cells

[limits]
ir_drop_pct = 1.6                 # 2% at 1.25 times peak power, taken at the measured peak power

[routing]
top_layer = "TopMetal1"           # signals on Metal1 to Metal5 and TopMetal1
top_supply_layer = "TopMetal2"    # TopMetal2 carries power only

# Clocks, functional mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# Clocks, scan shift at 20 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

# Clocks, scan capture at the shift clock's 20 MHz (stuck-at test of full scan)
[[timing.clock]]
name = "*"
modes = ["capture"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

# Beamformer stream
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 3.75]
output_ns = [0.0, 3.75]
driver = "sg13g2_buf_4"
load_ff = 20

# Frame DMA stream
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 20

# Register ring
[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 20

# Throughput
[[goal]]
figure = "turnaround_pixel_cycles"
value = "bench_turnaround_cycles * bench_merge_pixels"
max = 8800                        # 1,100 cycles at 8 pixels a cycle

[[goal]]
figure = "bench_acquire_stall_cycles"
max = 0                           # one beat every two cycles inside a scan

# Outline, fixed at RTL freeze: 1,906.56 um by 2,861.46 um, the 52% starting
# utilization of the frozen scan-inserted netlist and 15 macros at 1.5:1
[[goal]]
figure = "die_area_um2"
min = 5455000
max = 5456100
