# Ilhabela-RSC resolution converter, release 5.0: the narrow derivative for strips of up
# to 1,024 source pixels, with six sky130_sram_1kbyte_1rw1r_32x256_8 line buffers, on
# its own 46% outline; the specification's limits, 11.0 ns grade
kind = "block"
kit = "sky130hd"
cells = 76000                    # ceiling: twice the planned 38,000 cells

[limits]
ir_drop_pct = 2                  # static drop per rail, with 8 mW per SRAM

[power]
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 8.0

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

# clocks in functional mode; the pixel clock at 11.0 ns (90.9 MHz), the grade of release
# 4.0; the page rate that it gives with strips of 1,024 pixels is the specification's
[[timing.clock]]
name = "clk_pix"
modes = ["func"]
period_ns = 11.0
uncertainty_ns = [0.05, 0.33]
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

# outline at 46% starting utilization, 1.6:1 wide, sized from this derivative's own
# netlist and six 479.78 x 397.5 um macros (about 2,390 x 1,500 um)
[[goal]]
figure = "die_area_um2"
min = 3500000
max = 3700000
