# Compact derivative, at most 3.50 mm2

# The controller's slot takes a 1.6:1 die of 3.50 mm2 at most. At 65% the core keeps
# the three macro columns with 200 um channels and a band of about 590 um for the logic,
# and the derived die comes to about 3.45 mm2 after the row rules.
set start_utilization [variant_setting START_UTILIZATION 0.65]
set die_size {}

# Placement
# The band is a third shorter than release 2.0's, so its east-west wires crowd. The placer's
# own route estimate put its worst 1% of gcells at 1.03 of its target of 1.0 and swelled no
# cell, while global routing overflowed 23 edges there. At 0.9 it swells the cells under
# those routes (run record 22).
set place_routability_target 0.9

# Port registers
# The input unit's registers sit at the west pins and the output unit's at the east pins.
# The placed and final layouts fail if a port's registers stand further from its edge.
set port_register_reach 250.0
