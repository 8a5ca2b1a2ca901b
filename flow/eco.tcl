# Release 3.1: metal-only ECO on release 3.0's routed compact layout. With unmatched_interp
# set, an unmatched edge pixel leaves with tag 0. Each lane's tag bit 0 gate takes a
# masked edge flag, edge & (hit | ~unmatched_interp), built from two spare NOR gates.
# No cell is added, removed or moved, and only the nets whose pins change are routed again.

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] slack.tcl]

set eco_build $::env(ECO_BUILD)
set report_dir [file join $eco_build reports]
file mkdir $report_dir

# FLOW_BUILD holds release 3.0's stages, the start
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

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "ECO: [$net getName] has no driver"
}

proc repeater_kind {inst} {
  if {[regexp {^sky130_fd_sc_hd__(clk)?(buf|inv)_[0-9]+$} [[$inst getMaster] getName] -> clock kind]} {
    return $kind
  }
  return ""
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  return $net
}

# Pin moves
# A spare gate keeps its dont_touch, which is lifted only while its pins move. Every net
# that gains or loses a pin is routed again.
set touched_nets {}
set changes {}

proc reconnect {inst_name pin net} {
  set inst [find_inst $inst_name]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set iterm [$inst findITerm $pin]
  set old_name -
  if {[$iterm getNet] ne "NULL"} {
    set old_name [[$iterm getNet] getName]
    lappend ::touched_nets [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
  $inst setDoNotTouch $kept
  lappend ::touched_nets $net
  lappend ::changes [list $inst_name $pin $old_name [$net getName]]
}

# Nets of one signal
# From a register's output, the nets behind buffers and inverters, each with its polarity
# (0 for the register's, 1 for the complement).
proc signal_nets {register} {
  set root [pin_net $register Q]
  set polarity [dict create [$root getName] 0]
  set queue [list $root]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    set level [dict get $polarity [$net getName]]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set kind [repeater_kind $inst]
      if {[$iterm isOutputSignal] || $kind eq ""} {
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

# The net of a signal in the given polarity with a pin nearest to a cell, and that
# distance. A net with a driver of strength 1 is taken only where the signal has no
# other, because a new pin and its wire would load a weak driver.
proc nearest_net {register wanted target} {
  set best ""
  set best_key ""
  dict for {name level} [signal_nets $register] {
    if {$level != $wanted} {
      continue
    }
    set net [[ord::get_db_block] findNet $name]
    set weak [string match *_1 [[[[driver_iterm $net] getInst] getMaster] getName]]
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
    error "ECO: no net of $register in polarity $wanted"
  }
  return [list $best [lindex $best_key 1] [lindex $best_key 0]]
}

# The signal and polarity on a pin, checked before the pin moves
proc check_pin_signal {inst_name pin register wanted} {
  set name [[pin_net $inst_name $pin] getName]
  set nets [signal_nets $register]
  if {![dict exists $nets $name] || [dict get $nets $name] != $wanted} {
    error "ECO: $inst_name/$pin is not on $register in polarity $wanted"
  }
}

# Hotspot of the base's global route
# Its overflowed gcell edges, which detailed routing cleared, are kept as markers. They are
# read for the report of nets through them and then dropped, so that any marker after the
# ECO's global route is its own.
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

# Registers of the tag's inputs
set unmatched_interp {config_registers.cfg_unmatched_interp$_DFFE_PP0P_}
proc lane_register {lane kind} {
  return [dict get {
    edge segment.edge_pixel
    hit match.hit
    ink match.ink
  } $kind]
}
proc lane_root {lane kind} {
  if {$kind eq "pair"} {
    return {core.stepper.pipe_pair[10]$_DFF_P_}
  }
  return "core.lanes\[$lane\].[lane_register $lane $kind]\$_DFF_P_"
}

# Tag bit 0 gates
# FIFO bit 16 is lane 0's tag bit 0 and bit 18 lane 1's. Every storage entry's D pin is
# traced back through buffers and inverters to one gate. Its pins must carry the signals
# of the plan, and the edge pin moves to the masked flag.
set tag_bits {0 16 1 18}
set expected_pins {
  0 {A1 ink 1 A2 hit 0 B1_N edge 0}
  1 {A1 ink 0 A2 hit 1 B1 pair 0 C1 edge 0}
}
set moved_pin {0 B1_N 1 C1}

foreach {lane bit} $tag_bits {
  set gates {}
  for {set entry 0} {$entry < 16} {incr entry} {
    set net [pin_net "core.output_unit.storage\[$entry\]\[$bit\]\$_DFFE_PP_" D]
    set parity 0
    while 1 {
      set inst [[driver_iterm $net] getInst]
      set kind [repeater_kind $inst]
      if {$kind eq ""} {
        break
      }
      if {$kind eq "inv"} {
        set parity [expr {1 - $parity}]
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set net [$iterm getNet]
        }
      }
    }
    dict set gates [$inst getName] $parity
  }
  if {[dict size $gates] != 1 || [lindex [dict values $gates] 0] != 0} {
    error "ECO: lane $lane's tag bit 0 comes from $gates, not from one gate in even polarity"
  }
  set gate [lindex [dict keys $gates] 0]
  set signal_pins {}
  foreach iterm [[find_inst $gate] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend signal_pins [[$iterm getMTerm] getName]
    }
  }
  set planned_pins [lmap {pin kind level} [dict get $expected_pins $lane] {set pin}]
  if {[lsort $signal_pins] ne [lsort $planned_pins]} {
    error "ECO: lane $lane's tag gate $gate has inputs $signal_pins"
  }
  foreach {pin kind level} [dict get $expected_pins $lane] {
    check_pin_signal $gate $pin [lane_root $lane $kind] $level
  }
  set tag_gate($lane) $gate
  puts "ECO: lane $lane tag bit 0 from $gate ([[[find_inst $gate] getMaster] getName]), pins as planned"
}

# Spare clusters
# Each lane takes both NOR2 of one cluster whose inputs are all on its tie net, chosen by
# the least sum of distances to the three source nets and the moved pin.
proc spare_free {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    return 0
  }
  regexp {^(spare_[0-9]+)_} $name -> cluster
  set tie [[[find_inst ${cluster}_tie] findITerm LO] getNet]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
    if {[$iterm isInputSignal] && [$iterm getNet] ne $tie} {
      return 0
    }
  }
  return 1
}

