# Clock trees for clk_pix and clk_fab, then setup and hold repair at both corners

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] slack.tcl]
source $::env(ROUTER_HOOKS)

open_stage 11_placed
read_constraints

set block [ord::get_db_block]

# Clock port behind a net, through buffers and inverters only, or "" where a clock gate
# or other logic lies between
proc clock_root {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [net_driver $net]
    if {$driver eq "" || ![is_repeater $driver]} {
      return ""
    }
    set net [input_net $driver]
  }
}

proc input_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_net {inst} {
  return [[input_pin $inst] getNet]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc sta_pin {iterm} {
  return [sta::db_to_sta_pin $iterm]
}

# Clock sinks of the SRAMs off the trees
# The tree builder would give the six macros a tree of their own, with a latency far from
# the registers'. The sink is the macro's clk0, or the clock pin of the gate that drives
# clk0. It is taken off before the trees are built and hung on the register tree after,
# so the net from a gate to its macro stays a single wire without a tree.
set sram_clocks {}
foreach macro [srams] {
  set sink [$macro findITerm clk0]
  set net [$sink getNet]
  if {$net eq "NULL"} {
    error "[$macro getName]/clk0 is not connected"
  }
  set gate [net_driver $net]
  if {$gate ne "" && [is_clock_gate $gate]} {
    set sink [$gate findITerm CLK]
    set net [$sink getNet]
    set gap [um [distance [pin_center [$gate findITerm GCLK]] [pin_center [$macro findITerm clk0]]]]
    puts [format "%s drives %s/clk0 from %.0f um" [$gate getName] [$macro getName] $gap]
  }
  set root [clock_root $net]
  if {$root eq ""} {
    error "[$macro getName]/clk0 is not behind a gate or on an ungated clock net"
  }
  lappend sram_clocks [list $macro $sink $root]
  $sink disconnect
}
puts "Clock sinks of [llength $sram_clocks] SRAMs taken off their nets"

# Clock gates by their banks
# Each gate should sit among the registers that it clocks, so that the tree behind it
# stays short. A gate farther from the middle of its bank than the bank's own farthest
# register is listed.
set outside 0
set gate_count 0
foreach inst [$block getInsts] {
  if {![is_clock_gate $inst]} {
    continue
  }
  set centers {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
      lappend centers [pin_center $iterm]
    }
  }
  if {[llength $centers] < 2} {
    continue
  }
  incr gate_count
  set half [expr {[llength $centers] / 2}]
  set middle [list [lindex [lsort -integer [lmap center $centers {lindex $center 0}]] $half] \
    [lindex [lsort -integer [lmap center $centers {lindex $center 1}]] $half]]
  set reach [tcl::mathfunc::max {*}[lmap center $centers {distance $center $middle}]]
  set gap [distance [pin_center [$inst findITerm CLK]] $middle]
  if {$gap > $reach} {
    incr outside
    puts [format "%s stands %.0f um from the middle of its %d registers, which lie within %.0f um" \
      [$inst getName] [um $gap] [llength $centers] [um $reach]]
  }
}
puts "Clock gates: $gate_count with registers, $outside outside their banks"

# Trees
# Gated branches are balanced against the free ones, and skew is bounded by the settings
# that the make include passes in CTS_ARGS.
set cts_args {}
if {[info exists ::env(CTS_ARGS)]} {
  set cts_args $::env(CTS_ARGS)
}
set_placement_padding -masters $tie_master -left 1 -right 1
estimate_parasitics -placement
clock_tree_synthesis \
  -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -sink_clustering_enable \
  -balance_levels \
  {*}$cts_args

