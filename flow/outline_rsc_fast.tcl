# Release 6.0 at the 10.0 ns grade, on release 4.0's 46% outline

set start_utilization [variant_setting START_UTILIZATION 0.46]
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8

# The block drops in for release 4.0 on this outline, so the die keeps release 1.1's
# outline (width and height in um) and every pin.
set die_size {2794.26 1752.64}

# Clock trees
# The latest arrival stays at 40% of the pixel period, 4.0 ns at 10.0 ns.
set clock_arrival_limit 4.0

# Placement
# Paths under the placement margin are repaired before legalization. On the first layout
# at this grade, m_ready into the output unit's count stood 0.13 ns short of the 0.80 ns
# margin after placement, the one class under it.
set place_setup_repair 1

# The global route of the first layout overflowed by one track on 4 edges among the
# matchers' and the window's nets. A lower placement density and a route target of 0.8,
# at which the placer swells cells under its crowded route estimate, left one (run record
# Release 6.0, budget and first layout).
set place_density 0.4
set place_routability_target 0.8

# Clock gates
# Each SRAM's clock gate is placed in front of its macro's clk0, at the corner of the edge
# that faces the band. On the first routed layout the gate of buffers[4] drove its clk0
# over 756 um of wire, with a slew of 0.857 ns at the slow corner against 0.75 ns.
set sram_gate_at_pin 1

# The placement estimate of the long wire to each moved gate missed the routed arrival by
# up to 0.2 ns, and the macros then spread the clock by 0.349 ns. Their gates and buffers
# are sized again on the global routes.
set sram_clock_trim 1

# Sign-off holds clock slew at the registers to 150 ps at the typical corner, about
# 0.25 ns at the slow one. A gate of 14 registers that drove them itself reached 0.277 ns,
# so a gate keeps its buffers where it would pass 0.22 ns.
set gate_bypass_slew 0.22
