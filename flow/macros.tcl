# Line-buffer SRAMs in two rows of three, keep-outs and channel blockages

source [file join [file dirname [info script]] load.tcl]

open_stage 01_floorplan

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_right [um [$core xMax]]
set core_top [um [$core yMax]]

set macros [lsort -command {apply {{a b} {expr {[line_index $a] - [line_index $b]}}}} [srams]]
if {[llength $macros] != $sram_count} {
  error "found [llength $macros] instances of $sram_master, expected $sram_count"
}

switch -- $north_lines {
  even {set north_parity 0}
  odd {set north_parity 1}
  default {error "north_lines is '$north_lines', not even or odd"}
}

set master [[lindex $macros 0] getMaster]
set macro_width [um [$master getWidth]]
set macro_height [um [$master getHeight]]
set site_width [um [[lindex [$block getRows] 0] getSpacing]]

# Consecutive lines share a column (0 and 1, 2 and 3, 4 and 5), even lines north
# unless north_lines is odd. North macros keep port 0 on their south edge and south
# macros are mirrored, so both rows face the band between them.
# The core is wider than three macros need. The spare width is shared out evenly
# between the west space, the two channels and the east end, so that the band's logic
# spreads under the whole row instead of leaving the east end empty.
set columns [expr {$sram_count / 2}]
set spare_width [expr {$core_right - $core_left - $columns * $macro_width}]
set gap [expr {max($macro_spacing, $macro_west_space, $spare_width / ($columns + 1))}]
set gap [expr {floor($gap / $site_width) * $site_width}]
set column_pitch [expr {ceil(($macro_width + $gap) / $site_width) * $site_width}]
set first_x [expr {$core_left + $gap}]
set last_right [expr {$first_x + ($columns - 1) * $column_pitch + $macro_width}]
if {$last_right > $core_right} {
  error [format "%d macro columns end at %.2f um, beyond the core's east edge at %.2f um" $columns $last_right $core_right]
}
foreach inst $macros {
  set index [line_index $inst]
  set column [expr {$index / 2}]
  set x [expr {$first_x + $column * $column_pitch}]
  if {$index % 2 == $north_parity} {
    set y [expr {$core_top - $macro_height}]
    set orient $north_orient
  } else {
    set y $core_bottom
    set orient $south_orient
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts [format "%-48s line %d at %.2f %.2f %s" [$inst getName] $index $x $y $orient]
}

# Keep-outs: no rows and no cells within the halo of a macro
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
foreach inst $macros {
  set box [$inst getBBox]
  set halo [dbu $macro_halo]
  odb::dbBlockage_create $block \
    [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {max([$box yMin] - $halo, [$core yMin])}] \
    [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $halo, [$core yMax])}]
}

# Channels between macros and beside the westmost ones carry the control pins' wires.
# Soft blockages keep the placer's logic out of them and their mouths, while repair
# buffers may still go there.
foreach orient [list $north_orient $south_orient] {
  set row_macros {}
  foreach inst $macros {
    if {[$inst getOrient] eq $orient} {
      lappend row_macros $inst
    }
  }
  set row_macros [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $row_macros]
  set channel_left [$core xMin]
  foreach inst $row_macros {
    set box [$inst getBBox]
    set blockage [odb::dbBlockage_create $block $channel_left [$box yMin] [$box xMin] [$box yMax]]
    $blockage setSoft
    set channel_left [$box xMax]
  }
}

save_stage 02_macros
