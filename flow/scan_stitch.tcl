# Eight scan chains stitched by location after global placement

source [file join [file dirname [info script]] load.tcl]

open_stage 08_global_place
read_constraints

set block [ord::get_db_block]

proc is_scan_flop {inst} {
  return [expr {[[$inst getMaster] findMTerm SCD] ne "NULL"}]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Driver of a net, followed back through buffers and inverters
proc source_inst {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return port
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1 || [is_scan_flop $driver]} {
      return $driver
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# Whether a net is the target net or is driven from it through buffers
proc reaches {net target} {
  while {$net ne "NULL" && $net ne $target} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return 0
    }
    set net [[lindex $inputs 0] getNet]
  }
  return [expr {$net eq $target}]
}

# Flops by clock domain, clock gates included
set domain [dict create]
foreach clock [list $fabric_clock $pixel_clock] {
  foreach cell [all_registers -clock $clock -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {$inst ne "NULL" && [is_scan_flop $inst]} {
      if {[dict exists $domain $inst] && [dict get $domain $inst] ne $clock} {
        error "[$inst getName] is clocked by both clocks"
      }
      dict set domain $inst $clock
    }
  }
}
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst] && ![dict exists $domain $inst]} {
    error "[$inst getName] is clocked by neither $fabric_clock nor $pixel_clock"
  }
}

# A synchronizer's first stage takes its data from the other domain, a port or a
# constant and drives only the second stage. It goes into the chain just ahead of the
# second stage, so that no chain ends on it and its output reaches no other flop.
set follower [dict create]
dict for {inst clock} $domain {
  set q_net [[$inst findITerm Q] getNet]
  if {$q_net eq "NULL" || [llength [$q_net getBTerms]] > 0} {
    continue
  }
  set loads {}
  foreach iterm [$q_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    continue
  }
  set load [lindex $loads 0]
  set second [$load getInst]
  if {[[$load getMTerm] getName] ne "D" || ![dict exists $domain $second]} {
    continue
  }
  set origin [source_inst [[$inst findITerm D] getNet]]
  if {$origin eq "port" || $origin eq ""
      || [[$origin getMaster] getName] eq $tie_master
      || ([dict exists $domain $origin] && [dict get $domain $origin] ne $clock)} {
    dict set follower $second $inst
  }
}
set first_stages [dict values $follower]
puts "[llength $first_stages] synchronizer first stages kept ahead of their second stage"

# Units to order: a flop, or a first stage with its second stage, at the latter's place
proc units_of {insts} {
  set units {}
  foreach inst $insts {
    if {$inst in $::first_stages} {
      continue
    }
    lassign [center $inst] x y
    set members [list $inst]
    while {[dict exists $::follower [lindex $members 0]]} {
      set members [linsert $members 0 [dict get $::follower [lindex $members 0]]]
    }
    lappend units [list $x $y $members]
  }
  return $units
}

# West to east in columns, up one column and down the next
proc serpentine {units} {
  set column_width [dbu $::chain_column_width]
  set keyed {}
  foreach unit $units {
    lassign $unit x y members
    set column [expr {$x / $column_width}]
    set key [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $key $members]
  }
  set order {}
  foreach unit [lsort -integer -index 1 $keyed] {
    lappend order $unit
  }
  set flops {}
  foreach unit [lsort -integer -index 0 $order] {
    lappend flops {*}[lindex $unit 2]
  }
  return $flops
}

set fabric_flops {}
set pixel_flops {}
dict for {inst clock} $domain {
  if {$clock eq $fabric_clock} {
    lappend fabric_flops $inst
  } else {
    lappend pixel_flops $inst
  }
}

# Chain 0 holds the fabric flops. The pixel flops are cut west to east into seven
# chains of equal length, never between a first stage and its second stage.
set chains [list [serpentine [units_of $fabric_flops]]]
set pixel_units [lsort -integer -index 0 [units_of $pixel_flops]]
set pixel_chain_count [expr {$chain_count - 1}]
set target [expr {double([llength $pixel_flops]) / $pixel_chain_count}]
set strip {}
set placed 0
foreach unit $pixel_units {
  lappend strip $unit
  incr placed [llength [lindex $unit 2]]
  if {$placed >= round($target * ([llength $chains])) && [llength $chains] < $chain_count - 1} {
    lappend chains [serpentine $strip]
    set strip {}
  }
}
lappend chains [serpentine $strip]

# Scan ports by index
proc port_net {base index} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp "^${base}\\\\?\\\[${index}\\\\?\\\]\$" [$bterm getName]]} {
      return [$bterm getNet]
    }
  }
  error "no port $base\[$index\]"
}

# Stitch: scan_in[i], each flop's SCD from the one before, and the last Q into the gate
# that drives scan_out[i] in place of scan_in[i]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set flops [lindex $chains $chain]
  set in_net [port_net $scan_in_port $chain]
  set out_net [port_net $scan_out_port $chain]

  set gate [source_inst $out_net]
  set gate_input ""
  if {$gate ne "" && $gate ne "port"} {
    foreach input [$gate getITerms] {
      if {[$input isInputSignal] && [reaches [$input getNet] $in_net]} {
        set gate_input $input
      }
    }
  }
  if {$gate_input eq ""} {
    error "the gate driving [$out_net getName] takes no [$in_net getName]"
  }

  set previous $in_net
  foreach inst $flops {
    [$inst findITerm SCD] connect $previous
    set q [$inst findITerm Q]
    set previous [$q getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$inst getName]_scan_q]
      $q connect $previous
    }
  }
  set old_net [$gate_input getNet]
  $gate_input disconnect
  $gate_input connect $previous

  # Buffers that placement put between scan_in and the gate now drive nothing
  while {$old_net ne $in_net && [llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0} {
    set buffer [[lindex [$old_net getITerms] 0] getInst]
    set upstream ""
    foreach iterm [$buffer getITerms] {
      if {[$iterm isInputSignal]} {
        set upstream [$iterm getNet]
      }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $old_net
    set old_net $upstream
  }

  # The gate took scan_in[i] in the RTL and was placed at the west pins. Its chain now
  # ends in the east, so it moves beside its scan_out pin, for detailed placement to
  # legalize.
  set core [$block getCoreArea]
  set pin_box [[lindex [$out_net getBTerms] 0] getBBox]
  set gate_x [expr {[$core xMax] - [dbu 10.0]}]
  set gate_y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax] - [dbu 10.0])}]
  $gate setLocation $gate_x $gate_y
  $gate setPlacementStatus PLACED

  set last [lindex $flops end]
  if {$last in $first_stages} {
    error "chain $chain ends on synchronizer first stage [$last getName]"
  }
  lassign [center [lindex $flops 0]] first_x
  lassign [center $last] last_x
  puts [format "Chain %d: %5d flops, %s, x %.0f to %.0f um, ends on %s" $chain [llength $flops] \
    [dict get $domain [lindex $flops 0]] [um $first_x] [um $last_x] [$last getName]]
}

save_stage 09_scan_stitch
