# Die, core and rows from the synthesized netlist

source [file join [file dirname [info script]] load.tcl]

# A variant's outline comes from the environment, so it is checked before use
if {![string is double -strict $die_aspect] || $die_aspect <= 0} {
  error "die aspect ratio '$die_aspect' is not a positive number"
}
if {![string is double -strict $start_utilization] || $start_utilization <= 0 || $start_utilization >= 1} {
  error "starting utilization '$start_utilization' is not a fraction between 0 and 1"
}

read_physical_views
read_timing_views
read_verilog $::env(SYNTH_NETLIST)
link_design $top_module
read_constraints

set block [ord::get_db_block]
set db [ord::get_db]

# Area at the start, flops counted as their scan twins
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
    incr flop_count
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}

# Each row gets a tap every two tap distances, alternate rows offset by one, so taps
# take a fixed share of the row area outside the macros.
set tap [$db findMaster $tap_master]
set tap_share [expr {[um [$tap getWidth]] / (2.0 * $tap_distance)}]
set core_area [expr {($cell_area + $macro_area * (1.0 - $tap_share)) / ($start_utilization - $tap_share)}]

puts [format "Cells %.0f um2 (%d flops as scan twins), macros %.0f um2, taps %.2f%% of rows" \
  $cell_area $flop_count $macro_area [expr {100.0 * $tap_share}]]
puts [format "Core area for %.0f%% utilization: %.0f um2" [expr {100 * $start_utilization}] $core_area]

foreach lib [$db getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]

proc gcell_offset {y} {
  return [expr {fmod($y, $::gcell_pitch)}]
}

proc on_gcell_rule {y} {
  lassign $::macro_top_window low high
  set offset [gcell_offset $y]
  return [expr {$offset >= $low && $offset <= $high}]
}

# Rows start on a row multiple from the die origin, so the south macros' top edge
# (core bottom plus macro height) decides the bottom margin.
set sram [$db findMaster $sram_master]
set sram_height [um [$sram getHeight]]
set bottom_rows [expr {int(ceil($die_margin / $row_height))}]
while {![on_gcell_rule [expr {$bottom_rows * $row_height + $sram_height}]]} {
  incr bottom_rows
}
set core_bottom [expr {$bottom_rows * $row_height}]
set core_left [expr {ceil($die_margin / $site_width) * $site_width}]

# Core height for the die's aspect ratio, with the margins as they now stand
set vertical_margins [expr {$core_bottom + $die_margin}]
set horizontal_margins [expr {$core_left + $die_margin}]
set b [expr {$die_aspect * $vertical_margins - $horizontal_margins}]
set ideal_height [expr {(-$b + sqrt($b * $b + 4.0 * $die_aspect * $core_area)) / (2.0 * $die_aspect)}]

# Row count nearest that height whose top edge, shared with the north macros, meets
# the same rule
set ideal_rows [expr {round($ideal_height / $row_height)}]
set row_count ""
for {set step 0} {$step < 60 && $row_count eq ""} {incr step} {
  foreach candidate [list [expr {$ideal_rows + $step}] [expr {$ideal_rows - $step}]] {
    if {[on_gcell_rule [expr {$core_bottom + $candidate * $row_height}]]} {
      set row_count $candidate
      break
    }
  }
}
if {$row_count eq ""} {
  error "no row count near $ideal_rows puts the north macros' top edge on the routing cell rule"
}
set core_top [expr {$core_bottom + $row_count * $row_height}]
set core_height [expr {$core_top - $core_bottom}]

# The row rule moves the height off the ideal, so the width takes half of that error
# from the area and half from the shape.
set width_for_area [expr {$core_area / $core_height}]
set width_for_aspect [expr {$die_aspect * ($core_top + $die_margin) - $horizontal_margins}]
set site_count [expr {round(($width_for_area + $width_for_aspect) / 2.0 / $site_width)}]
set core_right [expr {$core_left + $site_count * $site_width}]
set die_width [expr {$core_right + $die_margin}]
set die_height [expr {$core_top + $die_margin}]

# A fixed outline replaces the derived one. It must fit the same row, site and routing
# cell rules, and the derived outline is still printed to show how far the two differ.
if {[llength $die_size] == 2} {
  puts [format "Derived die %.2f x %.2f um, replaced by the fixed outline" $die_width $die_height]
  lassign $die_size die_width die_height
  set core_top [expr {$die_height - $die_margin}]
  set core_right [expr {$die_width - $die_margin}]
  set row_count [expr {round(($core_top - $core_bottom) / $row_height)}]
  set site_count [expr {round(($core_right - $core_left) / $site_width)}]
  if {abs($core_bottom + $row_count * $row_height - $core_top) > 0.001
      || abs($core_left + $site_count * $site_width - $core_right) > 0.001} {
    error "the fixed outline $die_size leaves no whole number of rows or sites inside the margins"
  }
  if {![on_gcell_rule $core_top]} {
    error "the fixed outline puts the north macros' top edge off the routing cell rule"
  }
}

puts [format "Die %.2f x %.2f um (%.3f:1), core %.2f %.2f %.2f %.2f, %d rows (%d from the ideal)" \
  $die_width $die_height [expr {$die_width / $die_height}] \
  $core_left $core_bottom $core_right $core_top $row_count [expr {$row_count - $ideal_rows}]]
puts [format "Macro tops %.2f and %.2f um, %.2f and %.2f um above a routing cell edge" \
  [expr {$core_bottom + $sram_height}] $core_top \
  [gcell_offset [expr {$core_bottom + $sram_height}]] [gcell_offset $core_top]]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top] \
  -site $site_name
make_tracks
apply_tech_setup

save_stage 01_floorplan