# SRAM clock sinks onto the register trees
# The registers nearest each SRAM sink can stand hundreds of microns away, so the sink is
# driven by a buffer of its own beside the nearest leaf buffer, from that buffer's input
# net. It then sees about the registers' latency, and the long wire loads no leaf.
set leaves [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential] || [is_clock_gate $inst] || [$inst isBlock]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  set net [$clock_pin getNet]
  if {[dict exists $leaves [$net getName]]} {
    continue
  }
  set driver [net_driver $net]
  if {$driver ne "" && [is_repeater $driver]} {
    dict set leaves [$net getName] [list $driver [clock_root $net] [pin_center [output_pin $driver]]]
  }
}
set sram_buffers {}
foreach entry $sram_clocks {
  lassign $entry macro sink root
  set center [pin_center $sink]
  set best ""
  dict for {name leaf} $leaves {
    lassign $leaf driver leaf_root leaf_center
    if {$leaf_root ne $root} {
      continue
    }
    set gap [distance $leaf_center $center]
    if {$best eq "" || $gap < [lindex $best 0]} {
      set best [list $gap $driver]
    }
  }
  if {$best eq ""} {
    error "no leaf of the $root tree for [$macro getName]"
  }
  lassign $best gap driver
  $sink connect [input_net $driver]
  set index [line_index $macro]
  lassign [$driver getLocation] driver_x driver_y
  set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_8 \
    -load_pins [sta_pin $sink] \
    -location [list [um $driver_x] [um $driver_y]] \
    -buffer_name sram_clock_buffer_$index -net_name sram_clock_$index]
  lappend sram_buffers [list $macro [$block findInst [get_full_name $buffer]] $driver]
  puts "[$macro getName] clock is driven beside [$driver getName], [format %.0f [um $gap]] um away"
}

# Port budgets now count from the mean arrival at the registers
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# Latency of gated branches and SRAMs
# The tree builder balances branches behind clock gates coarsely: at the slow corner they
# came 0.1 to 0.3 ns after the free registers, and a gated SRAM over 1 ns. A gate in
# front of an SRAM adds its own delay, so the SRAM's buffer taps higher up the tree,
# beside the cell whose input net it then taps. Each gated branch is then brought toward
# its clock's free registers' mean arrival by the sizes of its gate and of the buffers up
# to its registers, which switch only while the gate is open, and a gate of a small bank
# that is still late drives its registers itself. Gates keep the tree builder's tap,
# because gates tapped a level up loaded nets that free leaves share and slowed some of
# those by 0.4 ns. Placement estimates of the long wires to the SRAMs missed the routed
# ones by up to 0.2 ns, so an SRAM without a gate keeps the buffer and tap chosen above.
# Free leaves far from their mean are resized first, and sizes interact through shared
# nets, so a second round starts from the first one's result.
proc clock_port {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set net [expr {[is_clock_gate $driver] ? [[$driver findITerm CLK] getNet] : [input_net $driver]}]
  }
}

proc mean_arrival {iterms} {
  set total 0.0
  foreach iterm $iterms {
    set total [expr {$total + [get_property [sta_pin $iterm] arrival_max_rise]}]
  }
  return [expr {$total / [llength $iterms]}]
}

# Sinks of one leaf arrive within a few picoseconds, so a few stand for a branch
proc sample {items count} {
  set step [expr {max(1, [llength $items] / $count)}]
  set picked {}
  for {set index 0} {$index < [llength $items]} {incr index $step} {
    lappend picked [lindex $items $index]
  }
  return $picked
}

# Clock pins behind a gate, through buffers and nested gates, and the buffers up to the
# next gate
proc branch {gate} {
  set sinks {}
  set repeaters {}
  set pending [list [list [[$gate findITerm GCLK] getNet] 0]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending item]
    lassign $item net behind
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_clock_gate $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend pending [list [[$inst findITerm GCLK] getNet] 1]
      } elseif {[is_repeater $inst]} {
        if {!$behind} {
          lappend repeaters $inst
        }
        lappend pending [list [[output_pin $inst] getNet] $behind]
      } elseif {[[$inst getMaster] isSequential] || [$inst isBlock]} {
        lappend sinks $iterm
      }
    }
  }
  return [list [sample $sinks 8] $repeaters]
}

proc free_register_means {} {
  set free [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {[[$inst getMaster] isSequential] && ![is_clock_gate $inst] && $clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
      set port [clock_root [$clock_pin getNet]]
      if {$port ne ""} {
        dict lappend free $port $clock_pin
      }
    }
  }
  dict map {port pins} $free {mean_arrival $pins}
}

