# Placed design held to what the landing checks ask: every endpoint constrained, no
# constraint that matches nothing, macros legal, and every supply pin on its net

source [file join [file dirname [info script]] load.tcl]

open_stage 11_placed

# A constraint that matches nothing is a warning of the timer; the make rule fails on it in this log.
read_constraints

set failures {}

# Unconstrained endpoints and unclocked registers
set setup_file [file join $flow_build reports placed_check_setup.rpt]
sta::redirect_file_begin $setup_file
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
sta::redirect_file_end
set channel [open $setup_file]
set setup_lines [split [string trim [read $channel]] "\n"]
close $channel

# Port 1 of each SRAM is unused and its clock pin is tied low by a tie cell, so that pin
# takes no clock. Any other pin the timer lists fails.
proc tied_pin {name} {
  set pins [get_pins -quiet $name]
  if {[llength $pins] != 1} {
    return 0
  }
  set net [[sta::sta_to_db_pin $pins] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq $::tie_master} {
      return 1
    }
  }
  return 0
}
set tied 0
foreach line $setup_lines {
  set text [string trim $line]
  if {$text eq "" || [regexp {^Warning: There are \d+ unclocked register/latch pins\.$} $text]} {
    continue
  }
  if {[tied_pin $text]} {
    incr tied
    continue
  }
  lappend failures "check_setup: $text"
}
puts "check_setup: $tied tied clock pins of unused SRAM ports set aside"

# Macros: placed, inside the core, on the manufacturing grid, not overlapping
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set boxes {}
foreach inst [srams] {
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isPlaced]} {
    lappend failures "macro $name is not placed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
        [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
      lappend failures "macro $name overlaps $other"
    }
  }
  lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[llength $boxes] != 2 * $sram_count} {
  lappend failures "found [expr {[llength $boxes] / 2}] macros, expected $sram_count"
}
if {[catch {check_placement -verbose} message]} {
  lappend failures "check_placement: $message"
}

# Supplies: every power and ground pin on its net, and each net's grid connected
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    set wanted [expr {$type eq "POWER" ? $power_net : $ground_net}]
    if {$net eq "NULL" || [$net getName] ne $wanted} {
      incr open_pins
      if {$open_pins <= 10} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $wanted"
      }
    }
  }
}
foreach net [list $power_net $ground_net] {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "check_power_grid $net: $message"
  }
}

foreach failure $failures {
  puts "FAIL $failure"
}
puts "Placed design checks: [llength $failures] failures, $open_pins supply pins off their nets"
if {[llength $failures] > 0} {
  exit 1
}
