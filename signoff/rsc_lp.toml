# Release 4.0 on release 2.0's 46% outline
include = ["signoff/rsc_lp.limits.toml", "signoff/rsc_common.toml"]

[vars]
design = "design.json"
synth = "build/synth/rsc.v"
handoff = "build/rsc_lp/handoff"
layout = "build/rsc_lp/flow"
committed = "handoff/rsc_lp"
