# Timing-driven global placement with the scan enable still unstitched

source [file join [file dirname [info script]] load.tcl]

open_stage 07_power_grid
read_constraints

# Port registers
# Where the outline sets a reach, the registers at the stream and halftoner ports are held
# in strips across the band beside their edges, 50 um narrower than the reach to leave
# room for legalization.
if {[info exists port_register_reach]} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  lassign [band_edges] band_low band_high
  set depth [dbu [expr {$port_register_reach - 50.0}]]
  foreach {edge ports} {
    west {s_* INPUT s_* OUTPUT}
    east {m_* OUTPUT}
  } {
    if {$edge eq "west"} {
      set strip [list [$core xMin] $band_low [expr {[$core xMin] + $depth}] $band_high]
    } else {
      set strip [list [expr {[$core xMax] - $depth}] $band_low [$core xMax] $band_high]
    }
    set region [odb::dbRegion_create $block port_registers_$edge]
    odb::dbBox_create $region {*}$strip
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region port_registers_$edge]
    set count 0
    foreach {pattern direction} $ports {
      foreach inst [port_registers $pattern $direction] {
        $group addInst $inst
        incr count
      }
    }
    puts [format "Port registers held at the %s edge: %d, in x %.1f to %.1f um" \
      $edge $count [um [lindex $strip 0]] [um [lindex $strip 2]]]
  }
}

# Cells fill an eighth of the free rows on the 46% outline and under a third on the
# compact one, so a low target density keeps each unit's logic together instead of
# spreading it over the band.
set place_args {}
if {[info exists place_routability_target]} {
  lappend place_args -routability_target_rc_metric $place_routability_target
}
global_placement -timing_driven -density $place_density {*}$place_args

save_stage 08_global_place
