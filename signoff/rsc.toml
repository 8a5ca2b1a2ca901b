# Release 2.0, the 46% outline
include = ["signoff/rsc.limits.toml", "signoff/rsc_common.toml"]

[vars]
handoff = "build/handoff"
layout = "build/flow"
committed = "handoff"
