# Metal-only ECO of release 1.1 on release 1.0's routed database: the thresholds
# register's unmatched_interp bit and the output path choice, built from spare cells.
# No cell is added, removed or moved. Only the nets whose pins change are routed again.

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] slack.tcl]

set eco_build $::env(ECO_BUILD)
file mkdir [file join $eco_build reports]
set report_dir [file join $eco_build reports]

# FLOW_BUILD is release 1.0's layout, the start
open_stage final
apply_global_route_rc
set ::clock_tree_built 1
read_constraints

set block [ord::get_db_block]

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: no instance $name"
  }
  return $inst
}

proc pin_net {inst_name pin} {
  set net [[[find_inst $inst_name] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "ECO: $inst_name/$pin is unconnected"
  }
  return $net
}

proc inst_distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Every net that gains or loses a pin is routed again
set touched_nets {}
set changes {}

# A spare gate keeps its dont_touch, which is lifted only while its pins move
proc reconnect {inst_name pin net} {
  set inst [find_inst $inst_name]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set old_name -
  if {$old ne "NULL"} {
    set old_name [$old getName]
    lappend ::touched_nets $old
    $iterm disconnect
  }
  $iterm connect $net
  $inst setDoNotTouch $kept
  lappend ::touched_nets $net
  lappend ::changes [list $inst_name $pin $old_name [$net getName]]
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  error "ECO: [$net getName] has no driver"
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  return $net
}

# Nets of one signal
# From a root net, the nets behind buffers and inverters, each with its polarity (0 for the
# root's, 1 for the complement). Cells whose inputs the ECO moves are not followed.
proc signal_nets {root skip} {
  set polarity [dict create [$root getName] 0]
  set queue [list $root]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    set level [dict get $polarity [$net getName]]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm isOutputSignal] || [lsearch -exact $skip [$inst getName]] >= 0} {
        continue
      }
      if {![regexp {^sky130_fd_sc_hd__(clk)?(buf|inv)_[0-9]+$} $master -> clock kind]} {
        continue
      }
      foreach output [$inst getITerms] {
        set next [$output getNet]
        if {![$output isOutputSignal] || $next eq "NULL" || [dict exists $polarity [$next getName]]} {
          continue
        }
        dict set polarity [$next getName] [expr {$kind eq "inv" ? 1 - $level : $level}]
        lappend queue $next
      }
    }
  }
  return $polarity
}

# The net of a signal, in the given polarity, with a pin nearest to a cell
# A net whose driver has drive strength 1 is taken only where the signal has no other,
# because the new pin and its wire would load a weak driver. Repair split such nets
# behind x1 buffers to meet the slew limit, and the first ECO broke it on one of them.
proc nearest_net {root skip wanted target_name} {
  set target [find_inst $target_name]
  set best ""
  set best_key ""
  dict for {name level} [signal_nets $root $skip] {
    if {$level != $wanted} {
      continue
    }
    set net [[ord::get_db_block] findNet $name]
    set weak [string match *_1 [[[find_inst [driver_inst $net]] getMaster] getName]]
    foreach iterm [$net getITerms] {
      set key [list $weak [inst_distance [$iterm getInst] $target]]
      if {$best_key eq "" || [lindex $key 0] < [lindex $best_key 0]
          || ([lindex $key 0] == [lindex $best_key 0] && [lindex $key 1] < [lindex $best_key 1])} {
        set best $net
        set best_key $key
      }
    }
  }
  if {$best eq ""} {
    error "ECO: no net of [$root getName] in polarity $wanted"
  }
  puts [format "ECO: %s (polarity %d of %s), %.1f um from %s%s" [$best getName] $wanted [$root getName] \
    [um [lindex $best_key 1]] $target_name [expr {[lindex $best_key 0] ? ", driven at strength 1" : ""}]]
  return $best
}

# The signal and polarity on a pin, checked before the pin is moved
proc check_pin_signal {inst_name pin root skip wanted} {
  set name [[pin_net $inst_name $pin] getName]
  set nets [signal_nets $root $skip]
  if {![dict exists $nets $name] || [dict get $nets $name] != $wanted} {
    error "ECO: $inst_name/$pin is not on [$root getName] in polarity $wanted"
  }
}

# Hotspot of the base's global route
# Its overflowed gcell edges, which the detailed route cleared, are kept as markers. They
# are read for the report of nets through them and then dropped, so that any marker after
# the ECO's global route is its own.
set hotspot_boxes {}
set markers [$block findMarkerCategory "Global route"]
if {$markers eq "NULL"} {
  error "ECO: the base holds no global-route markers"
}
foreach category [$markers getMarkerCategories] {
  foreach marker [$category getMarkers] {
    set box [$marker getBBox]
    set x1 [$box xMin]
    set y1 [$box yMin]
    set x2 [$box xMax]
    set y2 [$box yMax]
    if {[string match Horizontal* [$category getName]]} {
      set x2 [expr {2 * $x2 - $x1}]
    } else {
      set y2 [expr {2 * $y2 - $y1}]
    }
    lappend hotspot_boxes [list $x1 $y1 $x2 $y2]
  }
}
odb::dbMarkerCategory_destroy $markers
puts "ECO: [llength $hotspot_boxes] overflowed gcell edges in the base's global route"

