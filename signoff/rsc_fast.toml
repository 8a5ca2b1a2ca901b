# Release 6.0, release 4.0's block at the 10.0 ns grade on the 46% outline
include = ["signoff/rsc_fast.limits.toml", "signoff/rsc_common.toml"]

[vars]
design = "design_fast.json"
synth = "build/synth_fast/rsc.v"
handoff = "build/rsc_fast/handoff"
layout = "build/rsc_fast/flow"
committed = "handoff/rsc_fast"
func_sdc = "constraints/rsc_fast_func.sdc"

# Line buffers; the bench's model of the macro drops the kit model's print of every access.
# The technology set-up's copy of the LEF gives each input pin a gate area, which the
# kit's LEF lacks, so that the antenna check covers the nets into the SRAMs.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/sram_model.sv"]
lef = "build/tech/sram/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[power]
workload = "test=workload"
