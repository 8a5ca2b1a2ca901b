# Release 4.0 on release 3.0's compact outline
include = ["signoff/rsc_lp_compact.limits.toml", "signoff/rsc_common.toml"]

[vars]
design = "design.json"
synth = "build/synth/rsc.v"
handoff = "build/rsc_lp_compact/handoff"
layout = "build/rsc_lp_compact/flow"
committed = "handoff/rsc_lp_compact"