global_route -start_incremental
estimate_parasitics -global_routing
timing_summary "Before ECO"

# Spare clusters
# The register, its load mux and a buffer take the band cluster between the thresholds
# register and the lanes. The path choice takes the band cluster beside the output unit's
# lane decoders and the nearest of the output unit's own clusters.
set register_cluster spare_11
set lane_clusters {spare_13 spare_34}

# Value side of the path choice
# Tracing each lane's value bits back to the lane's edge_pixel register gives these pins as
# the only ones where the edge flag reaches the value and not the tag, apart from buffers
# and the edge-and-hit term, which the change leaves alone. They move to the lane's masked flag,
# edge_pixel & (hit | ~unmatched_interp), so that an unmatched edge pixel takes the
# contone path's value and keeps tag 1.
set value_pins {
  0 core.output_unit._0416_ B 0
  0 core.output_unit._0423_ B 1
  1 core.output_unit._0455_ A 0
  1 rebuffer8035 A 0
  1 core.output_unit._0482_ A1 0
}
set moved_cells {}
foreach {lane inst pin level} $value_pins {
  lappend moved_cells $inst
}

# The new register
# It loads bit 31 of the configuration word whenever the thresholds word is written, as
# the thresholds bits do. Their next-state gates take a load select that already holds
# config_write, the thresholds address and address bit 0 low. The spare flop is clocked by
# the ungated pixel clock, so the mux holds the value between writes in place of the
# thresholds register's clock gate.
set register ${register_cluster}_flop_reset
set register_mux ${register_cluster}_mux2
set register_buffer ${register_cluster}_buf
set thresholds_bit {config_registers.cfg_grad_thr[1]$_DFFE_PP0P_}

set load_select_root [pin_net [driver_inst [pin_net $thresholds_bit D]] B1]
set load_select [nearest_net $load_select_root {} 0 $register_mux]
set data_root [pin_net {parser.config_data[31]$_DFFE_PP_} Q]
set data_bit [nearest_net $data_root {} 0 $register_mux]
set reset [nearest_net [pin_net $thresholds_bit RESET_B] {} 0 $register]

set interp [new_net eco_unmatched_interp]
set interp_next [new_net eco_unmatched_interp_next]
set interp_far [new_net eco_unmatched_interp_far]
reconnect $register_mux A0 $interp
reconnect $register_mux A1 $data_bit
reconnect $register_mux S $load_select
reconnect $register_mux X $interp_next
reconnect $register D $interp_next
reconnect $register RESET_B $reset
reconnect $register Q $interp
reconnect $register_buffer A $interp
reconnect $register_buffer X $interp_far

# Scan
# The register joins the chain link, between two flops on the ungated pixel clock, that
# adds the least wire. It takes the scan enable net of the flop after it, whose scan input
# then comes from the new register.
set register_inst [find_inst $register]
set best_cost ""
foreach inst [$block getInsts] {
  set scan_in [$inst findITerm SCD]
  set scan_enable [$inst findITerm SCE]
  set clock [$inst findITerm CLK]
  if {$scan_in eq "NULL" || $scan_enable eq "NULL" || $clock eq "NULL" || [string match spare_* [$inst getName]]} {
    continue
  }
  if {[$scan_in getNet] eq "NULL" || [$clock getNet] eq "NULL" || ![string match *_clk_pix [[$clock getNet] getName]]} {
    continue
  }
  set previous_name [driver_inst [$scan_in getNet]]
  set previous [find_inst $previous_name]
  if {[$previous findITerm CLK] eq "NULL" || [[$previous findITerm CLK] getNet] eq "NULL"
      || ![string match *_clk_pix [[[$previous findITerm CLK] getNet] getName]]} {
    continue
  }
  set cost [expr {[inst_distance $previous $register_inst] + [inst_distance $register_inst $inst]
    - [inst_distance $previous $inst]}]
  if {$best_cost eq "" || $cost < $best_cost} {
    set best_cost $cost
    set chain_previous $previous_name
    set chain_next [$inst getName]
  }
}
puts [format "ECO: scan link %s -> %s, %.1f um more wire" $chain_previous $chain_next [um $best_cost]]
reconnect $register SCD [pin_net $chain_next SCD]
reconnect $register SCE [pin_net $chain_next SCE]
reconnect $chain_next SCD $interp

# Path choice, one lane in each cluster
set interp_low [new_net eco_unmatched_interp_n]
reconnect [lindex $lane_clusters 0]_inv_a A $interp_far
reconnect [lindex $lane_clusters 0]_inv_a Y $interp_low

