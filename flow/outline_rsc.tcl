# The 46% outline of releases 2.0 and 4.0

set start_utilization [variant_setting START_UTILIZATION 0.46]
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8

# Releases 2.0 and 4.0 drop in for release 1.1, so the die keeps release 1.1's outline
# (width and height in um) in place of the one derived from the netlist's area.
set die_size {2794.26 1752.64}
