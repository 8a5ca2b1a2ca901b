# Legal placement

source [file join [file dirname [info script]] load.tcl]

open_stage 10_resize

# A tie cell abutting some cells breaks the kit's npc.2 rule
set_placement_padding -masters $tie_master -left 1 -right 1
detailed_placement
check_placement -verbose

save_stage 11_placed