# Gated SRAM buffers up the tree, a level at a time while the macro, with its fastest
# gate and buffer, is later than the free registers' mean by over half a level
set target [free_register_means]
set sram_buffer_of [dict create]
set raised 0
foreach entry $sram_buffers {
  lassign $entry macro buffer
  set gate [net_driver [[$macro findITerm clk0] getNet]]
  if {![is_clock_gate $gate]} {
    continue
  }
  dict set sram_buffer_of $gate $buffer
  replace_cell [sta::db_to_sta_inst $gate] [get_lib_cells */sky130_fd_sc_hd__sdlclkp_4]
  replace_cell [sta::db_to_sta_inst $buffer] [get_lib_cells */sky130_fd_sc_hd__clkbuf_16]
  set port [clock_port [input_net $buffer]]
  for {set level 0} {$level < 3} {incr level} {
    set upper [net_driver [input_net $buffer]]
    if {$upper eq "" || ![is_repeater $upper] || [input_net $upper] eq "NULL"} {
      break
    }
    set step [expr {[get_property [sta_pin [output_pin $upper]] arrival_max_rise] \
      - [get_property [sta_pin [input_pin $upper]] arrival_max_rise]}]
    set late [expr {[mean_arrival [list [$macro findITerm clk0]]] - [dict get $target $port]}]
    if {$late < $step / 2} {
      break
    }
    set input [input_pin $buffer]
    $input disconnect
    $input connect [input_net $upper]
    $buffer setLocation {*}[$upper getLocation]
    estimate_parasitics -placement
    incr raised
  }
}

# Branches, outer gates first: gate, its sizes to try, buffers to size, sampled sinks, clock port
set branches {}
foreach inst [$block getInsts] {
  if {![is_clock_gate $inst] || [[$inst findITerm CLK] getNet] eq "NULL"} {
    continue
  }
  set depth 0
  set net [[$inst findITerm CLK] getNet]
  while {[set driver [net_driver $net]] ne ""} {
    incr depth [is_clock_gate $driver]
    set net [expr {[is_clock_gate $driver] ? [[$driver findITerm CLK] getNet] : [input_net $driver]}]
  }
  lassign [branch $inst] sinks repeaters
  if {[dict exists $sram_buffer_of $inst]} {
    lappend repeaters [dict get $sram_buffer_of $inst]
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {[llength $sinks] > 0 && $port ne ""} {
    lappend branches [list $depth $inst [sta::db_to_sta_inst $inst] $repeaters $sinks $port]
  }
}
set branches [lmap entry [lsort -integer -index 0 $branches] {lrange $entry 1 end}]

set gate_sizes [get_lib_cells {*/sky130_fd_sc_hd__sdlclkp_1 */sky130_fd_sc_hd__sdlclkp_2 */sky130_fd_sc_hd__sdlclkp_4}]
set buffer_sizes [get_lib_cells {*/sky130_fd_sc_hd__clkbuf_4 */sky130_fd_sc_hd__clkbuf_8 */sky130_fd_sc_hd__clkbuf_16}]

proc resize {instances cell} {
  foreach instance $instances {
    replace_cell [sta::db_to_sta_inst $instance] $cell
  }
}

# A gate whose buffers only fan its own registers out, and few of them, can drive them
# itself: the gated branch then loses a stage
proc bypassable {gate repeaters} {
  set count 0
  foreach repeater $repeaters {
    if {[input_net $repeater] ne [[$gate findITerm GCLK] getNet]} {
      return 0
    }
    foreach iterm [[[output_pin $repeater] getNet] getITerms] {
      if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isSequential]} {
        return 0
      }
      incr count [$iterm isInputSignal]
    }
  }
  return [expr {[llength $repeaters] > 0 && $count <= 40}]
}

proc bypass {repeaters} {
  foreach repeater $repeaters {
    set input [input_net $repeater]
    set output [[output_pin $repeater] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    foreach iterm [$repeater getITerms] {
      $iterm disconnect
    }
    odb::dbInst_destroy $repeater
    odb::dbNet_destroy $output
  }
}

# Worst slew at the clock pins that a gate drives, the slow corner's
proc gated_slew {gate} {
  set worst 0.0
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set worst [expr {max($worst, [get_property [sta_pin $iterm] actual_rise_transition_max])}]
    }
  }
  return $worst
}

