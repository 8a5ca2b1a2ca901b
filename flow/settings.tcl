# Layout settings by stage, also read by check_floorplan.py

# Run
set thread_count 8
set top_module rsc

# Floorplan
# A layout variant sets these from the environment (make DIE_ASPECT=1.3 and so on).
# check_floorplan.py reads them the same way.
proc variant_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set die_aspect [variant_setting DIE_ASPECT 1.6]
set die_margin 20.0

set site_name unithd

# Global routing cells are 15 met2 tracks (6.9 um) from the die origin. SRAMs whose
# top edge lay 0.8 to 1.5 um above a cell boundary routed clean, and 2.5 um did not,
# so both macro rows keep their top edges in that window.
set gcell_pitch 6.9
set macro_top_window {0.65 1.5}

# Macros
# The outline's settings name the SRAM macro (sram_master).
set sram_count 6
set north_lines [variant_setting NORTH_LINES even]
set macro_spacing 60.0
set macro_west_space 60.0
set macro_halo 5.0
set north_orient R0
set south_orient MX

# Pins
set pin_hor_layer met3
set pin_ver_layer met2
set pin_mid_window 120.0
# Middle of the band on release 1.1's outline, between its macro rows (449.18 and
# 1,316.10 um), from which the pin table's ports keep their distance
set pin_table_band_middle 882.64

# Tie cells
set tie_master sky130_fd_sc_hd__conb_1

# Taps
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14

# Power grid
set power_net vccd1
set ground_net vssd1
set rail_width 0.48
set met4_width 1.6
set met4_pitch 27.14
set met4_offset 13.57

# Met5 straps are segments of the chip grid, so they take its width and pitch.
set met5_width 1.6
set met5_pitch 27.2
set met5_offset 13.6

# Scan
set chain_count 8
set fabric_clock clk_fab
set pixel_clock clk_pix
set scan_enable_port scan_en
set scan_mode_port scan_mode
set scan_in_port scan_in
set scan_out_port scan_out
set chain_column_width 40.0

# Placement
set place_density 0.5

# Clock trees
# The skew limit is the tree builder's bound, and the latest arrival is 40% of the
# pixel period, so that the chip's tree can balance against it. The clock report holds
# both at the slow corner, over registers, gated branches, spares and SRAM pins.
set clock_skew_limit 0.30
set clock_arrival_limit 4.4

# Global route estimate
set layer_adjustments {met1 0.45 met2 0.35 met3 0.1 met4 0.1}

# Global-route estimates
# Estimates on global routes take the kit's worst-case extraction rules, which the slow
# corner is extracted with. The correlation record gives the figures.
set global_route_rules max

# The outline's own settings: starting utilization, die size, macro and any setting above
# that the outline changes
set outline [variant_setting OUTLINE rsc]
set outline_settings [file join [file dirname [info script]] outline_$outline.tcl]
if {![file exists $outline_settings]} {
  error "no settings for outline '$outline' ($outline_settings)"
}
source $outline_settings

# A variant that sets DIE_ASPECT or START_UTILIZATION derives its own outline
if {[variant_setting DIE_ASPECT ""] ne "" || [variant_setting START_UTILIZATION ""] ne ""} {
  set die_size {}
}
