# Port-1 tie cells beside each SRAM, wired through the die margin to the outer pins

source [file join [file dirname [info script]] load.tcl]

open_stage 03_pins

set block [ord::get_db_block]
set db [ord::get_db]
set tie [$db findMaster $tie_master]
set halo [dbu $macro_halo]

# One tie cell for each load that synthesis left on a shared one
repair_tie_fanout $tie_master/HI
repair_tie_fanout $tie_master/LO

# Nearest row piece that starts within a few sites of x
proc place_tie {inst x y} {
  set width [[$inst getMaster] getWidth]
  set best ""
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set site_width [$row getSpacing]
    set row_x [expr {[$box xMin] + (max($x - [$box xMin], 0) + $site_width - 1) / $site_width * $site_width}]
    if {$row_x - $x > 4 * $site_width || $row_x + $width > [$box xMax]} {
      continue
    }
    set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $row $row_x]
    }
  }
  if {$best eq ""} {
    error "no row near x [um $x] for [$inst getName]"
  }
  lassign $best distance row row_x
  $inst setOrient [$row getOrient]
  $inst setLocation $row_x [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
}

# Port 1 is never used: csb1 high, clk1 and addr1 low. The pins near the macro's outer
# edge share one tie cell, those near the band another.
set replaced_nets {}
foreach macro [srams] {
  set box [$macro getBBox]
  set middle_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set outer_is_high [expr {[$macro getOrient] eq $north_orient}]
  set index [line_index $macro]

  set groups [dict create outer {} inner {}]
  foreach iterm [$macro getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^(csb1|clk1|addr1\[[0-9]+\])$} $pin]} {
      continue
    }
    set pin_box [$iterm getBBox]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set outer [expr {($pin_y > $middle_y) == $outer_is_high}]
    dict lappend groups [expr {$outer ? "outer" : "inner"}] [list $iterm $pin_y]
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend replaced_nets $net
      $iterm disconnect
    }
  }

  dict for {side members} $groups {
    if {$members eq ""} {
      continue
    }
    set inst [odb::dbInst_create $block $tie tie_port1_line${index}_$side]
    set high_net [odb::dbNet_create $block tie_port1_line${index}_${side}_high]
    set low_net [odb::dbNet_create $block tie_port1_line${index}_${side}_low]
    [$inst findITerm HI] connect $high_net
    [$inst findITerm LO] connect $low_net
    set y_sum 0
    foreach member $members {
      lassign $member iterm pin_y
      if {[[$iterm getMTerm] getName] eq "csb1"} {
        $iterm connect $high_net
      } else {
        $iterm connect $low_net
      }
      incr y_sum $pin_y
    }
    foreach net [list $high_net $low_net] {
      if {[llength [$net getITerms]] < 2} {
        odb::dbNet_destroy $net
      }
    }
    place_tie $inst [expr {[$box xMax] + $halo}] [expr {$y_sum / [llength $members]}]
    set_dont_touch [get_cells [$inst getName]]
    puts [format "%s: %d pins at %.1f %.1f" [$inst getName] [llength $members] \
      [um [lindex [$inst getLocation] 0]] [um [lindex [$inst getLocation] 1]]]
  }
}

# Drop the tie cells and nets that served only port 1
foreach net [lsort -unique $replaced_nets] {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    continue
  }
  odb::dbNet_destroy $net
  if {$driver ne "" && [[$driver getMaster] getName] eq $tie_master} {
    set used 0
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set used 1
      }
    }
    if {!$used} {
      odb::dbInst_destroy $driver
    }
  }
}

save_stage 04_ties