# Sizes of one branch more than 0.1 ns from the free registers' mean that bring it
# nearest; it returns the lateness and the buffers that remain. Branches nearer are left
# alone, because every size change loads the nets above and moves their neighbours.
proc balance {entry} {
  lassign $entry cell gate repeaters sinks port
  if {abs([mean_arrival $sinks] - [dict get $::target $port]) < 0.1} {
    return [list 0.0 $repeaters]
  }
  set best ""
  foreach gate_size $::gate_sizes {
    replace_cell $gate $gate_size
    foreach buffer_size [expr {[llength $repeaters] ? $::buffer_sizes : {{}}}] {
      resize $repeaters $buffer_size
      set late [expr {[mean_arrival $sinks] - [dict get $::target $port]}]
      if {$best eq "" || abs($late) < abs([lindex $best 0])} {
        set best [list $late $gate_size $buffer_size]
      }
    }
  }
  lassign $best late gate_size buffer_size
  replace_cell $gate $gate_size
  resize $repeaters $buffer_size
  if {$late < 0.05 || [dict exists $::sram_buffer_of $cell] || ![bypassable $cell $repeaters]} {
    return [list $late $repeaters]
  }
  start_trial
  bypass $repeaters
  estimate_parasitics -placement
  set direct ""
  foreach gate_size $::gate_sizes {
    replace_cell $gate $gate_size
    set direct_late [expr {[mean_arrival $sinks] - [dict get $::target $port]}]
    if {$direct eq "" || abs($direct_late) < abs([lindex $direct 0])} {
      set direct [list $direct_late $gate_size [gated_slew $cell]]
    }
  }
  undo_trial
  estimate_parasitics -placement
  lassign [branch $cell] sinks repeaters
  if {abs([lindex $direct 0]) >= abs($late)} {
    return [list $late $repeaters]
  }
  if {[info exists ::gate_bypass_slew] && [lindex $direct 2] > $::gate_bypass_slew} {
    puts [format "%s keeps its buffers: %.3f ns of slew at its registers when driving them itself" \
      [$cell getName] [lindex $direct 2]]
    return [list $late $repeaters]
  }
  bypass $repeaters
  replace_cell $gate [lindex $direct 1]
  estimate_parasitics -placement
  incr ::bypassed
  return [list [lindex $direct 0] {}]
}

# Free leaves more than 0.1 ns from their clock's mean take the leaf size nearest it
proc trim_leaves {} {
  dict for {name leaf} $::leaves {
    lassign $leaf driver port
    if {$port eq ""} {
      continue
    }
    set sinks {}
    foreach iterm [[[output_pin $driver] getNet] getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
        lappend sinks $iterm
      }
    }
    set sinks [sample $sinks 8]
    if {abs([mean_arrival $sinks] - [dict get $::target $port]) < 0.1} {
      continue
    }
    set best ""
    foreach size $::buffer_sizes {
      replace_cell [sta::db_to_sta_inst $driver] $size
      set late [expr {[mean_arrival $sinks] - [dict get $::target $port]}]
      if {$best eq "" || abs($late) < abs([lindex $best 0])} {
        set best [list $late $size]
      }
    }
    replace_cell [sta::db_to_sta_inst $driver] [lindex $best 1]
    incr ::trimmed
  }
}

proc balance_all {} {
  set ::target [free_register_means]
  trim_leaves
  set ::target [free_register_means]
  set ::branches [lmap entry $::branches {
    lassign [balance $entry] late repeaters
    lreplace $entry 2 2 $repeaters
  }]
}

set bypassed 0
set trimmed 0
balance_all
balance_all

estimate_parasitics -placement
set target [free_register_means]
set lateness [lmap entry $branches {
  lassign $entry cell gate repeaters sinks port
  expr {[mean_arrival $sinks] - [dict get $target $port]}
}]
puts [format "Gated branches: %d, gated SRAMs tapped %d levels up in all, %d gates driving their registers, %d free leaves resized" \
  [llength $branches] $raised $bypassed $trimmed]
puts [format "Gated branches: mean arrival %+.3f to %+.3f ns from the free registers' at the slow corner, before routing" \
  [tcl::mathfunc::min {*}$lateness] [tcl::mathfunc::max {*}$lateness]]

report_clock_skew -setup -scenes slow
report_clock_skew -hold -scenes fast
timing_summary "Clock tree"

# Setup to the stage margin of the shorter period, hold with margin at the fast corner
set setup_margin [format %.3f [expr {$stage_margin(cts) * [shortest_period]}]]
set hold_margin 0.12

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Slew, capacitance and fanout in both modes
repair_design_both_modes placement

set_placement_padding -masters $tie_master -left 1 -right 1
detailed_placement
check_placement

estimate_parasitics -placement
timing_summary "After repair"
report_clock_skew -setup -scenes slow
report_design_area

save_stage 12_cts
