# Layout picture of the routed design

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] tech_files.tcl]

foreach lef [list $tech_lef $cell_lef $sram_lef] {
  read_lef $lef
}
read_def [file join $::env(FLOW_BUILD) final.def]

# Signal wires and macros over the cells, without fill and the supply grid
save_image -resolution 2.0 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {{Instances/Physical/Fill cell} false} \
  [file join $::env(FLOW_BUILD) final.png]

# A small copy for the README, at twice the scale
save_image -resolution 4.0 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {{Instances/Physical/Fill cell} false} \
  [file join $::env(FLOW_BUILD) final_small.png]
