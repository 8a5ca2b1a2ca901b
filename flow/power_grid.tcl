# Met1 rails, met4 and met5 straps, and via4 onto the SRAMs' supply stripes

source [file join [file dirname [info script]] load.tcl]

open_stage 06_taps

connect_supplies
set_voltage_domain -power $power_net -ground $ground_net

# The met5 straps reach the die edge and are the block's supply pins
define_pdn_grid -name core -pins met5
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $met4_width -pitch $met4_pitch -offset $met4_offset
add_pdn_stripe -grid core -layer met5 -width $met5_width -pitch $met5_pitch -offset $met5_offset \
  -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# The SRAMs' met4 supply stripes lie under their own obstructions, so only a via4 from
# the met5 straps above lands on them.
define_pdn_grid -name sram -macro -cells $sram_master -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] \
  -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

save_stage 07_power_grid
