# Release 3.1, the metal-only ECO on release 3.0's routed compact layout
include = ["signoff/rsc_compact_eco.limits.toml", "signoff/rsc_common.toml"]

[vars]
design = "build/rsc_compact_eco/src/design.json"
synth = "build/rsc_compact_eco/synth/rsc.v"
handoff = "build/rsc_compact_eco/handoff"
layout = "build/rsc_compact_eco/flow"
committed = "handoff/rsc_compact_eco"

[frozen]
start = "build/rsc_compact/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
layers = ["via4", "met5"]
reason = "release 3.1 is a metal-only ECO on release 3.0's routed compact layout. Its ports, pins, outline, clock tree, cells, fill and decap stay as they are, as do via4 and met5 on the chip grid's side. Spare cells are rewired, and only the nets that gain or lose a pin are routed again on met1 to met4 and the vias between them, with li1 landing pads under new mcon vias on cell pins"

# The ECO's own targets (specification, section Release 3.1 ECO)
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 16

# The bench must fail when the tag of an unmatched edge pixel stays 1 with the bit set
[[fault]]
name = "tag_left_at_1"
build = "patch --batch --quiet -p4 -d build/rsc_compact_eco/src < eco/faults/tag_left_at_1.patch"
fails = "bench"
