# Ilhabela-RSC resolution converter, release 6.0: the 10.0 ns grade on the 46% outline,
# a drop-in for release 4.0's level there; the specification's limits, 10.0 ns grade
kind = "block"
kit = "sky130hd"
cells = 76000                    # ceiling: twice the planned 38,000 cells

[limits]
ir_drop_pct = 2                  # static drop per rail, with 8 mW per SRAM

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 8.0

[routing]
top_layer = "met4"               # signals on met1 to met4; met5 is the chip grid's

[[corner]]
name = "ss_100C_1v60"
role = "slow"
[[corner]]
name = "tt_025C_1v80"
role = "typical"
[[corner]]
name = "ff_n40C_1v95"
role = "fast"

# clocks in functional mode; the pixel clock at 10.0 ns (100 MHz) serves a 71
# pages-per-minute engine and every slower one; the fabric clock is unchanged
[[timing.clock]]
name = "clk_pix"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]
[[timing.clock]]
name = "clk_fab"
modes = ["func"]
period_ns = 11.111
uncertainty_ns = [0.05, 0.333]

# clocks in scan shift, 25 MHz
[[timing.clock]]
name = "clk_pix"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]
[[timing.clock]]
name = "clk_fab"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# input stream from the strip DMA, on the fabric clock
[[timing.port]]
name = "s_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

# halftoner interface, on the pixel clock
[[timing.port]]
name = "m_*"
modes = ["func"]
input_ns = [0.0, 5.2]
output_ns = [0.0, 5.2]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

# sustained rate: two pixels a cycle, less at most 8 cycles per output line
[[goal]]
figure = "bench_line_overhead_cycles"
max = 8

# outline at 46% starting utilization, 1.6:1 wide (2,794 x 1,753 um at RTL freeze)
[[goal]]
figure = "die_area_um2"
min = 4850000
max = 4950000

# power at the workload of the 10.0 ns bench, typical corner, with 8 mW for each SRAM:
# no more energy per output pixel than release 4.0 on this outline (92.15 mW at 11.0 ns
# is 101.4 mW at 10.0 ns), rounded down
[[goal]]
figure = "power_mw"
max = 101.0