foreach lane {0 1} cluster $lane_clusters {
  set edge_root [pin_net "core.lanes\[$lane\].segment.edge_pixel\$_DFF_P_" Q]
  set hit_root [pin_net "core.lanes\[$lane\].match.hit\$_DFF_P_" Q]
  foreach {pin_lane inst pin level} $value_pins {
    if {$pin_lane == $lane} {
      check_pin_signal $inst $pin $edge_root $moved_cells $level
    }
  }

  # unmatched = ~hit & unmatched_interp, masked = edge_pixel & ~unmatched
  set unmatched [new_net eco_lane${lane}_unmatched]
  set masked [new_net eco_lane${lane}_edge]
  reconnect ${cluster}_nor2_a A [nearest_net $hit_root $moved_cells 0 ${cluster}_nor2_a]
  reconnect ${cluster}_nor2_a B $interp_low
  reconnect ${cluster}_nor2_a Y $unmatched
  reconnect ${cluster}_nor2_b A [nearest_net $edge_root $moved_cells 1 ${cluster}_nor2_b]
  reconnect ${cluster}_nor2_b B $unmatched

  # A NOR2's rise is slow, so a lane whose value pins lie more than 100 um from the
  # cluster gets the cluster's buffer between the gate and the pins. Without it lane 1's
  # pins, 150 um away, missed the slew limit.
  set reach 0
  foreach {pin_lane inst pin level} $value_pins {
    if {$pin_lane == $lane} {
      set reach [expr {max($reach, [inst_distance [find_inst $inst] [find_inst ${cluster}_nor2_b]])}]
    }
  }
  if {$reach > [dbu 100.0]} {
    set gate_output [new_net eco_lane${lane}_edge_gate]
    reconnect ${cluster}_nor2_b Y $gate_output
    reconnect ${cluster}_buf A $gate_output
    reconnect ${cluster}_buf X $masked
  } else {
    reconnect ${cluster}_nor2_b Y $masked
  }
  puts [format "ECO: lane %d value pins up to %.1f um from %s" $lane [um $reach] $cluster]
  set masked_net(0) $masked

  foreach {pin_lane inst pin level} $value_pins {
    if {$pin_lane != $lane} {
      continue
    }
    if {$level == 1 && ![info exists masked_net(1)]} {
      set masked_net(1) [new_net eco_lane${lane}_edge_n]
      reconnect ${cluster}_inv_b A $masked
      reconnect ${cluster}_inv_b Y $masked_net(1)
    }
    reconnect $inst $pin $masked_net($level)
  }
  unset masked_net
}

# Changes, one line a pin
set changes_file [open [file join $report_dir eco_changes.tsv] w]
puts $changes_file "instance\tpin\tfrom\tto"
foreach change $changes {
  puts $changes_file [join $change "\t"]
}
close $changes_file

# Reroute the touched nets
set touched {}
foreach net $touched_nets {
  dict set touched [$net getName] $net
}
set wire_before 0
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    set wire_before [expr {$wire_before + [[$net getWire] getLength]}]
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: [llength $changes] pins moved, [dict size $touched] nets to route"
global_route -end_incremental

# Overflow of the ECO's global route, and touched nets whose guides enter the hotspot
set markers [$block findMarkerCategory "Global route"]
set overflow [expr {$markers eq "NULL" ? 0 : [$markers getMarkerCount]}]
set through_hotspot {}
dict for {name net} $touched {
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    foreach hotspot $hotspot_boxes {
      lassign $hotspot x1 y1 x2 y2
      if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
        lappend through_hotspot $name
      }
    }
  }
}
puts "Global route overflow of the touched nets: $overflow gcell edges"
puts "Touched nets through the hotspot: [llength [lsort -unique $through_hotspot]] [lsort -unique $through_hotspot]"
if {$overflow > 0} {
  error "ECO: the global route of the touched nets overflows"
}

if {[detailed_route_counted [file join $report_dir eco_route_drc.rpt]] > 0} {
  error "ECO: the router left violations"
}

set wire_after 0
set nets_file [open [file join $report_dir eco_nets.tsv] w]
puts $nets_file "net\tpins\twire_um"
dict for {name net} $touched {
  set length 0
  if {[$net getWire] ne "NULL"} {
    set length [[$net getWire] getLength]
  }
  set wire_after [expr {$wire_after + $length}]
  puts $nets_file [format "%s\t%d\t%.1f" $name [llength [$net getITerms]] [um $length]]
}
close $nets_file
puts [format "ECO wire: %.1f um before, %.1f um after, %.1f um added" [um $wire_before] [um $wire_after] \
  [um [expr {$wire_after - $wire_before}]]]

set antenna_violations [check_antennas -report_file [file join $report_dir eco_antennas.rpt]]
puts "Antenna violations: $antenna_violations"
if {$antenna_violations > 0} {
  error "ECO: antenna violations on the rerouted nets"
}

write_db [file join $eco_build final.odb]
write_def [file join $eco_build final.def]
estimate_parasitics -global_routing
timing_summary "After ECO"