set clusters {}
foreach inst [$block getInsts] {
  if {[regexp {^(spare_[0-9]+)_tie$} [$inst getName] -> cluster]} {
    lappend clusters $cluster
  }
}
set clusters [lsort $clusters]
puts "ECO: [llength $clusters] spare clusters"

set used_clusters {}
foreach lane {0 1} {
  set target [find_inst $tag_gate($lane)]
  set best ""
  foreach cluster $clusters {
    if {$cluster in $used_clusters || ![spare_free ${cluster}_nor2_a] || ![spare_free ${cluster}_nor2_b]} {
      continue
    }
    set first [find_inst ${cluster}_nor2_a]
    set second [find_inst ${cluster}_nor2_b]
    set cost [expr {[lindex [nearest_net [lane_root $lane hit] 0 $first] 1]
      + [lindex [nearest_net $unmatched_interp 1 $first] 1]
      + [lindex [nearest_net [lane_root $lane edge] 1 $second] 1]
      + [inst_distance $second $target]}]
    if {$best eq "" || $cost < $best_cost} {
      set best $cluster
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    error "ECO: no free spare cluster for lane $lane"
  }
  lappend used_clusters $best
  set lane_cluster($lane) $best
  puts [format "ECO: lane %d takes %s, %.1f um to its sources and pin" $lane $best [um $best_cost]]
}

# Masked edge flags
# unmatched = NOR2(hit, ~unmatched_interp), masked = NOR2(~edge, unmatched). A NOR2's rise
# is slow, so a moved pin more than 100 um from the gate (between cell origins, along x
# plus along y) is driven through the cluster's buffer, as in release 1.1.
foreach lane {0 1} {
  set cluster $lane_cluster($lane)
  set first ${cluster}_nor2_a
  set second ${cluster}_nor2_b
  set sources {}
  foreach {inst pin register level} [list \
      $first A [lane_root $lane hit] 0 \
      $first B $unmatched_interp 1 \
      $second A [lane_root $lane edge] 1] {
    lassign [nearest_net $register $level [find_inst $inst]] net distance weak
    puts [format "ECO: %s/%s takes %s (polarity %d of %s), %.1f um away%s" $inst $pin [$net getName] \
      $level $register [um $distance] [expr {$weak ? ", driven at strength 1" : ""}]]
    lappend sources $inst $pin $net
  }
  foreach {inst pin net} $sources {
    reconnect $inst $pin $net
  }

  set unmatched [new_net eco_lane${lane}_unmatched]
  reconnect $first Y $unmatched
  reconnect $second B $unmatched

  set masked [new_net eco_lane${lane}_edge]
  set reach [inst_distance [find_inst $second] [find_inst $tag_gate($lane)]]
  if {$reach > [dbu 100.0]} {
    set gate_output [new_net eco_lane${lane}_edge_gate]
    reconnect $second Y $gate_output
    reconnect ${cluster}_buf A $gate_output
    reconnect ${cluster}_buf X $masked
  } else {
    reconnect $second Y $masked
  }
  puts [format "ECO: lane %d's moved pin is %.1f um from %s" $lane [um $reach] $second]

  check_pin_signal $tag_gate($lane) [dict get $moved_pin $lane] [lane_root $lane edge] 0
  reconnect $tag_gate($lane) [dict get $moved_pin $lane] $masked
}

# Spare cells used, against the plan: the two NOR2 of a cluster per lane and at most a
# buffer each
set spares_used {}
foreach change $changes {
  set name [lindex $change 0]
  if {[string match spare_* $name]} {
    dict set spares_used $name [[[find_inst $name] getMaster] getName]
  }
}
dict for {name master} $spares_used {
  if {$master ni {sky130_fd_sc_hd__nor2_2 sky130_fd_sc_hd__buf_4}} {
    error "ECO: spare $name ($master) is not a NOR2 or buffer of the plan"
  }
}
if {[dict size $spares_used] < 4 || [dict size $spares_used] > 6} {
  error "ECO: [dict size $spares_used] spare cells used, the plan allows 4 to 6"
}
puts "ECO: [dict size $spares_used] spare cells used: [lsort [dict keys $spares_used]]"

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

# The stage stops on negative slack of the global-route estimate
estimate_parasitics -global_routing
timing_summary "After ECO"
set setup [worst_slack max slow]
set hold [worst_slack min fast]
if {$setup < 0 || $hold < 0} {
  error [format "ECO: negative slack after the change, setup %.3f ns, hold %.3f ns" $setup $hold]
}

# Supplies of the spare cells, and the layout
connect_supplies
write_db [file join $eco_build final.odb]
write_def [file join $eco_build final.def]
