# Release 2.0, the 46% outline
include = ["signoff/rsc.limits.toml", "signoff/rsc_common.toml"]

[vars]
design = "design.json"
synth = "build/synth/rsc.v"
handoff = "build/handoff"
layout = "build/flow"
committed = "handoff"
