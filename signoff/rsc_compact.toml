# Compact derivative, at most 3.50 mm2
include = ["signoff/rsc_compact.limits.toml", "signoff/rsc_common.toml"]

[vars]
design = "design.json"
synth = "build/synth/rsc.v"
handoff = "build/rsc_compact/handoff"
layout = "build/rsc_compact/flow"
committed = "handoff/rsc_compact"
