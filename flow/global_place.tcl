# Timing-driven global placement with the scan enable still unstitched

source [file join [file dirname [info script]] load.tcl]

open_stage 07_power_grid
read_constraints

# Cells fill only about an eighth of the free rows, so a low target density keeps each
# unit's logic together instead of spreading it over the band.
global_placement -timing_driven -density $place_density

save_stage 08_global_place
