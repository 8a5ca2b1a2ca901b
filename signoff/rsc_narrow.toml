# Release 5.0, the narrow derivative, on its own 46% outline. Its bench runs whose cases
# differ from the common ones read the narrow counterparts (design_narrow.json).
include = ["signoff/rsc_narrow.limits.toml", "signoff/rsc_common.toml"]

[vars]
design = "design_narrow.json"
synth = "build/synth_narrow/rsc.v"
handoff = "build/rsc_narrow/handoff"
layout = "build/rsc_narrow/flow"
committed = "handoff/rsc_narrow"
func_sdc = "constraints/rsc_func.sdc"

# Line buffers of 256 words. The model of the 1-kbyte macro counts its selects in the
# package that the 2-kbyte macro's model declares, so both files are read.
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/sram_model.sv", "tb/sram_1kbyte_model.sv"]
lef = "build/tech/sram/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[power]
workload = "test=workload,cases="
