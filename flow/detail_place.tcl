# Spare cells and legal placement

source [file join [file dirname [info script]] load.tcl]

open_stage 10_resize

set block [ord::get_db_block]
set db [ord::get_db]

# Spare cells for metal-only ECOs
# Each cluster holds ten cells on one tie cell. Gates get dont_touch so that repair
# leaves them alone. The flip-flops stay free of it, because the tree builder must
# connect their clocks to the pixel tree.
set spare_kinds {
  inv_a sky130_fd_sc_hd__inv_2
  inv_b sky130_fd_sc_hd__inv_2
  nand2_a sky130_fd_sc_hd__nand2_2
  nand2_b sky130_fd_sc_hd__nand2_2
  nor2_a sky130_fd_sc_hd__nor2_2
  nor2_b sky130_fd_sc_hd__nor2_2
  mux2 sky130_fd_sc_hd__mux2_2
  buf sky130_fd_sc_hd__buf_4
  flop_reset sky130_fd_sc_hd__sdfrtp_1
  flop sky130_fd_sc_hd__sdfxtp_1
}
# Clusters about 210 um apart leave every register within about 150 um of one
set spare_pitch 210.0
set spare_near_units {core.output_unit. core.stepper.}
set spare_near_count 3
set spare_near_offset 30.0

# Logic band between the two macro rows
lassign [band_edges] band_low band_high

# Span of the logic along the band: the 2nd to 98th percentile of the registers' x. Logic
# fills only the middle of the band, and clusters at its empty ends stood hundreds of
# microns from any register, where an ECO could not use them and the clock tree reached
# their flip-flops by long branches that arrived ahead of every register.
set register_x {}
foreach register [all_registers -cells] {
  lappend register_x [lindex [[$block findInst [get_full_name $register]] getLocation] 0]
}
if {[llength $register_x] == 0} {
  error "no registers to span the spare clusters"
}
set register_x [lsort -integer $register_x]
set logic_west [lindex $register_x [expr {int(0.02 * [llength $register_x])}]]
set logic_east [lindex $register_x [expr {int(0.98 * [llength $register_x])}]]
puts [format "Logic spans x %.1f to %.1f um of the band" [um $logic_west] [um $logic_east]]

# Cluster centres: a grid at about the spare pitch over that span of the band, then a few
# round each named unit
set spare_columns [expr {max(1, round(($logic_east - $logic_west) / double([dbu $spare_pitch])))}]
set spare_rows [expr {max(1, round(($band_high - $band_low) / double([dbu $spare_pitch])))}]
puts "Spare grid: $spare_columns columns and $spare_rows rows"
set spare_sites {}
for {set row 0} {$row < $spare_rows} {incr row} {
  for {set column 0} {$column < $spare_columns} {incr column} {
    set x [expr {$logic_west + ($column + 0.5) * ($logic_east - $logic_west) / $spare_columns}]
    set y [expr {$band_low + ($row + 0.5) * ($band_high - $band_low) / $spare_rows}]
    lappend spare_sites [list band [expr {round($x)}] [expr {round($y)}]]
  }
}

foreach prefix $spare_near_units {
  set count 0
  set x_sum 0.0
  set y_sum 0.0
  foreach inst [$block getInsts] {
    if {[string first $prefix [$inst getName]] == 0} {
      lassign [$inst getLocation] x y
      set x_sum [expr {$x_sum + $x}]
      set y_sum [expr {$y_sum + $y}]
      incr count
    }
  }
  if {$count == 0} {
    error "no cells of $prefix to place spares near"
  }
  set unit [string trimright [lindex [split $prefix .] end-1] .]
  for {set index 0} {$index < $spare_near_count} {incr index} {
    set angle [expr {2.0 * 3.14159265 * $index / $spare_near_count}]
    set x [expr {round($x_sum / $count + [dbu $spare_near_offset] * cos($angle))}]
    set y [expr {round($y_sum / $count + [dbu $spare_near_offset] * sin($angle))}]
    set y [expr {min(max($y, $band_low), $band_high)}]
    lappend spare_sites [list $unit $x $y]
  }
}

