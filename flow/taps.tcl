# Well taps in every row, including the row pieces beside the macros

source [file join [file dirname [info script]] load.tcl]

open_stage 05_scan_swap

tapcell -tapcell_master $tap_master -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Starting utilization: synthesized cells with their scan twins, taps and macros
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
puts [format "Starting utilization %.2f%%" [expr {100.0 * $used / $core_area}]]

save_stage 06_taps
