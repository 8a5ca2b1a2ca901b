# Clock trees for clk_pix and clk_fab, then setup and hold repair at both corners

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] slack.tcl]

open_stage 11_placed
read_constraints

set block [ord::get_db_block]

# Net at the clock port behind a net, through buffers and inverters only, or "" where
# a clock gate or other logic lies between
proc clock_root {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$net getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![is_repeater $driver]} {
      return ""
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# SRAM clock pins off the trees
# The tree builder would give the six macros a tree of their own, with a latency far from
# the registers'. Each macro clock pin is taken off before the trees are built and hung
# on the register tree after.
set sram_clocks {}
foreach macro [srams] {
  set iterm [$macro findITerm clk0]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "[$macro getName]/clk0 is not connected"
  }
  set root [clock_root $net]
  if {$root eq ""} {
    error "[$macro getName]/clk0 is not on an ungated clock net"
  }
  lappend sram_clocks [list $iterm $root]
  $iterm disconnect
}
puts "Clock pins of [llength $sram_clocks] SRAMs taken off their nets"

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

# SRAM clock pins onto the register trees
# The registers nearest each macro clock pin can stand hundreds of microns away, so the pin
# is driven by a buffer of its own beside the nearest leaf buffer, from that buffer's input
# net. It then sees about the registers' latency, and the long wire loads no leaf.
set leaves [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^sky130_fd_sc_hd__s?e?df} [[$inst getMaster] getName]]} {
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
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [is_repeater [$iterm getInst]]} {
      dict set leaves [$net getName] [list [$iterm getInst] [clock_root $net] [pin_center $iterm]]
    }
  }
}
foreach entry $sram_clocks {
  lassign $entry iterm root
  lassign [pin_center $iterm] x y
  set best ""
  dict for {name leaf} $leaves {
    lassign $leaf driver leaf_root center
    if {$leaf_root ne $root} {
      continue
    }
    set distance [expr {abs([lindex $center 0] - $x) + abs([lindex $center 1] - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $driver]
    }
  }
  if {$best eq ""} {
    error "no leaf of the $root tree for [[$iterm getInst] getName]/clk0"
  }
  lassign $best distance driver
  foreach driver_pin [$driver getITerms] {
    if {[$driver_pin isInputSignal]} {
      $iterm connect [$driver_pin getNet]
    }
  }
  set macro [$iterm getInst]
  set index [line_index $macro]
  lassign [$driver getLocation] driver_x driver_y
  insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_8 \
    -load_pins [get_pins [$macro getName]/clk0] \
    -location [list [um $driver_x] [um $driver_y]] \
    -buffer_name sram_clock_buffer_$index -net_name sram_clock_$index
  puts "[$macro getName]/clk0 is driven beside [$driver getName], [format %.0f [um $distance]] um away"
}

# Port budgets now count from the mean arrival at the registers
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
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
