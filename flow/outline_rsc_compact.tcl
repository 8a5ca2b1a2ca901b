# Compact derivative, at most 3.50 mm2

# The controller's slot takes a 1.6:1 die of 3.50 mm2 at most. At 65% the three macro
# columns keep channels of about 65 um and a band of about 584 um for the logic, and the
# derived die comes to 3.45 mm2 after the row rules. At 64% the die passes 3.50 mm2, and
# at 66% the channels come to the 60 um that the control pins' wires need.
set start_utilization [variant_setting START_UTILIZATION 0.65]
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8

# Release 4.0 drops in for release 3.0, so the die keeps the outline that release 3.0
# derived at 65% (width and height in um), in place of one derived from the new netlist.
set die_size {2349.44 1469.76}

# Placement
# The band is a third shorter than release 2.0's, so its east-west wires crowd. The
# placer's own route estimate put its worst 1% of gcells at 1.03 of its target of 1.0 and
# swelled no cell, while global routing overflowed 23 edges there. At 0.9 it swells the
# cells under those routes.
set place_routability_target 0.9

# Port registers
# The registers at the stream and halftoner ports are held within this distance of their
# edges, and the port-register check fails beyond it.
set port_register_reach 250.0
