# Layout picture of the placed design

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] tech_files.tcl]

foreach lef [list $tech_lef $cell_lef $sram_lef] {
  read_lef $lef
}
read_def [file join $::env(FLOW_BUILD) 11_placed.def]

# Cells, macros and pins, without the supply grid that would hide them
save_image -resolution 2.0 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  [file join $::env(FLOW_BUILD) placed.png]
