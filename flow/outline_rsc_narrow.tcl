# Narrow derivative of release 5.0, on its own 46% outline

set start_utilization [variant_setting START_UTILIZATION 0.46]
set sram_master sky130_sram_1kbyte_1rw1r_32x256_8

# The die is derived from the narrow netlist's area and the six 1-kbyte macros.
set die_size {}

# Port registers
# The registers at the stream and halftoner ports are held within this distance of their
# edges, and the port-register check fails beyond it.
set port_register_reach 250.0

# Placement
# The band is 630 um high, so its east-west wires are short of tracks as on the compact
# outline. The placer swells cells where its route estimate passes 0.8, where the
# compact outline takes 0.9 (run record Narrow outline, judged at placement and global
# route).
set place_routability_target 0.8

# Clock gates
# The 1-kbyte macro's clk0 lies on the long edge that faces the band, so each SRAM gate
# is placed in front of it. On the first layout the placer left the gates 53 to 641 um
# away, and the macro pins' clock arrivals spread 0.34 ns at the slow corner.
set sram_gate_at_pin 1