# Inputs low, resets inactive, clocks on the pixel clock's root
set pixel_clock_net [[$block findBTerm $pixel_clock] getNet]
set tie [$db findMaster $tie_master]
set cluster 0
foreach site $spare_sites {
  lassign $site area x y
  set name [format spare_%02d $cluster]
  set tie_inst [odb::dbInst_create $block $tie ${name}_tie]
  set low_net [odb::dbNet_create $block ${name}_low]
  set high_net [odb::dbNet_create $block ${name}_high]
  [$tie_inst findITerm LO] connect $low_net
  [$tie_inst findITerm HI] connect $high_net
  $tie_inst setLocation $x $y
  $tie_inst setPlacementStatus PLACED
  set step 0
  foreach {kind master_name} $spare_kinds {
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master ${name}_$kind]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [$mterm getName]
      if {$pin eq "CLK"} {
        $iterm connect $pixel_clock_net
      } elseif {$pin eq "RESET_B"} {
        $iterm connect $high_net
      } else {
        $iterm connect $low_net
      }
    }
    # Cells side by side in the cluster's row, to be legalized below
    incr step
    $inst setLocation [expr {$x + $step * [dbu 3.0]}] $y
    $inst setPlacementStatus PLACED
    if {![string match flop* $kind]} {
      $inst setDoNotTouch 1
    }
  }
  $tie_inst setDoNotTouch 1
  puts [format "Spare cluster %s (%s) at %.1f %.1f um" $name $area [um $x] [um $y]]
  incr cluster
}
puts "Spare cells: [expr {$cluster * [llength $spare_kinds] / 2}] in $cluster clusters"
connect_supplies

# SRAM gates at the macros' clock pins
# Where the outline asks for it, each SRAM's clock gate moves into the band in front of
# its macro's clk0, so that the gate's wire to the macro is short and the macro's arrival
# follows the tree. Legalization then puts it on the nearest free site.
if {[info exists sram_gate_at_pin] && $sram_gate_at_pin} {
  set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
  foreach macro [srams] {
    set pin [$macro findITerm clk0]
    set gate [net_driver [$pin getNet]]
    if {$gate eq "" || ![is_clock_gate $gate]} {
      error "[$macro getName]/clk0 is not driven by a clock gate"
    }
    set macro_box [$macro getBBox]
    set x [lindex [pin_center $pin] 0]
    if {[$macro getOrient] eq $north_orient} {
      set y [expr {[$macro_box yMin] - [dbu [expr {$macro_halo + 2 * $row_height}]]}]
    } else {
      set y [expr {[$macro_box yMax] + [dbu [expr {$macro_halo + $row_height}]]}]
    }
    $gate setLocation $x $y
    puts [format "%s moved to %.1f %.1f um, in front of %s/clk0" [$gate getName] [um $x] [um $y] [$macro getName]]
  }
}

# Cells in the port-register strips
# The legalizer keeps every cell that is not a member out of a strip. Global placement
# leaves some of the ports' own logic there, and the port buffers stand at their pins,
# so each cell inside a strip joins its group rather than being pushed 200 um inward.
foreach region [$block getRegions] {
  set group [$block findGroup [$region getName]]
  if {$group eq "NULL"} {
    continue
  }
  set joined 0
  foreach box [$region getBoundaries] {
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [$inst isFixed] || ![$inst isPlaced]} {
        continue
      }
      lassign [$inst getLocation] x y
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        $group addInst $inst
        incr joined
      }
    }
  }
  puts "Cells joined to [$region getName]: $joined"
}

# Setup repair to the placement margin
# Where the outline asks for it, paths that global placement leaves under the stage's
# margin are repaired before legalization. The tree stage repairs to its own margin.
if {[info exists place_setup_repair] && $place_setup_repair} {
  read_constraints
  estimate_parasitics -placement
  set shortest_period [tcl::mathfunc::min {*}[lmap clock [all_clocks] {get_property $clock period}]]
  set setup_margin [format %.3f [expr {$stage_margin(place) * $shortest_period}]]
  puts "Placement repair to a setup margin of $setup_margin ns"
  report_worst_slack -max
  repair_timing -setup -setup_margin $setup_margin
  estimate_parasitics -placement
  report_worst_slack -max
}

# A tie cell abutting some cells breaks the kit's npc.2 rule
set_placement_padding -masters $tie_master -left 1 -right 1
detailed_placement
check_placement -verbose

save_stage 11_placed
