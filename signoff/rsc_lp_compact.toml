# Release 4.0 on release 3.0's compact outline
include = ["signoff/rsc_lp_compact.limits.toml", "signoff/rsc_common.toml"]

[vars]
design = "design.json"
synth = "build/synth/rsc.v"
handoff = "build/rsc_lp_compact/handoff"
layout = "build/rsc_lp_compact/flow"
committed = "handoff/rsc_lp_compact"
func_sdc = "constraints/rsc_func.sdc"

# Line buffers; the bench's model of the macro drops the kit model's print of every access.
# The technology set-up's copy of the LEF gives each input pin a gate area, which the
# kit's LEF lacks, so that the antenna check covers the nets into the SRAMs.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/sram_model.sv"]
lef = "build/tech/sram/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[power]
workload = "test=workload"
